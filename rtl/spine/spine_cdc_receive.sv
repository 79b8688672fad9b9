// Destination side of a toggle request-acknowledge crossing
module spine_cdc_receive (
  input  logic clk,
  input  logic rst_n,
  input  logic req_toggle,
  output logic ack_toggle,
  output logic receive
);

  logic req_sync;
  logic cdc_ack_toggle;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  // In reset the acknowledge follows the request, so a transfer is neither taken nor
  // repeated by a reset of this side alone.
  always_ff @(posedge clk) begin
    cdc_ack_toggle <= req_sync;
  end

  assign receive = rst_n && (req_sync != cdc_ack_toggle);
  assign ack_toggle = cdc_ack_toggle;

endmodule
