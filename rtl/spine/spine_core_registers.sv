// Core-clock half of the register file
//
// The configuration arrives by handshake and is held here with its valid bit, which a
// core reset clears until the register file sends it again. Slice status is registered
// at the slice boundary, counted, and sent to pclk one counter per handshake in turn.
// Error records wait in one register per slice and go out with the interrupt events
// and the count of records that found their slice's register full.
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
      cfg_flush <= 1'b0;
      cfg_inject <= '0;
    end else begin
      cfg_flush <= config_receive && config_held.flush;
      for (int slice = 0; slice < 4; slice++) begin
        cfg_inject[slice] <= (config_receive && config_held.inject_slice == 2'(slice)) ? config_held.inject : 3'b0;
      end
    end
  end

  // Slice status registers
  logic [3:0][7:0]       event_q;
  logic [3:0]            log_valid_q;
  logic [3:0][2:0]       log_code_q;
  logic [3:0][LBA_W-1:0] log_address_q;
  logic [3:0]            idle_q;
  logic                  reject_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
      log_valid_q <= '0;
      reject_q <= 1'b0;
      core_idle <= 1'b0;
    end else begin
      event_q <= sts_event;
      log_valid_q <= sts_log_valid;
      reject_q <= reject_event;
      core_idle <= (idle_q == 4'hF) && spine_idle;
    end
  end

  always_ff @(posedge clk) begin
    log_code_q <= sts_log_code;
    log_address_q <= sts_log_address;
    idle_q <= sts_idle;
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

  assign increment[REJECT_COUNTER] = {1'b0, reject_q};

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
  logic [4:0]       counter_index_q;
  counter_payload_t counter_next;

  assign counter_next.index = counter_index_q;
  assign counter_next.value = counter_q[counter_index_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter_index_q <= '0;
    end else if (!counter_busy) begin
      counter_index_q <= (counter_index_q == 5'(COUNTERS - 1)) ? 5'd0 : counter_index_q + 5'd1;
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
  logic [3:0]            pending_valid_q;
  logic [3:0][2:0]       pending_code_q;
  logic [3:0][LBA_W-1:0] pending_address_q;
  logic [5:0]            events_q;
  logic [7:0]            lost_q;
  logic [1:0]            record_pointer_q;
  logic [1:0]            record_slice;
  logic                  record_found;
  logic                  event_busy;
  logic                  event_load;
  logic [5:0]            new_events;
  logic [2:0]            new_lost;
  logic [3:0]            taken;
  event_payload_t        event_next;

  always_comb begin
    record_found = 1'b0;
    record_slice = record_pointer_q;
    for (int step = 0; step < 4; step++) begin
      if (!record_found && pending_valid_q[2'(record_pointer_q + step)]) begin
        record_found = 1'b1;
        record_slice = 2'(record_pointer_q + step);
      end
    end
  end

  assign event_load = !event_busy && (record_found || events_q != '0 || lost_q != '0);
  assign taken = (event_load && record_found) ? 4'(1 << record_slice) : 4'b0;

  // Log codes 1 to 5 set interrupt bits 0 to 4, and a rejected update sets bit 5
  always_comb begin
    new_events = {reject_q, 5'b0};
    new_lost = '0;
    for (int slice = 0; slice < 4; slice++) begin
      if (log_valid_q[slice]) begin
        for (int code = 1; code <= 5; code++) begin
          if (log_code_q[slice] == 3'(code)) begin
            new_events[code - 1] = 1'b1;
          end
        end
        if (pending_valid_q[slice] && !taken[slice]) begin
          new_lost = new_lost + 3'd1;
        end
      end
    end
  end

  assign event_next.events = events_q;
  assign event_next.lost = lost_q;
  assign event_next.record_valid = record_found;
  assign event_next.slice = record_slice;
  assign event_next.code = pending_code_q[record_slice];
  assign event_next.address = pending_address_q[record_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      events_q <= '0;
      lost_q <= '0;
      record_pointer_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        if (log_valid_q[slice] && (!pending_valid_q[slice] || taken[slice])) begin
          pending_valid_q[slice] <= 1'b1;
        end else if (taken[slice]) begin
          pending_valid_q[slice] <= 1'b0;
        end
      end
      events_q <= (event_load ? 6'b0 : events_q) | new_events;
      if (event_load) begin
        lost_q <= 8'(new_lost);
      end else if (lost_q > 8'(8'hFF - new_lost)) begin
        lost_q <= 8'hFF;
      end else begin
        lost_q <= lost_q + 8'(new_lost);
      end
      if (event_load && record_found) begin
        record_pointer_q <= record_slice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (log_valid_q[slice] && (!pending_valid_q[slice] || taken[slice])) begin
        pending_code_q[slice] <= log_code_q[slice];
        pending_address_q[slice] <= log_address_q[slice];
      end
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
