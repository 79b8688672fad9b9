// Refcount coalescer
// Each open entry holds the running count of one chunk, and repeated deltas to that chunk leave as one.
// The probed pair is admitted whole when enough entries are free, a test made from registers alone.
// Both deltas of an admitted pair are compared against every open entry and against the pair being
// merged, and the registered one-hot matches drive the merge or allocation in the next cycle.
// An entry that leaves is closed in place until one of the two delta lanes takes it.
module slice_coalescer #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [1:0]       delta_valid,
  input  logic [1:0][35:0] delta_chunk,
  output logic             admitted,
  output logic [1:0]       dlt_valid,
  output logic [95:0]      dlt_data,
  input  logic [1:0]       dlt_ready,
  output logic             dlt_urgent,
  input  logic [15:0]      cfg_hold_cycles,
  input  logic [5:0]       cfg_high_water,
  input  logic             flush,
  output logic             empty
);

  localparam int AGE_W = 4;
  localparam logic [11:0] COUNT_MAX = 12'h7ff;
  localparam logic [11:0] COUNT_MIN = 12'h800;

  // Lane 0 of a pair is the decrement of the old chunk and lane 1 the increment of the new one
  localparam logic [11:0] COUNT_DOWN = 12'hfff;
  localparam logic [11:0] COUNT_UP = 12'h001;

  // Count compares: zero, +1, -1, one short of the maximum, one above the minimum
  function automatic logic [4:0] flags_of(input logic [11:0] count);
    return {count == COUNT_MIN + 12'd1, count == COUNT_MAX - 12'd1, count == 12'hfff, count == 12'd1, count == 12'd0};
  endfunction

  function automatic logic [DEPTH-1:0] lowest_one(input logic [DEPTH-1:0] vector);
    logic [DEPTH-1:0] below;
    below = vector << 1;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      below = below | (below << span);
    end
    return vector & ~below;
  endfunction

  function automatic logic [DEPTH-1:0] highest_one(input logic [DEPTH-1:0] vector);
    logic [DEPTH-1:0] above;
    above = vector >> 1;
    for (int span = 1; span < DEPTH; span = span * 2) begin
      above = above | (above >> span);
    end
    return vector & ~above;
  endfunction

  function automatic logic [6:0] population(input logic [DEPTH-1:0] vector);
    logic [6:0] total;
    total = '0;
    for (int i = 0; i < DEPTH; i++) begin
      total = total + 7'(vector[i]);
    end
    return total;
  endfunction

  // Table
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_open;
  logic [35:0]      entry_chunk [DEPTH];
  logic [11:0]      entry_count [DEPTH];
  logic [DEPTH-1:0] entry_is_zero;
  logic [DEPTH-1:0] entry_is_one;
  logic [DEPTH-1:0] entry_is_minus_one;
  logic [DEPTH-1:0] entry_below_max;
  logic [DEPTH-1:0] entry_above_min;
  logic [AGE_W-1:0] entry_remaining [DEPTH];
  logic [DEPTH-1:0] entry_expired;
  logic [DEPTH-1:0] entry_closed;

  // Merge stage
  logic [1:0]       merge_valid;
  logic [1:0][35:0] merge_chunk;
  logic [DEPTH-1:0] merge_match [2];
  logic [1:0]       merge_hit;
  logic [DEPTH-1:0] alloc_pick [2];

  // Eviction picks
  logic [DEPTH-1:0] evict_pick [2];
  logic [1:0]       evict_found;
  logic [1:0]       evict_active;

  // Configuration; flush is held for the whole slice flush, so every entry closes while it lasts
  logic        flush_request;
  logic [5:0]  high_water;
  logic [12:0] tick_period;
  logic [AGE_W-1:0] age_limit;
  logic [12:0] tick_count;
  logic        age_tick;

  // Hold times up to 8 are counted in cycles. A longer hold is counted in ticks of ceil(hold / 8)
  // cycles with a limit of nine ticks, which keeps the age at four bits. Such an entry closes after
  // more than hold and at most hold + ceil(hold / 8) + 7 cycles. The slice is hardened on its own,
  // so it clamps the high-water mark to DEPTH - 10 itself.
  localparam logic [5:0] HIGH_WATER_LIMIT = 6'(DEPTH - 10);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      high_water <= '0;
      tick_period <= '0;
      age_limit <= '0;
    end else begin
      flush_request <= flush;
      high_water <= cfg_high_water > HIGH_WATER_LIMIT ? HIGH_WATER_LIMIT : cfg_high_water;
      if (cfg_hold_cycles > 16'd8) begin
        tick_period <= 13'((cfg_hold_cycles - 16'd1) >> 3);
        age_limit <= 4'd9;
      end else begin
        tick_period <= '0;
        age_limit <= cfg_hold_cycles[AGE_W-1:0];
      end
    end
  end

  // Age tick
  assign age_tick = tick_count >= tick_period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= '0;
    end else if (age_tick) begin
      tick_count <= '0;
    end else begin
      tick_count <= tick_count + 13'd1;
    end
  end

  // Closing decisions
  logic [DEPTH-1:0] count_zero;
  logic [DEPTH-1:0] merge_target;
  logic [DEPTH-1:0] merge_down;
  logic [DEPTH-1:0] below_max;
  logic [DEPTH-1:0] above_min;
  logic [DEPTH-1:0] limit_reached;
  logic [1:0]       lane_limit;
  logic [DEPTH-1:0] merged_zero;
  logic [DEPTH-1:0] expired;
  logic [DEPTH-1:0] evicting;
  logic [DEPTH-1:0] close_now;
  logic [DEPTH-1:0] matchable;

  assign merge_target = merge_match[0] | merge_match[1];

  // Every delta is +1 or -1, so a merge moves a count by one. A merge that brings the count to the
  // field's limit closes the entry in the same cycle, so no count ever passes +2047 or -2048 and
  // the next delta of the chunk starts a new entry.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      merge_down[i] = merge_match[0][i];
      count_zero[i] = entry_is_zero[i];
      below_max[i] = entry_below_max[i];
      above_min[i] = entry_above_min[i];
      limit_reached[i] = merge_target[i] && (merge_down[i] ? above_min[i] : below_max[i]);
      merged_zero[i] = merge_down[i] ? entry_is_one[i] : entry_is_minus_one[i];
      expired[i] = entry_expired[i];
    end

    // The same test for each lane's destination, which closes it, so a probe of this cycle treats
    // the merging delta as unmatched and allocates
    lane_limit[0] = |(merge_match[0] & above_min);
    lane_limit[1] = |(merge_match[1] & below_max);
  end

  assign evicting = (evict_pick[0] & {DEPTH{evict_active[0]}}) | (evict_pick[1] & {DEPTH{evict_active[1]}});

  // Every close is decided from registered state, because the probe must mask it in the same
  // cycle. An entry merged in this cycle still closes, with the merged count, except that a zero
  // count being merged stays open.
  assign close_now = entry_valid & entry_open & ({DEPTH{flush_request}} | expired | limit_reached | evicting | (count_zero & ~merge_target));
  assign matchable = entry_valid & entry_open & ~close_now;

  // Probe
  logic [1:0]       probe_valid;
  logic [DEPTH-1:0] probe_match [2];
  logic [1:0]       probe_hit;
  logic [DEPTH-1:0] merge_destination [2];
  logic [1:0]       destination_closes;

  logic [1:0]       forward [2];
  logic [DEPTH-1:0] table_match [2];

  // The eviction enables are applied after each lane's reduction, and the hit is reduced from the
  // table matches and the two forwards separately, so that neither waits for the 40-bit forward mask
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      merge_destination[l] = merge_hit[l] ? merge_match[l] : alloc_pick[l];
      destination_closes[l] = lane_limit[l]
                           || (flush_request && |merge_match[l])
                           || |(merge_match[l] & expired)
                           || (evict_active[0] && |(merge_match[l] & evict_pick[0]))
                           || (evict_active[1] && |(merge_match[l] & evict_pick[1]));
    end

    // A refused pair is masked here with the valid bits, so its compares reach no register
    for (int k = 0; k < 2; k++) begin
      probe_valid[k] = delta_valid[k] && admitted;
      for (int i = 0; i < DEPTH; i++) begin
        table_match[k][i] = matchable[i] && entry_chunk[i] == delta_chunk[k];
      end
      probe_match[k] = table_match[k];
      for (int l = 0; l < 2; l++) begin
        forward[k][l] = merge_valid[l] && !destination_closes[l] && merge_chunk[l] == delta_chunk[k];
        if (forward[k][l]) begin
          probe_match[k] = probe_match[k] | merge_destination[l];
        end
      end
      if (!probe_valid[k]) begin
        probe_match[k] = '0;
      end
      probe_hit[k] = probe_valid[k] && (|table_match[k]
                                        || (forward[k][0] && (merge_hit[0] || |alloc_pick[0]))
                                        || (forward[k][1] && (merge_hit[1] || |alloc_pick[1])));
    end
  end

  // Probe registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_match[0] <= '0;
      merge_match[1] <= '0;
      merge_hit <= '0;
    end else begin
      merge_valid <= probe_valid;
      merge_match[0] <= probe_match[0];
      merge_match[1] <= probe_match[1];
      merge_hit <= probe_hit;
    end
  end

  always_ff @(posedge clk) begin
    merge_chunk <= delta_chunk;
  end

  // A delta that matched nothing takes a free entry
  logic [1:0] merge_born;

  assign merge_born = merge_valid & ~merge_hit;

  // Admission and free entry picks
  // The free entries are those neither open nor closed, less the ones that the merging pair takes.
  // The test counts every valid delta of the probed pair, whatever it matches, so two valid deltas
  // always get two different picks.
  logic [DEPTH-1:0] pickable;
  logic [DEPTH-1:0] first_free;
  logic             one_free;
  logic             two_free;

  assign pickable = ~entry_valid & ~(alloc_pick[0] & {DEPTH{merge_born[0]}}) & ~(alloc_pick[1] & {DEPTH{merge_born[1]}});
  assign first_free = lowest_one(pickable);
  assign one_free = |pickable;
  assign two_free = |(pickable & ~first_free);

  always_comb begin
    case (delta_valid)
      2'b11:   admitted = two_free;
      2'b00:   admitted = 1'b1;
      default: admitted = one_free;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pick[0] <= '0;
      alloc_pick[1] <= '0;
    end else begin
      alloc_pick[0] <= first_free;
      alloc_pick[1] <= highest_one(pickable);
    end
  end

  // Oldest open entries
  // The smallest age left among open entries is registered, so the pick needs one compare per entry.
  // Entries within one tick of it count as oldest. In a cycle after all of those have been picked
  // the registered limit is stale, and any open entry is taken instead.
  localparam int AGE_VALUES = 10;

  logic [AGE_VALUES-1:0] age_present;
  logic [AGE_W-1:0]      oldest_limit;
  logic [DEPTH-1:0]      available;
  logic [DEPTH-1:0]      old_enough;
  logic [DEPTH-1:0]      candidates;
  logic [DEPTH-1:0]      first_pick;

  always_comb begin
    for (int v = 0; v < AGE_VALUES; v++) begin
      age_present[v] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        age_present[v] = age_present[v] | (entry_valid[i] && entry_open[i] && entry_remaining[i] == AGE_W'(v));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_limit <= '0;
    end else begin
      oldest_limit <= AGE_W'(AGE_VALUES);
      for (int v = AGE_VALUES - 1; v >= 0; v--) begin
        if (age_present[v]) begin
          oldest_limit <= AGE_W'(v + 1);
        end
      end
    end
  end

  assign available = entry_valid & entry_open & ~evicting;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      old_enough[i] = entry_remaining[i] <= oldest_limit;
    end
  end

  assign candidates = |(available & old_enough) ? available & old_enough : available;
  assign first_pick = lowest_one(candidates);

  // High-water mark
  // Open entries are counted for the next cycle, so the closes and allocations of this cycle are
  // applied to the registered count. Above the mark the oldest open entry closes, and the second
  // oldest as well one entry further up.
  logic [6:0] open_count;
  logic [1:0] evict_now;
  logic [6:0] open_total;

  assign evict_now = evict_active & evict_found;
  assign open_total = open_count - 7'(evict_now[0]) - 7'(evict_now[1]) + 7'(merge_valid[0] && !merge_hit[0])
                   + 7'(merge_valid[1] && !merge_hit[1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_pick[0] <= '0;
      evict_pick[1] <= '0;
      evict_found <= '0;
      evict_active <= '0;
      open_count <= '0;
    end else begin
      evict_pick[0] <= first_pick;
      evict_pick[1] <= highest_one(candidates) & ~first_pick;
      evict_found[0] <= |candidates;
      evict_found[1] <= |(candidates & ~first_pick);
      open_count <= population(available) + 7'(merge_valid[0] && !merge_hit[0]) + 7'(merge_valid[1] && !merge_hit[1]);
      evict_active[0] <= open_total > 7'(high_water);
      evict_active[1] <= open_total > 7'(high_water) + 7'd1;
    end
  end

  // Send
  logic [DEPTH-1:0] closed;
  logic [DEPTH-1:0] send_low;
  logic [DEPTH-1:0] send_high;
  logic             send_any;
  logic             send_two;
  logic [1:0]       lane_free;
  logic [1:0]       lane_load;
  logic [47:0]      low_delta;
  logic [47:0]      high_delta;
  logic [DEPTH-1:0] send_done;

  assign closed = entry_closed;
  assign send_low = lowest_one(closed);
  assign send_high = highest_one(closed) & ~send_low;
  assign send_any = |closed;
  assign send_two = |send_high;

  // Candidate deltas
  always_comb begin
    low_delta = '0;
    high_delta = '0;
    for (int i = 0; i < DEPTH; i++) begin
      low_delta = low_delta | ({entry_count[i], entry_chunk[i]} & {48{send_low[i]}});
      high_delta = high_delta | ({entry_count[i], entry_chunk[i]} & {48{send_high[i]}});
    end
  end

  // Lane 0 first
  assign lane_free = ~dlt_valid | dlt_ready;
  assign lane_load[0] = lane_free[0] && send_any;
  assign lane_load[1] = lane_free[1] && (lane_free[0] ? send_two : send_any);
  assign send_done = (send_low & {DEPTH{lane_load[0]}}) | ((lane_free[0] ? send_high : send_low) & {DEPTH{lane_load[1]}});

  // Output lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlt_valid <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (lane_load[l]) begin
          dlt_valid[l] <= 1'b1;
        end else if (dlt_ready[l]) begin
          dlt_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lane_load[0]) begin
      dlt_data[47:0] <= low_delta;
    end
    if (lane_load[1]) begin
      dlt_data[95:48] <= lane_free[0] ? high_delta : low_delta;
    end
  end

  // Table update
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] open_next;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_next[i] = entry_valid[i];
      open_next[i] = entry_open[i];

      if (close_now[i]) begin
        open_next[i] = 1'b0;
        valid_next[i] = !count_zero[i];
      end

      if (merge_target[i] && close_now[i]) begin
        valid_next[i] = !merged_zero[i];
      end

      if (send_done[i]) begin
        valid_next[i] = 1'b0;
      end

      for (int l = 0; l < 2; l++) begin
        if (alloc_pick[l][i] && merge_born[l]) begin
          valid_next[i] = 1'b1;
          open_next[i] = 1'b1;
        end
      end
    end
  end

  // The closed flags are registered beside valid and open to keep two gates off the send path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      entry_closed <= '0;
    end else begin
      entry_valid <= valid_next;
      entry_open <= open_next;
      entry_closed <= valid_next & ~open_next;
    end
  end

  // Entry fields
  // The expired flag is the registered compare of the age with zero, because the probe reads it
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (age_tick && entry_remaining[i] != '0) begin
        entry_remaining[i] <= entry_remaining[i] - 1'b1;
        entry_expired[i] <= entry_remaining[i] == AGE_W'(1);
      end
      for (int l = 0; l < 2; l++) begin
        if (alloc_pick[l][i] && merge_valid[l]) begin
          entry_remaining[i] <= age_limit;
          entry_expired[i] <= age_limit == '0;
        end
      end
    end
  end

  // Chunk and count behind clock gates, so neither needs a hold path
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [1:0]  allocate;
    logic        chunk_clk;
    logic        count_clk;
    logic [35:0] chunk_q;
    logic [11:0] count_q;
    logic [4:0]  count_flags;

    assign allocate[0] = alloc_pick[0][i] && merge_valid[0];
    assign allocate[1] = alloc_pick[1][i] && merge_valid[1];

    clock_gate u_chunk_gate (
      .clk         (clk),
      .enable      (|allocate),
      .test_enable (test_mode),
      .gated_clk   (chunk_clk)
    );

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      ((|allocate) || merge_match[0][i] || merge_match[1][i]),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge chunk_clk) begin
      chunk_q <= allocate[1] ? merge_chunk[1] : merge_chunk[0];
    end

    // Compares of the new count are registered beside it, so that the probe's masks start from flops
    always_ff @(posedge count_clk) begin
      if (allocate[1]) begin
        count_q <= COUNT_UP;
        count_flags <= flags_of(COUNT_UP);
      end else if (allocate[0]) begin
        count_q <= COUNT_DOWN;
        count_flags <= flags_of(COUNT_DOWN);
      end else if (merge_down[i]) begin
        count_q <= count_q - 12'd1;
        count_flags <= flags_of(count_q - 12'd1);
      end else begin
        count_q <= count_q + 12'd1;
        count_flags <= flags_of(count_q + 12'd1);
      end
    end

    assign entry_chunk[i] = chunk_q;
    assign entry_count[i] = count_q;
    assign entry_is_zero[i] = count_flags[0];
    assign entry_is_one[i] = count_flags[1];
    assign entry_is_minus_one[i] = count_flags[2];
    assign entry_below_max[i] = count_flags[3];
    assign entry_above_min[i] = count_flags[4];
  end

  // Lane priority and idle
  // A slice short of free entries asks the spine to serve its lanes first. At one update per cycle
  // about six entries are free, and another slice's leftover deltas would otherwise take one lane in
  // every cycle, so that this slice's pairs would start to wait in the queue.
  localparam int URGENT_FREE = 8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dlt_urgent <= 1'b0;
      empty <= 1'b1;
    end else begin
      dlt_urgent <= population(~entry_valid) < 7'(URGENT_FREE);
      empty <= !(|entry_valid) && !(|merge_valid) && !(|delta_valid) && !(|dlt_valid);
    end
  end

  // Assertions
  logic duplicate_open;
  logic [DEPTH-1:0] expired_compare;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      expired_compare[i] = entry_remaining[i] == '0;
    end
  end

  always_comb begin
    duplicate_open = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i && entry_valid[i] && entry_open[i] && entry_valid[j] && entry_open[j] && entry_chunk[i] == entry_chunk[j]) begin
          duplicate_open = 1'b1;
        end
      end
    end
  end

  // Checks start once the reset has been seen, since every flop is random before it
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  one_open_entry_per_chunk: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !duplicate_open);

  // A refused probe leaves the merge stage empty, so it neither merges nor keeps an entry
  refused_probe_discarded: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(delta_valid != 2'b00 && !admitted) || merge_valid == 2'b00);

  // No merge moves a count past the limit of the field
  logic [DEPTH-1:0] count_at_max;
  logic [DEPTH-1:0] count_at_min;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      count_at_max[i] = entry_count[i] == COUNT_MAX;
      count_at_min[i] = entry_count[i] == COUNT_MIN;
    end
  end

  count_within_limit: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (merge_match[0] & count_at_min) == '0 && (merge_match[1] & count_at_max) == '0);

  pair_chunks_differ: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(delta_valid[0] && delta_valid[1] && delta_chunk[0] == delta_chunk[1]));

  for (genvar l = 0; l < 2; l++) begin : g_lane_checks
    // An entry that closes with a count of zero is freed, so no delta with count 0 is sent
    no_zero_delta_sent: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !dlt_valid[l] || dlt_data[48*l + 36 +: 12] != 12'd0);

    match_is_onehot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(merge_match[l]));

    match_is_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      (merge_match[l] & ~(entry_valid & entry_open)) == '0);

    born_has_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !merge_born[l] || (alloc_pick[l] & ~entry_valid) != '0);
  end

  expired_flags_match: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (entry_valid & entry_open & (entry_expired ^ expired_compare)) == '0);

  closed_flags_match: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    entry_closed == (entry_valid & ~entry_open));

  born_entries_differ: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    merge_born != 2'b11 || (alloc_pick[0] & alloc_pick[1]) == '0);

endmodule
