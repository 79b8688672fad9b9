// Core-clock half of the register file
//
// The configuration arrives by handshake and is held here with its valid bit, which a
// core reset clears until the register file sends it again. A flush that comes with it
// stops the update port, sends cfg_flush once the dispatch is empty, and waits for the
// slices and the spine to drain. Slice events are counted, and the counters go to pclk
// one per handshake in turn. Error records go out one per handshake with the interrupt
// events, the count of records lost on the way and the end of a flush.
module spine_core_registers
  import l2p_pkg::*;
  import spine_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Configuration from pclk
  input  logic                 config_req_toggle,
  output logic                 config_ack_toggle,
  input  config_payload_t      config_held,

  // Configuration to the core
  output logic                 cfg_valid,
  output logic                 cfg_enable,
  output logic [LBA_W-1:5]     cfg_map_base,
  output logic [LINE_W-1:0]    cfg_map_lines,
  output logic [15:0]          cfg_hold_cycles,
  output logic [5:0]           cfg_high_water,
  output logic [3:0]           cfg_retry_limit,
  output logic                 cfg_flush,
  output logic [3:0][2:0]      cfg_inject,

  // Status from the slices and the spine
  input  logic [3:0][7:0]      sts_event,
  input  logic [3:0]           sts_log_valid,
  input  logic [3:0][2:0]      sts_log_code,
  input  logic [3:0][LBA_W-1:0] sts_log_address,
  input  logic [3:0]           sts_idle,
  input  logic                 reject_event,
  input  logic                 spine_idle,
  output logic                 core_idle,

  // Flush sequence
  output logic                 upd_stop,
  input  logic                 dispatch_drained,
  input  logic                 merge_idle,
  input  logic                 spill_idle,

  // Counters and events to pclk
  output logic                 counter_req_toggle,
  input  logic                 counter_ack_toggle,
  output counter_payload_t     counter_held,
  output logic                 event_req_toggle,
  input  logic                 event_ack_toggle,
  output event_payload_t       event_held
);

  // Configuration
  logic config_receive;

  spine_cdc_receive u_config_receive (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_toggle (config_req_toggle),
    .ack_toggle (config_ack_toggle),
    .receive    (config_receive)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_map_base <= '0;
      cfg_map_lines <= '0;
      cfg_hold_cycles <= '0;
      cfg_high_water <= '0;
      cfg_retry_limit <= '0;
    end else if (config_receive) begin
      cfg_valid <= 1'b1;
      cfg_enable <= config_held.enable;
      cfg_map_base <= config_held.map_base;
      cfg_map_lines <= config_held.map_lines;
      cfg_hold_cycles <= config_held.hold_cycles;
      cfg_high_water <= config_held.high_water;
      cfg_retry_limit <= config_held.retry_limit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_inject <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        cfg_inject[slice] <= (config_receive && config_held.inject_slice == 2'(slice)) ? config_held.inject : 3'b0;
      end
    end
  end

  // Flush sequence
  // cfg_flush goes out only once the port has stopped and the dispatch holds no update, so
  // no push reaches a slice after it. A slice may still show its old sts_idle in the cycle
  // after cfg_flush, so the idle flags are ignored for FLUSH_IGNORE more cycles.
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_STOP,
    FLUSH_IGNORE_IDLE,
    FLUSH_DRAIN
  } flush_state_t;

  localparam int FLUSH_IGNORE = 4;

  flush_state_t flush_state_q;
  logic [2:0]   flush_wait_q;
  logic         flush_complete;

  assign flush_complete = flush_state_q == FLUSH_DRAIN && sts_idle == 4'hF && merge_idle && spill_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state_q <= FLUSH_IDLE;
      flush_wait_q <= '0;
      cfg_flush <= 1'b0;
    end else begin
      cfg_flush <= 1'b0;
      case (flush_state_q)
        FLUSH_IDLE: begin
          if (config_receive && config_held.flush) begin
            flush_state_q <= FLUSH_STOP;
          end
        end
        FLUSH_STOP: begin
          if (dispatch_drained) begin
            cfg_flush <= 1'b1;
            flush_wait_q <= 3'(FLUSH_IGNORE);
            flush_state_q <= FLUSH_IGNORE_IDLE;
          end
        end
        FLUSH_IGNORE_IDLE: begin
          flush_wait_q <= flush_wait_q - 3'd1;
          if (flush_wait_q == 3'd0) begin
            flush_state_q <= FLUSH_DRAIN;
          end
        end
        default: begin
          if (flush_complete) begin
            flush_state_q <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign upd_stop = flush_state_q != FLUSH_IDLE;

  // Slice status registers
  // Log records and the idle flags are used straight from the slice output registers.
  // Counter events get one more register, so the counter adders have a cycle of their own.
  logic [3:0][7:0] event_q;

  // A slice's sts_idle is a cycle late and leaves out the push in its cycle 0, which the dispatch
  // no longer counts in the cycle after. The spine's own flag of the cycle before is ANDed in
  // too, so that every cycle of an update's way into a slice reads busy.
  logic spine_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      spine_idle_q <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      event_q <= sts_event;
      spine_idle_q <= spine_idle;
      core_idle <= (sts_idle == 4'hF) && spine_idle && spine_idle_q;
    end
  end

  // Hits, misses, corrected, uncorrectable and dropped per slice, then rejects
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [COUNTERS-1:0][1:0]  increment;

  for (genvar slice = 0; slice < 4; slice++) begin : g_increment
    assign increment[COUNTERS_PER_SLICE*slice + 0] = {1'b0, event_q[slice][0]};
    assign increment[COUNTERS_PER_SLICE*slice + 1] = {1'b0, event_q[slice][1]};
    assign increment[COUNTERS_PER_SLICE*slice + 2] = 2'(event_q[slice][2]) + 2'(event_q[slice][4]);
    assign increment[COUNTERS_PER_SLICE*slice + 3] = 2'(event_q[slice][3]) + 2'(event_q[slice][5]);
    assign increment[COUNTERS_PER_SLICE*slice + 4] = 2'(event_q[slice][6]) + 2'(event_q[slice][7]);
  end

  assign increment[REJECT_COUNTER] = {1'b0, reject_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_q <= '0;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_q[index] <= counter_q[index] + 32'(increment[index]);
      end
    end
  end

  // Counter copies to pclk, one per handshake
  logic             counter_busy;
  logic [4:0]          counter_index_q;
  logic [COUNTERS-1:0] counter_select_q;
  logic [31:0]         counter_value;
  counter_payload_t    counter_next;

  // A one-hot copy of the index selects the counter by AND-OR
  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_value = counter_value | ({32{counter_select_q[index]}} & counter_q[index]);
    end
  end

  assign counter_next.index = counter_index_q;
  assign counter_next.value = counter_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_index_q <= '0;
      counter_select_q <= COUNTERS'(1);
    end else if (!counter_busy) begin
      counter_index_q <= (counter_index_q == 5'(COUNTERS - 1)) ? 5'd0 : counter_index_q + 5'd1;
      counter_select_q <= {counter_select_q[COUNTERS-2:0], counter_select_q[COUNTERS-1]};
    end
  end

  spine_cdc_send #(
    .WIDTH ($bits(counter_payload_t))
  ) u_counter_send (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (1'b1),
    .load_data  (counter_next),
    .busy       (counter_busy),
    .req_toggle (counter_req_toggle),
    .ack_toggle (counter_ack_toggle),
    .held_data  (counter_held)
  );

  // Error records and interrupt events
  // The records of one cycle form a group that waits here and leaves one record per
  // handshake. A new group is taken only when the last one has left, and records that
  // come while a group still waits are counted as lost. Records therefore reach the log
  // in arrival order.
  logic [3:0]            pending_valid_q;
  logic [3:0][2:0]       pending_code_q;
  logic [3:0][LBA_W-1:0] pending_address_q;
  logic [5:0]            events_q;
  logic [15:0]           lost_q;
  logic                  flush_done_q;
  logic [1:0]            record_slice;
  logic                  record_found;
  logic                  event_busy;
  logic                  event_load;
  logic [3:0]            taken;
  logic                  group_free;
  logic [5:0]            new_events;
  logic [2:0]            new_lost;
  logic [16:0]           lost_sum;
  event_payload_t        event_next;

  // Lowest waiting slice first, as a one-hot pick that selects the record by AND-OR
  logic [3:0]       record_pick;
  logic [2:0]       record_code;
  logic [LBA_W-1:0] record_address;

  assign record_pick = pending_valid_q & ~(pending_valid_q - 4'd1);
  assign record_found = pending_valid_q != 4'b0;
  assign record_slice = {record_pick[3] || record_pick[2], record_pick[3] || record_pick[1]};

  always_comb begin
    record_code = '0;
    record_address = '0;
    for (int slice = 0; slice < 4; slice++) begin
      record_code = record_code | ({3{record_pick[slice]}} & pending_code_q[slice]);
      record_address = record_address | ({LBA_W{record_pick[slice]}} & pending_address_q[slice]);
    end
  end

  assign event_load = !event_busy && (record_found || events_q != '0 || lost_q != '0 || flush_done_q);
  assign taken = event_load ? record_pick : 4'b0;
  assign group_free = (pending_valid_q & ~taken) == 4'b0;

  // Log codes 1 to 5 set interrupt bits 0 to 4, and a rejected update sets bit 5
  always_comb begin
    new_events = {reject_event, 5'b0};
    new_lost = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (sts_log_valid[slice]) begin
        for (int code = 1; code <= 5; code++) begin
          if (sts_log_code[slice] == 3'(code)) begin
            new_events[code - 1] = 1'b1;
          end
        end
        if (!group_free) begin
          new_lost = new_lost + 3'd1;
        end
      end
    end
  end

  assign lost_sum = (event_load ? 17'd0 : 17'(lost_q)) + 17'(new_lost);

  assign event_next.flush_done = flush_done_q;
  assign event_next.events = events_q;
  assign event_next.lost = lost_q;
  assign event_next.record_valid = record_found;
  assign event_next.slice = record_slice;
  assign event_next.code = record_code;
  assign event_next.address = record_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      events_q <= '0;
      lost_q <= '0;
      flush_done_q <= 1'b0;
    end else begin
      pending_valid_q <= group_free ? sts_log_valid : (pending_valid_q & ~taken);
      events_q <= (event_load ? 6'b0 : events_q) | new_events;
      flush_done_q <= (flush_done_q && !event_load) || flush_complete;
      lost_q <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (group_free) begin
      pending_code_q <= sts_log_code;
      pending_address_q <= sts_log_address;
    end
  end

  spine_cdc_send #(
    .WIDTH ($bits(event_payload_t))
  ) u_event_send (
    .clk        (clk),
    .rst_n      (rst_n),
    .load       (event_load),
    .load_data  (event_next),
    .busy       (event_busy),
    .req_toggle (event_req_toggle),
    .ack_toggle (event_ack_toggle),
    .held_data  (event_held)
  );

endmodule
