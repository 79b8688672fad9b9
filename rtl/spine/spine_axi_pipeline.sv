// Register slices at the AXI4 master pins, single-beat transfers only
module spine_axi_pipeline
  import l2p_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // From the spill arbiter
  input  logic                 ar_valid,
  output logic                 ar_ready,
  input  logic [3:0]           ar_id,
  input  logic [LBA_W-1:0]     ar_addr,
  input  logic                 aw_valid,
  output logic                 aw_ready,
  input  logic [3:0]           aw_id,
  input  logic [LBA_W-1:0]     aw_addr,
  input  logic                 w_valid,
  output logic                 w_ready,
  input  logic [LINE_BITS-1:0] w_data,
  output logic                 r_valid,
  output logic [3:0]           r_id,
  output logic [LINE_BITS-1:0] r_data,
  output logic [1:0]           r_resp,
  output logic                 b_valid,
  output logic [3:0]           b_id,
  output logic [1:0]           b_resp,

  // AXI4 master
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [3:0]           m_axi_awid,
  output logic [LBA_W-1:0]     m_axi_awaddr,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  output logic [LINE_BITS-1:0] m_axi_wdata,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  input  logic [3:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  output logic [3:0]           m_axi_arid,
  output logic [LBA_W-1:0]     m_axi_araddr,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,
  input  logic [3:0]           m_axi_rid,
  input  logic [LINE_BITS-1:0] m_axi_rdata,
  input  logic [1:0]           m_axi_rresp
);

  // Request channels
  spine_skid_buffer #(
    .WIDTH (4 + LBA_W)
  ) u_ar (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (1'b1),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   ({ar_id, ar_addr}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arid, m_axi_araddr})
  );

  spine_skid_buffer #(
    .WIDTH (4 + LBA_W)
  ) u_aw (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (1'b1),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   ({aw_id, aw_addr}),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awid, m_axi_awaddr})
  );

  spine_skid_buffer #(
    .WIDTH (LINE_BITS)
  ) u_w (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (1'b1),
    .in_valid  (w_valid),
    .in_ready  (w_ready),
    .in_data   (w_data),
    .out_valid (m_axi_wvalid),
    .out_ready (m_axi_wready),
    .out_data  (m_axi_wdata)
  );

  // Response channels
  // Slices take every response, so rready and bready stay high outside reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      m_axi_bready <= 1'b0;
      r_valid <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      m_axi_bready <= 1'b1;
      r_valid <= m_axi_rvalid && m_axi_rready;
      b_valid <= m_axi_bvalid && m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    b_id <= m_axi_bid;
    b_resp <= m_axi_bresp;
  end

endmodule
