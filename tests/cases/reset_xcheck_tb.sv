`timescale 1ns/1ps
// Four-state check that no control output of mehsana_l2p is unknown after each reset
module reset_xcheck_tb;

  logic         ref_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic         ref_rst_n;
  logic         clk_out;
  logic         rst_out_n;
  logic         irq;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [21:0]  scan_in = '0;
  logic [21:0]  scan_out;

  logic         upd_valid = 1'b0;
  logic         upd_ready;
  logic [79:0]  upd_data = '0;
  logic [1:0]   dlt_valid;
  logic [95:0]  dlt_data;
  logic [1:0]   dlt_credit = 2'b00;

  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [3:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  mehsana_l2p dut (.*);

  int unknowns = 0;

  always #5.0 ref_clk = ~ref_clk;

  initial begin
    #3.7;
    forever #4.975 pclk = ~pclk;
  end

  task automatic check_outputs(input string when, input bit core_clock_running);
    string bad;
    bad = "";
    if (core_clock_running) begin
      if ($isunknown(upd_ready)) bad = {bad, " upd_ready"};
      if ($isunknown(dlt_valid)) bad = {bad, " dlt_valid"};
      if ($isunknown(m_axi_awvalid)) bad = {bad, " m_axi_awvalid"};
      if ($isunknown(m_axi_wvalid)) bad = {bad, " m_axi_wvalid"};
      if ($isunknown(m_axi_arvalid)) bad = {bad, " m_axi_arvalid"};
      if ($isunknown(m_axi_rready)) bad = {bad, " m_axi_rready"};
      if ($isunknown(m_axi_bready)) bad = {bad, " m_axi_bready"};
    end
    if ($isunknown(rst_out_n)) bad = {bad, " rst_out_n"};
    if ($isunknown(apb_pready)) bad = {bad, " apb_pready"};
    if ($isunknown(apb_pslverr)) bad = {bad, " apb_pslverr"};
    if ($isunknown(irq)) bad = {bad, " irq"};
    if (bad != "") begin
      unknowns++;
      $display("XCHECK FAIL %s: unknown%s", when, bad);
    end else begin
      $display("XCHECK checked %s", when);
    end
  endtask

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 100);
    read_data = apb_prdata;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // PLL on, map configured, core out of reset
  task automatic bring_up();
    logic [31:0] data;
    int tries;
    apb(1'b1, 12'h080, 32'h0, data);
    tries = 0;
    do begin
      apb(1'b0, 12'h088, 32'h0, data);
      tries++;
    end while (data[0] !== 1'b1 && tries < 200);
    apb(1'b1, 12'h018, 32'h1000, data);
    apb(1'b1, 12'h004, 32'h2, data);
    repeat (40) @(posedge pclk);
  endtask

  // Held for the minimum of 30 ns plus margin, then released and given time to settle
  task automatic pulse(input int which, input string name);
    if (which == 0) rst_n = 1'b0;
    if (which == 1) presetn = 1'b0;
    if (which == 2) ref_rst_n = 1'b0;
    #40;
    check_outputs({"during ", name}, 1'b1);
    rst_n = 1'b1;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    repeat (60) @(posedge pclk);
    if (which == 1) begin
      bring_up();
    end
    check_outputs({"after ", name}, 1'b1);
  endtask

  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    ref_rst_n = 1'b0;
    #60;
    rst_n = 1'b1;
    presetn = 1'b1;
    ref_rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    // The PLL is powered down and core flops reset only on a running clock,
    // so only the APB side and the asynchronously asserted rst_out_n are
    // judged before bring-up
    check_outputs("after power-up reset, PLL off", 1'b0);
    bring_up();
    check_outputs("after bring-up", 1'b1);
    pulse(0, "rst_n");
    pulse(1, "presetn");
    pulse(2, "ref_rst_n");
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d checkpoints with unknown outputs", unknowns);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
