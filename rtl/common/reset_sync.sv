// Reset synchronizer: asynchronous assert, release after two clk edges
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // In scan the raw reset drives the domain, so the synchronizer flops are not in its path
  assign rst_n_out = test_mode ? async_rst_n : stage2_q;

endmodule
