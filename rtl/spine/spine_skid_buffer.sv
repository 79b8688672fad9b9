// Two-entry register slice with a registered ready
module spine_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             ready_q;
  logic             accept;
  logic             main_free;
  logic             skid_next;

  assign accept = in_valid && ready_q;
  assign main_free = !main_valid_q || out_ready;
  assign skid_next = skid_valid_q ? !main_free : (accept && !main_free);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid_q <= skid_valid_q || accept;
      end
      skid_valid_q <= skid_next;
      ready_q <= !skid_next;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (accept && !main_free) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
