// Update dispatch from the input port to the four slices
//
// Updates enter through a skid buffer at the pins and are checked in the next stage.
// A rejected update is dropped and counted. An accepted one waits at the head until its
// slice shows upd_ready and then crosses two register stages to the slices.
module spine_dispatch
  import l2p_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic [UPD_W-1:0]  upd_data,

  input  logic              cfg_valid,
  input  logic              cfg_enable,
  input  logic [LINE_W-1:0] cfg_map_lines,

  input  logic [3:0]        slice_ready,
  output logic [3:0]        slice_valid,
  output logic [UPD_W-1:0]  slice_data,

  output logic              reject_event,
  output logic              idle
);

  logic             port_valid;
  logic             port_ready;
  logic [UPD_W-1:0] port_data;

  // Input register with skid buffer
  spine_skid_buffer #(
    .WIDTH (UPD_W)
  ) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_enable (cfg_valid && cfg_enable),
    .in_valid  (upd_valid),
    .in_ready  (upd_ready),
    .in_data   (upd_data),
    .out_valid (port_valid),
    .out_ready (port_ready),
    .out_data  (port_data)
  );

  // Opcode, range and slice
  logic [LBA_W-1:0] port_lba;
  logic [3:0]       port_opcode;
  logic             port_reject;

  assign port_lba = upd_lba(port_data);
  assign port_opcode = upd_opcode(port_data);
  assign port_reject = (port_opcode != OPC_MAP && port_opcode != OPC_UNMAP) || (port_lba[LBA_W-1:2] >= cfg_map_lines);

  logic             check_valid_q;
  logic             check_reject_q;
  logic [1:0]       check_slice_q;
  logic [UPD_W-1:0] check_data_q;
  logic [3:0]       slice_ready_q;
  logic             check_leave;

  assign check_leave = check_valid_q && (check_reject_q || slice_ready_q[check_slice_q]);
  assign port_ready = !check_valid_q || check_leave;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid_q <= 1'b0;
    end else if (port_ready) begin
      check_valid_q <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_ready) begin
      check_reject_q <= port_reject;
      check_slice_q <= slice_of(port_lba);
      check_data_q <= port_data;
    end
  end

  // Slice permission and delivery
  // A push leaves here in the cycle after slice_ready_q is seen and reaches the slice two
  // cycles later, three cycles after the slice raised upd_ready, which is within UPD_LAG.
  logic [3:0]       first_valid_q;
  logic [UPD_W-1:0] first_data_q;
  logic [3:0]       second_valid_q;
  logic [UPD_W-1:0] second_data_q;
  logic [3:0]       dispatch_valid;

  always_comb begin
    dispatch_valid = '0;
    if (check_valid_q && !check_reject_q && slice_ready_q[check_slice_q]) begin
      dispatch_valid[check_slice_q] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready_q <= '0;
      first_valid_q <= '0;
      second_valid_q <= '0;
      reject_event <= 1'b0;
    end else begin
      slice_ready_q <= slice_ready;
      first_valid_q <= dispatch_valid;
      second_valid_q <= first_valid_q;
      reject_event <= check_valid_q && check_reject_q;
    end
  end

  always_ff @(posedge clk) begin
    first_data_q <= check_data_q;
    second_data_q <= first_data_q;
  end

  assign slice_valid = second_valid_q;
  assign slice_data = second_data_q;
  assign idle = !port_valid && !check_valid_q && (first_valid_q == '0) && (second_valid_q == '0);

endmodule
