// Delta merge of the eight slice lanes onto the two credited output lanes
//
// Each slice lane enters through a skid buffer, so the ready returned to the slice is a
// register. Every cycle the first two waiting lanes after the round-robin slice pointer
// are sent, as far as the credit count allows, the first on lane 0. Lanes of slices that report
// their coalescer short of free entries (slice_dlt_urgent) are taken ahead of the others.
module spine_delta_merge
  import l2p_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [3:0][1:0]          slice_dlt_valid,
  output logic [3:0][1:0]          slice_dlt_ready,
  input  logic [3:0][2*DELTA_W-1:0] slice_dlt_data,
  input  logic [3:0]               slice_dlt_urgent,

  output logic [1:0]               dlt_valid,
  output logic [2*DELTA_W-1:0]     dlt_data,
  input  logic [1:0]               dlt_credit,

  output logic                     idle
);

  logic [7:0]              head_valid;
  logic [7:0]              head_pop;
  logic [7:0][DELTA_W-1:0] head_data;

  // Lane buffers, source 2*slice + lane
  for (genvar source = 0; source < 8; source++) begin : g_lane
    spine_skid_buffer #(
      .WIDTH (DELTA_W)
    ) u_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (slice_dlt_valid[source/2][source%2]),
      .in_ready  (slice_dlt_ready[source/2][source%2]),
      .in_data   (slice_dlt_data[source/2][DELTA_W*(source%2) +: DELTA_W]),
      .out_valid (head_valid[source]),
      .out_ready (head_pop[source]),
      .out_data  (head_data[source])
    );
  end

  // Pick of two
  // The slice order comes from the one-hot pointer and the urgent flags alone, and each
  // lane head is picked by counting the deltas ahead of it. A search over the sixteen
  // positions missed setup from the pointer to the lane buffers.
  logic [3:0]       pointer_q;
  logic [4:0]       credits_q;
  logic [1:0]       credit_q;
  // Flat 4 x 4 matrices, bit 4 * own + other, so that every simulator takes the variable indices
  logic [15:0]      turn;
  logic [15:0]      ahead;
  logic [3:0]       slice_any;
  logic [3:0]       slice_both;
  logic [3:0]       before_one;
  logic [3:0]       before_two;
  logic [7:0]       first_pick;
  logic [7:0]       second_pick;
  logic [3:0]       first_slice;
  logic [3:0]       second_slice;
  logic [3:0]       last_slice;
  logic             send_first;
  logic             send_second;

  // The urgent flags cross from the slices' edges to the spine's centre, so they are registered here
  // before the pick. A slice raises its flag while fewer than eight of its entries are free, which
  // covers the extra cycle.
  logic [3:0] urgent_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent_q <= '0;
    end else begin
      urgent_q <= slice_dlt_urgent;
    end
  end

  // Slice order
  // Slice other goes ahead of slice own when only other is urgent, or when both are alike
  // and the pointer lies after own and up to other, going round. No slice is ahead of itself.
  always_comb begin
    for (int own = 0; own < 4; own++) begin
      for (int other = 0; other < 4; other++) begin
        turn[4 * own + other] = 1'b0;
        for (int step = 1; step < 4; step++) begin
          if (step <= (other - own + 4) % 4) begin
            turn[4 * own + other] = turn[4 * own + other] | pointer_q[(own + step) % 4];
          end
        end
        if (urgent_q[other] != urgent_q[own]) begin
          ahead[4 * own + other] = urgent_q[other];
        end else begin
          ahead[4 * own + other] = turn[4 * own + other];
        end
      end
    end
  end

  // Deltas waiting ahead of each slice
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_any[slice] = head_valid[2 * slice] || head_valid[2 * slice + 1];
      slice_both[slice] = head_valid[2 * slice] && head_valid[2 * slice + 1];
    end
    for (int own = 0; own < 4; own++) begin
      before_one[own] = 1'b0;
      before_two[own] = 1'b0;
      for (int other = 0; other < 4; other++) begin
        before_one[own] = before_one[own] || (ahead[4 * own + other] && slice_any[other]);
        before_two[own] = before_two[own] || (ahead[4 * own + other] && slice_both[other]);
        for (int later = other + 1; later < 4; later++) begin
          before_two[own] = before_two[own]
                         || (ahead[4 * own + other] && slice_any[other] && ahead[4 * own + later] && slice_any[later]);
        end
      end
    end
  end

  // Lane 0 of a slice goes ahead of its lane 1
  logic [3:0] none_ahead;
  logic [3:0] one_ahead;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      none_ahead[slice] = !before_one[slice];
      one_ahead[slice] = before_one[slice] && !before_two[slice];
      first_pick[2 * slice] = head_valid[2 * slice] && none_ahead[slice];
      first_pick[2 * slice + 1] = head_valid[2 * slice + 1] && !head_valid[2 * slice] && none_ahead[slice];
      second_pick[2 * slice] = head_valid[2 * slice] && one_ahead[slice];
      second_pick[2 * slice + 1] = head_valid[2 * slice + 1] && (head_valid[2 * slice] ? none_ahead[slice] : one_ahead[slice]);
      first_slice[slice] = first_pick[2 * slice] || first_pick[2 * slice + 1];
      second_slice[slice] = second_pick[2 * slice] || second_pick[2 * slice + 1];
    end
  end

  assign send_first = (head_valid != '0) && (credits_q != 5'd0);
  assign send_second = (second_pick != '0) && (credits_q > 5'd1);
  assign head_pop = (first_pick & {8{credits_q != 5'd0}}) | (second_pick & {8{credits_q > 5'd1}});
  assign last_slice = send_second ? second_slice : first_slice;

  // Credits and pointer
  // The receiver has at most 16 slots, so five bits hold the count without saturation.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q <= 4'b0001;
      credits_q <= '0;
      credit_q <= '0;
    end else begin
      credit_q <= dlt_credit;
      credits_q <= credits_q + 5'(credit_q[0]) + 5'(credit_q[1]) - 5'(send_first) - 5'(send_second);
      if (send_first) begin
        pointer_q <= {last_slice[2:0], last_slice[3]};
      end
    end
  end

  // Output lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlt_valid <= '0;
    end else begin
      dlt_valid <= {send_second, send_first};
    end
  end

  // The picks are one-hot, so the lanes are selected by AND-OR
  logic [DELTA_W-1:0] first_data;
  logic [DELTA_W-1:0] second_data;

  always_comb begin
    first_data = '0;
    second_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      first_data = first_data | ({DELTA_W{first_pick[lane]}} & head_data[lane]);
      second_data = second_data | ({DELTA_W{second_pick[lane]}} & head_data[lane]);
    end
  end

  always_ff @(posedge clk) begin
    dlt_data <= {second_data, first_data};
  end

  assign idle = (head_valid == '0) && (dlt_valid == '0);

endmodule
