// APB register file in the pclk domain
//
// Read data and the error flag are registered in the first cycle of an access that is out
// of reset, which is normally its setup phase, and writes take effect at the end of the
// access phase. An access that started in reset therefore waits with apb_pready low and
// completes once the domain is out of reset. Configuration, PLL settings, counters and
// error records cross by handshake, so no access ever waits for another clock. The core
// reset request covers CTRL.CORE_RESET and every PLL setting still on its way.
module spine_regfile
  import l2p_pkg::*;
  import spine_pkg::*;
(
  input  logic             pclk,
  input  logic             rst_n,

  // APB
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  // Registers are decoded by word, so the byte offset is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      apb_paddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             irq,

  // Core state
  output logic             core_reset_request,
  input  logic             core_rst_n,
  input  logic             core_cfg_valid,
  input  logic             core_idle,
  input  logic             lock_pclk,

  // Configuration to clk
  output logic             config_req_toggle,
  input  logic             config_ack_toggle,
  output config_payload_t  config_held,

  // PLL setting to ref_clk
  output logic             pll_req_toggle,
  input  logic             pll_ack_toggle,
  output pll_payload_t     pll_held,
  input  logic             pll_loaded,

  // Counters and events from clk
  input  logic             counter_req_toggle,
  output logic             counter_ack_toggle,
  input  counter_payload_t counter_held,
  input  logic             event_req_toggle,
  output logic             event_ack_toggle,
  input  event_payload_t   event_held
);

  localparam logic [31:0] ID_VALUE = 32'h4C32_5001;
  localparam int LOG_DEPTH = 4;

  // HIGH_WATER follows the slices' coalescer depth, and a larger write stores the limit
  localparam logic [5:0] HIGH_WATER_LIMIT = 6'(COALESCE_DEPTH - 10);

  // Status from the other domains
  logic core_running;
  logic cfg_valid_pclk;
  logic idle_pclk;
  logic pll_loaded_pclk;

  sync_cell #(
    .WIDTH (4)
  ) u_status_sync (
    .clk (pclk),
    .d   ({core_rst_n, core_cfg_valid, core_idle, pll_loaded}),
    .q   ({core_running, cfg_valid_pclk, idle_pclk, pll_loaded_pclk})
  );

  // Access phases
  logic [9:0] word;
  logic       capture;
  logic       write_done;
  logic       read_done;

  assign word = apb_paddr[11:2];
  // Not qualified by penable, so an access held over the reset release is captured in
  // its access phase
  assign capture = apb_psel && !apb_pready;
  assign write_done = apb_psel && apb_penable && apb_pready && apb_pwrite;
  assign read_done = apb_psel && apb_penable && apb_pready && !apb_pwrite;

  // Registers
  logic        ctrl_core_reset_q;
  logic        ctrl_enable_q;
  logic [34:0] map_base_q;
  logic [37:0] map_lines_q;
  logic [15:0] hold_cycles_q;
  logic [5:0]  high_water_q;
  logic [3:0]  retry_limit_q;
  logic [6:0]  irq_status_q;
  logic [6:0]  irq_enable_q;
  logic [1:0]  pll_ctrl_q;
  logic [20:0] pll_div_q;
  logic        flush_pending_q;
  logic        flush_busy_q;
  logic [4:0]  inject_pending_q;
  logic        config_dirty_q;
  logic        pll_dirty_q;
  logic        pll_write_allowed;

  assign pll_write_allowed = ctrl_core_reset_q;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ctrl_core_reset_q <= 1'b1;
      ctrl_enable_q <= 1'b0;
      map_base_q <= '0;
      map_lines_q <= '0;
      hold_cycles_q <= 16'h0100;
      high_water_q <= HIGH_WATER_LIMIT;
      retry_limit_q <= 4'd3;
      irq_enable_q <= '0;
      {pll_ctrl_q, pll_div_q} <= PLL_RESET;
    end else if (write_done) begin
      case (word)
        10'h001: begin
          ctrl_core_reset_q <= apb_pwdata[0];
          ctrl_enable_q <= apb_pwdata[1];
        end
        10'h004: map_base_q[26:0] <= apb_pwdata[31:5];
        10'h005: map_base_q[34:27] <= apb_pwdata[7:0];
        10'h006: map_lines_q[31:0] <= apb_pwdata;
        10'h007: map_lines_q[37:32] <= apb_pwdata[5:0];
        10'h008: hold_cycles_q <= apb_pwdata[15:0];
        10'h009: high_water_q <= apb_pwdata[5:0] > HIGH_WATER_LIMIT ? HIGH_WATER_LIMIT : apb_pwdata[5:0];
        10'h00A: retry_limit_q <= apb_pwdata[3:0];
        10'h00D: irq_enable_q <= apb_pwdata[6:0];
        10'h020: begin
          if (pll_write_allowed) begin
            pll_ctrl_q <= apb_pwdata[1:0];
          end
        end
        10'h021: begin
          if (pll_write_allowed) begin
            pll_div_q <= apb_pwdata[20:0];
          end
        end
        default: ;
      endcase
    end
  end

  // Configuration handshake
  logic            config_busy;
  logic            config_load;
  logic            config_write;
  config_payload_t config_next;

  assign config_write = write_done && (word == 10'h001 || (word >= 10'h004 && word <= 10'h00B));
  assign config_load = core_running && !config_busy && (config_dirty_q || !cfg_valid_pclk);

  assign config_next.enable = ctrl_enable_q;
  assign config_next.map_base = map_base_q;
  assign config_next.map_lines = map_lines_q;
  assign config_next.hold_cycles = hold_cycles_q;
  assign config_next.high_water = high_water_q;
  assign config_next.retry_limit = retry_limit_q;
  assign config_next.flush = flush_pending_q;
  assign config_next.inject = inject_pending_q[2:0];
  assign config_next.inject_slice = inject_pending_q[4:3];

  // An injection written while one is pending replaces it
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      config_dirty_q <= 1'b1;
      inject_pending_q <= '0;
    end else begin
      config_dirty_q <= config_write || (config_dirty_q && !config_load);
      if (write_done && word == 10'h00B && apb_pwdata[1:0] != 2'b00) begin
        inject_pending_q <= {apb_pwdata[5:4], apb_pwdata[2:0]};
      end else if (config_load) begin
        inject_pending_q <= '0;
      end
    end
  end

  // Flush request and FLUSH_BUSY
  // A flush starts only while the core runs and no flush is busy, and it rides on the next
  // configuration handshake. The core reports completion with its events. Whatever the
  // core had of a flush is gone once it is seen in reset, so both flags clear then, and the
  // full resend after the reset carries no flush.
  logic flush_start;
  logic flush_done;
  logic event_receive;

  assign flush_start = write_done && word == 10'h009 && apb_pwdata[8] && core_running && !flush_busy_q;
  assign flush_done = event_receive && event_held.flush_done;

  always_ff @(posedge pclk) begin
    if (!rst_n || !core_running) begin
      flush_pending_q <= 1'b0;
      flush_busy_q <= 1'b0;
    end else begin
      if (flush_start) begin
        flush_pending_q <= 1'b1;
      end else if (config_load) begin
        flush_pending_q <= 1'b0;
      end
      flush_busy_q <= flush_start || (flush_busy_q && !flush_done);
    end
  end

  spine_cdc_send #(
    .WIDTH ($bits(config_payload_t))
  ) u_config_send (
    .clk        (pclk),
    .rst_n      (rst_n),
    .load       (config_load),
    .load_data  (config_next),
    .busy       (config_busy),
    .req_toggle (config_req_toggle),
    .ack_toggle (config_ack_toggle),
    .held_data  (config_held)
  );

  // PLL handshake
  // The reference side acknowledges a setting only once it has settled, so PENDING covers
  // the write, the crossing and the settle count.
  logic pll_busy;
  logic pll_load;
  logic pll_write;
  logic pll_pending;
  logic core_hold_q;

  assign pll_write = write_done && pll_write_allowed && (word == 10'h020 || word == 10'h021);
  assign pll_load = !pll_busy && (pll_dirty_q || !pll_loaded_pclk);
  assign pll_pending = pll_dirty_q || pll_busy || !pll_loaded_pclk;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pll_dirty_q <= 1'b1;
    end else begin
      pll_dirty_q <= pll_write || (pll_dirty_q && !pll_load);
    end
  end

  spine_cdc_send #(
    .WIDTH       ($bits(pll_payload_t)),
    .RESET_VALUE (PLL_RESET)
  ) u_pll_send (
    .clk        (pclk),
    .rst_n      (rst_n),
    .load       (pll_load),
    .load_data  ({pll_ctrl_q, pll_div_q}),
    .busy       (pll_busy),
    .req_toggle (pll_req_toggle),
    .ack_toggle (pll_ack_toggle),
    .held_data  (pll_held)
  );

  // Core reset request
  // A PLL write is accepted only while CTRL.CORE_RESET is 1, and PENDING rises with it, so
  // the OR holds the core without a gap until the setting has settled. It is registered
  // because it drives the asynchronous input of the core reset synchronizer.
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      core_hold_q <= 1'b1;
    end else begin
      core_hold_q <= ctrl_core_reset_q || pll_pending;
    end
  end

  assign core_reset_request = core_hold_q;

  // Counter copies
  // Transfers from clk are taken only while the core is out of reset, because its
  // sending registers are not defined before the core clock has run. A copy reads as
  // zero until its first transfer after a core reset, as the counter itself does.
  logic                      counter_receive;
  logic [COUNTERS-1:0]       counter_fresh_q;
  logic [COUNTERS-1:0][31:0] counter_copy_q;

  spine_cdc_receive u_counter_receive (
    .clk        (pclk),
    .rst_n      (rst_n && core_running),
    .req_toggle (counter_req_toggle),
    .ack_toggle (counter_ack_toggle),
    .receive    (counter_receive)
  );

  always_ff @(posedge pclk) begin
    if (!rst_n || !core_running) begin
      counter_fresh_q <= '0;
    end else if (counter_receive && counter_held.index < 5'(COUNTERS)) begin
      counter_fresh_q[counter_held.index] <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (counter_receive && counter_held.index < 5'(COUNTERS)) begin
      counter_copy_q[counter_held.index] <= counter_held.value;
    end
  end

  // Each copy is read through its own address match, ANDed with its fresh flag
  logic [COUNTERS-1:0] counter_hit;
  logic [31:0]         counter_read;

  for (genvar slice = 0; slice < 4; slice++) begin : g_counter_hit
    for (genvar field = 0; field < COUNTERS_PER_SLICE; field++) begin : g_field
      assign counter_hit[COUNTERS_PER_SLICE*slice + field] = word == 10'(64 + 8*slice + field);
    end
  end

  assign counter_hit[REJECT_COUNTER] = word == 10'h011;

  always_comb begin
    counter_read = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      counter_read = counter_read | ({32{counter_hit[index] && counter_fresh_q[index]}} & counter_copy_q[index]);
    end
  end

  // Error log and interrupts
  logic [LOG_DEPTH-1:0][44:0] log_q;
  logic [2:0]                 log_count_q;
  logic [15:0]                lost_q;
  logic                       log_push;
  logic                       log_pop;
  logic                       log_overflow;
  logic                       lock_q;
  logic [16:0]                lost_sum;
  logic [44:0]                log_head;

  spine_cdc_receive u_event_receive (
    .clk        (pclk),
    .rst_n      (rst_n && core_running),
    .req_toggle (event_req_toggle),
    .ack_toggle (event_ack_toggle),
    .receive    (event_receive)
  );

  assign log_head = (log_count_q != '0) ? log_q[0] : '0;
  assign log_pop = read_done && word == 10'h010 && log_count_q != '0;
  assign log_push = event_receive && event_held.record_valid && (log_count_q != 3'(LOG_DEPTH) || log_pop);
  assign log_overflow = event_receive && event_held.record_valid && !log_push;
  assign lost_sum = 17'(lost_q) + 17'(event_receive ? event_held.lost : 16'd0) + 17'(log_overflow);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      log_count_q <= '0;
      lost_q <= '0;
    end else begin
      log_count_q <= log_count_q + 3'(log_push) - 3'(log_pop);
      lost_q <= lost_sum[16] ? 16'hFFFF : lost_sum[15:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (log_pop) begin
      for (int entry = 0; entry < LOG_DEPTH - 1; entry++) begin
        log_q[entry] <= log_q[entry + 1];
      end
    end
    if (log_push) begin
      log_q[2'(log_count_q - 3'(log_pop))] <= {event_held.slice, event_held.code, event_held.address};
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      lock_q <= 1'b0;
      irq_status_q <= '0;
      irq <= 1'b0;
    end else begin
      lock_q <= lock_pclk;
      irq_status_q <= (irq_status_q & ~((write_done && word == 10'h00C) ? apb_pwdata[6:0] : 7'b0))
                      | (event_receive ? {1'b0, event_held.events} : 7'b0)
                      | {lock_q && !lock_pclk, 6'b0};
      irq <= (irq_status_q & irq_enable_q) != '0;
    end
  end

  // Read data and errors
  // A core in reset counts as idle, and its configuration is current only once the core
  // has taken the last one sent.
  logic        status_idle;
  logic        status_cfg_current;
  logic [31:0] read_data;
  logic        mapped;
  logic        write_error;

  assign status_idle = idle_pclk || !core_running;
  assign status_cfg_current = cfg_valid_pclk && core_running && !config_dirty_q && !config_busy;

  always_comb begin
    read_data = '0;
    mapped = 1'b1;
    case (word)
      10'h000: read_data = ID_VALUE;
      10'h001: read_data = {30'b0, ctrl_enable_q, ctrl_core_reset_q};
      10'h002: read_data = {27'b0, flush_busy_q, status_idle, status_cfg_current, !core_running, lock_pclk};
      10'h004: read_data = {map_base_q[26:0], 5'b0};
      10'h005: read_data = {24'b0, map_base_q[34:27]};
      10'h006: read_data = map_lines_q[31:0];
      10'h007: read_data = {26'b0, map_lines_q[37:32]};
      10'h008: read_data = {16'b0, hold_cycles_q};
      10'h009: read_data = {26'b0, high_water_q};
      10'h00A: read_data = {28'b0, retry_limit_q};
      10'h00B: read_data = '0;
      10'h00C: read_data = {25'b0, irq_status_q};
      10'h00D: read_data = {25'b0, irq_enable_q};
      10'h00E: read_data = {lost_q, 10'b0, log_head[44:40], log_count_q != '0};
      10'h00F: read_data = log_head[31:0];
      10'h010: read_data = {24'b0, log_head[39:32]};
      10'h011: read_data = counter_read;
      10'h020: read_data = {30'b0, pll_ctrl_q};
      10'h021: read_data = {11'b0, pll_div_q};
      10'h022: read_data = {30'b0, pll_pending, lock_pclk};
      default: begin
        if (counter_hit != '0) begin
          read_data = counter_read;
        end else begin
          mapped = 1'b0;
        end
      end
    endcase
  end

  assign write_error = apb_pwrite && !pll_write_allowed && (word == 10'h020 || word == 10'h021);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= capture;
      apb_pslverr <= capture && (!mapped || write_error);
      if (capture) begin
        apb_prdata <= apb_pwrite ? 32'b0 : read_data;
      end
    end
  end

  // Checks start once the reset has been seen, since every flop is random before it
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_core_held_while_pll_pending: assert property (@(posedge pclk) disable iff (!rst_n || !reset_seen)
    !pll_pending || !core_rst_n);

endmodule
