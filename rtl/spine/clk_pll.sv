// Clock PLL black box, replaced by its behavioural model in simulation
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNDRIVEN */
(* blackbox *)
module clk_pll (
  input  logic        REFCLK,
  output logic        CLKOUT,
  output logic        LOCK,
  input  logic        BYPASS,
  input  logic        PD,
  input  logic [5:0]  REFDIV,
  input  logic [11:0] FBDIV,
  input  logic [2:0]  POSTDIV
);
endmodule
/* verilator lint_on UNDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
