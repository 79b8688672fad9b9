// PLL configuration registers in the reference clock domain
//
// A setting from the register file is loaded onto the PLL pins and then held for
// SETTLE_CYCLES reference cycles before the handshake is acknowledged. The PLL may keep
// its old LOCK for up to 8 reference cycles after its pins change, so the core must not
// trust LOCK before the settle count has run out. pll_settled is low from this domain's
// reset and from every load until then, and holds the core in reset. A request that
// changes level during the settle comes from a sender that was reset, so the setting is
// loaded again and settled once more, and only a settle without a change is acknowledged.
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
  output logic         pll_loaded,
  output logic         pll_settled
);

  localparam int SETTLE_CYCLES = 16;

  // Request
  logic req_sync;
  logic ack_q;
  logic settling_q;
  logic receive;

  sync_cell u_req_sync (
    .clk (ref_clk),
    .d   (pll_req_toggle),
    .q   (req_sync)
  );

  assign receive = !settling_q && (req_sync != ack_q);

  // Load and settle
  // In reset the acknowledge follows the request, as in spine_cdc_receive, so a transfer
  // cut by a reset of this domain is not taken and the register file sends it again.
  pll_payload_t setting_q;
  logic [3:0]   settle_count_q;
  logic         loaded_level_q;
  logic         request_moved_q;
  logic         request_moved;

  // The sender toggles only once acknowledged, so a move during the settle means its reset
  assign request_moved = request_moved_q || req_sync != loaded_level_q;

  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      ack_q <= req_sync;
      setting_q <= PLL_RESET;
      settling_q <= 1'b0;
      settle_count_q <= '0;
      loaded_level_q <= req_sync;
      request_moved_q <= 1'b0;
      pll_loaded <= 1'b0;
      pll_settled <= 1'b0;
    end else if (receive) begin
      setting_q <= pll_held;
      settling_q <= 1'b1;
      settle_count_q <= 4'(SETTLE_CYCLES - 1);
      loaded_level_q <= req_sync;
      request_moved_q <= 1'b0;
      pll_settled <= 1'b0;
    end else if (settling_q) begin
      settle_count_q <= settle_count_q - 4'd1;
      request_moved_q <= request_moved;
      if (settle_count_q == 4'd0 && request_moved) begin
        setting_q <= pll_held;
        settle_count_q <= 4'(SETTLE_CYCLES - 1);
        loaded_level_q <= req_sync;
        request_moved_q <= 1'b0;
      end else if (settle_count_q == 4'd0) begin
        ack_q <= req_sync;
        settling_q <= 1'b0;
        pll_loaded <= 1'b1;
        pll_settled <= 1'b1;
      end
    end
  end

  assign pll_ack_toggle = ack_q;

  assign pll_power_down = setting_q.power_down;
  assign pll_bypass = setting_q.bypass;
  assign pll_refdiv = setting_q.refdiv;
  assign pll_fbdiv = setting_q.fbdiv;
  assign pll_postdiv = setting_q.postdiv;

endmodule
