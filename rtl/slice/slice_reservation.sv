// Update port admission: upd_ready promises room for every push it allows
module slice_reservation
  import l2p_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_valid,
  input  logic       want_slots,
  input  logic       pair_entering,

  input  logic [3:0] entries_free,
  input  logic [4:0] slots_used,
  input  logic [3:0] queue_used,
  input  logic [2:0] entry_demand,
  input  logic [2:0] slot_demand,
  input  logic [2:0] pair_demand,

  output logic       upd_ready,
  output logic       slot_free,
  output logic       replay_room
);

  // Pushes still possible when the new promise is made: this cycle's and UPD_LAG + 1 more
  localparam int ARRIVALS = UPD_LAG + 2;
  localparam int SLOTS = 16;

  // Tracker entries and held slots are claimed at the decision, queue slots at the probe. The
  // demands count the operations in flight that can still claim, and coalescer entries are never
  // reserved.
  logic entries_enough;
  logic slots_enough;
  logic queue_enough;

  assign entries_enough = 5'(entries_free) >= 5'(entry_demand) + 5'(ARRIVALS);
  assign slots_enough = 6'(slots_used) + 6'(slot_demand) + 6'(ARRIVALS) <= 6'(SLOTS);
  assign queue_enough = 5'(queue_used) + 5'(pair_demand) + 5'(ARRIVALS) <= 5'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_ready <= 1'b0;
    end else begin
      upd_ready <= cfg_valid && !want_slots && entries_enough && slots_enough && queue_enough;
    end
  end

  // A replay brings a pair that no push has reserved. The operation entering cycle 0 now is counted,
  // because the demand sees it only from the next cycle, and so is the replay itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_room <= 1'b0;
    end else begin
      replay_room <= 5'(queue_used) + 5'(pair_demand) + 5'(pair_entering) + 5'd1 <= 5'(QUEUE_DEPTH);
    end
  end

  // A slot is free when upd_ready was low in each of the last UPD_LAG cycles
  logic [UPD_LAG-1:0] ready_history;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[UPD_LAG-2:0], upd_ready};
    end
  end

  assign slot_free = !(|ready_history);

endmodule
