// Status events and the error record queue of one slice
module slice_error_log
  import l2p_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               event_hit,
  input  logic               event_miss,
  input  logic               event_entry_corrected,
  input  logic               event_entry_uncorrectable,
  input  logic               event_tag_corrected,
  input  logic               event_tag_uncorrectable,
  input  logic [1:0]         dirty_dropped,
  input  logic               wb_failed,

  input  logic               record_valid,
  input  logic               record_tag,
  input  logic [LBA_W-1:0]   record_address,
  input  logic               fail_log_valid,
  input  logic [2:0]         fail_log_code,
  input  logic [LINE_W-1:0]  fail_log_line,
  output logic               fail_log_ready,
  input  logic               drop_valid,
  input  logic [LBA_W-1:0]   drop_lba,
  output logic               drop_ready,

  output logic [7:0]         sts_event,
  output logic               sts_log_valid,
  output logic [2:0]         sts_log_code,
  output logic [LBA_W-1:0]   sts_log_address,
  output logic               pending
);

  localparam logic [2:0] LOG_ENTRY = 3'd1;
  localparam logic [2:0] LOG_TAG = 3'd2;
  localparam logic [2:0] LOG_DROP = 3'd5;

  // Every record raised here reaches sts_log, where the spine counts those it cannot keep
  typedef struct packed {
    logic [2:0]       code;
    logic [LBA_W-1:0] address;
  } record_t;

  record_t [1:0] queue;
  logic    [1:0] count;

  // The pipeline raises at most one record a cycle and one leaves each cycle. Failure and drop
  // records enter only when at most one is queued, so two places always suffice.
  logic    mgmt_room;
  logic    fail_push;
  logic    drop_push;
  logic    pop;
  record_t pipeline_record;
  record_t mgmt_record;

  assign mgmt_room = count <= 2'd1;
  assign fail_log_ready = mgmt_room;
  assign drop_ready = mgmt_room && !fail_log_valid;
  assign fail_push = fail_log_valid && fail_log_ready;
  assign drop_push = drop_valid && drop_ready;
  assign pop = count != 2'd0;

  assign pipeline_record = {record_tag ? LOG_TAG : LOG_ENTRY, record_address};
  assign mgmt_record = fail_push ? {fail_log_code, LBA_W'(fail_log_line)} : {LOG_DROP, drop_lba};

  // Queue
  record_t [1:0] queue_next;
  logic    [1:0] count_next;
  logic    [1:0] kept;

  always_comb begin
    queue_next = queue;
    if (pop) begin
      queue_next[0] = queue[1];
    end
    kept = pop ? count - 2'd1 : count;
    if (record_valid) begin
      queue_next[kept[0]] = pipeline_record;
    end
    if (fail_push || drop_push) begin
      queue_next[kept[0] ^ record_valid] = mgmt_record;
    end
    count_next = kept + 2'(record_valid) + 2'(fail_push || drop_push);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_log_valid <= 1'b0;
    end else begin
      sts_log_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sts_log_code <= queue[0].code;
      sts_log_address <= queue[0].address;
    end
  end

  // Dirty lines lost in one cycle are counted out one pulse a cycle
  logic [2:0] dirty_pending;
  logic [2:0] dirty_total;

  // A write-back that fails for the last time loses its dirty line
  assign dirty_total = dirty_pending + 3'(dirty_dropped[0]) + 3'(dirty_dropped[1]) + 3'(wb_failed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_pending <= 3'd0;
      sts_event <= 8'h00;
    end else begin
      dirty_pending <= dirty_total == 3'd0 ? 3'd0 : dirty_total - 3'd1;
      sts_event <= {dirty_total != 3'd0, drop_push, event_tag_uncorrectable, event_tag_corrected,
                    event_entry_uncorrectable, event_entry_corrected, event_miss, event_hit};
    end
  end

  assign pending = count != 2'd0 || dirty_pending != 3'd0;

  // Checks start once the reset has been seen, since every flop is random before it
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_queue_never_overflows: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    count_next <= 2'd2);

endmodule
