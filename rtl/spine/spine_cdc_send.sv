// Source side of a toggle request-acknowledge crossing
module spine_cdc_send #(
  parameter int WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic             busy,
  output logic             req_toggle,
  input  logic             ack_toggle,
  output logic [WIDTH-1:0] held_data
);

  logic             cdc_req_toggle;
  logic [WIDTH-1:0] cdc_held_data;
  logic             ack_sync;

  sync_cell u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  assign busy = cdc_req_toggle != ack_sync;

  // The held data changes only on the edge that toggles the request, so it is stable
  // for the two destination cycles in which the request is synchronized.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cdc_req_toggle <= 1'b0;
      cdc_held_data <= RESET_VALUE;
    end else if (load && !busy) begin
      cdc_req_toggle <= !cdc_req_toggle;
      cdc_held_data <= load_data;
    end
  end

  assign req_toggle = cdc_req_toggle;
  assign held_data = cdc_held_data;

endmodule
