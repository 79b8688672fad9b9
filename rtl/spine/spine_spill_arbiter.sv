// Spill arbiter between the slices and the AXI4 master
//
// Requests are granted round-robin by a one-cycle registered ready pulse, so a slice
// must hold its request until it is taken. In the pulse cycle the granted request is
// registered here, next to the slices, and it goes on to the pin registers from that
// stage, so the long wire south and the address add get a cycle of their own. This allows
// one request every two cycles per channel. The ID is {slice, 0, buffer}, and responses
// from the pin registers are routed back by it through a register stage of their own.
module spine_spill_arbiter
  import l2p_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LBA_W-1:5]          cfg_map_base,

  // Slice requests
  input  logic [3:0]                fill_req_valid,
  output logic [3:0]                fill_req_ready,
  // The DRAM address wraps at 40 bits, so the top three line bits drop out
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][LINE_W-1:0]    fill_req_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                fill_req_buffer,
  input  logic [3:0]                wb_req_valid,
  output logic [3:0]                wb_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][LINE_W-1:0]    wb_req_line,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                wb_req_buffer,
  input  logic [3:0][LINE_BITS-1:0] wb_req_data,

  // Slice responses
  output logic [3:0]                fill_rsp_valid,
  output logic                      fill_rsp_buffer,
  output logic [LINE_BITS-1:0]      fill_rsp_data,
  output logic                      fill_rsp_error,
  output logic [3:0]                wb_rsp_valid,
  output logic                      wb_rsp_buffer,
  output logic                      wb_rsp_error,

  // AXI4 channels towards the pin registers
  output logic                      ar_valid,
  input  logic                      ar_ready,
  output logic [3:0]                ar_id,
  output logic [LBA_W-1:0]          ar_addr,
  output logic                      aw_valid,
  input  logic                      aw_ready,
  output logic [3:0]                aw_id,
  output logic [LBA_W-1:0]          aw_addr,
  output logic                      w_valid,
  input  logic                      w_ready,
  output logic [LINE_BITS-1:0]      w_data,
  // The ID's middle bit is always 0 and only bit 1 of a response marks an error
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      r_valid,
  input  logic [3:0]                r_id,
  input  logic [LINE_BITS-1:0]      r_data,
  input  logic [1:0]                r_resp,
  input  logic                      b_valid,
  input  logic [3:0]                b_id,
  input  logic [1:0]                b_resp,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                      idle
);

  // Line bits kept for the address
  localparam int KEPT_W = LBA_W - 5;

  function automatic logic [1:0] round_robin(input logic [3:0] request, input logic [1:0] pointer);
    logic [1:0] choice;
    logic       found;
    choice = pointer;
    found = 1'b0;
    for (int step = 0; step < 4; step++) begin
      if (!found && request[2'(pointer + step)]) begin
        found = 1'b1;
        choice = 2'(pointer + step);
      end
    end
    return choice;
  endfunction

  function automatic logic [LBA_W-1:0] line_address(input logic [LBA_W-1:5] base, input logic [KEPT_W-1:0] line);
    return {base + line, 5'b0};
  endfunction

  // Fill grants
  // A grant needs the fill stage empty at the end of this cycle. Only a pulse can fill the
  // stage, and there is none in a grant cycle, so the stage is still empty in the pulse cycle.
  logic [1:0] fill_pointer_q;
  logic [1:0] fill_choice;
  logic [1:0] fill_slice_q;
  logic       fill_grant;
  logic       fill_stage_valid_q;

  assign fill_choice = round_robin(fill_req_valid, fill_pointer_q);
  assign fill_grant = (fill_req_valid != '0) && (fill_req_ready == '0) && (!fill_stage_valid_q || ar_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_req_ready <= '0;
      fill_pointer_q <= '0;
    end else begin
      fill_req_ready <= fill_grant ? 4'(1 << fill_choice) : 4'b0;
      if (fill_grant) begin
        fill_pointer_q <= fill_choice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_grant) begin
      fill_slice_q <= fill_choice;
    end
  end

  // The ready pulse is one-hot, so it selects the granted request by AND-OR
  logic [KEPT_W-1:0] fill_line;
  logic              fill_buffer;

  always_comb begin
    fill_line = '0;
    for (int slice = 0; slice < 4; slice++) begin
      fill_line = fill_line | ({KEPT_W{fill_req_ready[slice]}} & KEPT_W'(fill_req_line[slice]));
    end
  end

  assign fill_buffer = |(fill_req_ready & fill_req_buffer);

  // Fill stage
  logic [KEPT_W-1:0] fill_stage_line_q;
  logic [3:0]        fill_stage_id_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_stage_valid_q <= 1'b0;
    end else if (fill_req_ready != '0) begin
      fill_stage_valid_q <= 1'b1;
    end else if (ar_ready) begin
      fill_stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_req_ready != '0) begin
      fill_stage_line_q <= fill_line;
      fill_stage_id_q <= {fill_slice_q, 1'b0, fill_buffer};
    end
  end

  assign ar_valid = fill_stage_valid_q;
  assign ar_id = fill_stage_id_q;
  assign ar_addr = line_address(cfg_map_base, fill_stage_line_q);

  // Write-back grants
  // The write stage leaves only when both pin registers are free, so AW and W of one
  // write enter them in the same cycle and neither can be taken twice.
  logic [1:0] wb_pointer_q;
  logic [1:0] wb_choice;
  logic [1:0] wb_slice_q;
  logic       wb_grant;
  logic       wb_stage_valid_q;
  logic       wb_stage_leave;

  assign wb_stage_leave = aw_ready && w_ready;
  assign wb_choice = round_robin(wb_req_valid, wb_pointer_q);
  assign wb_grant = (wb_req_valid != '0) && (wb_req_ready == '0) && (!wb_stage_valid_q || wb_stage_leave);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_req_ready <= '0;
      wb_pointer_q <= '0;
    end else begin
      wb_req_ready <= wb_grant ? 4'(1 << wb_choice) : 4'b0;
      if (wb_grant) begin
        wb_pointer_q <= wb_choice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_grant) begin
      wb_slice_q <= wb_choice;
    end
  end

  logic [KEPT_W-1:0]    wb_line;
  logic [LINE_BITS-1:0] wb_data;
  logic                 wb_buffer;

  always_comb begin
    wb_line = '0;
    wb_data = '0;
    for (int slice = 0; slice < 4; slice++) begin
      wb_line = wb_line | ({KEPT_W{wb_req_ready[slice]}} & KEPT_W'(wb_req_line[slice]));
      wb_data = wb_data | ({LINE_BITS{wb_req_ready[slice]}} & wb_req_data[slice]);
    end
  end

  assign wb_buffer = |(wb_req_ready & wb_req_buffer);

  // Write stage
  logic [KEPT_W-1:0]    wb_stage_line_q;
  logic [3:0]           wb_stage_id_q;
  logic [LINE_BITS-1:0] wb_stage_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_stage_valid_q <= 1'b0;
    end else if (wb_req_ready != '0) begin
      wb_stage_valid_q <= 1'b1;
    end else if (wb_stage_leave) begin
      wb_stage_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_req_ready != '0) begin
      wb_stage_line_q <= wb_line;
      wb_stage_id_q <= {wb_slice_q, 1'b0, wb_buffer};
      wb_stage_data_q <= wb_data;
    end
  end

  assign aw_valid = wb_stage_valid_q && wb_stage_leave;
  assign aw_id = wb_stage_id_q;
  assign aw_addr = line_address(cfg_map_base, wb_stage_line_q);
  assign w_valid = aw_valid;
  assign w_data = wb_stage_data_q;

  // Response registers
  // Each response is registered again here, next to the slice pins, because the wire from
  // the AXI pipeline's registers at the south pins, about 220 um away, missed setup into the
  // slices on the routed top. Slices take every response and have no ready, so one stage
  // without a skid entry loses and repeats nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_rsp_valid <= '0;
      wb_rsp_valid <= '0;
    end else begin
      fill_rsp_valid <= r_valid ? 4'(1 << r_id[3:2]) : 4'b0;
      wb_rsp_valid <= b_valid ? 4'(1 << b_id[3:2]) : 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    fill_rsp_buffer <= r_id[0];
    fill_rsp_data <= r_data;
    fill_rsp_error <= r_resp[1];
    wb_rsp_buffer <= b_id[0];
    wb_rsp_error <= b_resp[1];
  end

  // A pulse, a full stage or a registered response is a transfer still under way
  assign idle = fill_req_ready == '0 && wb_req_ready == '0 && !fill_stage_valid_q && !wb_stage_valid_q
             && fill_rsp_valid == '0 && wb_rsp_valid == '0;

endmodule
