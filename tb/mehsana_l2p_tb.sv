`timescale 1ns/1ps
// Top-level testbench of the remapper, checked against l2p_ref_model
module mehsana_l2p_tb;

  import l2p_ref_model_pkg::*;

  localparam int RECEIVER_SLOTS = 16;
  localparam logic [31:0] ID_VALUE = 32'h4C325001;
  localparam logic [31:0] PLL_DIV_DEFAULT = 32'h00080501;

  // A second divider setting that also gives 1 GHz from 100 MHz
  localparam logic [31:0] PLL_DIV_ALTERNATE = {11'b0, 3'd2, 12'd40, 6'd2};

  // 800 MHz, so the core clock shows which setting the PLL runs at
  localparam logic [31:0] PLL_DIV_SLOW = {11'b0, 3'd2, 12'd16, 6'd1};

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_MAP_BASE_LO = 12'h010;
  localparam logic [11:0] REG_MAP_BASE_HI = 12'h014;
  localparam logic [11:0] REG_MAP_LINES_LO = 12'h018;
  localparam logic [11:0] REG_MAP_LINES_HI = 12'h01C;
  localparam logic [11:0] REG_COAL_HOLD = 12'h020;
  localparam logic [11:0] REG_COAL_CTRL = 12'h024;
  localparam logic [11:0] REG_RETRY = 12'h028;
  localparam logic [11:0] REG_ERR_INJECT = 12'h02C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h030;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h034;
  localparam logic [11:0] REG_LOG_INFO = 12'h038;
  localparam logic [11:0] REG_LOG_ADDR_LO = 12'h03C;
  localparam logic [11:0] REG_LOG_ADDR_HI = 12'h040;
  localparam logic [11:0] REG_REJECT_COUNT = 12'h044;
  localparam logic [11:0] REG_PLL_CTRL = 12'h080;
  localparam logic [11:0] REG_PLL_DIV = 12'h084;
  localparam logic [11:0] REG_PLL_STATUS = 12'h088;
  localparam logic [11:0] REG_COUNTERS = 12'h100;

  localparam logic [31:0] STATUS_CORE_IN_RESET = 32'h2;
  localparam logic [31:0] STATUS_IDLE = 32'h8;
  localparam logic [31:0] STATUS_FLUSH_BUSY = 32'h10;

  localparam logic [3:0] OPCODE_MAP = 4'h1;
  localparam logic [3:0] OPCODE_UNMAP = 4'h2;

  // Ports of the design
  logic         ref_clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic         ref_rst_n;
  logic         clk_out;
  logic         rst_out_n;
  logic         irq;
  logic         test_mode;
  logic         scan_en;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  logic         upd_valid;
  logic         upd_ready;
  logic [79:0]  upd_data;
  logic [1:0]   dlt_valid;
  logic [95:0]  dlt_data;
  logic [1:0]   dlt_credit;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  mehsana_l2p dut (.*);

  l2p_ref_model model = new();

  string  test_name;
  int     seed;
  real    period_ns;
  real    pclk_period_ns;
  int     failures;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: %s (at %0.1f ns)", message, $realtime);
    if (failures >= 40) begin
      $finish;
    end
  endfunction

  // Core clock
  longint core_cycle;
  realtime last_core_edge;
  realtime core_period;

  always @(posedge clk_out) begin
    core_cycle++;
    core_period = $realtime - last_core_edge;
    last_core_edge = $realtime;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_out);
  endtask

  task automatic pclk_cycles(int count);
    repeat (count) @(posedge pclk);
  endtask

  // Core reset epochs
  int core_resets;

  always @(negedge rst_out_n) begin
    core_resets++;
    model.clear_core();
    clean_before = core_cycle;
  end

  always @(negedge presetn) begin
    model.clear_registers();
    lost_seen = 0;
  end

  // Releases of the core reset, and the core clock period while the core runs
  int      releases;
  realtime release_time;
  bit      period_check;
  realtime expected_period;
  realtime running_edge;
  bit      period_fault_seen;

  always @(posedge rst_out_n) begin
    releases++;
    release_time = $realtime;
    period_fault_seen = 1'b0;
  end

  // One failure for each release of the core reset is enough
  always @(posedge clk_out) begin
    if (period_check && rst_out_n) begin
      if (running_edge > 0 && !period_fault_seen && ($realtime - running_edge < expected_period * 0.99 ||
                                                     $realtime - running_edge > expected_period * 1.01)) begin
        period_fault_seen = 1'b1;
        fail($sformatf("core clock period %0.3f ns while the core runs, the programmed setting gives %0.3f ns",
                       $realtime - running_edge, expected_period));
      end
      running_edge = $realtime;
    end else begin
      running_edge = 0;
    end
  end

  // APB host

  // Pins are driven from an always block, because Verilator turns
  // nonblocking assignments in tasks of an initial block into blocking ones.
  // Queued requests follow each other with no idle cycle.
  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int           apb_issued;
  int           apb_served;
  logic [31:0]  apb_response_data[int];
  logic         apb_response_error[int];
  realtime      apb_response_time[int];
  int           apb_wait_cycles;

  // Completion time of the access that apb_wait returned last
  realtime      apb_last_time;

  always @(posedge pclk) begin
    if (apb_psel && apb_penable) begin
      apb_wait_cycles++;
      if (apb_pready) begin
        apb_response_data[apb_served + 1] = apb_prdata;
        apb_response_error[apb_served + 1] = apb_pslverr;
        apb_response_time[apb_served + 1] = $realtime;
        apb_served <= apb_served + 1;
        if (apb_requests.size() > 0) begin
          apb_request_t request;
          request = apb_requests.pop_front();
          apb_pwrite <= request.write;
          apb_paddr <= request.address;
          apb_pwdata <= request.data;
          apb_penable <= 1'b0;
          apb_wait_cycles = 0;
        end else begin
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
      end else if (apb_wait_cycles == 200) begin
        fail($sformatf("APB access to %h never completed", apb_paddr));
      end
    end else if (apb_psel) begin
      apb_penable <= 1'b1;
    end else if (apb_requests.size() > 0) begin
      apb_request_t request;
      request = apb_requests.pop_front();
      apb_psel <= 1'b1;
      apb_pwrite <= request.write;
      apb_paddr <= request.address;
      apb_pwdata <= request.data;
      apb_wait_cycles = 0;
    end
  end

  function automatic int apb_queue(input logic write, input logic [11:0] address, input logic [31:0] write_data);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = write_data;
    apb_requests.push_back(request);
    apb_issued++;
    return apb_issued;
  endfunction

  task automatic apb_wait(input int number, output logic [31:0] read_data, output logic error);
    do begin
      @(posedge pclk);
    end while (apb_served < number);
    read_data = apb_response_data[number];
    error = apb_response_error[number];
    apb_last_time = apb_response_time[number];
    apb_response_data.delete(number);
    apb_response_error.delete(number);
    apb_response_time.delete(number);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    apb_wait(apb_queue(write, address, write_data), read_data, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h ended with PSLVERR", data, address));
    end
  endtask

  task automatic apb_write_rejected(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_access(1'b1, address, data, ignored, error);
    if (!error) begin
      fail($sformatf("APB write of %h to %h was not refused with PSLVERR", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'b0, data, error);
    if (error) begin
      fail($sformatf("APB read of %h ended with PSLVERR", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != value) begin
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    end
  endtask

  task automatic poll(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      apb_read(address, data);
      tries++;
      if (tries > limit) begin
        fail($sformatf("%s: register %h stuck at %h", what, address, data));
        return;
      end
    end while ((data & mask) != value);
  endtask

  // Update source

  logic [79:0] update_queue[$];
  int          update_gap_percent;
  longint      transfers;
  longint      updates_queued;
  longint      last_transfer_cycle;
  realtime     last_transfer_time;
  longint      ready_low_cycles;

  // Core cycle of the last accepted update of each line. A line whose last update is older than
  // clean_before is clean: a completed flush wrote it back, or a core reset emptied the cache since.
  longint      line_changed[line_t];
  longint      clean_before;

  // Transfers in order, while logging is on
  typedef struct {
    longint      cycle;
    realtime     taken_at;
    logic [79:0] data;
  } transfer_record_t;

  bit               transfer_logging;
  transfer_record_t transfer_log[$];

  always @(posedge clk_out) begin
    model.now = core_cycle;
    if (upd_valid && upd_ready) begin
      model.accept(upd_data);
      line_changed[upd_data[39:2]] = core_cycle;
      transfers++;
      last_transfer_cycle = core_cycle;
      last_transfer_time = $realtime;
      if (transfer_logging) begin
        transfer_log.push_back('{core_cycle, $realtime, upd_data});
      end
      void'(update_queue.pop_front());
    end
    if (upd_ready && !rst_out_n) begin
      fail("upd_ready high while the core is in reset");
    end
    if (!upd_ready && rst_out_n) begin
      ready_low_cycles++;
    end
    if (update_queue.size() > 0 && $urandom_range(99) >= update_gap_percent) begin
      upd_valid <= 1'b1;
      upd_data <= update_queue[0];
    end else begin
      upd_valid <= 1'b0;
      upd_data <= {$urandom, $urandom, $urandom};
    end
  end

  task automatic send(lba_t lba, chunk_t chunk, logic [3:0] opcode);
    update_queue.push_back({opcode, chunk, lba});
    updates_queued++;
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (update_queue.size() > 0) begin
      @(posedge clk_out);
      waited++;
      if (waited == 200000) begin
        fail($sformatf("%0d updates were never taken", update_queue.size()));
        update_queue.delete();
      end
    end
    @(posedge clk_out);
  endtask

  // Delta receiver with credits

  int     credits_held;
  int     credit_backlog;
  longint slot_release[$];
  bit     withhold_credits;
  int     credit_delay_max;
  longint last_delta_cycle;
  longint deltas_received;
  longint delta_arrival[chunk_t];
  realtime delta_time[chunk_t];

  // Deltas of watched chunks in arrival order
  typedef struct {
    chunk_t chunk;
    int     count;
    longint cycle;
  } delta_record_t;

  bit            watched[chunk_t];
  delta_record_t watch_log[$];

  always @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      credits_held = 0;
      credit_backlog = RECEIVER_SLOTS;
      slot_release.delete();
      dlt_credit <= 2'b00;
    end else begin
      logic [1:0] returned;
      if (dlt_valid[1] && !dlt_valid[0]) begin
        fail("dlt_valid[1] without dlt_valid[0]");
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (dlt_valid[lane]) begin
          chunk_t chunk;
          logic signed [11:0] count;
          chunk = dlt_data[48*lane +: 36];
          count = dlt_data[48*lane + 36 +: 12];
          deltas_received++;
          last_delta_cycle = core_cycle;
          if (credits_held == 0) begin
            fail("delta sent without a credit");
          end else begin
            credits_held--;
          end
          if (count == 0) begin
            fail($sformatf("delta with count 0 for chunk %h", chunk));
          end
          if (!model.chunk_known(chunk)) begin
            fail($sformatf("delta %0d for chunk %h, which no update touched", count, chunk));
          end
          model.receive_delta(chunk, int'(count));
          delta_arrival[chunk] = core_cycle;
          delta_time[chunk] = $realtime;
          if (watched.exists(chunk)) begin
            watch_log.push_back('{chunk, int'(count), core_cycle});
          end
          slot_release.push_back(core_cycle + longint'($urandom_range(credit_delay_max)));
        end
      end
      while (slot_release.size() > 0 && slot_release[0] <= core_cycle) begin
        void'(slot_release.pop_front());
        credit_backlog++;
      end
      returned = 2'b00;
      if (!withhold_credits) begin
        if (credit_backlog >= 2 && (credit_delay_max == 0 || $urandom_range(3) != 0)) begin
          returned = 2'b11;
        end else if (credit_backlog >= 1) begin
          returned = $urandom_range(1) ? 2'b01 : 2'b10;
        end
      end
      credit_backlog -= returned[0] + returned[1];
      credits_held += returned[0] + returned[1];
      dlt_credit <= returned;
    end
  end

  // DRAM behind the AXI4 master

  typedef struct {
    logic [3:0]   id;
    line_t        line;
    logic [1:0]   response;
    logic [255:0] data;
    longint       due;
  } axi_item_t;

  axi_item_t    aw_waiting[$];
  logic [255:0] w_waiting[$];
  axi_item_t    b_queue[$];
  axi_item_t    r_queue[$];
  int           outstanding_on_line[line_t];
  bit           read_id_busy[16];
  bit           write_id_busy[16];
  int           read_failures[line_t];
  int           write_failures[line_t];
  int           reads_of_line[line_t];
  int           writes_of_line[line_t];
  bit           retry_pending[line_t];

  // Lines whose read takes a fixed latency, and lines whose read data or write response waits for
  // release_read or release_write
  int           read_latency_of[line_t];
  longint       read_issue_cycle[line_t];
  bit           read_held[line_t];
  bit           write_held[line_t];
  int           fills_started[4];
  int           refills[4];
  int           writes_issued;
  int           failed_reads;
  int           failed_writes;
  int           axi_ready_percent;
  int           read_latency_min;
  int           read_latency_max;
  int           write_latency_min;
  int           write_latency_max;
  int           cycles_out_of_reset;
  bit           ready_fault_seen;
  bit           ar_held;
  bit           aw_held;
  bit           w_held;
  logic [43:0]  ar_last;
  logic [43:0]  aw_last;
  logic [255:0] w_last;

  function automatic line_t axi_line(logic [39:0] address, string channel);
    line_t line;
    if (!model.dram_address_to_line(address, line)) begin
      fail($sformatf("%s address %h is outside the map or not line aligned", channel, address));
    end
    return line;
  endfunction

  function automatic int pick_due(ref axi_item_t items[$]);
    for (int i = 0; i < items.size(); i++) begin
      if (items[i].due <= core_cycle) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [1:0] error_response();
    return $urandom_range(1) ? 2'b10 : 2'b11;
  endfunction

  always @(posedge clk_out or negedge rst_out_n) begin
    if (!rst_out_n) begin
      aw_waiting.delete();
      w_waiting.delete();
      b_queue.delete();
      r_queue.delete();
      outstanding_on_line.delete();
      retry_pending.delete();
      for (int s = 0; s < 4; s++) begin
        fills_started[s] = 0;
        refills[s] = 0;
      end
      for (int id = 0; id < 16; id++) begin
        read_id_busy[id] = 1'b0;
        write_id_busy[id] = 1'b0;
      end
      ar_held = 1'b0;
      aw_held = 1'b0;
      w_held = 1'b0;
      cycles_out_of_reset = 0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_bvalid <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      int index;

      // Readies held high out of reset
      cycles_out_of_reset++;
      if ((!m_axi_rready || !m_axi_bready) && !ready_fault_seen) begin
        ready_fault_seen = 1'b1;
        fail($sformatf("m_axi_rready or m_axi_bready low %0d cycles after rst_out_n rose", cycles_out_of_reset));
      end

      // Stable payloads while waiting for ready
      if (ar_held && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} != ar_last)) begin
        fail("AR changed or dropped before arready");
      end
      if (aw_held && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr} != aw_last)) begin
        fail("AW changed or dropped before awready");
      end
      if (w_held && (!m_axi_wvalid || m_axi_wdata != w_last)) begin
        fail("W changed or dropped before wready");
      end
      ar_held = m_axi_arvalid && !m_axi_arready;
      aw_held = m_axi_awvalid && !m_axi_awready;
      w_held = m_axi_wvalid && !m_axi_wready;
      ar_last = {m_axi_arid, m_axi_araddr};
      aw_last = {m_axi_awid, m_axi_awaddr};
      w_last = m_axi_wdata;

      // Write address
      if (m_axi_awvalid && m_axi_awready) begin
        axi_item_t item;
        if (m_axi_awlen != 8'd0 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'd1) begin
          fail($sformatf("AW burst fields len %0d size %0d burst %0d", m_axi_awlen, m_axi_awsize, m_axi_awburst));
        end
        if (m_axi_awid[1] != 1'b0) begin
          fail($sformatf("AW ID %h has bit 1 set", m_axi_awid));
        end
        item.id = m_axi_awid;
        item.line = axi_line(m_axi_awaddr, "AW");
        if (write_id_busy[item.id]) begin
          fail($sformatf("second write with ID %h outstanding", item.id));
        end
        if (outstanding_on_line.exists(item.line) && outstanding_on_line[item.line] > 0) begin
          fail($sformatf("write to line %h while another transaction on it is outstanding", item.line));
        end
        if (slice_of({item.line, 2'b00}) != int'(item.id[3:2])) begin
          fail($sformatf("write of line %h carries ID %h of another slice", item.line, item.id));
        end
        if (!line_changed.exists(item.line)) begin
          fail($sformatf("write-back of line %h, which no update has made dirty", item.line));
        end else if (line_changed[item.line] < clean_before) begin
          fail($sformatf("write-back of line %h, last changed at cycle %0d and clean since cycle %0d",
                         item.line, line_changed[item.line], clean_before));
        end
        write_id_busy[item.id] = 1'b1;
        outstanding_on_line[item.line] = 1;
        writes_issued++;
        model.writeback_issued(item.line);
        aw_waiting.push_back(item);
      end

      // Write data
      if (m_axi_wvalid && m_axi_wready) begin
        if (m_axi_wstrb != '1 || !m_axi_wlast) begin
          fail("W beat without all strobes or without WLAST");
        end
        w_waiting.push_back(m_axi_wdata);
      end

      // Perform writes
      while (aw_waiting.size() > 0 && w_waiting.size() > 0) begin
        axi_item_t item;
        item = aw_waiting.pop_front();
        item.data = w_waiting.pop_front();
        writes_of_line[item.line] = writes_of_line.exists(item.line) ? writes_of_line[item.line] + 1 : 1;
        if (write_failures.exists(item.line) && write_failures[item.line] > 0) begin
          write_failures[item.line]--;
          item.response = error_response();
          failed_writes++;
        end else begin
          item.response = 2'b00;
          model.dram[item.line] = item.data;
        end
        item.due = core_cycle + longint'($urandom_range(write_latency_max, write_latency_min));
        if (write_held.exists(item.line)) begin
          item.due = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        b_queue.push_back(item);
      end

      // Write response
      if (m_axi_bvalid && m_axi_bready) begin
        outstanding_on_line[b_queue[0].line] = 0;
        write_id_busy[b_queue[0].id] = 1'b0;
        void'(b_queue.pop_front());
        m_axi_bvalid <= 1'b0;
      end else if (!m_axi_bvalid) begin
        index = pick_due(b_queue);
        if (index >= 0) begin
          axi_item_t item;
          item = b_queue[index];
          b_queue.delete(index);
          b_queue.push_front(item);
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= item.id;
          m_axi_bresp <= item.response;
        end
      end

      // Read address
      if (m_axi_arvalid && m_axi_arready) begin
        axi_item_t item;
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'd1) begin
          fail($sformatf("AR burst fields len %0d size %0d burst %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
        end
        if (m_axi_arid[1] != 1'b0) begin
          fail($sformatf("AR ID %h has bit 1 set", m_axi_arid));
        end
        item.id = m_axi_arid;
        item.line = axi_line(m_axi_araddr, "AR");
        if (read_id_busy[item.id]) begin
          fail($sformatf("second read with ID %h outstanding", item.id));
        end
        if (outstanding_on_line.exists(item.line) && outstanding_on_line[item.line] > 0) begin
          fail($sformatf("fill of line %h issued while a transaction on it is outstanding", item.line));
        end
        if (slice_of({item.line, 2'b00}) != int'(item.id[3:2])) begin
          fail($sformatf("fill of line %h carries ID %h of another slice", item.line, item.id));
        end
        read_id_busy[item.id] = 1'b1;
        outstanding_on_line[item.line] = 1;
        reads_of_line[item.line] = reads_of_line.exists(item.line) ? reads_of_line[item.line] + 1 : 1;
        if (!retry_pending.exists(item.line)) begin
          fills_started[item.id[3:2]]++;
        end
        model.fill_issued(item.line);
        if (model.failing_fill.exists(item.line) ||
            (read_failures.exists(item.line) && read_failures[item.line] > 0)) begin
          if (read_failures.exists(item.line)) begin
            read_failures[item.line]--;
          end
          item.response = error_response();
          item.data = {8{$urandom}};
          retry_pending[item.line] = 1'b1;
          failed_reads++;
        end else begin
          item.response = $urandom_range(7) == 0 ? 2'b01 : 2'b00;
          item.data = model.dram_line(item.line);
          if (retry_pending.exists(item.line)) begin
            retry_pending.delete(item.line);
          end
        end
        item.due = core_cycle + longint'($urandom_range(read_latency_max, read_latency_min));
        if (read_latency_of.exists(item.line)) begin
          item.due = core_cycle + longint'(read_latency_of[item.line]);
        end
        if (read_held.exists(item.line)) begin
          item.due = 64'h7FFF_FFFF_FFFF_FFFF;
        end
        read_issue_cycle[item.line] = core_cycle;
        r_queue.push_back(item);
      end

      // Read data
      if (m_axi_rvalid && m_axi_rready) begin
        if (!r_queue[0].response[1]) begin
          model.fill_returned(r_queue[0].line);
        end
        outstanding_on_line[r_queue[0].line] = 0;
        read_id_busy[r_queue[0].id] = 1'b0;
        void'(r_queue.pop_front());
        m_axi_rvalid <= 1'b0;
      end else if (!m_axi_rvalid) begin
        index = pick_due(r_queue);
        if (index >= 0) begin
          axi_item_t item;
          item = r_queue[index];
          r_queue.delete(index);
          r_queue.push_front(item);
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= item.id;
          m_axi_rdata <= item.data;
          m_axi_rresp <= item.response;
        end
      end

      m_axi_awready <= $urandom_range(99) < axi_ready_percent;
      m_axi_wready <= $urandom_range(99) < axi_ready_percent;
      m_axi_arready <= $urandom_range(99) < axi_ready_percent;
    end
  end

  // A held response is sent in the given core cycle, or as soon after as the channel allows
  function automatic void release_write(line_t line, longint cycle);
    foreach (b_queue[i]) begin
      if (b_queue[i].line == line) begin
        b_queue[i].due = cycle;
      end
    end
    write_held.delete(line);
  endfunction

  function automatic void release_read(line_t line, longint cycle);
    foreach (r_queue[i]) begin
      if (r_queue[i].line == line) begin
        r_queue[i].due = cycle;
      end
    end
    read_held.delete(line);
  endfunction

  // Outputs in core reset
  always @(posedge clk_out) begin
    if (!rst_out_n && (dlt_valid != 2'b00 || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)) begin
      fail("a valid output is high while the core is in reset");
    end
    if (!rst_out_n && (m_axi_rready || m_axi_bready)) begin
      fail("m_axi_rready or m_axi_bready high while the core is in reset");
    end
  end

  // Stimulus helpers

  logic [39:0] map_base;
  line_t       map_lines;
  logic [15:0] coal_hold;
  logic [5:0]  high_water;
  logic [3:0]  retry_limit;
  logic [6:0]  irq_enable;
  logic [31:0] next_chunk;

  // The counter is scrambled by an odd multiplier, which keeps chunks unique and spreads
  // them over every check bit of the entry code
  function automatic chunk_t fresh_chunk();
    next_chunk++;
    return {4'h1, next_chunk * 32'h9E37_79B1};
  endfunction

  function automatic chunk_t pool_chunk(int size);
    return {4'h2, 32'($urandom_range(size - 1))};
  endfunction

  // Tags below 2^21 for traffic, above for eviction sweeps; all lines stay below MAP_LINES
  function automatic logic [27:0] random_tag();
    return 28'($urandom_range(32'h1F_FFFF));
  endfunction

  function automatic lba_t random_lba();
    return make_lba($urandom_range(3), $urandom_range(255), random_tag(), $urandom_range(3));
  endfunction

  task automatic apply_resets(bit core, bit apb, bit reference, real length_ns);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    if (reference) begin
      ref_rst_n = 1'b0;
    end
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
  endtask

  task automatic configure();
    apb_write(REG_MAP_BASE_LO, map_base[31:0]);
    apb_write(REG_MAP_BASE_HI, {24'b0, map_base[39:32]});
    apb_write(REG_MAP_LINES_LO, map_lines[31:0]);
    apb_write(REG_MAP_LINES_HI, {26'b0, map_lines[37:32]});
    apb_write(REG_COAL_HOLD, {16'b0, coal_hold});
    apb_write(REG_COAL_CTRL, {26'b0, high_water});
    apb_write(REG_RETRY, {28'b0, retry_limit});
    apb_write(REG_IRQ_ENABLE, {25'b0, irq_enable});
    model.map_base = map_base;
    model.map_lines = map_lines;
  endtask

  task automatic wait_configured();
    poll(REG_STATUS, 32'h6, 32'h4, 200, "core leaving reset with its configuration");
  endtask

  task automatic bring_up();
    apb_expect(REG_ID, '1, ID_VALUE, "ID");
    apb_expect(REG_CTRL, '1, 32'h1, "CTRL after APB reset");
    apb_write(REG_PLL_CTRL, 32'h0);
    poll(REG_PLL_STATUS, 32'h3, 32'h1, 2000, "PLL lock");
    configure();
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
  endtask

  task automatic power_up(real length_ns);
    apply_resets(1'b1, 1'b1, 1'b1, length_ns);
    bring_up();
  endtask

  // Updates taken before the FLUSH write are written back by the flush. The two cycles of margin
  // cover a transfer at the same clock edge as the call.
  longint flush_start_cycle;
  longint flush_start_transfers;
  longint flushed_transfers;
  longint flush_start_queued;
  bit     flush_port_quiet;

  task automatic flush();
    if (!model.flushing) begin
      flush_start_cycle = core_cycle - 2;
      flush_start_transfers = transfers;
      flush_start_queued = updates_queued;
      flush_port_quiet = update_queue.size() == 0;
    end
    model.flushing = 1'b1;
    apb_write(REG_COAL_CTRL, {23'b0, 1'b1, 2'b0, high_water});
  endtask

  // Core cycle and time of the last STATUS read that showed FLUSH_BUSY at 1
  longint  busy_seen_cycle;
  realtime busy_seen_time;

  // A flush completes only once every write-back is acknowledged. With no update offered since the
  // FLUSH write, nothing can start a write after the flush, so none may be outstanding when
  // FLUSH_BUSY reads 0.
  function automatic void check_writes_done(input string what);
    int outstanding;
    if (!flush_port_quiet || updates_queued != flush_start_queued) begin
      return;
    end
    outstanding = aw_waiting.size() + b_queue.size() + int'(m_axi_awvalid);
    if (outstanding > 0 || w_waiting.size() > 0 || m_axi_wvalid) begin
      fail($sformatf("%s: STATUS.FLUSH_BUSY read 0 with %0d write-backs not yet acknowledged", what,
                     outstanding > 0 ? outstanding : 1));
    end
  endfunction

  task automatic wait_flush_done(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    busy_seen_cycle = 0;
    busy_seen_time = 0;
    forever begin
      apb_read(REG_STATUS, status);
      if ((status & STATUS_FLUSH_BUSY) == 0) begin
        check_writes_done(what);
        break;
      end
      busy_seen_cycle = core_cycle;
      busy_seen_time = apb_last_time;
      tries++;
      if (tries > 3000) begin
        fail($sformatf("%s: STATUS.FLUSH_BUSY never fell", what));
        break;
      end
    end
    if (flush_start_cycle > clean_before) begin
      clean_before = flush_start_cycle;
    end
    flushed_transfers = flush_start_transfers;
    model.flushing = 1'b0;
  endtask

  // Once FLUSH_BUSY reads 0, every delta of the updates taken before the flush has left
  task automatic check_quiet(input string what);
    longint deltas_before;
    deltas_before = deltas_received;
    core_cycles(64);
    if (deltas_received != deltas_before) begin
      fail($sformatf("%s: %0d deltas left after STATUS.FLUSH_BUSY read 0", what, deltas_received - deltas_before));
    end
  endtask

  // Drained: updates stopped and a flush completed, with credits available
  task automatic drain();
    wait_sent();
    withhold_credits = 1'b0;
    flush();
    wait_flush_done("flush of a drain");
    check_quiet("flush of a drain");
    poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, 20, "STATUS.IDLE after a completed flush");
    model.settle_all();
    pclk_cycles(12);
  endtask

  // Updates applied and their deltas sent, without a flush, so the lines they changed stay dirty.
  // IDLE is read no earlier than three pclk periods after the last transfer.
  task automatic settle_dirty();
    wait_sent();
    withhold_credits = 1'b0;
    pclk_cycles(4);
    poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, 2000, "STATUS.IDLE without a flush");
    model.settle_all();
    pclk_cycles(12);
  endtask

  task automatic check_net_counts(string when);
    string report;
    int mismatches;
    mismatches = model.compare_counts(report);
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d chunks with a wrong net count:%s", when, mismatches, report));
    end
  endtask

  // Counters reach the pclk side one at a time, so a read only reflects
  // events older than 22 x (4 pclk periods + 4 core cycles)
  task automatic settle_counters();
    #(22.0 * (4.0 * period_ns + 4.0 * core_period) * 1.1);
  endtask

  // A copy taken on pclk without waiting for its synchronized request would only arrive earlier,
  // which no read can tell from a fresh value, so the request compare of the counter crossing is not
  // seen at the ports.
  //
  // Which updates hit is only partly visible at the ports, so HITS and MISSES
  // are held to their sum and to the lookups whose outcome is certain. The counters are read again
  // until they match, and judged once the copy latency has passed since the call.
  task automatic check_counters();
    string names[5] = '{"HITS", "MISSES", "CORRECTED", "UNCORRECTABLE", "DROPPED"};
    string report;
    logic [31:0] value[5];
    int expected;
    realtime deadline;
    realtime pass_start;
    deadline = $realtime + 22.0 * (4.0 * period_ns + 4.0 * core_period) * 1.1;
    forever begin
      pass_start = $realtime;
      report = "";
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 5; c++) begin
          apb_read(REG_COUNTERS + 12'(32 * s + 4 * c), value[c]);
        end
        if (value[0] + value[1] != 32'(model.lookups[s])) begin
          report = {report, $sformatf(" HITS_%0d+MISSES_%0d=%0d/%0d", s, s, value[0] + value[1], model.lookups[s])};
        end
        if (value[0] < 32'(model.known_hits[s])) begin
          report = {report, $sformatf(" HITS_%0d=%0d/at least %0d", s, value[0], model.known_hits[s])};
        end
        if (value[1] < 32'(model.known_misses[s]) || value[1] < 32'(fills_started[s] - refills[s])) begin
          report = {report, $sformatf(" MISSES_%0d=%0d/at least %0d (%0d fills)", s, value[1], model.known_misses[s], fills_started[s])};
        end
        for (int c = 2; c < 5; c++) begin
          expected = c == 2 ? model.corrected[s] : c == 3 ? model.uncorrectable[s] : model.dropped[s];
          if (value[c] != 32'(expected)) begin
            report = {report, $sformatf(" %s_%0d=%0d/%0d", names[c], s, value[c], expected)};
          end
        end
      end
      apb_read(REG_REJECT_COUNT, value[0]);
      if (value[0] != 32'(model.rejected)) begin
        report = {report, $sformatf(" REJECT_COUNT=%0d/%0d", value[0], model.rejected)};
      end
      if (report == "") begin
        break;
      end else if (pass_start > deadline) begin
        fail({"counters (read/expected):", report});
        break;
      end
    end
  endtask

  task automatic check_irq(logic [6:0] ignore);
    logic [31:0] status;
    apb_read(REG_IRQ_STATUS, status);
    if ((status[6:0] & ~ignore) != (model.irq_status & ~ignore) || status[31:7] != '0) begin
      fail($sformatf("IRQ_STATUS %h, expected %h", status, model.irq_status));
    end
    pclk_cycles(2);
    if (irq != |(status[6:0] & irq_enable)) begin
      fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, status, irq_enable));
    end
  endtask

  task automatic clear_irq();
    apb_write(REG_IRQ_STATUS, 32'h7F);
    model.irq_status = '0;
    apb_expect(REG_IRQ_STATUS, '1, 32'h0, "IRQ_STATUS after clearing");
    pclk_cycles(2);
    if (irq) begin
      fail("irq high after IRQ_STATUS was cleared");
    end
  endtask

  // The log is a queue of four records. Records that meet a full queue, or
  // that arrive while earlier ones are still crossing from the core, are only
  // counted in LOST, so the kept records must appear in the order raised and
  // kept plus lost must equal raised.
  int lost_seen;

  task automatic check_log(string when);
    record_t kept[$];
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] high;
    int next;
    int lost;
    pclk_cycles(40);
    apb_read(REG_LOG_INFO, info);
    while (info[0] && kept.size() < 40) begin
      record_t record;
      apb_read(REG_LOG_ADDR_LO, low);
      apb_read(REG_LOG_ADDR_HI, high);
      record.code = int'(info[3:1]);
      record.slice = int'(info[5:4]);
      record.address = {high[7:0], low};
      kept.push_back(record);
      apb_read(REG_LOG_INFO, info);
    end
    lost = int'(info[31:16]) - lost_seen;
    lost_seen = int'(info[31:16]);
    next = 0;
    foreach (kept[i]) begin
      while (next < model.records.size() && model.records[next] != kept[i]) begin
        next++;
      end
      if (next == model.records.size()) begin
        fail($sformatf("%s: error record code %0d slice %0d address %h is not expected here",
                       when, kept[i].code, kept[i].slice, kept[i].address));
        break;
      end
      next++;
    end
    if (kept.size() + lost != model.records.size()) begin
      fail($sformatf("%s: %0d error records kept and %0d lost, %0d raised",
                     when, kept.size(), lost, model.records.size()));
    end
    model.records.delete();
  endtask

  // Two new lines in each set and slice push the given lines out to DRAM
  logic [27:0] sweep_tag;

  task automatic sweep(line_t lines[$]);
    bit done[int];
    foreach (lines[i]) begin
      int slice;
      int set;
      slice = slice_of({lines[i], 2'b00});
      set = int'(lines[i][9:2]);
      if (!done.exists(slice * 256 + set)) begin
        done[slice * 256 + set] = 1'b1;
        for (int n = 0; n < 2; n++) begin
          sweep_tag++;
          send(make_lba(slice, set, sweep_tag, $urandom_range(3)), fresh_chunk(), OPCODE_MAP);
        end
      end
    end
    wait_sent();
  endtask

  task automatic check_dram(line_t lines[$]);
    int mismatches;
    mismatches = 0;
    foreach (lines[i]) begin
      for (int k = 0; k < 4; k++) begin
        lba_t lba;
        entry_t stored;
        entry_t expected;
        lba = {lines[i], 2'(k)};
        stored = model.dram_entry(lba);
        expected = model.map_get(lba);
        if (stored != expected) begin
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("DRAM holds %h for LBA %h, the map says %h", stored, lba, expected));
          end
        end else if (!model.poisoned_entry.exists(lba) &&
                     model.dram_line(lines[i])[64*k +: 64] != encode_entry(expected)) begin
          // Written back as stored, so an entry that was never corrupted must carry its exact code
          mismatches++;
          if (mismatches <= 4) begin
            fail($sformatf("DRAM word %h for LBA %h is not the code of %h", model.dram_line(lines[i])[64*k +: 64],
                           lba, expected));
          end
        end
      end
    end
  endtask

  // After a completed flush, every entry changed since the last core reset is in DRAM as its exact code
  task automatic check_image(input string what);
    int compared;
    int mismatches;
    compared = 0;
    mismatches = 0;
    foreach (model.map[lba]) begin
      logic [63:0] word;
      word = model.dram_line(lba[39:2])[64*lba[1:0] +: 64];
      compared++;
      if (model.dram_entry(lba) != model.map[lba] ||
          (!model.poisoned_entry.exists(lba) && word != encode_entry(model.map[lba]))) begin
        mismatches++;
        if (mismatches <= 4) begin
          fail($sformatf("%s: DRAM word %h for LBA %h, the map holds %h", what, word, lba, model.map[lba]));
        end
      end
    end
    $display("%s: %0d changed entries compared with the DRAM image, %0d differ", what, compared, mismatches);
  endtask

  function automatic void add_line(ref line_t lines[$], input line_t line);
    foreach (lines[i]) begin
      if (lines[i] == line) begin
        return;
      end
    end
    lines.push_back(line);
  endfunction

  task automatic check_all(logic [6:0] irq_ignore);
    check_net_counts("drained");
    check_irq(irq_ignore);
    check_counters();
  endtask

  // Lone hits with COAL_HOLD at 0 must deliver their deltas within 32 core
  // cycles of the transfer
  task automatic check_delta_latency(line_t lines[$]);
    int worst;
    apb_write(REG_COAL_HOLD, 32'h0);
    wait_configured();
    worst = 0;
    for (int n = 0; n < 24; n++) begin
      lba_t lba;
      chunk_t chunk;
      entry_t old_entry;
      longint sent_at;
      int latency;
      lba = {lines[$urandom_range(lines.size() - 1)], 2'($urandom_range(3))};
      chunk = fresh_chunk();
      old_entry = model.map_get(lba);
      delta_arrival.delete();
      send(lba, chunk, OPCODE_MAP);
      while (update_queue.size() > 0) begin
        @(posedge clk_out);
      end
      sent_at = last_transfer_cycle;
      while (core_cycle - sent_at < 64 &&
             !(delta_arrival.exists(chunk) && (!old_entry.mapped || old_entry.chunk == chunk || delta_arrival.exists(old_entry.chunk)))) begin
        @(posedge clk_out);
      end
      latency = int'(core_cycle - sent_at);
      if (delta_arrival.exists(chunk)) begin
        latency = int'(delta_arrival[chunk] - sent_at);
        if (old_entry.mapped && delta_arrival.exists(old_entry.chunk) && delta_arrival[old_entry.chunk] - sent_at > latency) begin
          latency = int'(delta_arrival[old_entry.chunk] - sent_at);
        end
      end
      if (latency > worst) begin
        worst = latency;
      end
      if (latency > 32) begin
        fail($sformatf("deltas of the hit on LBA %h took %0d core cycles with COAL_HOLD at 0", lba, latency));
      end
      core_cycles(16);
    end
    $display("Worst delta latency of a lone hit: %0d core cycles", worst);
    apb_write(REG_COAL_HOLD, {16'b0, coal_hold});
    wait_configured();
  endtask

  // Runs

  // Warm hit-only stream; gives the update rate and the power activity
  task automatic run_workload();
    line_t warm[$];
    longint window_start;
    longint window_transfers;
    longint window_stalls;
    longint window_deltas;
    int window_fills;
    int rate;
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 32; set++) begin
        lba_t lba;
        lba = make_lba(s, set * 8, random_tag(), 0);
        warm.push_back(lba[39:2]);
      end
    end
    foreach (warm[i]) begin
      for (int k = 0; k < 4; k++) begin
        send({warm[i], 2'(k)}, pool_chunk(64), OPCODE_MAP);
      end
    end
    drain();
    check_all('0);

    for (int n = 0; n < 3600; n++) begin
      send({warm[$urandom_range(warm.size() - 1)], 2'($urandom_range(3))}, pool_chunk(64), OPCODE_MAP);
    end
    core_cycles(300);
    window_start = core_cycle;
    window_transfers = transfers;
    window_stalls = ready_low_cycles;
    window_deltas = deltas_received;
    window_fills = fills_started.sum();
    core_cycles(2500);
    rate = int'((transfers - window_transfers) * 1000 / (core_cycle - window_start));
    $display("FIGURE hit_updates_per_kcycle %0d", rate);
    $display("Window of %0d cycles: upd_ready low in %0d, %0d deltas received",
             core_cycle - window_start, ready_low_cycles - window_stalls, deltas_received - window_deltas);
    if (rate < 1000) begin
      fail($sformatf("%0d hit updates per 1,000 cycles, the target is 1,000", rate));
    end
    if (fills_started.sum() != window_fills) begin
      fail($sformatf("%0d fills started during the hit-only window", fills_started.sum() - window_fills));
    end
    drain();
    check_all('0);
    check_log("no errors");

    for (int slice = 0; slice < 4; slice++) begin
      slice_alone(slice, warm);
      drain();
    end
    check_all('0);

    // Delta latency of lone hits with COAL_HOLD at 0
    check_delta_latency(warm);
  endtask

  // A hit stream into one slice alone must also run at one update per cycle. Half of the updates
  // bring a new chunk, so few deltas merge, and the slice sends nearly two a cycle over both lanes.
  task automatic slice_alone(int slice, line_t warm[$]);
    line_t own[$];
    longint window_start;
    longint window_transfers;
    longint window_deltas;
    int rate;
    foreach (warm[i]) begin
      if (slice_of({warm[i], 2'b00}) == slice) begin
        own.push_back(warm[i]);
      end
    end
    for (int n = 0; n < 600; n++) begin
      send({own[$urandom_range(own.size() - 1)], 2'($urandom_range(3))},
           $urandom_range(1) ? fresh_chunk() : pool_chunk(64), OPCODE_MAP);
    end
    core_cycles(100);
    window_start = core_cycle;
    window_transfers = transfers;
    window_deltas = deltas_received;
    core_cycles(300);
    rate = int'((transfers - window_transfers) * 1000 / (core_cycle - window_start));
    $display("Slice %0d alone: %0d updates and %0d deltas per 1,000 cycles", slice, rate,
             (deltas_received - window_deltas) * 1000 / (core_cycle - window_start));
    if (rate < 1000) begin
      fail($sformatf("%0d hit updates per 1,000 cycles into slice %0d alone, the target is 1,000", rate, slice));
    end
    wait_sent();
  endtask

  // LRU in every slice. In one set line B is used again before C misses, in another line A is,
  // so C replaces the other line and the line used again must still hit afterwards. Fills are
  // drained between the steps, so no fill of the set is pending at a use.
  task automatic lru_order(ref line_t lines[$], ref line_t again[$]);
    lba_t first[8];
    lba_t second[8];
    lba_t third[8];
    int sets[8] = '{218, 183, 60, 61, 60, 61, 60, 61};
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        int index;
        index = 2 * s + p;
        first[index] = make_lba(s, sets[index], random_tag(), 0);
        second[index] = make_lba(s, sets[index], random_tag(), 1);
        third[index] = make_lba(s, sets[index], random_tag(), 2);
        add_line(lines, first[index][39:2]);
        add_line(lines, second[index][39:2]);
        add_line(lines, third[index][39:2]);
        send(first[index], fresh_chunk(), OPCODE_MAP);
        send(second[index], fresh_chunk(), OPCODE_MAP);
      end
    end
    drain();
    for (int index = 0; index < 8; index++) begin
      again.push_back(index % 2 == 0 ? second[index][39:2] : first[index][39:2]);
      send({again[index], 2'd3}, fresh_chunk(), OPCODE_MAP);
    end
    drain();
    for (int index = 0; index < 8; index++) begin
      send(third[index], fresh_chunk(), OPCODE_MAP);
    end
    drain();
    for (int index = 0; index < 8; index++) begin
      send({again[index], 2'd2}, fresh_chunk(), OPCODE_MAP);
    end
    drain();
    for (int index = 0; index < 8; index++) begin
      if (reads_of_line[again[index]] != 1) begin
        fail($sformatf("line %h of slice %0d was read %0d times; it was used after the line that the third one replaced",
                       again[index], index / 2, reads_of_line[again[index]]));
      end
    end
    check_all('0);
  endtask

  // With a few entries, a quiet pipeline and no flush, both deltas of each update leave after more
  // than COAL_HOLD cycles and within the stated bound. Every old and new chunk is distinct. The
  // lines come two to a slice, and one LBA of each line is changed at a time, so that a slice holds
  // four entries. The high-water mark lets a 16-entry coalescer keep no more than six open.
  task automatic held_deltas(line_t lines[$], int hold);
    int late;

    late = hold + (hold + 7) / 8 + 7 + 32;
    apb_write(REG_COAL_HOLD, hold);
    wait_configured();
    for (int k = 2; k < 4; k++) begin
      chunk_t chunks[$];
      longint sent_at[$];
      delta_arrival.delete();
      foreach (lines[index]) begin
        lba_t lba;
        lba = {lines[index], 2'(k)};
        chunks.push_back(model.map_get(lba).chunk);
        chunks.push_back(fresh_chunk());
        send(lba, chunks[$], OPCODE_MAP);
        while (update_queue.size() > 0) begin
          @(posedge clk_out);
        end
        sent_at.push_back(last_transfer_cycle);
        sent_at.push_back(last_transfer_cycle);
      end
      core_cycles(late + 20);
      foreach (chunks[i]) begin
        if (!delta_arrival.exists(chunks[i])) begin
          fail($sformatf("no delta for chunk %h within %0d cycles with COAL_HOLD at %0d", chunks[i], late, hold));
        end else if (delta_arrival[chunks[i]] - sent_at[i] <= hold || delta_arrival[chunks[i]] - sent_at[i] > late) begin
          fail($sformatf("delta for chunk %h left %0d cycles after its update with COAL_HOLD at %0d",
                         chunks[i], delta_arrival[chunks[i]] - sent_at[i], hold));
        end
      end
    end
    apb_write(REG_COAL_HOLD, {16'b0, coal_hold});
    wait_configured();
    drain();
    check_all('0);
  endtask

  // Back-to-back updates to one LBA, one line and one set on a cold cache
  task automatic run_same_lba();
    lba_t lba;
    line_t lines[$];
    line_t reused[$];
    chunk_t first;
    chunk_t second;
    lba_t set_lbas[3];

    // one LBA
    lba = make_lba(1, 17, random_tag(), 2);
    first = fresh_chunk();
    second = fresh_chunk();
    send(lba, first, OPCODE_MAP);
    send(lba, second, OPCODE_MAP);
    send(lba, second, OPCODE_MAP);
    send(lba, first, OPCODE_UNMAP);
    send(lba, first, OPCODE_MAP);
    send(lba, second, OPCODE_MAP);
    send(lba, first, OPCODE_MAP);
    add_line(lines, lba[39:2]);

    // one line
    lba = make_lba(2, 40, random_tag(), 0);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        send({lba[39:2], 2'(k)}, pool_chunk(4), OPCODE_MAP);
      end
    end
    add_line(lines, lba[39:2]);

    // one set, three lines: the third waits for a way
    for (int n = 0; n < 3; n++) begin
      set_lbas[n] = make_lba(3, 99, random_tag(), n);
      add_line(lines, set_lbas[n][39:2]);
    end
    for (int round = 0; round < 2; round++) begin
      for (int n = 0; n < 3; n++) begin
        send(set_lbas[n], pool_chunk(4), OPCODE_MAP);
      end
    end
    drain();
    foreach (lines[i]) begin
      if (i < 2 && reads_of_line[lines[i]] != 1) begin
        fail($sformatf("line %h was filled %0d times", lines[i], reads_of_line[lines[i]]));
      end
    end
    check_all('0);

    // three lines of one set back to back with fills returned at once
    read_latency_min = 1;
    read_latency_max = 2;
    for (int n = 0; n < 3; n++) begin
      set_lbas[n] = make_lba(0, 150, random_tag(), 3 - n);
      add_line(lines, set_lbas[n][39:2]);
    end
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 3; n++) begin
        send(set_lbas[n], fresh_chunk(), OPCODE_MAP);
      end
    end
    drain();
    read_latency_min = 4;
    read_latency_max = 40;
    check_all('0);

    lru_order(lines, reused);
    // A hold of up to 8 cycles is counted in cycles and a longer one in ticks, so both are run
    held_deltas(reused, 600);
    held_deltas(reused, 6);
    held_walk();

    // rejected updates
    send(make_lba(0, 5, random_tag(), 1), fresh_chunk(), 4'h0);
    send(make_lba(0, 5, random_tag(), 1), fresh_chunk(), 4'hF);
    send({map_lines, 2'b01}, fresh_chunk(), OPCODE_MAP);
    send('1, fresh_chunk(), OPCODE_UNMAP);
    drain();
    check_all('0);
    clear_irq();

    sweep(lines);
    drain();
    check_dram(lines);
    check_all('0);
  endtask

  // Misses and fills under hit traffic, dirty evictions, a miss right behind one
  task automatic run_miss_fill();
    line_t warm[$];
    line_t touched[$];
    line_t every_set[$];
    logic [27:0] tags[4][16][4];
    write_latency_min = 30;
    write_latency_max = 120;
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 16; set++) begin
        for (int t = 0; t < 4; t++) begin
          tags[s][set][t] = random_tag();
        end
        for (int t = 0; t < 2; t++) begin
          lba_t lba;
          lba = make_lba(s, set, tags[s][set][t], 0);
          add_line(warm, lba[39:2]);
          add_line(touched, lba[39:2]);
          send(lba, fresh_chunk(), OPCODE_MAP);
        end
      end
    end
    drain();
    check_all('0);

    // a miss right behind the eviction of its own line; the flush left both lines of the set clean,
    // so both change again, the victim first
    for (int s = 0; s < 4; s++) begin
      lba_t victim;
      lba_t intruder;
      victim = make_lba(s, 3, tags[s][3][0], 1);
      intruder = make_lba(s, 3, tags[s][3][2], 1);
      add_line(touched, intruder[39:2]);
      send(make_lba(s, 3, tags[s][3][0], 2), fresh_chunk(), OPCODE_MAP);
      send(make_lba(s, 3, tags[s][3][1], 2), fresh_chunk(), OPCODE_MAP);
      send(intruder, fresh_chunk(), OPCODE_MAP);
      send(victim, fresh_chunk(), OPCODE_MAP);
      send(victim, pool_chunk(8), OPCODE_MAP);
    end
    wait_sent();

    // mixed stream with evictions
    for (int n = 0; n < 1500; n++) begin
      int s;
      int set;
      lba_t lba;
      s = $urandom_range(3);
      set = $urandom_range(15);
      lba = make_lba(s, set, tags[s][set][$urandom_range(99) < 70 ? $urandom_range(1) : $urandom_range(3)], $urandom_range(3));
      add_line(touched, lba[39:2]);
      send(lba, $urandom_range(3) == 0 ? fresh_chunk() : pool_chunk(32), $urandom_range(9) == 0 ? OPCODE_UNMAP : OPCODE_MAP);
    end
    drain();
    check_all('0);
    sweep(touched);
    drain();
    check_dram(touched);
    check_all('0);

    // Every set of every slice
    read_latency_min = 2;
    read_latency_max = 6;
    write_latency_min = 2;
    write_latency_max = 6;
    axi_ready_percent = 100;
    for (int set = 0; set < 256; set++) begin
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 2; t++) begin
          lba_t lba;
          lba = make_lba(s, set, random_tag(), $urandom_range(3));
          every_set.push_back(lba[39:2]);
          send(lba, fresh_chunk(), OPCODE_MAP);
        end
      end
    end
    drain();

    // LRU in every set: the line filled second is used again before a third line misses, so the
    // third takes the other way and the line used again must still hit
    begin
      line_t used_again[$];
      line_t third[$];
      int reads_before[line_t];
      for (int i = 0; i < every_set.size(); i += 2) begin
        lba_t lba;
        used_again.push_back(every_set[i + 1]);
        reads_before[every_set[i + 1]] = reads_of_line[every_set[i + 1]];
        lba = make_lba(slice_of({every_set[i], 2'b00}), int'(every_set[i][9:2]), random_tag(), 2);
        third.push_back(lba[39:2]);
        send({every_set[i + 1], 2'd0}, fresh_chunk(), OPCODE_MAP);
      end
      foreach (third[i]) begin
        send({third[i], 2'd2}, fresh_chunk(), OPCODE_MAP);
      end
      foreach (used_again[i]) begin
        send({used_again[i], 2'd1}, fresh_chunk(), OPCODE_MAP);
      end
      drain();
      foreach (used_again[i]) begin
        if (reads_of_line[used_again[i]] != reads_before[used_again[i]]) begin
          fail($sformatf("line %h of slice %0d set %0d was read again; it was used after the line that the third one replaced",
                         used_again[i], slice_of({used_again[i], 2'b00}), used_again[i][9:2]));
        end
      end
      foreach (third[i]) begin
        every_set.push_back(third[i]);
      end
    end
    sweep(every_set);
    drain();
    check_dram(every_set);
    check_all('0);
    flush_each_slice();
  endtask

  typedef line_t line_list_t[$];

  function automatic line_list_t lines_of(int slice, line_t lines[$]);
    line_list_t own;
    foreach (lines[i]) begin
      if (slice_of({lines[i], 2'b00}) == slice) begin
        own.push_back(lines[i]);
      end
    end
    return own;
  endfunction

  // Credits are withheld and the ones the block holds are spent on deltas of the other three
  // slices. Then seven decrements of the given slice fill its output registers and the spine's
  // buffers behind them, so entries that close in that slice stay in its coalescer. A flush would
  // stop the update port until credits return, so COAL_HOLD at 0 sends the deltas instead.
  task automatic spend_credits(int slice, line_t lines[$], lba_t blockers[$]);
    withhold_credits = 1'b1;
    apb_write(REG_COAL_HOLD, 32'h0);
    wait_configured();
    foreach (lines[i]) begin
      if (slice_of({lines[i], 2'b00}) != slice) begin
        send({lines[i], 2'(i % 3)}, fresh_chunk(), OPCODE_MAP);
      end
    end
    wait_sent();
    core_cycles(300);
    foreach (blockers[i]) begin
      send(blockers[i], fresh_chunk(), OPCODE_UNMAP);
    end
    wait_sent();
    core_cycles(300);
    apb_write(REG_COAL_HOLD, {16'b0, coal_hold});
    wait_configured();
  endtask

  // Seven entries of the slice's last two lines
  function automatic void add_blockers(int slice, ref lba_t blockers[$], input line_t lines[$]);
    line_list_t own;
    own = lines_of(slice, lines);
    for (int k = 0; k < 7; k++) begin
      blockers.push_back({own[13 - k / 4], 2'(k % 4)});
    end
  endfunction

  // Open entries that a coalescer keeps with no reason to send one, at every accepted depth. Entries
  // close once more than min(HIGH_WATER, depth - 10) are open, which is 6 at the smallest depth of
  // 16 whatever HIGH_WATER holds.
  localparam int KEPT_ENTRIES = 16 - 10;

  // Entries from both ends of the slice's coalescer. New chunks, each on an unmapped entry, allocate
  // from the top while no credit is left, then one update allocates at the bottom for its old chunk
  // while its new chunk merges into the newest of them. A second increment of each of the others
  // comes from another unmapped entry of its line.
  task automatic coalescer_both_ends(int slice, line_t lines[$]);
    line_list_t own;
    lba_t plain[KEPT_ENTRIES - 1];
    lba_t second[KEPT_ENTRIES - 1];
    lba_t target;
    lba_t blockers[$];
    chunk_t added[KEPT_ENTRIES - 1];
    chunk_t replaced;
    chunk_t chunks[$];
    int expected[$];
    int log_start;
    own = lines_of(slice, lines);
    read_latency_min = 4;
    read_latency_max = 40;
    add_blockers(slice, blockers, lines);
    foreach (blockers[i]) begin
      send(blockers[i], fresh_chunk(), OPCODE_MAP);
    end
    foreach (plain[i]) begin
      plain[i] = {own[i], 2'd3};
      second[i] = {own[i], 2'd2};
      send(plain[i], fresh_chunk(), OPCODE_UNMAP);
      send(second[i], fresh_chunk(), OPCODE_UNMAP);
    end
    target = {own[12], 2'd3};
    replaced = fresh_chunk();
    send(target, replaced, OPCODE_MAP);
    drain();
    spend_credits(slice, lines, blockers);

    // No entry may close before credits return, so every later delta of a held chunk must merge. The
    // hold is set far beyond the length of the case, and at most KEPT_ENTRIES entries are open. The
    // updates are spaced so that each has left the pipeline before the next.
    set_hold(16'hffff);
    log_start = watch_log.size();
    foreach (added[i]) begin
      added[i] = fresh_chunk();
      watched[added[i]] = 1'b1;
      chunks.push_back(added[i]);
      expected.push_back(2);
      send(plain[i], added[i], OPCODE_MAP);
      wait_sent();
      core_cycles(10);
    end
    watched[replaced] = 1'b1;
    chunks.push_back(replaced);
    expected.push_back(-1);
    send(target, added[KEPT_ENTRIES - 2], OPCODE_MAP);
    wait_sent();
    core_cycles(40);
    for (int i = 0; i < KEPT_ENTRIES - 2; i++) begin
      send(second[i], added[i], OPCODE_MAP);
      wait_sent();
      core_cycles(60);
    end
    if (watch_log.size() != log_start) begin
      fail($sformatf("slice %0d: %0d deltas of held chunks arrived before credits returned", slice,
                     watch_log.size() - log_start));
    end
    withhold_credits = 1'b0;
    drain();
    set_hold(coal_hold);
    check_net_counts($sformatf("allocations from both ends of the coalescer of slice %0d", slice));

    // One delta per chunk, carrying the merged count
    foreach (chunks[c]) begin
      string arrived;
      int deltas;
      arrived = "";
      deltas = 0;
      for (int i = log_start; i < watch_log.size(); i++) begin
        if (watch_log[i].chunk == chunks[c]) begin
          deltas++;
          arrived = {arrived, $sformatf(" %0d", watch_log[i].count)};
        end
      end
      if (deltas != 1 || arrived != $sformatf(" %0d", expected[c])) begin
        fail($sformatf("slice %0d: chunk %h reached the delta port as %0d deltas (counts%s), expected one delta of %0d",
                       slice, chunks[c], deltas, arrived, expected[c]));
      end
    end
  endtask

  // Decrements alone, one entry each, fill the slice's coalescer from the bottom while no credit
  // is left, and then its delta queue. At the largest accepted depth (48) the slice holds at most
  // 48 entries and 14 queued pairs, its lanes and the spine's lane buffers hold six deltas, and the
  // dispatch holds one more update, 69 in all. So upd_ready must fall and hold the last of 72
  // decrements back until credits return. A few cycles of low upd_ready would not show that.
  task automatic coalescer_from_bottom(int slice, line_t lines[$]);
    line_list_t own;
    line_t decremented[$];
    lba_t mapped[$];
    lba_t blockers[$];
    longint stalls_before;
    own = lines_of(slice, lines);
    add_blockers(slice, blockers, lines);
    foreach (blockers[i]) begin
      send(blockers[i], fresh_chunk(), OPCODE_MAP);
    end

    // Twelve lines of the case and six more in sets that it leaves alone
    for (int i = 0; i < 12; i++) begin
      decremented.push_back(own[i]);
    end
    for (int n = 0; n < 6; n++) begin
      lba_t lba;
      lba = make_lba(slice, 40 + n, random_tag(), 0);
      decremented.push_back(lba[39:2]);
    end
    foreach (decremented[i]) begin
      for (int k = 0; k < 4; k++) begin
        mapped.push_back({decremented[i], 2'(k)});
        send(mapped[$], fresh_chunk(), OPCODE_MAP);
      end
    end
    drain();
    spend_credits(slice, lines, blockers);
    stalls_before = ready_low_cycles;
    foreach (mapped[i]) begin
      send(mapped[i], fresh_chunk(), OPCODE_UNMAP);
    end
    core_cycles(300);
    $display("Slice %0d: upd_ready low in %0d cycles while %0d decrements filled its coalescer, %0d held back",
             slice, ready_low_cycles - stalls_before, mapped.size(), update_queue.size());
    if (update_queue.size() == 0) begin
      fail($sformatf("slice %0d took all %0d decrements with no credit, so upd_ready never held them back", slice,
                     mapped.size()));
    end
    withhold_credits = 1'b0;
    drain();
    check_net_counts($sformatf("decrements filling the coalescer of slice %0d", slice));
  endtask

  // Full tracker, held-update buffer and coalescer; credits withheld
  task automatic run_full_tables();
    line_t lines[$];
    line_t own[$];
    longint stalls_before;
    chunk_t zero_block;

    // tracker and held updates: slow fills, a burst of new lines into each slice in turn, then
    // two more updates to each line; three of the lines share set 6 and one waits for a way. A push
    // reaches its slice three cycles after upd_ready, one cycle inside UPD_LAG, so at most five
    // pushes follow the last promise and a slice here holds at most seven entries and fifteen held
    // updates. The last entry and the last held slot are filled by the slice's own bench.
    read_latency_min = 300;
    read_latency_max = 500;
    stalls_before = ready_low_cycles;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 14; n++) begin
        lba_t lba;
        lba = make_lba(s, n < 12 ? n * 3 : 6, random_tag(), 0);
        lines.push_back(lba[39:2]);
        send(lba, pool_chunk(16), OPCODE_MAP);
      end
    end
    for (int k = 1; k < 3; k++) begin
      foreach (lines[i]) begin
        send({lines[i], 2'(k)}, pool_chunk(16), OPCODE_MAP);
      end
    end
    drain();
    if (ready_low_cycles == stalls_before) begin
      fail("upd_ready never fell with the tracker full");
    end
    check_all('0);

    // coalescer: credits withheld, distinct chunks on hits in slice 0
    for (int i = 0; i < 14; i++) begin
      own.push_back(lines[i]);
    end
    read_latency_min = 4;
    read_latency_max = 40;
    withhold_credits = 1'b1;
    core_cycles(40);
    stalls_before = ready_low_cycles;
    for (int n = 0; n < 400; n++) begin
      send({own[$urandom_range(own.size() - 1)], 2'($urandom_range(3))}, fresh_chunk(), OPCODE_MAP);
    end
    core_cycles(600);
    if (update_queue.size() == 0 || ready_low_cycles - stalls_before < 100) begin
      fail("upd_ready did not fall with the coalescers full");
    end
    withhold_credits = 1'b0;
    wait_sent();

    // replays into a full coalescer: a cold miss whose held updates bring new chunks
    withhold_credits = 1'b1;
    begin
      lba_t cold;
      cold = make_lba(0, 200, random_tag(), 0);
      for (int n = 0; n < 8; n++) begin
        send({cold[39:2], 2'(n % 4)}, fresh_chunk(), OPCODE_MAP);
      end
    end
    core_cycles(400);
    withhold_credits = 1'b0;
    drain();
    check_net_counts("replays into a full coalescer");

    // repeated chunks: zero-block dedup and rewrites of one LBA
    zero_block = fresh_chunk();
    for (int n = 0; n < 300; n++) begin
      lba_t lba;
      lba = {own[$urandom_range(own.size() - 1)], 2'($urandom_range(3))};
      send(lba, zero_block, OPCODE_MAP);
      if (n % 7 == 0) begin
        send(lba, zero_block, OPCODE_MAP);
        send(lba, pool_chunk(3), OPCODE_MAP);
      end
      if (n % 50 == 0) begin
        withhold_credits = !withhold_credits;
      end
    end
    core_cycles(200);
    withhold_credits = 1'b0;
    drain();
    check_all('0);

    // Coalescer of each slice from both ends
    for (int slice = 0; slice < 4; slice++) begin
      coalescer_both_ends(slice, lines);
      coalescer_from_bottom(slice, lines);
      check_all('0);
    end
  endtask

  // A fill stores its tag word with a double error. Its first held update reads it, which
  // invalidates the set. Only the older line was changed since the last flush, so exactly one dirty
  // line is lost, and the filled line, clean until its update replays, is not. With evict set, the
  // fill first replaces a third line of the set in way 0, which is written back. Lines of a
  // neighbouring set are untouched and still reach DRAM when that set is swept.
  task automatic tag_loss(int slice, int set, int neighbour, bit evict);
    lba_t older;
    lba_t filled;
    line_t kept[$];
    older = make_lba(slice, set, random_tag(), 2);
    filled = make_lba(slice, set, random_tag(), 1);
    if (neighbour >= 0) begin
      for (int n = 0; n < 2; n++) begin
        lba_t lba;
        lba = make_lba(slice, neighbour, random_tag(), n);
        kept.push_back(lba[39:2]);
        send(lba, fresh_chunk(), OPCODE_MAP);
      end
    end
    if (evict) begin
      lba_t replaced;
      replaced = make_lba(slice, set, random_tag(), 0);
      send(replaced, fresh_chunk(), OPCODE_MAP);
      send(older, fresh_chunk(), OPCODE_MAP);
      drain();

      // The flush left both lines clean, so both change again, the older one last
      send({replaced[39:2], 2'd1}, fresh_chunk(), OPCODE_MAP);
      send({older[39:2], 2'd3}, fresh_chunk(), OPCODE_MAP);
    end else begin
      send(older, fresh_chunk(), OPCODE_MAP);
    end
    settle_dirty();

    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0110});
    pclk_cycles(30);
    send(filled, model.map_get(filled).chunk, model.map_get(filled).mapped ? OPCODE_MAP : OPCODE_UNMAP);
    drain();
    model.drop_set(slice, set);
    model.uncorrectable[slice]++;
    model.dropped[slice]++;
    model.irq_status[IRQ_TAG] = 1'b1;
    model.add_record(LOG_TAG_LOST, slice, 40'(set));
    refills[slice]++;
    check_all('0);
    check_log($sformatf("uncorrectable tag word in slice %0d", slice));
    clear_irq();

    if (neighbour >= 0) begin
      sweep(kept);
      drain();
      check_dram(kept);
      check_all('0);
    end
  endtask

  // Single and double errors in entry and tag words
  task automatic run_ecc_errors();
    lba_t lba;
    lba_t other;
    int slice;

    // entry, single error: corrected and used
    slice = 1;
    lba = make_lba(slice, 10, random_tag(), 1);
    send(lba, fresh_chunk(), OPCODE_MAP);
    drain();
    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0001});
    pclk_cycles(30);
    send(lba, fresh_chunk(), OPCODE_MAP);
    wait_sent();
    model.poisoned_entry[lba] = 1;
    send(lba, fresh_chunk(), OPCODE_MAP);
    drain();
    check_all('0);
    check_log("no errors");

    // entry, double error: no decrement, logged
    slice = 2;
    lba = make_lba(slice, 11, random_tag(), 3);
    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0010});
    pclk_cycles(30);
    send(lba, fresh_chunk(), OPCODE_MAP);
    wait_sent();
    model.poisoned_entry[lba] = 2;
    send(lba, fresh_chunk(), OPCODE_UNMAP);
    drain();
    check_all('0);
    check_log("uncorrectable entry");
    clear_irq();

    // both bits set: the double error wins
    lba = make_lba(slice, 12, random_tag(), 0);
    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0011});
    pclk_cycles(30);
    send(lba, fresh_chunk(), OPCODE_MAP);
    wait_sent();
    model.poisoned_entry[lba] = 2;
    send(lba, fresh_chunk(), OPCODE_MAP);
    drain();
    check_all('0);
    check_log("uncorrectable entry");
    clear_irq();

    // a write with neither SINGLE nor DOUBLE leaves the armed command in place
    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0001});
    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0000});
    pclk_cycles(30);
    send(lba, fresh_chunk(), OPCODE_MAP);
    wait_sent();
    model.poisoned_entry[lba] = 1;
    send(lba, fresh_chunk(), OPCODE_MAP);
    drain();
    check_all('0);
    check_log("single error after an empty command");

    // tag, single error: corrected on every read until the set is filled again
    slice = 3;
    other = make_lba(slice, 20, random_tag(), 0);
    apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0101});
    pclk_cycles(30);
    send(other, fresh_chunk(), OPCODE_MAP);
    drain();
    for (int n = 0; n < 3; n++) begin
      send(other, fresh_chunk(), OPCODE_MAP);
      drain();
    end
    begin
      logic [31:0] count;
      settle_counters();
      apb_read(REG_COUNTERS + 12'(32 * slice) + 12'h8, count);
      if (count < 3 || count > 4) begin
        fail($sformatf("CORRECTED_%0d is %0d after three reads of a corrected tag word", slice, count));
      end
      model.corrected[slice] = int'(count);
    end
    check_all('0);
    check_log("no errors");

    // ERR_INJECT flips only bit 0, or bits 0 and 1, so the correction of any other tag bit cannot be
    // reached from the ports.
    //
    // tag, single error on way 0's tag bit 0, flipped from 0 and from 1. The fill of the second line
    // stores the word, and both lines must keep hitting through the correction.
    for (int stored = 0; stored < 2; stored++) begin
      lba_t first;
      lba_t second;
      logic [27:0] tag;
      logic [31:0] count_before;
      logic [31:0] count;
      int reads_before[line_t];
      tag = random_tag();
      tag[0] = 1'(stored);
      first = make_lba(slice, 24 + stored, tag, 0);
      tag = random_tag();
      tag[0] = 1'(!stored);
      second = make_lba(slice, 24 + stored, tag, 1);
      send(first, fresh_chunk(), OPCODE_MAP);
      drain();
      settle_counters();
      apb_read(REG_COUNTERS + 12'(32 * slice) + 12'h8, count_before);
      apb_write(REG_ERR_INJECT, {26'b0, 2'(slice), 4'b0101});
      pclk_cycles(30);
      send(second, fresh_chunk(), OPCODE_MAP);
      drain();
      reads_before[first[39:2]] = reads_of_line[first[39:2]];
      reads_before[second[39:2]] = reads_of_line[second[39:2]];
      for (int n = 0; n < 3; n++) begin
        send(n == 1 ? second : first, fresh_chunk(), OPCODE_MAP);
        drain();
      end
      foreach (reads_before[line]) begin
        if (reads_of_line[line] != reads_before[line]) begin
          fail($sformatf("line %h was read again after a tag word with bit 0 flipped from %0d", line, stored));
        end
      end
      settle_counters();
      apb_read(REG_COUNTERS + 12'(32 * slice) + 12'h8, count);
      if (count - count_before < 3 || count - count_before > 4) begin
        fail($sformatf("CORRECTED_%0d rose by %0d after three reads of a tag word with bit 0 flipped from %0d",
                       slice, count - count_before, stored));
      end
      model.corrected[slice] = int'(count);
      check_all('0);
      check_log("no errors");
    end

    // tag, double error: the set is invalidated and loses its one dirty line
    tag_loss(0, 179, 51, 1'b1);
    tag_loss(0, 215, -1, 1'b0);
    tag_loss(1, 130, -1, 1'b0);
    tag_loss(3, 220, -1, 1'b0);
  endtask

  // Error responses on fills and write-backs
  task automatic run_axi_errors();
    line_t lines[$];
    lba_t failing;
    lba_t lost;
    logic [27:0] tags[3];
    int writes_before;

    // transient errors: each retried once and then served
    for (int n = 0; n < 24; n++) begin
      lba_t lba;
      lba = random_lba();
      add_line(lines, lba[39:2]);
      read_failures[lba[39:2]] = 1 + n % 2;
      send(lba, fresh_chunk(), OPCODE_MAP);
      send(lba, pool_chunk(8), OPCODE_MAP);
    end

    // the flush of the drain writes the lines back and meets the write errors. A miss that waits on a
    // failed write-back is released without an install, and its next fill sets its buffer number again.
    foreach (lines[i]) begin
      write_failures[lines[i]] = 1 + i % 2;
    end
    drain();
    check_all('0);
    check_log("no errors");
    sweep(lines);
    drain();
    check_dram(lines);
    check_all('0);
    check_log("no errors");

    // a fill that fails on every retry drops its waiting updates
    failing = make_lba(2, 77, random_tag(), 0);
    model.failing_fill[failing[39:2]] = 1'b1;
    model.add_record(LOG_FILL_FAILED, 2, {2'b0, failing[39:2]});
    for (int k = 0; k < 3; k++) begin
      send({failing[39:2], 2'(k)}, fresh_chunk(), OPCODE_MAP);
    end
    drain();
    model.failing_fill.delete();
    model.irq_status[IRQ_FILL] = 1'b1;
    if (reads_of_line[failing[39:2]] != int'(retry_limit) + 1) begin
      fail($sformatf("failing fill read %0d times with RETRY %0d", reads_of_line[failing[39:2]], retry_limit));
    end
    check_all('0);
    check_log("fill failing on every attempt");
    clear_irq();

    // a failing fill in slice 0 whose updates are held behind ten updates of another miss, sent
    // one at a time, so the failing ones take the highest held slots
    read_latency_min = 300;
    read_latency_max = 400;
    begin
      lba_t pending;
      pending = make_lba(0, 90, random_tag(), 0);
      for (int i = 0; i < 10; i++) begin
        send({pending[39:2], 2'(i % 4)}, fresh_chunk(), OPCODE_MAP);
        wait_sent();
        core_cycles(4);
      end
    end
    failing = make_lba(0, 100, random_tag(), 0);
    model.failing_fill[failing[39:2]] = 1'b1;
    model.add_record(LOG_FILL_FAILED, 0, {2'b0, failing[39:2]});
    for (int k = 0; k < 3; k++) begin
      send({failing[39:2], 2'(k)}, fresh_chunk(), OPCODE_MAP);
    end
    drain();
    model.failing_fill.delete();
    model.irq_status[IRQ_FILL] = 1'b1;
    read_latency_min = 4;
    read_latency_max = 40;
    check_all('0);
    check_log("fill failing behind held misses");
    clear_irq();

    // updates arriving while a fill fails for the last time: dropped or a new miss
    begin
      lba_t racing;
      int dropped_count;
      racing = make_lba(3, 33, random_tag(), 0);
      read_latency_min = 12;
      read_latency_max = 12;
      read_failures[racing[39:2]] = int'(retry_limit) + 1;
      model.defer = 1'b1;
      send(racing, fresh_chunk(), OPCODE_MAP);
      while (!reads_of_line.exists(racing[39:2]) || reads_of_line[racing[39:2]] < int'(retry_limit) + 1) begin
        @(posedge clk_out);
      end
      for (int k = 1; k < 4; k++) begin
        send({racing[39:2], 2'(k)}, fresh_chunk(), OPCODE_MAP);
        core_cycles(2 + $urandom_range(3));
      end
      drain();
      read_latency_min = 4;
      read_latency_max = 40;
      model.add_record(LOG_FILL_FAILED, 3, {2'b0, racing[39:2]});
      dropped_count = model.settle_deferred();
      if (dropped_count == 0) begin
        fail("no update was dropped after a fill failed on every attempt");
      end
      model.irq_status[IRQ_FILL] = 1'b1;
      check_all('0);
      check_log("updates racing the last fill failure");
      clear_irq();
    end

    // a write-back that fails on every retry loses its line, and a miss that
    // waits for that write is dropped
    for (int t = 0; t < 3; t++) begin
      tags[t] = random_tag();
    end
    lost = make_lba(1, 200, tags[0], 3);
    send(lost, fresh_chunk(), OPCODE_MAP);
    drain();
    write_failures[lost[39:2]] = 1000;
    write_latency_min = 30;
    write_latency_max = 40;
    model.add_record(LOG_WRITEBACK_FAILED, 1, {2'b0, lost[39:2]});
    writes_before = writes_of_line.exists(lost[39:2]) ? writes_of_line[lost[39:2]] : 0;

    // The flush left the line clean, so it changes again before two new lines of its set evict it
    send({lost[39:2], 2'd1}, fresh_chunk(), OPCODE_MAP);
    send(make_lba(1, 200, tags[1], 0), fresh_chunk(), OPCODE_MAP);
    send(make_lba(1, 200, tags[2], 0), fresh_chunk(), OPCODE_MAP);
    begin
      int waited;
      waited = 0;
      while ((!writes_of_line.exists(lost[39:2]) || writes_of_line[lost[39:2]] == writes_before) && waited < 2000) begin
        @(posedge clk_out);
        waited++;
      end
      if (waited == 2000) begin
        fail("the dirty line was never written back");
      end
    end
    model.failing_fill[lost[39:2]] = 1'b1;
    send({lost[39:2], 2'd2}, fresh_chunk(), OPCODE_MAP);
    wait_sent();
    drain();
    model.failing_fill.delete();
    write_latency_min = 4;
    write_latency_max = 40;
    if (writes_of_line[lost[39:2]] - writes_before != int'(retry_limit) + 1) begin
      fail($sformatf("failing write-back sent %0d times with RETRY %0d", writes_of_line[lost[39:2]] - writes_before,
                     retry_limit));
    end
    for (int k = 0; k < 4; k++) begin
      if (model.map.exists({lost[39:2], 2'(k)})) begin
        model.map.delete({lost[39:2], 2'(k)});
      end
    end
    model.irq_status[IRQ_WRITEBACK] = 1'b1;

    // the lost line counts once in DROPPED_s
    model.dropped[1]++;
    write_failures.delete(lost[39:2]);
    send(lost, fresh_chunk(), OPCODE_MAP);
    drain();
    check_all('0);
    check_log("write-back failing on every attempt");
    clear_irq();

    // A flush write-back that fails on every retry. The flush still completes, the line is lost
    // and, being still cached, invalidated, so the next update to it fills from the older image.
    begin
      lba_t walked;
      int reads_before;
      walked = make_lba(3, 140, random_tag(), 0);
      send(walked, fresh_chunk(), OPCODE_MAP);
      settle_dirty();
      write_failures[walked[39:2]] = 1000;
      writes_before = writes_of_line.exists(walked[39:2]) ? writes_of_line[walked[39:2]] : 0;
      model.add_record(LOG_WRITEBACK_FAILED, 3, {2'b0, walked[39:2]});
      drain();
      if (writes_of_line[walked[39:2]] - writes_before != int'(retry_limit) + 1) begin
        fail($sformatf("failing flush write-back sent %0d times with RETRY %0d",
                       writes_of_line[walked[39:2]] - writes_before, retry_limit));
      end
      for (int k = 0; k < 4; k++) begin
        if (model.map.exists({walked[39:2], 2'(k)})) begin
          model.map.delete({walked[39:2], 2'(k)});
        end
      end
      model.line_state[walked[39:2]] = LINE_COLD;
      model.irq_status[IRQ_WRITEBACK] = 1'b1;
      model.dropped[3]++;
      write_failures.delete(walked[39:2]);
      check_all('0);
      check_log("flush write-back failing on every attempt");
      clear_irq();

      reads_before = reads_of_line[walked[39:2]];
      send({walked[39:2], 2'd1}, fresh_chunk(), OPCODE_MAP);
      drain();
      if (reads_of_line[walked[39:2]] != reads_before + 1) begin
        fail($sformatf("line %h was read %0d times after its flush write-back failed for good; it must be filled again",
                       walked[39:2], reads_of_line[walked[39:2]] - reads_before));
      end
      check_all('0);
    end

    if (failed_reads == 0 || failed_writes == 0) begin
      fail($sformatf("%0d failed reads and %0d failed writes were answered", failed_reads, failed_writes));
    end
  endtask

  // Random traffic for the reset runs
  task automatic queue_traffic(int count, ref line_t lines[$]);
    for (int n = 0; n < count; n++) begin
      lba_t lba;
      if (lines.size() > 0 && $urandom_range(3) != 0) begin
        lba = {lines[$urandom_range(lines.size() - 1)], 2'($urandom_range(3))};
      end else begin
        lba = random_lba();
        add_line(lines, lba[39:2]);
      end
      send(lba, $urandom_range(1) ? fresh_chunk() : pool_chunk(16), $urandom_range(7) == 0 ? OPCODE_UNMAP : OPCODE_MAP);
    end
  endtask

  // Traffic, drain and the full check of one core reset epoch
  task automatic settle_and_check(ref line_t lines[$], input logic [6:0] irq_ignore);
    queue_traffic(300, lines);
    drain();
    check_all(irq_ignore);
  endtask

  // rst_n alone in mid-traffic; the configuration comes back without software
  task automatic run_reset_core();
    line_t lines[$];
    int resets_before;
    queue_traffic(600, lines);
    core_cycles(300 + $urandom_range(200));
    resets_before = core_resets;
    update_gap_percent = 0;
    apply_resets(1'b1, 1'b0, 1'b0, 30.0 + $urandom_range(50));
    if (core_resets == resets_before) begin
      fail("rst_n did not reset the core");
    end
    wait_configured();
    update_gap_percent = 20;
    settle_and_check(lines, '0);
    check_log("no errors");
  endtask

  // presetn alone in mid-traffic, with an APB access in the first cycle after
  task automatic run_reset_apb();
    line_t lines[$];
    int resets_before;
    queue_traffic(600, lines);
    core_cycles(300 + $urandom_range(200));
    send(make_lba(0, 1, random_tag(), 0), fresh_chunk(), 4'h7);
    core_cycles(20);
    resets_before = core_resets;
    @(negedge pclk);
    apply_resets(1'b0, 1'b1, 1'b0, 30.0 + $urandom_range(50));
    apb_expect(REG_ID, '1, ID_VALUE, "ID read in the first cycle after presetn");
    if (core_resets == resets_before) begin
      fail("presetn did not reset the core");
    end
    if (irq) begin
      fail("irq high after presetn");
    end
    apb_expect(REG_IRQ_STATUS, 32'h3F, 32'h0, "IRQ_STATUS after presetn");
    apb_expect(REG_COAL_HOLD, '1, 32'h100, "COAL_HOLD after presetn");
    apb_expect(REG_PLL_CTRL, '1, 32'h1, "PLL_CTRL after presetn");
    bring_up();

    // unmapped and write-only addresses
    begin
      logic [31:0] data;
      logic error;
      apb_access(1'b0, 12'h04C, 32'b0, data, error);
      if (!error || data != 32'b0) begin
        fail("read of unmapped 0x04C did not end in PSLVERR with data 0");
      end
      apb_access(1'b1, 12'h180, 32'hFFFF_FFFF, data, error);
      if (!error) begin
        fail("write to unmapped 0x180 did not end in PSLVERR");
      end
      apb_access(1'b0, REG_ERR_INJECT, 32'b0, data, error);
      if (error || data != 32'b0) begin
        fail("read of ERR_INJECT did not return 0 without an error");
      end
      apb_write(REG_ID, 32'h0);
      apb_expect(REG_ID, '1, ID_VALUE, "ID after a write");
    end
    settle_and_check(lines, 7'h40);
  endtask

  // ref_rst_n alone: the core is reset and comes back. Whether the PLL loses lock on the way is not
  // fixed, so IRQ bit 6 is not judged.
  task automatic run_reset_ref();
    line_t lines[$];
    int resets_before;
    queue_traffic(600, lines);
    core_cycles(300 + $urandom_range(200));
    resets_before = core_resets;
    update_gap_percent = 0;
    apply_resets(1'b0, 1'b0, 1'b1, 30.0 + $urandom_range(50));
    poll(REG_PLL_STATUS, 32'h3, 32'h1, 2000, "PLL relock after ref_rst_n");
    wait_configured();
    update_gap_percent = 20;
    if (core_resets == resets_before) begin
      fail("ref_rst_n did not reset the core");
    end
    settle_and_check(lines, 7'h40);
    clear_irq();
  endtask

  // One interrupted transfer between clocks, then recovery and a delta-latency check
  task automatic reset_during_transfer(int kind, int offset_ns, bit pll_load, ref line_t lines[$]);
    logic [15:0] hold;
    chunk_t probe;
    hold = $urandom_range(1) ? 16'h0 : 16'hFFFF;
    fork
      begin
        if (pll_load) begin
          apb_write(REG_CTRL, 32'h1);
          apb_write(REG_PLL_DIV, $urandom_range(1) ? PLL_DIV_ALTERNATE : PLL_DIV_DEFAULT);
        end else begin
          apb_write(REG_COAL_HOLD, {16'b0, hold});
        end
      end
      begin
        #(offset_ns * 1.0);
        apply_resets(kind == 0 || kind == 3, kind == 1 || kind == 3, kind == 2 || kind == 3, 30.0);
      end
    join
    pclk_cycles(4);

    // an APB reset leaves the block as at power-up
    if (kind == 1 || kind == 3) begin
      bring_up();
      hold = 16'h100;
    end else begin
      if (pll_load) begin
        apb_write(REG_CTRL, 32'h2);
      end
      poll(REG_PLL_STATUS, 32'h3, 32'h1, 2000, "PLL lock after a reset");
      wait_configured();
      if (!pll_load) begin
        logic [31:0] value;
        apb_read(REG_COAL_HOLD, value);
        hold = value[15:0];
      end else begin
        hold = coal_hold;
      end
    end
    if (core_period < 0.99 || core_period > 1.01) begin
      fail($sformatf("core clock period %0.3f ns after recovery", core_period));
    end

    // The core must run with the hold time that the register file shows.
    // Only the probe's own new chunk is judged, because the coalescer may send
    // older entries early when free entries run short of its reservation.
    wait_sent();
    probe = fresh_chunk();
    send(random_lba(), probe, OPCODE_MAP);
    wait_sent();
    core_cycles(200);
    if (hold == 16'h0 && !delta_arrival.exists(probe)) begin
      fail("no delta within 200 core cycles with COAL_HOLD at 0");
    end
    if (hold == 16'hFFFF && delta_arrival.exists(probe)) begin
      fail("a delta left early with COAL_HOLD at 0xFFFF");
    end
    drain();
    check_net_counts($sformatf("reset kind %0d at %0d ns", kind, offset_ns));
    if (kind == 1 || kind == 3) begin
      clear_irq();
    end
  endtask

  // Each reset at its minimum length, alone and together, across transfers between clocks
  task automatic run_reset_min();
    line_t lines[$];
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 8; step++) begin
        queue_traffic(20, lines);
        reset_during_transfer(kind, step * 17 + $urandom_range(16), 1'b0, lines);
      end
      for (int step = 0; step < 5; step++) begin
        reset_during_transfer(kind, step * 30 + $urandom_range(29), 1'b1, lines);
      end
    end
    apb_write(REG_COAL_HOLD, {16'b0, coal_hold});
    wait_configured();
    settle_and_check(lines, 7'h40);
  endtask

  // PLL writes refused while the core runs, accepted with CTRL.CORE_RESET set
  task automatic run_pll_program();
    line_t lines[$];
    int resets_before;
    realtime bypass_period;
    queue_traffic(400, lines);
    core_cycles(100);
    resets_before = core_resets;
    apb_write_rejected(REG_PLL_DIV, PLL_DIV_ALTERNATE);
    apb_write_rejected(REG_PLL_CTRL, 32'h2);
    apb_expect(REG_PLL_DIV, '1, PLL_DIV_DEFAULT, "PLL_DIV after a refused write");
    apb_expect(REG_PLL_CTRL, '1, 32'h0, "PLL_CTRL after a refused write");
    apb_expect(REG_PLL_STATUS, 32'h3, 32'h1, "PLL_STATUS while running");
    drain();
    if (core_resets != resets_before) begin
      fail("a refused PLL write reset the core");
    end
    check_all('0);

    // reprogram with the core held in reset
    apb_write(REG_CTRL, 32'h1);
    apb_write(REG_PLL_DIV, PLL_DIV_ALTERNATE);
    poll(REG_PLL_STATUS, 32'h3, 32'h1, 2000, "PLL relock with the new dividers");
    apb_expect(REG_PLL_DIV, '1, PLL_DIV_ALTERNATE, "PLL_DIV after an accepted write");
    core_cycles(20);
    if (core_period < 0.99 || core_period > 1.01) begin
      fail($sformatf("core clock period %0.3f ns with the new dividers", core_period));
    end

    // bypass: the core runs on ref_clk
    apb_write(REG_PLL_CTRL, 32'h2);
    pclk_cycles(20);
    core_cycles(4);
    bypass_period = core_period;
    if (bypass_period < period_ns * 0.99 || bypass_period > period_ns * 1.01) begin
      fail($sformatf("core clock period %0.3f ns in bypass", bypass_period));
    end
    apb_write(REG_PLL_CTRL, 32'h0);
    apb_write(REG_PLL_DIV, PLL_DIV_DEFAULT);
    poll(REG_PLL_STATUS, 32'h3, 32'h1, 2000, "PLL relock with the default dividers");
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    settle_and_check(lines, 7'h40);
  endtask

  // Zeroed map lines read as unmapped LBAs
  function automatic void zero_lines(line_t lines[$]);
    foreach (lines[i]) begin
      model.dram[lines[i]] = '0;
    end
  endfunction

  task automatic set_hold(logic [15:0] hold);
    apb_write(REG_COAL_HOLD, {16'b0, hold});
    wait_configured();
  endtask

  // Only increments reach the hot chunk, so a count outside 1 to 2047 has wrapped
  task automatic check_hot(chunk_t hot, int from, int expected, string phase);
    int sum;
    int limit_sent;
    string counts;
    sum = 0;
    limit_sent = 0;
    counts = "";
    for (int i = from; i < watch_log.size(); i++) begin
      if (watch_log[i].chunk == hot) begin
        sum += watch_log[i].count;
        counts = {counts, $sformatf(" %0d", watch_log[i].count)};
        if (watch_log[i].count < 1) begin
          fail($sformatf("%s: delta of count %0d for a chunk that only gained references", phase, watch_log[i].count));
        end
        if (watch_log[i].count == 2047) begin
          limit_sent++;
        end
      end
    end
    $display("Hot chunk, %s: counts%s", phase, counts);
    if (sum != expected) begin
      fail($sformatf("%s: the hot chunk's counts sum to %0d, expected %0d", phase, sum, expected));
    end
    if (limit_sent == 0) begin
      fail($sformatf("%s: the limit value 2047 was never sent", phase));
    end
  endtask

  // One chunk past the range of the count field, first with no credit at all, then with a merge
  // into its open entry in every cycle
  task automatic run_hot_chunk();
    int slice;
    line_t first[$];
    line_t carry[$];
    line_t warm[$];
    chunk_t hot;
    int log_start;
    int waited;
    int fills_before;
    longint stream_first;
    longint stream_last;
    longint limit_cycle;

    slice = 2;
    hot = fresh_chunk();
    watched[hot] = 1'b1;
    read_latency_min = 4;
    read_latency_max = 12;
    for (int n = 0; n < 550; n++) begin
      lba_t lba;
      lba = make_lba(slice, n % 256, 28'h30_0000 + 28'(n), 0);
      first.push_back(lba[39:2]);
    end
    for (int n = 0; n < 75; n++) begin
      lba_t lba;
      lba = make_lba(slice, (n * 3) % 256, 28'h31_0000 + 28'(n), 0);
      carry.push_back(lba[39:2]);
    end
    for (int n = 0; n < 512; n++) begin
      lba_t lba;
      lba = make_lba(slice, n % 256, 28'h32_0000 + 28'(n), 0);
      warm.push_back(lba[39:2]);
    end
    zero_lines(first);
    zero_lines(carry);
    zero_lines(warm);

    // The credits the block holds go to deltas of slices 0 and 1, sent at once with COAL_HOLD at 0
    withhold_credits = 1'b1;
    set_hold(16'h0);
    for (int n = 0; n < 20; n++) begin
      send(make_lba(n % 2, 40 + n, random_tag(), 0), fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    waited = 0;
    while (credits_held > 0 && waited < 2000) begin
      @(posedge clk_out);
      waited++;
    end
    if (credits_held > 0) begin
      fail($sformatf("the block still holds %0d credits after 20 updates with COAL_HOLD at 0", credits_held));
    end
    set_hold(16'hFFFF);

    // Four open blockers take the top entries of the slice's coalescer, so the hot chunk's entry is
    // the fifth from the top. Its count then rests one short of the limit, where the entry must
    // stay open until the next increment brings it to 2,047.
    for (int n = 0; n < 4; n++) begin
      lba_t lba;
      lba = make_lba(slice, 200 + n, 28'h33_0000 + 28'(n), 0);
      model.dram[lba[39:2]] = '0;
      send(lba, fresh_chunk(), OPCODE_MAP);
      wait_sent();
      core_cycles(40);
    end

    // 2,200 increments of one chunk in one slice with no credit
    log_start = watch_log.size();
    for (int n = 0; n < 2200; n++) begin
      send({first[n / 4], 2'(n % 4)}, hot, OPCODE_MAP);
      if (n == 2045) begin
        wait_sent();
        core_cycles(100);
      end
    end
    wait_sent();
    core_cycles(200);
    drain();
    check_hot(hot, log_start, 2200, "credits withheld");
    check_all('0);

    // Credits come back the cycle after each delta. A count is carried into the open entry, two
    // lines in every set are warmed by UNMAPs, which send nothing, and their 2,048 entries are then
    // mapped to the chunk in back-to-back hits. The limit value must leave while the merges go on.
    credit_delay_max = 0;
    axi_ready_percent = 100;
    log_start = watch_log.size();
    for (int n = 0; n < 300; n++) begin
      send({carry[n / 4], 2'(n % 4)}, hot, OPCODE_MAP);
    end
    for (int n = 0; n < 2048; n++) begin
      send({warm[n / 4], 2'(n % 4)}, hot, OPCODE_UNMAP);
    end
    wait_sent();
    core_cycles(300);
    if (watch_log.size() != log_start) begin
      $display("Note: the carried count of the hot chunk left before the hit stream");
    end
    fills_before = fills_started[slice];
    transfer_log.delete();
    transfer_logging = 1'b1;
    for (int n = 0; n < 2048; n++) begin
      send({warm[n / 4], 2'(n % 4)}, hot, OPCODE_MAP);
    end
    wait_sent();
    transfer_logging = 1'b0;
    stream_first = transfer_log[0].cycle;
    stream_last = transfer_log[$].cycle;
    $display("Hot stream: 2048 hits in one slice over %0d cycles", stream_last - stream_first + 1);
    if (fills_started[slice] != fills_before) begin
      fail($sformatf("%0d fills during the hot stream into warm lines", fills_started[slice] - fills_before));
    end
    limit_cycle = -1;
    for (int i = log_start; i < watch_log.size(); i++) begin
      if (watch_log[i].chunk == hot && watch_log[i].count == 2047 && limit_cycle < 0) begin
        limit_cycle = watch_log[i].cycle;
      end
    end
    if (limit_cycle < 0 || limit_cycle > stream_last) begin
      fail("the limit value of the hot chunk did not leave while merges met its entry in every cycle");
    end else begin
      $display("Limit value left %0d cycles before the last merge", stream_last - limit_cycle);
    end
    drain();
    check_hot(hot, log_start, 2348, "a merge in every cycle");
    check_all('0);
    read_latency_min = 4;
    read_latency_max = 40;
    hot_decrement(hot, slice, warm, carry);
    set_hold(coal_hold);
  endtask

  // Chunk X has one reference from LBA A. A miss maps cold LBA B to X, and a hit right behind it
  // maps A elsewhere, so X's decrement may leave before its increment. Either order passes.
  task automatic run_delta_order();
    lba_t first_lba;
    lba_t cold;
    chunk_t shared;
    int log_start;
    int waited;
    int running;
    string order;
    lba_t warm_lbas[8];
    chunk_t warm_chunks[8];
    line_t touched[$];

    set_hold(16'h0);
    first_lba = make_lba(0, 30, random_tag(), 1);
    shared = fresh_chunk();
    send(first_lba, shared, OPCODE_MAP);
    drain();
    check_all('0);

    watched[shared] = 1'b1;
    log_start = watch_log.size();
    read_latency_min = 400;
    read_latency_max = 400;
    cold = make_lba(1, 31, random_tag(), 2);
    send(cold, shared, OPCODE_MAP);
    send(first_lba, fresh_chunk(), OPCODE_MAP);
    wait_sent();
    waited = 0;
    while (watch_log.size() < log_start + 2 && waited < 3000) begin
      @(posedge clk_out);
      waited++;
    end
    running = 1;
    order = "";
    for (int i = log_start; i < watch_log.size(); i++) begin
      running += watch_log[i].count;
      order = {order, $sformatf(" %0d at cycle %0d (sum %0d);", watch_log[i].count, watch_log[i].cycle, running)};
    end
    $display("DELTA ORDER chunk %h:%s %s", shared, order,
             watch_log.size() == log_start + 2 && watch_log[log_start].count < 0 ? "decrement first" :
             watch_log.size() == log_start + 2 ? "increment first" : "incomplete");
    read_latency_min = 4;
    read_latency_max = 40;
    drain();
    check_all('0);

    // Held deltas and pending fills when the flush is written: all must have left once it completes
    for (int i = 0; i < 8; i++) begin
      warm_lbas[i] = make_lba(i % 4, 60 + i, random_tag(), 0);
      warm_chunks[i] = fresh_chunk();
      add_line(touched, warm_lbas[i][39:2]);
      send(warm_lbas[i], warm_chunks[i], OPCODE_MAP);
    end
    drain();
    set_hold(16'hFFFF);
    read_latency_min = 300;
    read_latency_max = 400;
    for (int i = 0; i < 8; i++) begin
      lba_t other;
      other = make_lba((i + 1) % 4, 90 + i, random_tag(), 3);
      add_line(touched, other[39:2]);
      send(other, warm_chunks[i], OPCODE_MAP);
      send(warm_lbas[i], fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    flush();
    wait_flush_done("flush with fills pending and deltas held");
    check_net_counts("at the completion of a flush with fills pending and deltas held");
    check_dram(touched);
    check_quiet("flush with fills pending and deltas held");
    read_latency_min = 4;
    read_latency_max = 40;
    set_hold(coal_hold);
    drain();
    check_all('0);
  endtask

  // A hit-only stream of 2,600 updates into one slice, measured over 2,000 cycles once it has run
  // for 300. With fresh set, half of the updates bring a new chunk, so few deltas merge.
  task automatic slice_stream_rate(int slice, line_t warm[$], bit fresh, string what, output int rate,
                                   output longint window_start);
    line_t own[$];
    longint window_transfers;
    longint window_stalls;
    longint window_deltas;
    int window_fills;
    foreach (warm[i]) begin
      if (slice_of({warm[i], 2'b00}) == slice) begin
        own.push_back(warm[i]);
      end
    end
    for (int n = 0; n < 2600; n++) begin
      send({own[$urandom_range(own.size() - 1)], 2'($urandom_range(3))},
           fresh && $urandom_range(1) ? fresh_chunk() : pool_chunk(64), OPCODE_MAP);
    end
    core_cycles(300);
    window_start = core_cycle;
    window_transfers = transfers;
    window_stalls = ready_low_cycles;
    window_deltas = deltas_received;
    window_fills = fills_started.sum();
    core_cycles(2000);
    rate = int'((transfers - window_transfers) * 1000 / (core_cycle - window_start));
    $display("%s: %0d updates per 1,000 cycles over %0d cycles, upd_ready low in %0d, %0d deltas", what,
             rate, core_cycle - window_start, ready_low_cycles - window_stalls, deltas_received - window_deltas);
    if (fills_started.sum() != window_fills) begin
      fail($sformatf("%s: %0d fills started during the hit-only window", what, fills_started.sum() - window_fills));
    end
    wait_sent();
  endtask

  // Hit-only streams into one slice at a time, credits returned the cycle after each delta
  task automatic run_one_slice_rate();
    line_t warm[$];
    int worst;
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 32; set++) begin
        lba_t lba;
        lba = make_lba(s, set * 8, random_tag(), 0);
        warm.push_back(lba[39:2]);
      end
    end
    foreach (warm[i]) begin
      for (int k = 0; k < 4; k++) begin
        send({warm[i], 2'(k)}, pool_chunk(64), OPCODE_MAP);
      end
    end
    drain();
    check_all('0);

    worst = -1;
    for (int slice = 0; slice < 4; slice++) begin
      longint window_start;
      int rate;
      slice_stream_rate(slice, warm, 1'b0, $sformatf("Slice %0d alone", slice), rate, window_start);
      if (worst < 0 || rate < worst) begin
        worst = rate;
      end
    end
    $display("FIGURE one_slice_hit_updates_per_kcycle %0d", worst);
    if (worst < 1000) begin
      fail($sformatf("%0d hit updates per 1,000 cycles into one slice, the target is 1,000", worst));
    end
    drain();
    check_all('0);
  endtask

  // Reads PLL_STATUS until LOCK is 1 and PENDING 0, and keeps the time of the last read that showed
  // the PLL not ready
  realtime unready_time;

  task automatic wait_pll_ready(string what);
    logic [31:0] value;
    int tries;
    tries = 0;
    unready_time = 0;
    forever begin
      apb_read(REG_PLL_STATUS, value);
      if (value[1:0] == 2'b01) begin
        break;
      end
      unready_time = apb_last_time;
      tries++;
      if (tries > 2000) begin
        fail($sformatf("%s: PLL_STATUS stuck at %h", what, value));
        break;
      end
    end
  endtask

  // The core leaves reset once. LOCK reaches pclk through a synchronizer and PENDING falls a
  // synchronizer after the reference side is done, so a read up to four pclk periods after the
  // release may still show them. PENDING, and the core reset request that follows it, cover every
  // setting from its load to its acknowledge, so the reference side's loaded and settled flags add
  // nothing at the ports while a setting is on its way.
  task automatic check_release(int releases_before, string what);
    if (releases != releases_before + 1) begin
      fail($sformatf("%s: rst_out_n rose %0d times", what, releases - releases_before));
    end else if (unready_time > 0 && release_time < unready_time - 4.0 * period_ns) begin
      fail($sformatf("%s: rst_out_n rose at %0.1f ns, and PLL_STATUS read at %0.1f ns showed LOCK 0 or PENDING 1",
                     what, release_time, unready_time));
    end
  endtask

  // Planned core reset: updates stopped, a flush completed, then CTRL.CORE_RESET
  task automatic planned_reset(string what);
    wait_sent();
    apb_write(REG_CTRL, 32'h0);
    flush();
    wait_flush_done(what);
    check_net_counts(what);
    check_quiet(what);
    apb_write(REG_CTRL, 32'h1);
    pclk_cycles(4);
  endtask

  // ref_rst_n alone and a PLL write with the core in reset: the core stays in reset until the PLL
  // runs the programmed setting and is locked. 800 MHz tells that setting from the reset value.
  task automatic run_pll_retune();
    line_t lines[$];
    int releases_before;
    int resets_before;

    queue_traffic(200, lines);
    planned_reset("flush before the PLL is programmed");
    apb_write(REG_PLL_DIV, PLL_DIV_SLOW);
    wait_pll_ready("PLL lock at 800 MHz");
    expected_period = 1.25;
    period_check = 1'b1;
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    settle_and_check(lines, 7'h40);

    // ref_rst_n at its minimum length in mid-traffic, between two core clock edges
    queue_traffic(600, lines);
    core_cycles(300);
    releases_before = releases;
    @(posedge clk_out);
    #0.3;
    ref_rst_n = 1'b0;
    #0.5;
    if (rst_out_n) begin
      fail("rst_out_n still high 0.5 ns after ref_rst_n fell, with no core clock edge between");
    end
    #29.5;
    ref_rst_n = 1'b1;
    wait_pll_ready("PLL ready after ref_rst_n");
    wait_configured();
    check_release(releases_before, "ref_rst_n");
    apb_expect(REG_PLL_DIV, '1, PLL_DIV_SLOW, "PLL_DIV after ref_rst_n");
    apb_expect(REG_PLL_CTRL, '1, 32'h0, "PLL_CTRL after ref_rst_n");
    core_cycles(20);
    if (core_period < 1.24 || core_period > 1.26) begin
      fail($sformatf("core clock period %0.3f ns after ref_rst_n, the programmed setting gives 1.25 ns", core_period));
    end
    settle_and_check(lines, 7'h40);
    if (releases != releases_before + 1) begin
      fail("the core went through another reset after ref_rst_n");
    end
    clear_irq();

    // PLL_DIV written with the core in reset, and CTRL.CORE_RESET cleared 20 ns later while updates
    // are offered
    queue_traffic(200, lines);
    planned_reset("flush before the PLL is programmed again");
    queue_traffic(100, lines);
    expected_period = 1.0;
    releases_before = releases;
    resets_before = core_resets;
    begin
      int div_write;
      int ctrl_write;
      logic [31:0] ignored;
      logic div_error;
      logic ctrl_error;
      realtime div_time;
      div_write = apb_queue(1'b1, REG_PLL_DIV, PLL_DIV_DEFAULT);
      ctrl_write = apb_queue(1'b1, REG_CTRL, 32'h2);
      apb_wait(div_write, ignored, div_error);
      div_time = apb_last_time;
      apb_wait(ctrl_write, ignored, ctrl_error);
      if (div_error || ctrl_error) begin
        fail("PLL_DIV or CTRL write ended with PSLVERR");
      end
      $display("PLL_DIV written at %0.1f ns, CTRL.CORE_RESET cleared at %0.1f ns", div_time, apb_last_time);
    end
    wait_pll_ready("PLL ready after a PLL_DIV write");
    wait_configured();
    check_release(releases_before, "PLL_DIV write");
    core_cycles(20);
    if (core_period < 0.99 || core_period > 1.01) begin
      fail($sformatf("core clock period %0.3f ns after PLL_DIV was written back to its reset value", core_period));
    end
    settle_and_check(lines, 7'h40);
    if (releases != releases_before + 1 || core_resets != resets_before) begin
      fail("the core went through another reset after the PLL_DIV write");
    end
    period_check = 1'b0;
    clear_irq();
  endtask

  // Dirty lines in all four slices written back by a flush and kept across a planned core reset.
  // Then a flush written into a stream, a second FLUSH write, missing credits and a core reset.
  // The walk ends with way 1 of set 255. Two lines fill that set in each slice, and then each is
  // made dirty alone, since which way a line took is not visible at the ports. Slow write responses
  // keep the last write-back open well past the end of the walk.
  task automatic last_walked_line();
    line_t pair[$];
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 2; n++) begin
        lba_t lba;
        lba = make_lba(s, 255, random_tag(), n);
        pair.push_back(lba[39:2]);
        send(lba, fresh_chunk(), OPCODE_MAP);
      end
    end
    drain();
    write_latency_min = 150;
    write_latency_max = 250;
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 4; s++) begin
        send({pair[2 * s + n], 2'd3}, fresh_chunk(), OPCODE_MAP);
      end
      drain();
      check_dram(pair);
    end
    write_latency_min = 4;
    write_latency_max = 40;
    check_all('0);
  endtask

  task automatic run_flush_writeback();
    line_t lines[$];
    line_t evicted[$];
    int reads_before[line_t];
    int writes_before[line_t];

    write_latency_min = 20;
    write_latency_max = 60;
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 40; n++) begin
        lba_t lba;
        lba = make_lba(s, n * 6, random_tag(), 0);
        lines.push_back(lba[39:2]);
        for (int k = 0; k < 4; k++) begin
          send({lba[39:2], 2'(k)}, fresh_chunk(), OPCODE_MAP);
        end
      end
    end
    wait_sent();
    flush();
    apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY after the FLUSH write");
    wait_flush_done("flush of 160 dirty lines");
    check_net_counts("at the completion of a flush");
    check_dram(lines);
    check_quiet("flush of 160 dirty lines");
    poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, 20, "STATUS.IDLE after a completed flush");
    model.settle_all();
    check_all('0);

    // The lines stay cached and are clean: a change to one hits, and evicting one writes nothing
    foreach (lines[i]) begin
      reads_before[lines[i]] = reads_of_line[lines[i]];
      writes_before[lines[i]] = writes_of_line.exists(lines[i]) ? writes_of_line[lines[i]] : 0;
      if (i % 2 == 0) begin
        send({lines[i], 2'd1}, fresh_chunk(), OPCODE_MAP);
      end else begin
        evicted.push_back(lines[i]);
      end
    end
    settle_dirty();
    sweep(evicted);
    drain();
    foreach (lines[i]) begin
      if (i % 2 == 0 && reads_of_line[lines[i]] != reads_before[lines[i]]) begin
        fail($sformatf("line %h was read again after the flush", lines[i]));
      end
      if (i % 2 == 1 && writes_of_line.exists(lines[i]) && writes_of_line[lines[i]] != writes_before[lines[i]]) begin
        fail($sformatf("line %h was written back when evicted after the flush, with no change since", lines[i]));
      end
    end
    check_all('0);

    // Planned core reset. Afterwards every update reads the entry from DRAM, so each chunk that the
    // entries held gets exactly one decrement.
    foreach (lines[i]) begin
      send({lines[i], 2'(i % 4)}, fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    apb_write(REG_CTRL, 32'h0);
    flush();
    apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY after the FLUSH write");
    wait_flush_done("flush before a planned core reset");
    check_net_counts("flush before a planned core reset");
    check_dram(lines);
    check_quiet("flush before a planned core reset");
    begin
      int resets_before;
      resets_before = core_resets;
      apb_write(REG_CTRL, 32'h1);
      pclk_cycles(4);
      if (core_resets == resets_before) begin
        fail("CTRL.CORE_RESET did not reset the core");
      end
    end
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    foreach (lines[i]) begin
      for (int k = 0; k < 4; k++) begin
        send({lines[i], 2'(k)}, fresh_chunk(), OPCODE_UNMAP);
      end
    end
    drain();
    check_all('0);

    // A flush written into a stream of hits. Every entry is now unmapped, so each update brings a
    // +1 of its own chunk and nothing else. Updates taken before the request reaches the core must
    // be complete when FLUSH_BUSY falls; then nothing is taken until the flush completes.
    begin
      longint write_cycle;
      longint stop_cycle;
      longint resume_cycle;
      longint latest_stop;
      int gap_index;
      longint gap;
      int missing;
      transfer_log.delete();
      transfer_logging = 1'b1;
      foreach (lines[i]) begin
        for (int k = 0; k < 4; k++) begin
          send({lines[i], 2'(k)}, fresh_chunk(), OPCODE_MAP);
        end
      end
      core_cycles(100);
      flush();
      write_cycle = core_cycle;
      wait_flush_done("flush written into a stream of updates");
      gap_index = -1;
      gap = 0;
      for (int i = 0; i < transfer_log.size(); i++) begin
        longint next;
        next = i + 1 < transfer_log.size() ? transfer_log[i + 1].cycle : core_cycle;
        if (next - transfer_log[i].cycle > gap) begin
          gap = next - transfer_log[i].cycle;
          gap_index = i;
        end
      end
      stop_cycle = gap_index >= 0 ? transfer_log[gap_index].cycle : write_cycle;
      resume_cycle = stop_cycle + gap;
      latest_stop = write_cycle + longint'(12.0 * period_ns / core_period) + 18;
      $display("Stream with a flush: %0d updates taken before the port stopped %0d cycles after the FLUSH write, idle for %0d cycles",
               gap_index + 1, stop_cycle - write_cycle, gap);
      if (stop_cycle > latest_stop) begin
        fail($sformatf("the update port took updates %0d core cycles after the FLUSH write", stop_cycle - write_cycle));
      end
      // FLUSH_BUSY may lag the port by two event handshakes and the read's own cycle
      if (gap_index + 1 < transfer_log.size() &&
          busy_seen_time > transfer_log[gap_index + 1].taken_at + 9.0 * pclk_period_ns + 4.0 * core_period) begin
        fail($sformatf("the update port took an update at cycle %0d, and FLUSH_BUSY read 1 %0.1f ns later, in a read completed at cycle %0d",
                       resume_cycle, busy_seen_time - transfer_log[gap_index + 1].taken_at, busy_seen_cycle));
      end
      if (gap_index + 1 < transfer_log.size()) begin
        $display("Stream with a flush: FLUSH_BUSY last read 1 %0.1f ns after the port took updates again",
                 busy_seen_time - transfer_log[gap_index + 1].taken_at);
      end
      missing = 0;
      for (int i = 0; i <= gap_index; i++) begin
        chunk_t chunk;
        chunk = transfer_log[i].data[75:40];
        if (!model.received.exists(chunk) || model.received[chunk] != 1 ||
            model.dram_entry(transfer_log[i].data[39:0]) != {1'b1, chunk}) begin
          missing++;
          if (missing <= 4) begin
            fail($sformatf("update of LBA %h to chunk %h, taken before the flush, has not reached the delta port and DRAM",
                           transfer_log[i].data[39:0], chunk));
          end
        end
      end
      wait_sent();
      transfer_logging = 1'b0;
      drain();
      check_all('0);
    end

    // A second FLUSH write while the first flush runs starts no second flush. Slow write responses
    // keep the first one busy.
    write_latency_min = 150;
    write_latency_max = 250;
    foreach (lines[i]) begin
      send({lines[i], 2'(i % 4)}, fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    flush();
    apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY after the FLUSH write");
    flush();
    apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY after a second FLUSH write");
    wait_flush_done("flush with a second FLUSH write");
    check_net_counts("flush with a second FLUSH write");
    check_quiet("flush with a second FLUSH write");
    write_latency_min = 4;
    write_latency_max = 40;
    begin
      int writes_at_done;
      longint longest;
      writes_at_done = writes_issued;
      transfer_log.delete();
      transfer_logging = 1'b1;
      for (int n = 0; n < 800; n++) begin
        send({lines[$urandom_range(lines.size() - 1)], 2'($urandom_range(3))}, pool_chunk(16), OPCODE_MAP);
      end
      wait_sent();
      transfer_logging = 1'b0;
      apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, 32'h0, "STATUS.FLUSH_BUSY after the flush completed");
      longest = 0;
      for (int i = 1; i < transfer_log.size(); i++) begin
        if (transfer_log[i].cycle - transfer_log[i - 1].cycle > longest) begin
          longest = transfer_log[i].cycle - transfer_log[i - 1].cycle;
        end
      end
      if (writes_issued != writes_at_done || longest > 100) begin
        fail($sformatf("after the flush, %0d write-backs and a stop of %0d cycles in a hit stream: a second flush ran",
                       writes_issued - writes_at_done, longest));
      end
      drain();
      check_all('0);
    end

    // A flush with deltas held and credits withheld waits for credits, and takes no update meanwhile
    withhold_credits = 1'b1;
    for (int n = 0; n < 24; n++) begin
      send({lines[n * 6], 2'(n % 4)}, fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    core_cycles(50);
    flush();
    core_cycles(300);
    begin
      longint transfers_before;
      transfers_before = transfers;
      for (int n = 0; n < 24; n++) begin
        send({lines[n * 6 + 1], 2'(n % 4)}, fresh_chunk(), OPCODE_MAP);
      end
      core_cycles(1700);
      apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY with deltas held and no credit");
      if (transfers != transfers_before) begin
        fail($sformatf("the update port took %0d updates during a flush waiting for credits", transfers - transfers_before));
      end
    end
    withhold_credits = 1'b0;
    wait_flush_done("flush waiting for credits");
    drain();
    check_all('0);

    // A core reset ends a flush, and a flush written in core reset completes at once
    write_latency_min = 150;
    write_latency_max = 250;
    foreach (lines[i]) begin
      send({lines[i], 2'(i % 4)}, fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    apb_write(REG_CTRL, 32'h0);
    flush();
    apb_expect(REG_STATUS, STATUS_FLUSH_BUSY, STATUS_FLUSH_BUSY, "STATUS.FLUSH_BUSY after the FLUSH write");
    apb_write(REG_CTRL, 32'h1);
    begin
      logic [31:0] status;
      int tries;
      tries = 0;
      do begin
        apb_read(REG_STATUS, status);
        tries++;
      end while ((status & STATUS_FLUSH_BUSY) != 0 && tries < 40);
      if ((status & STATUS_FLUSH_BUSY) != 0) begin
        fail("STATUS.FLUSH_BUSY did not fall after a core reset during a flush");
      end else if ((status & STATUS_CORE_IN_RESET) == 0) begin
        fail("STATUS.FLUSH_BUSY fell while STATUS.CORE_IN_RESET read 0");
      end
    end
    model.flushing = 1'b0;
    flush();
    poll(REG_STATUS, STATUS_FLUSH_BUSY, 32'h0, 10, "flush written with the core in reset");
    model.flushing = 1'b0;
    write_latency_min = 4;
    write_latency_max = 40;
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    foreach (lines[i]) begin
      for (int k = 0; k < 4; k++) begin
        send({lines[i], 2'(k)}, fresh_chunk(), OPCODE_UNMAP);
      end
    end
    drain();
    check_all('0);
  endtask

  // A short COAL_HOLD, or a low HIGH_WATER, closes entries while a few chunks take a delta in
  // nearly every cycle, so many merges land on an entry in the cycle in which it closes. The net
  // count of each chunk must still come out right.
  task automatic run_short_hold();
    line_t lines[$];
    logic [15:0] holds[4];
    logic [5:0] waters[4];
    holds = '{16'd1, 16'd2, 16'd4, 16'hFFFF};
    waters = '{high_water, high_water, high_water, 6'd2};
    credit_delay_max = 0;
    for (int n = 0; n < 32; n++) begin
      lba_t lba;
      lba = make_lba(n % 2, 64 + n, random_tag(), 0);
      lines.push_back(lba[39:2]);
      for (int k = 0; k < 4; k++) begin
        send({lba[39:2], 2'(k)}, pool_chunk(4), OPCODE_MAP);
      end
    end
    drain();
    for (int pass = 0; pass < 4; pass++) begin
      logic [5:0] saved;
      saved = high_water;
      high_water = waters[pass];
      apb_write(REG_COAL_CTRL, {26'b0, high_water});
      set_hold(holds[pass]);
      for (int n = 0; n < 1500; n++) begin
        send({lines[$urandom_range(lines.size() - 1)], 2'($urandom_range(3))}, pool_chunk(4), OPCODE_MAP);
      end
      drain();
      check_all('0);
      high_water = saved;
    end
    aged_entries();
    credit_delay_max = 6;
  endtask

  `include "mehsana_l2p_tb_cases.svh"

  // Start

  initial begin
    int watchdog_us;
    string case_names[$];

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 10.0;
    end

    // Where the bench runs for a slice, period_ns is the core clock's, so the reference comes apart
    if ($value$plusargs("ref_period_ns=%f", period_ns)) begin
      $display("reference period %0.3f ns", period_ns);
    end
    void'($urandom(seed));
    pclk_period_ns = period_ns * 0.995;

    ref_clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    upd_valid = 1'b0;
    upd_data = '0;
    dlt_credit = 2'b00;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b1;

    failures = 0;
    ready_fault_seen = 1'b0;
    cycles_out_of_reset = 0;
    deltas_received = 0;
    ready_low_cycles = 0;
    failed_reads = 0;
    failed_writes = 0;
    for (int s = 0; s < 4; s++) begin
      fills_started[s] = 0;
      refills[s] = 0;
    end
    core_period = 0;
    last_core_edge = 0;
    apb_issued = 0;
    apb_served = 0;
    core_cycle = 0;
    core_resets = 0;
    transfers = 0;
    updates_queued = 0;
    update_gap_percent = 0;
    withhold_credits = 1'b0;
    credit_delay_max = 6;
    last_delta_cycle = 0;
    axi_ready_percent = 70;
    read_latency_min = 4;
    read_latency_max = 40;
    write_latency_min = 4;
    write_latency_max = 40;
    next_chunk = 32'h1000;
    credit_backlog = RECEIVER_SLOTS;
    sweep_tag = 28'h20_0000;

    // A map that wraps at 2^40 and holds 2^32 lines, with bit 28 of the base set in some runs and clear in others
    map_base = test_name inside {"same_lba", "miss_fill", "ecc_errors", "reset_core", "reset_ref"} ?
               40'hFE_E000_0000 : 40'hFF_F000_0000;
    map_lines = 38'h1_0000_0000;
    coal_hold = 16'h100;
    high_water = 6'h18;
    retry_limit = 4'd3;
    irq_enable = 7'h7F;

    fork
      forever #(period_ns / 2.0) ref_clk = ~ref_clk;
      begin
        #(period_ns * 0.37);
        forever #(pclk_period_ns / 2.0) pclk = ~pclk;
      end
    join_none

    // A run may name several cases, separated by commas. They follow one power-up in order.
    begin
      int from;
      from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          case_names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
    end

    watchdog_us = 0;
    foreach (case_names[i]) begin
      watchdog_us += case_names[i] == "reset_apb_pll_load" ? 600 :
                     case_names[i] inside {"reset_min", "miss_fill", "status_idle"} ? 400 : 120;
    end
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0d us", test_name, watchdog_us));
        $finish;
      end
    join_none

    foreach (case_names[i]) begin
      string name;
      name = case_names[i];
      update_gap_percent = name == "miss_fill" ? 10 : name == "reset_min" ? 30 :
                           name inside {"reset_core", "reset_apb", "reset_ref", "pll_retune"} ? 20 : 0;
      credit_delay_max = name inside {"workload", "one_slice_rate", "reset_rate", "leftover_rate"} ? 0 : 6;
      axi_ready_percent = name inside {"workload", "one_slice_rate", "reset_rate", "leftover_rate"} ? 100 : 70;
      if (i == 0) begin
        if (name == "axi_errors") begin
          retry_limit = 4'd2;
        end
        power_up(name == "reset_min" ? 30.0 : 50.0);
      end
      case (name)
        "workload": run_workload();
        "same_lba": run_same_lba();
        "miss_fill": run_miss_fill();
        "full_tables": run_full_tables();
        "ecc_errors": run_ecc_errors();
        "axi_errors": begin
          if (retry_limit != 4'd2) begin
            retry_limit = 4'd2;
            apb_write(REG_RETRY, 32'h2);
            wait_configured();
          end
          run_axi_errors();
        end
        "reset_core": run_reset_core();
        "reset_apb": run_reset_apb();
        "reset_ref": run_reset_ref();
        "reset_min": run_reset_min();
        "pll_program": run_pll_program();
        "hot_chunk": run_hot_chunk();
        "lane_turns": run_lane_turns();
        "delta_order": run_delta_order();
        "one_slice_rate": run_one_slice_rate();
        "pll_retune": run_pll_retune();
        "flush_writeback": run_flush_writeback();
        "short_hold": run_short_hold();
        "last_walk": last_walked_line();
        "ladder": run_ladder();
        "lost_pair": run_lost_pair();
        "held_replay": run_held_replay();
        "reset_rate": run_reset_rate();
        "leftover_rate": run_leftover_rate();
        "status_idle": run_status_idle();
        "reset_apb_pll_load": run_reset_apb_pll_load();
        "config_writes": run_config_writes();
        default: fail($sformatf("no run named %s", name));
      endcase
    end

    if (transfers != flushed_transfers) begin
      drain();
    end
    check_image("end of run");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in run %s", failures, test_name);
    end
    $finish;
  end

endmodule
