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

  input  logic               tag_log_valid,
  input  logic [SET_W-1:0]   tag_log_set,
  input  logic               entry_log_valid,
  input  logic [LBA_W-1:0]   entry_log_lba,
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
  localparam int DEPTH = 4;

  typedef struct packed {
    logic [2:0]       code;
    logic [LBA_W-1:0] address;
  } record_t;

  record_t [DEPTH-1:0] queue;
  logic    [2:0]       count;

  // Records that cannot wait go in unconditionally, so the others only enter a nearly empty queue
  logic    mgmt_room;
  logic    fail_push;
  logic    drop_push;
  logic    pop;
  record_t [2:0] push_record;
  logic    [2:0] push_valid;

  assign mgmt_room = count <= 3'd1;
  assign fail_log_ready = mgmt_room;
  assign drop_ready = mgmt_room && !fail_log_valid;
  assign fail_push = fail_log_valid && fail_log_ready;
  assign drop_push = drop_valid && drop_ready;
  assign pop = count != 3'd0;

  always_comb begin
    push_valid[0] = tag_log_valid;
    push_record[0].code = LOG_TAG;
    push_record[0].address = LBA_W'(tag_log_set);
    push_valid[1] = entry_log_valid;
    push_record[1].code = LOG_ENTRY;
    push_record[1].address = entry_log_lba;
    push_valid[2] = fail_push || drop_push;
    if (fail_push) begin
      push_record[2].code = fail_log_code;
      push_record[2].address = LBA_W'(fail_log_line);
    end else begin
      push_record[2].code = LOG_DROP;
      push_record[2].address = drop_lba;
    end
  end

  // Queue
  record_t [DEPTH-1:0] queue_next;
  logic    [2:0]       count_next;

  always_comb begin
    queue_next = queue;
    count_next = count;
    if (pop) begin
      for (int index = 0; index < DEPTH - 1; index++) begin
        queue_next[index] = queue[index + 1];
      end
      count_next = count - 3'd1;
    end
    for (int source = 0; source < 3; source++) begin
      if (push_valid[source] && count_next < 3'(DEPTH)) begin
        queue_next[count_next[1:0]] = push_record[source];
        count_next = count_next + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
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

  // Two dirty ways can be dropped in one cycle; the second pulse follows a cycle later
  logic [2:0] dirty_pending;
  logic [2:0] dirty_total;

  assign dirty_total = dirty_pending + 3'(dirty_dropped[0]) + 3'(dirty_dropped[1]);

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

  assign pending = count != 3'd0 || dirty_pending != 3'd0;

endmodule
