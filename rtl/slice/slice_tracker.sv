// Ordering tracker: pending misses by line and the updates held behind them.
// An update to a line with a pending miss is held in one of sixteen slots and replayed in arrival order
// once the line is installed. Each entry reserves a way of its set for the fill, or waits for one when
// both ways are reserved, and stays allocated until its last held update has replayed or been dropped.
module slice_tracker
  import l2p_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  input  logic [LINE_W-1:0]      lookup_line,
  output logic [7:0]             lookup_match,
  output logic [7:0]             entry_live,
  output logic [2:0]             free_entry,
  output logic [3:0]             entries_free,
  output logic [4:0]             slots_used,

  input  logic [SET_W-1:0]       reserve_set,
  input  logic                   reserve_set_busy,
  output logic [1:0]             reserved_ways,

  input  logic                   alloc_valid,
  input  logic [LINE_W-1:0]      alloc_line,
  input  logic                   alloc_has_way,
  input  logic                   alloc_way,
  input  logic                   append_valid,
  input  logic [2:0]             append_entry,
  input  logic [LBA_W-1:0]       append_lba,
  input  logic [CHUNK_W-1:0]     append_chunk,
  input  logic                   append_unmap,
  input  logic                   replay_hit,
  input  logic [3:0]             replay_hit_slot,
  input  logic                   replay_miss,
  input  logic [3:0]             replay_miss_slot,
  input  logic [2:0]             replay_miss_entry,

  output logic                   replay_valid,
  output logic [3:0]             replay_slot,
  output logic [2:0]             replay_entry,
  output logic [LBA_W-1:0]       replay_lba,
  output logic [CHUNK_W-1:0]     replay_chunk,
  output logic                   replay_unmap,
  input  logic                   replay_launch,

  output logic                   install_valid,
  output logic [2:0]             install_entry,
  output logic [LINE_W-1:0]      install_line,
  output logic                   install_way,
  output logic                   install_buffer,
  input  logic                   install_read,
  input  logic                   install_write,
  input  logic [2:0]             install_write_entry,
  input  logic                   way_release,
  input  logic [2:0]             way_release_entry,

  output logic                   fill_start_valid,
  output logic [2:0]             fill_start_entry,
  output logic [LINE_W-1:0]      fill_start_line,
  input  logic                   fill_start_ready,
  input  logic                   fill_start_buffer,
  input  logic [1:0]             wb_busy,
  input  logic [1:0][LINE_W-1:0] wb_busy_line,
  input  logic                   fill_done,
  input  logic [2:0]             fill_done_entry,
  input  logic                   fill_failed,
  input  logic [2:0]             fill_failed_entry,
  input  logic                   wb_failed,
  input  logic [LINE_W-1:0]      wb_failed_line,

  output logic                   drop_valid,
  output logic [LBA_W-1:0]       drop_lba,
  input  logic                   drop_ready,

  output logic                   empty
);

  typedef enum logic [2:0] {
    WAIT_WAY   = 3'd0,
    NEED_FILL  = 3'd1,
    FILLING    = 3'd2,
    FILL_READY = 3'd3,
    INSTALL    = 3'd4,
    REPLAY     = 3'd5,
    FAILED     = 3'd6
  } entry_state_t;

  localparam int ENTRIES = 8;
  localparam int SLOTS = 16;

  logic         [ENTRIES-1:0]             entry_valid;
  entry_state_t [ENTRIES-1:0]             entry_state;
  logic         [ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic         [ENTRIES-1:0]             entry_has_way;
  logic         [ENTRIES-1:0]             entry_way;
  logic         [ENTRIES-1:0]             entry_buffer;
  logic         [ENTRIES-1:0][SET_W-1:0]  entry_set;

  logic [SLOTS-1:0]            slot_valid;
  logic [SLOTS-1:0]            slot_launched;
  logic [SLOTS-1:0][2:0]       slot_entry;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;
  logic [SLOTS-1:0][LBA_W-1:0]   slot_lba;
  logic [SLOTS-1:0][CHUNK_W-1:0] slot_chunk;
  logic [SLOTS-1:0]              slot_unmap;
  logic [3:0]                    append_slot;
  logic                          drop_done;

  // Lookup by line
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_match[entry] = entry_valid[entry] && entry_line[entry] == lookup_line;
    end
  end

  assign entry_live = entry_valid;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry_set
    assign entry_set[entry] = entry_line[entry][9:2];
  end

  always_comb begin
    free_entry = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = 3'(entry);
      end
    end
  end

  // Occupancy for upd_ready, a cycle late. The pipeline adds the operation that allocated or appended
  // meanwhile, and a slot or entry freed meanwhile is only counted late.
  logic [2:0] slot_events;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_free <= 4'd0;
    end else begin
      entries_free <= 4'($countones(~entry_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_events <= 3'b000;
      slots_used <= 5'd0;
    end else begin
      slot_events <= {drop_done, replay_hit, append_valid};
      slots_used <= slots_used + 5'(slot_events[0]) - 5'(slot_events[1]) - 5'(slot_events[2]);
    end
  end

  assign empty = !(|entry_valid) && !(|slot_valid);

  // Reserved ways of the set in cycle 3
  always_comb begin
    reserved_ways = 2'b00;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_has_way[entry] && entry_set[entry] == reserve_set) begin
        reserved_ways[entry_way[entry]] = 1'b1;
      end
    end
  end

  // Way poll for entries that wait for a way, one entry per cycle
  logic [2:0]       poll_index;
  logic [SET_W-1:0] poll_set;
  logic [1:0]       poll_reserved;
  logic             poll_grant;
  logic             poll_way;

  assign poll_set = entry_set[poll_index];

  always_comb begin
    poll_reserved = 2'b00;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry_valid[entry] && entry_has_way[entry] && entry_set[entry] == poll_set) begin
        poll_reserved[entry_way[entry]] = 1'b1;
      end
    end
  end

  // The poll yields to a miss of the same set in cycle 3, which reads the same reservations
  assign poll_grant = entry_valid[poll_index] && entry_state[poll_index] == WAIT_WAY && poll_reserved != 2'b11
                   && !(reserve_set_busy && reserve_set == poll_set);
  assign poll_way = poll_reserved[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poll_index <= 3'd0;
    end else begin
      poll_index <= poll_index + 3'd1;
    end
  end

  // Fill start, held back while the line waits in a write-back buffer
  // The line compare is registered, which delays a new entry by one cycle. A buffer claimed since
  // cannot hold the line of an entry that needs a fill, because a claimed victim was cached.
  logic [ENTRIES-1:0] line_unblocked;
  logic [ENTRIES-1:0] start_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_unblocked <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        line_unblocked[entry] <= entry_valid[entry]
                              && !(wb_busy[0] && wb_busy_line[0] == entry_line[entry])
                              && !(wb_busy[1] && wb_busy_line[1] == entry_line[entry]);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      start_ready[entry] = entry_valid[entry] && entry_state[entry] == NEED_FILL && line_unblocked[entry];
    end
  end

  always_comb begin
    fill_start_entry = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (start_ready[entry]) begin
        fill_start_entry = 3'(entry);
      end
    end
  end

  assign fill_start_valid = |start_ready;
  assign fill_start_line = entry_line[fill_start_entry];

  // Install candidate
  logic [ENTRIES-1:0] install_ready;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      install_ready[entry] = entry_valid[entry] && entry_state[entry] == FILL_READY;
    end
  end

  always_comb begin
    install_entry = 3'd0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (install_ready[entry]) begin
        install_entry = 3'(entry);
      end
    end
  end

  assign install_valid = |install_ready;
  assign install_line = entry_line[install_entry];
  assign install_way = entry_way[install_entry];
  assign install_buffer = entry_buffer[install_entry];

  // Entry state seen by each slot, a cycle late and cleared when the slot is taken again. A replay
  // launched just after its entry missed again simply misses too and returns to its slot.
  logic [SLOTS-1:0] slot_installed;
  logic [SLOTS-1:0] slot_failed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_installed <= '0;
      slot_failed <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_installed[slot] <= entry_state[slot_entry[slot]] == REPLAY && !(append_valid && append_slot == 4'(slot));
        slot_failed[slot] <= entry_state[slot_entry[slot]] == FAILED && !(append_valid && append_slot == 4'(slot));
      end
    end
  end

  // Replay: oldest held update whose line is installed, registered because it feeds the tag macro address
  logic [SLOTS-1:0] replay_candidate;
  logic [SLOTS-1:0] replay_select;
  logic [3:0]       replay_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      replay_candidate[slot] = slot_valid[slot] && !slot_launched[slot] && slot_installed[slot]
                            && !(replay_valid && replay_slot == 4'(slot));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      replay_select[slot] = replay_candidate[slot] && !(|(replay_candidate & slot_older[slot]));
    end
  end

  always_comb begin
    replay_next = 4'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (replay_select[slot]) begin
        replay_next = 4'(slot);
      end
    end
  end

  // An offer stays until it is launched, so a younger update of the same line never overtakes it
  logic replay_offer_next;

  assign replay_offer_next = !replay_valid || replay_launch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_valid <= 1'b0;
    end else if (replay_offer_next) begin
      replay_valid <= |replay_candidate;
    end
  end

  // One-hot select into the offer registers, so the slot number is not decoded again
  logic [2:0]         offer_entry;
  logic [LBA_W-1:0]   offer_lba;
  logic [CHUNK_W-1:0] offer_chunk;
  logic               offer_unmap;

  always_comb begin
    offer_entry = '0;
    offer_lba = '0;
    offer_chunk = '0;
    offer_unmap = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      offer_entry = offer_entry | ({3{replay_select[slot]}} & slot_entry[slot]);
      offer_lba = offer_lba | ({LBA_W{replay_select[slot]}} & slot_lba[slot]);
      offer_chunk = offer_chunk | ({CHUNK_W{replay_select[slot]}} & slot_chunk[slot]);
      offer_unmap = offer_unmap | (replay_select[slot] & slot_unmap[slot]);
    end
  end

  always_ff @(posedge clk) begin
    if (replay_offer_next) begin
      replay_slot <= replay_next;
      replay_entry <= offer_entry;
      replay_lba <= offer_lba;
      replay_chunk <= offer_chunk;
      replay_unmap <= offer_unmap;
    end
  end

  // Drop: held updates of a failed entry leave through the error log. The offered slot is skipped by the
  // next selection whether or not the log takes it, which keeps the log handshake off this path.
  logic [SLOTS-1:0] drop_candidate;
  logic [3:0]       drop_next;
  logic [3:0]       drop_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      drop_candidate[slot] = slot_valid[slot] && slot_failed[slot] && !(drop_valid && drop_slot == 4'(slot));
    end
  end

  always_comb begin
    drop_next = 4'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (drop_candidate[slot]) begin
        drop_next = 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_valid <= 1'b0;
    end else begin
      drop_valid <= |drop_candidate;
    end
  end

  always_ff @(posedge clk) begin
    drop_slot <= drop_next;
    drop_lba <= slot_lba[drop_next];
  end

  assign drop_done = drop_valid && drop_ready;

  // Held slot allocation
  always_comb begin
    append_slot = 4'd0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!slot_valid[slot]) begin
        append_slot = 4'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_launched <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (append_valid && append_slot == 4'(slot)) begin
          slot_valid[slot] <= 1'b1;
          slot_launched[slot] <= 1'b0;
        end else if ((replay_hit && replay_hit_slot == 4'(slot)) || (drop_done && drop_slot == 4'(slot))) begin
          slot_valid[slot] <= 1'b0;
        end else if (replay_miss && replay_miss_slot == 4'(slot)) begin
          slot_launched[slot] <= 1'b0;
        end else if (replay_launch && replay_slot == 4'(slot)) begin
          slot_launched[slot] <= 1'b1;
        end
      end
    end
  end

  // A new slot is younger than every slot held at that moment
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (append_valid && append_slot == 4'(slot)) begin
        slot_entry[slot] <= append_entry;
        slot_older[slot] <= slot_valid;
      end else if (append_valid) begin
        slot_older[slot] <= slot_older[slot] & ~(SLOTS'(1) << append_slot);
      end
    end
  end

  // Held update data behind one clock gate per slot
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (append_valid && append_slot == 4'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    logic [LBA_W-1:0]   lba_q;
    logic [CHUNK_W-1:0] chunk_q;
    logic               unmap_q;

    always_ff @(posedge slot_clk) begin
      lba_q <= append_lba;
      chunk_q <= append_chunk;
      unmap_q <= append_unmap;
    end

    assign slot_lba[slot] = lba_q;
    assign slot_chunk[slot] = chunk_q;
    assign slot_unmap[slot] = unmap_q;
  end

  // Entries
  logic [ENTRIES-1:0] entry_has_slot;
  logic [ENTRIES-1:0] entry_release;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_has_slot[entry] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_valid[slot] && slot_entry[slot] == 3'(entry)) begin
          entry_has_slot[entry] = 1'b1;
        end
      end
      entry_release[entry] = entry_valid[entry] && !entry_has_slot[entry]
                          && (entry_state[entry] == REPLAY || entry_state[entry] == FAILED)
                          && !(append_valid && append_entry == 3'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (alloc_valid && free_entry == 3'(entry)) begin
          entry_valid[entry] <= 1'b1;
        end else if (entry_release[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (alloc_valid && free_entry == 3'(entry)) begin
        entry_line[entry] <= alloc_line;
        entry_state[entry] <= alloc_has_way ? NEED_FILL : WAIT_WAY;
        entry_has_way[entry] <= alloc_has_way;
        entry_way[entry] <= alloc_way;
      end else if (replay_miss && replay_miss_entry == 3'(entry) && entry_state[entry] == REPLAY) begin
        entry_state[entry] <= alloc_has_way ? NEED_FILL : WAIT_WAY;
        entry_has_way[entry] <= alloc_has_way;
        entry_way[entry] <= alloc_way;
      end else if (poll_grant && poll_index == 3'(entry)) begin
        entry_state[entry] <= NEED_FILL;
        entry_has_way[entry] <= 1'b1;
        entry_way[entry] <= poll_way;
      end else if (wb_failed && entry_line[entry] == wb_failed_line
                   && (entry_state[entry] == WAIT_WAY || entry_state[entry] == NEED_FILL)) begin
        entry_state[entry] <= FAILED;
        entry_has_way[entry] <= 1'b0;
      end else if (fill_start_valid && fill_start_ready && fill_start_entry == 3'(entry)) begin
        entry_state[entry] <= FILLING;
        entry_buffer[entry] <= fill_start_buffer;
      end else if (fill_done && fill_done_entry == 3'(entry)) begin
        entry_state[entry] <= FILL_READY;
      end else if (fill_failed && fill_failed_entry == 3'(entry)) begin
        entry_state[entry] <= FAILED;
        entry_has_way[entry] <= 1'b0;
      end else if (install_read && install_entry == 3'(entry)) begin
        entry_state[entry] <= INSTALL;
      end else if (install_write && install_write_entry == 3'(entry)) begin
        entry_state[entry] <= REPLAY;
      end else if (way_release && way_release_entry == 3'(entry)) begin
        entry_has_way[entry] <= 1'b0;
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

  // No update is lost: the reservation behind upd_ready keeps an entry and a slot for every miss
  a_entry_available: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !alloc_valid || !entry_valid[free_entry]);

  a_slot_available: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !append_valid || !slot_valid[append_slot]);

  a_append_to_live_entry: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !append_valid || alloc_valid || entry_valid[append_entry]);

  logic [ENTRIES-1:0] alloc_duplicate;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      alloc_duplicate[entry] = entry_valid[entry] && entry_line[entry] == alloc_line;
    end
  end

  a_one_entry_per_line: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !alloc_valid || !(|alloc_duplicate));

endmodule
