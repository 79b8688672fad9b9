// Delta queue between delta formation in cycle 5 and the coalescer's probe in cycle 6.
// Pairs that the coalescer refuses wait here in the order in which they were formed, and the head is
// probed again in every cycle until it is admitted. While the queue is empty the new pair is probed
// directly. The probe register is loaded at the end of cycle 5 with the pair that cycle 6 will probe,
// the next head or the new pair, so that the coalescer's comparators start from a register.
module slice_delta_queue
  import l2p_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  input  logic [1:0]              next_valid,
  input  logic [1:0][CHUNK_W-1:0] next_chunk,
  input  logic [1:0]              pair_valid,
  input  logic [1:0][CHUNK_W-1:0] pair_chunk,

  output logic [1:0]              probe_valid,
  output logic [1:0][CHUNK_W-1:0] probe_chunk,
  input  logic                    admitted,

  output logic [3:0]              used,
  output logic                    empty
);

  localparam int INDEX_W = $clog2(QUEUE_DEPTH);
  localparam int SLOT_W = 2 * CHUNK_W + 2;

  function automatic logic [INDEX_W-1:0] following(input logic [INDEX_W-1:0] index);
    return index == INDEX_W'(QUEUE_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  // Head, tail and count
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic               pair_present;
  logic               push;
  logic               pop;
  logic [3:0]         used_next;

  // A pair without a valid delta never joins. While pairs wait, every new pair goes behind them.
  assign pair_present = |pair_valid;
  assign pop = used != '0 && admitted;
  assign push = pair_present && (used != '0 || !admitted);
  assign used_next = used + 4'(push) - 4'(pop);
  assign empty = used == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      used <= '0;
    end else begin
      if (pop) begin
        head <= following(head);
      end
      if (push) begin
        tail <= following(tail);
      end
      used <= used_next;
    end
  end

  // Slots behind clock gates
  // The tail slot takes every valid pair of cycle 6, and the tail moves only on a push. A pair that
  // bypassed the queue and was admitted lands in a free slot, so the gate enables come from registers.
  logic [SLOT_W-1:0] slot [QUEUE_DEPTH];

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_slot
    logic              slot_clk;
    logic [SLOT_W-1:0] slot_q;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (pair_present && tail == INDEX_W'(i)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= {pair_valid, pair_chunk};
    end

    assign slot[i] = slot_q;
  end

  // Probe register
  // An empty queue takes the pair of cycle 5. A popped head is followed by the next slot, or by the
  // pair of cycle 6 when that pair is the only one left. Otherwise the register keeps the head, which
  // is also the case when the refused new pair becomes the head.
  logic [SLOT_W-1:0] second;
  logic              take_next;
  logic              take_second;
  logic              take_pair;

  assign second = slot[following(head)];
  assign take_next = used_next == '0;
  assign take_second = !take_next && pop && used != 4'd1;
  assign take_pair = !take_next && pop && used == 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_valid <= '0;
    end else if (take_next) begin
      probe_valid <= next_valid;
    end else if (take_second) begin
      probe_valid <= second[SLOT_W-1 -: 2];
    end else if (take_pair) begin
      probe_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take_next) begin
      probe_chunk <= next_chunk;
    end else if (take_second) begin
      probe_chunk <= second[2*CHUNK_W-1:0];
    end else if (take_pair) begin
      probe_chunk <= pair_chunk;
    end
  end

  // Checks start once the reset has been seen, since every flop is random before it
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // The reservation behind upd_ready keeps a slot for every pair that may still need one
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(push && !pop && used == 4'(QUEUE_DEPTH)));

  // Every pair of cycle 6 is admitted or joins the queue, so a hit ends in cycle 7
  a_pair_admitted_or_queued: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !pair_present || (used == '0 && admitted) || (push && (used != 4'(QUEUE_DEPTH) || pop)));

  a_probe_is_head: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    used == '0 || ({probe_valid, probe_chunk} == slot[head] && probe_valid != 2'b00));

  for (genvar k = 0; k < 2; k++) begin : g_bypass_checks
    a_probe_is_new_pair: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      used != '0 || (probe_valid[k] == pair_valid[k] && (!pair_valid[k] || probe_chunk[k] == pair_chunk[k])));
  end

endmodule
