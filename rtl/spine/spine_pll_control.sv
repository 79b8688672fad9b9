// PLL configuration registers in the reference clock domain
module spine_pll_control
  import spine_pkg::*;
(
  input  logic         ref_clk,
  input  logic         ref_rst_n,

  input  logic         pll_req_toggle,
  output logic         pll_ack_toggle,
  input  pll_payload_t pll_held,

  output logic         pll_power_down,
  output logic         pll_bypass,
  output logic [5:0]   pll_refdiv,
  output logic [11:0]  pll_fbdiv,
  output logic [2:0]   pll_postdiv,
  output logic         pll_loaded
);

  logic         receive;
  pll_payload_t setting_q;

  spine_cdc_receive u_receive (
    .clk        (ref_clk),
    .rst_n      (ref_rst_n),
    .req_toggle (pll_req_toggle),
    .ack_toggle (pll_ack_toggle),
    .receive    (receive)
  );

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      setting_q <= PLL_RESET;
      pll_loaded <= 1'b0;
    end else if (receive) begin
      setting_q <= pll_held;
      pll_loaded <= 1'b1;
    end
  end

  assign pll_power_down = setting_q.power_down;
  assign pll_bypass = setting_q.bypass;
  assign pll_refdiv = setting_q.refdiv;
  assign pll_fbdiv = setting_q.fbdiv;
  assign pll_postdiv = setting_q.postdiv;

endmodule
