// Read-modify-write pipeline of the map slice.
// Every operation enters in cycle 0 and reads the tag macro, the tag word is corrected and compared in
// cycle 2, and in cycle 3 a hit writes its entry macro and gets the old entry back. Cycle 5 decodes the
// old entry and forms the delta pair, which is probed in cycle 6 or waits in the delta queue. A fill
// installs a line as two operations in slots that upd_ready has kept free, a tag read and, four cycles
// later, the tag write. During a flush a walk operation per set and way reads the tag word, and for a
// valid dirty line it claims a write-back buffer in cycle 3, clears the dirty bit and reads the way's
// four entry macros without writing them.
module slice_rmw_pipeline
  import l2p_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       upd_valid,
  input  logic [UPD_W-1:0]           upd_data,
  input  logic                       slot_free,
  input  logic                       replay_room,
  input  logic                       upd_ready,
  output logic                       want_slots,
  input  logic [2:0]                 cfg_inject,
  input  logic                       walk_enable,
  output logic                       walk_done,

  output logic                       tag_enable,
  output logic                       tag_write,
  output logic [SET_W-1:0]           tag_set,
  output logic [WORD_W-1:0]          tag_write_word,
  input  logic [WORD_W-1:0]          tag_read_word,
  output logic [7:0]                 entry_enable,
  output logic [7:0]                 entry_write,
  output logic [SET_W-1:0]           entry_set,
  output logic [7:0][WORD_W-1:0]     entry_write_word,
  input  logic [7:0][WORD_W-1:0]     entry_read_word,
  output logic [SET_W-1:0]           state_read_set,
  output logic [SET_W-1:0]           state_read_next_set,
  input  logic [1:0]                 state_valid,
  input  logic [1:0]                 state_dirty,
  input  logic                       state_lru,
  output logic                       state_write,
  output logic [SET_W-1:0]           state_write_set,
  output logic [1:0]                 valid_write,
  output logic [1:0]                 valid_value,
  output logic [1:0]                 dirty_write,
  output logic [1:0]                 dirty_value,
  output logic                       lru_write,
  output logic                       lru_value,

  output logic [LINE_W-1:0]          lookup_line,
  input  logic [7:0]                 lookup_match,
  input  logic [7:0]                 entry_live,
  input  logic [2:0]                 free_entry,
  output logic [SET_W-1:0]           reserve_set,
  input  logic [1:0]                 reserved_ways,
  output logic                       reserve_set_busy,

  input  logic                       replay_valid,
  input  logic [3:0]                 replay_slot,
  input  logic [2:0]                 replay_entry,
  input  logic [LBA_W-1:0]           replay_lba,
  input  logic [CHUNK_W-1:0]         replay_chunk,
  input  logic                       replay_unmap,
  output logic                       replay_launch,

  input  logic                       install_valid,
  input  logic [2:0]                 install_entry,
  input  logic [LINE_W-1:0]          install_line,
  input  logic                       install_way,
  input  logic                       install_buffer,
  output logic                       install_read,
  output logic                       install_write,
  output logic [2:0]                 install_write_entry,
  output logic                       way_release,
  output logic [2:0]                 way_release_entry,

  output logic                       alloc_valid,
  output logic [LINE_W-1:0]          alloc_line,
  output logic                       alloc_has_way,
  output logic                       alloc_way,
  output logic                       append_valid,
  output logic [2:0]                 append_entry,
  output logic [LBA_W-1:0]           append_lba,
  output logic [CHUNK_W-1:0]         append_chunk,
  output logic                       append_unmap,
  output logic                       replay_hit,
  output logic [3:0]                 replay_hit_slot,
  output logic                       replay_miss,
  output logic [3:0]                 replay_miss_slot,
  output logic [2:0]                 replay_miss_entry,

  input  logic                       wb_free,
  input  logic                       wb_free_both,
  output logic                       wb_claim,
  output logic [LINE_W-1:0]          wb_claim_line,
  output logic                       wb_claim_kept,
  output logic                       wb_claim_way,
  input  logic                       wb_claim_buffer,
  output logic                       victim_valid,
  output logic                       victim_buffer,
  output logic [LINE_BITS-1:0]       victim_data,
  input  logic                       line_drop_valid,
  input  logic [SET_W-1:0]           line_drop_set,
  input  logic                       line_drop_way,
  output logic                       line_drop_done,
  input  logic [1:0][LINE_BITS-1:0]  fill_data,
  output logic                       fill_release,
  output logic                       fill_release_buffer,

  output logic [1:0]                 next_delta_valid,
  output logic [1:0][CHUNK_W-1:0]    next_delta_chunk,
  output logic [1:0]                 delta_valid,
  output logic [1:0][CHUNK_W-1:0]    delta_chunk,

  output logic                       event_hit,
  output logic                       event_miss,
  output logic                       event_entry_corrected,
  output logic                       event_entry_uncorrectable,
  output logic                       event_tag_corrected,
  output logic                       event_tag_uncorrectable,
  output logic [1:0]                 dirty_dropped,
  output logic                       record_valid,
  output logic                       record_tag,
  output logic [LBA_W-1:0]           record_address,

  output logic [2:0]                 entry_demand,
  output logic [2:0]                 slot_demand,
  output logic [2:0]                 pair_demand,
  output logic                       busy
);

  typedef enum logic [2:0] {
    OP_UPDATE    = 3'd0,
    OP_REPLAY    = 3'd1,
    OP_TAG_READ  = 3'd2,
    OP_TAG_WRITE = 3'd3,
    OP_WALK      = 3'd4
  } op_kind_t;

  // Cycle 0: operation select
  typedef enum logic {
    SEQUENCE_IDLE,
    SEQUENCE_WAIT
  } sequence_phase_t;

  sequence_phase_t     sequence_phase;
  logic [1:0]          sequence_count;
  logic [2:0]          sequence_entry;
  logic                sequence_way;
  logic                sequence_buffer;
  logic [LINE_W-1:0]   sequence_line;
  logic [WORD_W-1:0]   sequence_tag_word;
  logic [LINE_W-1:0]   sequence_victim_line;

  logic                s1_valid;
  op_kind_t            s1_kind;
  logic                s2_valid;
  op_kind_t            s2_kind;
  logic                s3_valid;
  op_kind_t            s3_kind;
  logic                claim_ahead;

  logic                launch_tag_write;
  logic                launch_replay;
  logic                launch_tag_read;
  logic                launch_walk;

  assign launch_tag_write = slot_free && sequence_phase == SEQUENCE_WAIT && sequence_count == 2'd0;
  // A replay, like a fill, starts only while upd_ready has been low for the whole lag and is low now
  assign launch_replay = slot_free && !upd_ready && replay_room && sequence_phase == SEQUENCE_IDLE && replay_valid;
  // The tag read waits until upd_ready is low as well, so the four slots behind it stay free for the tag write
  assign launch_tag_read = slot_free && !upd_ready && sequence_phase == SEQUENCE_IDLE && !replay_valid && install_valid
                       && wb_free && !claim_ahead;

  // A tag write still ahead of its claim may take the last free write-back buffer
  assign claim_ahead = (s1_valid && s1_kind == OP_TAG_WRITE) || (s2_valid && s2_kind == OP_TAG_WRITE);

  // Flush walk over every set and way, way 0 first
  // A walk operation claims in cycle 3, so those in cycles 1 to 3 may still take a buffer that wb_free
  // shows as free. One of them may be ahead when both buffers are free, two never.
  logic [SET_W+1:0]    walk_index;
  logic [SET_W-1:0]    walk_set;
  logic                walk_way;
  logic [1:0]          walk_ahead;
  logic                walk_room;

  assign walk_set = walk_index[SET_W:1];
  assign walk_way = walk_index[0];
  assign walk_done = walk_index[SET_W+1];
  assign walk_ahead = 2'(s1_valid && s1_kind == OP_WALK) + 2'(s2_valid && s2_kind == OP_WALK)
                    + 2'(s3_valid && s3_kind == OP_WALK);
  assign walk_room = walk_ahead == 2'd0 ? wb_free : walk_ahead == 2'd1 && wb_free_both;
  assign launch_walk = slot_free && walk_enable && !walk_done && sequence_phase == SEQUENCE_IDLE && !replay_valid
                    && !install_valid && walk_room;

  always_ff @(posedge clk) begin
    if (!rst_n || !walk_enable) begin
      walk_index <= '0;
    end else if (launch_walk) begin
      walk_index <= walk_index + 1'b1;
    end
  end

  assign want_slots = replay_valid || sequence_phase != SEQUENCE_IDLE || (install_valid && wb_free);
  assign replay_launch = launch_replay;
  assign install_read = launch_tag_read;
  assign install_write = launch_tag_write;
  assign install_write_entry = sequence_entry;

  logic                s0_valid;
  op_kind_t            s0_kind;
  logic [LBA_W-1:0]    s0_lba;
  logic [CHUNK_W-1:0]  s0_chunk;
  logic                s0_unmap;

  always_comb begin
    if (slot_free) begin
      s0_valid = launch_tag_write || launch_replay || launch_tag_read || launch_walk;
      s0_chunk = replay_chunk;
      s0_unmap = replay_unmap;
      if (launch_tag_write) begin
        s0_kind = OP_TAG_WRITE;
        s0_lba = {sequence_line, 2'b00};
      end else if (launch_replay) begin
        s0_kind = OP_REPLAY;
        s0_lba = replay_lba;
      end else if (launch_walk) begin
        s0_kind = OP_WALK;
        s0_lba = {{(LBA_W-12){1'b0}}, walk_set, 4'b0000};
      end else begin
        s0_kind = OP_TAG_READ;
        s0_lba = {install_line, 2'b00};
      end
    end else begin
      s0_valid = upd_valid;
      s0_kind = OP_UPDATE;
      s0_lba = upd_lba(upd_data);
      s0_chunk = upd_chunk(upd_data);
      s0_unmap = upd_opcode(upd_data) == OPC_UNMAP;
    end
  end

  // Error injection
  logic                inject_pending;
  logic                inject_double;
  logic                inject_tag;
  logic [WORD_W-1:0]   inject_mask;
  logic                inject_tag_used;
  logic                inject_entry_used;

  assign inject_mask = {62'b0, inject_double, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
      inject_double <= 1'b0;
      inject_tag <= 1'b0;
    end else if (cfg_inject[0] || cfg_inject[1]) begin
      inject_pending <= 1'b1;
      inject_double <= cfg_inject[1];
      inject_tag <= cfg_inject[2];
    end else if (inject_tag_used || inject_entry_used) begin
      inject_pending <= 1'b0;
    end
  end

  // Tag macro port
  assign inject_tag_used = launch_tag_write && inject_pending && inject_tag;

  assign tag_enable = s0_valid;
  assign tag_write = launch_tag_write;
  assign tag_set = s0_lba[11:4];
  assign tag_write_word = inject_tag_used ? sequence_tag_word ^ inject_mask : sequence_tag_word;

  // Fill sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_phase <= SEQUENCE_IDLE;
      sequence_count <= 2'd0;
    end else if (launch_tag_read) begin
      sequence_phase <= SEQUENCE_WAIT;
      sequence_count <= 2'd3;
    end else if (launch_tag_write) begin
      sequence_phase <= SEQUENCE_IDLE;
    end else if (sequence_count != 2'd0) begin
      sequence_count <= sequence_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_tag_read) begin
      sequence_entry <= install_entry;
      sequence_way <= install_way;
      sequence_buffer <= install_buffer;
      sequence_line <= install_line;
    end
  end

  // Slice index from the updates themselves
  logic [1:0] slice_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_index <= 2'b00;
    end else if (upd_valid && !slot_free) begin
      slice_index <= slice_of(upd_lba(upd_data));
    end
  end

  // Cycle 1: tag macro read, tracker lookup
  logic [LBA_W-1:0]    s1_lba;
  logic [CHUNK_W-1:0]  s1_chunk;
  logic                s1_unmap;
  logic [3:0]          s1_slot;
  logic [2:0]          s1_entry;
  logic                s1_way;
  logic                s1_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= s0_kind;
    s1_lba <= s0_lba;
    s1_chunk <= s0_chunk;
    s1_unmap <= s0_unmap;
    s1_slot <= replay_slot;
    s1_entry <= launch_tag_write ? sequence_entry : (launch_replay ? replay_entry : install_entry);
    s1_way <= launch_tag_write ? sequence_way : (launch_walk ? walk_way : install_way);
    s1_buffer <= launch_tag_write ? sequence_buffer : install_buffer;
  end

  assign lookup_line = s1_lba[LBA_W-1:2];

  logic [LBA_W-1:0]    s2_lba;
  logic [CHUNK_W-1:0]  s2_chunk;
  logic                s2_unmap;
  logic [3:0]          s2_slot;
  logic [2:0]          s2_entry;
  logic                s2_way;
  logic                s2_buffer;
  logic [WORD_W-1:0]   s2_tag_word;
  logic [6:0]          s2_new_check;
  logic [7:0]          s2_match;
  logic                s2_same_line_1;
  logic                s2_same_line_2;
  // verilator lint_off UNUSEDSIGNAL
  logic [WORD_W-1:0]   new_word;
  // verilator lint_on UNUSEDSIGNAL

  assign new_word = secded_encode(entry_data(s1_unmap ? '0 : s1_chunk, !s1_unmap));

  logic [LBA_W-1:0]    s3_lba;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_lba <= s1_lba;
    s2_chunk <= s1_unmap ? '0 : s1_chunk;
    s2_unmap <= s1_unmap;
    s2_slot <= s1_slot;
    s2_entry <= s1_entry;
    s2_way <= s1_way;
    s2_buffer <= s1_buffer;
    s2_tag_word <= tag_read_word;
    s2_new_check <= new_word[WORD_W-1:DATA_W];
    s2_match <= lookup_match;
    s2_same_line_1 <= s2_valid && s2_lba[LBA_W-1:2] == s1_lba[LBA_W-1:2];
    s2_same_line_2 <= s3_valid && s3_lba[LBA_W-1:2] == s1_lba[LBA_W-1:2];
  end

  // Cycle 2: tag correction and compare
  decoded_t            tag_decoded;
  logic [TAG_W-1:0]    tag_way0;
  logic [TAG_W-1:0]    tag_way1;
  logic [1:0]          tag_hit;
  logic [7:0]          live_match;
  logic [2:0]          live_match_entry;

  logic                s4_claim;
  logic [2:0]          s4_entry;
  logic                s4_invalidated;
  logic [SET_W-1:0]    s3_set;

  assign tag_decoded = secded_decode(s2_tag_word);
  assign tag_way0 = tag_decoded.data[TAG_W-1:0];
  assign tag_way1 = tag_decoded.data[2*TAG_W-1:TAG_W];
  assign state_read_set = s2_lba[11:4];
  assign state_read_next_set = s1_lba[11:4];

  always_comb begin
    tag_hit[0] = state_valid[0] && !tag_decoded.uncorrectable && tag_way0 == s2_lba[LBA_W-1:12];
    tag_hit[1] = state_valid[1] && !tag_decoded.uncorrectable && tag_way1 == s2_lba[LBA_W-1:12];
  end

  assign live_match = s2_match & entry_live;

  always_comb begin
    live_match_entry = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (live_match[entry]) begin
        live_match_entry = 3'(entry);
      end
    end
  end

  // Fill tag write: way state and write-back claim one cycle early, so the replay behind sees them
  logic                fill_write_state;
  logic                fill_claim;

  assign fill_write_state = s2_valid && s2_kind == OP_TAG_WRITE;
  assign way_release = fill_write_state;
  assign way_release_entry = s2_entry;
  assign fill_claim = fill_write_state && state_valid[s2_way] && state_dirty[s2_way];

  logic                s3_claimed;
  logic                s3_claim_buffer;
  logic [CHUNK_W-1:0]  s3_chunk;
  logic                s3_unmap;
  logic [3:0]          s3_slot;
  logic [2:0]          s3_entry;
  logic                s3_way;
  logic                s3_buffer;
  logic [6:0]          s3_new_check;
  logic [WORD_W-1:0]   s3_new_word;
  logic [1:0]          s3_tag_hit;
  logic                s3_tag_corrected;
  logic                s3_tag_uncorrectable;
  logic [TAG_W-1:0]    s3_tag_way0;
  logic [TAG_W-1:0]    s3_tag_way1;
  logic [1:0]          s3_valid_ways;
  logic [1:0]          s3_dirty_ways;
  logic                s3_lru;
  logic                s3_same_set;
  logic                s3_same_line_1;
  logic                s3_hold_valid;
  logic [2:0]          s3_hold_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_lba <= s2_lba;
    s3_chunk <= s2_chunk;
    s3_unmap <= s2_unmap;
    s3_slot <= s2_slot;
    s3_entry <= s2_entry;
    s3_way <= s2_way;
    s3_buffer <= s2_buffer;
    s3_claimed <= fill_claim;
    s3_claim_buffer <= wb_claim_buffer;
    s3_new_check <= s2_new_check;
    s3_tag_hit <= tag_hit;
    s3_tag_corrected <= tag_decoded.corrected;
    s3_tag_uncorrectable <= tag_decoded.uncorrectable;
    s3_tag_way0 <= tag_way0;
    s3_tag_way1 <= tag_way1;
    s3_valid_ways <= state_valid;
    s3_dirty_ways <= state_dirty;
    s3_lru <= state_lru;
    s3_same_set <= s3_valid && s3_lba[11:4] == s2_lba[11:4];
    s3_same_line_1 <= s2_same_line_1;
    s3_hold_valid <= (|live_match) || (s2_same_line_2 && s4_claim);
    s3_hold_entry <= (|live_match) ? live_match_entry : s4_entry;
  end

  // Cycle 3: hit, miss or hold, and the map write
  logic                s3_update;
  logic                s3_port;
  logic                s3_replay;
  logic                s3_tag_read;
  logic                s3_tag_write;
  logic                s3_walk;
  logic                walk_claim;
  logic                ahead_invalidated;
  logic [1:0]          s3_ways_valid_now;
  logic [1:0]          hit_way;
  logic                tag_checked;
  logic                any_way_valid;
  logic                invalidate;
  logic                held;
  logic [2:0]          held_entry;
  logic                hit;
  logic                miss;
  logic                hit_index;
  logic [1:0]          free_ways;
  logic                victim_way;

  assign s3_update = s3_valid && (s3_kind == OP_UPDATE || s3_kind == OP_REPLAY);
  assign s3_port = s3_valid && s3_kind == OP_UPDATE;
  assign s3_replay = s3_valid && s3_kind == OP_REPLAY;
  assign s3_tag_read = s3_valid && s3_kind == OP_TAG_READ;
  assign s3_tag_write = s3_valid && s3_kind == OP_TAG_WRITE;
  assign s3_walk = s3_valid && s3_kind == OP_WALK;
  assign s3_set = s3_lba[11:4];

  // The operation ahead may have invalidated this set after our compare was registered
  assign ahead_invalidated = s3_same_set && s4_invalidated;
  assign s3_ways_valid_now = ahead_invalidated ? 2'b00 : s3_valid_ways;
  assign hit_way = ahead_invalidated ? 2'b00 : s3_tag_hit;

  assign tag_checked = s3_update || s3_tag_read || s3_walk;
  assign any_way_valid = |s3_ways_valid_now;
  assign invalidate = tag_checked && s3_tag_uncorrectable && any_way_valid;

  // Walk write-back of a valid dirty way; the line stays valid and becomes clean
  assign walk_claim = s3_walk && s3_ways_valid_now[s3_way] && s3_dirty_ways[s3_way] && !s3_tag_uncorrectable;

  assign held = s3_port && ((s3_hold_valid && entry_live[s3_hold_entry]) || (s3_same_line_1 && s4_claim));
  assign held_entry = (s3_same_line_1 && s4_claim) ? s4_entry : s3_hold_entry;
  assign hit = s3_update && !held && |hit_way;
  assign miss = s3_update && !held && !(|hit_way);
  assign hit_index = hit_way[1];

  // Victim for a miss: an unreserved way, invalid first, then least recently used
  assign reserve_set = s3_set;
  assign reserve_set_busy = s3_update;
  assign free_ways = ~reserved_ways;

  always_comb begin
    if (free_ways == 2'b11) begin
      if (!s3_ways_valid_now[0]) begin
        victim_way = 1'b0;
      end else if (!s3_ways_valid_now[1]) begin
        victim_way = 1'b1;
      end else begin
        victim_way = s3_lru;
      end
    end else begin
      victim_way = free_ways[1];
    end
  end

  assign alloc_valid = s3_port && miss;
  assign alloc_line = s3_lba[LBA_W-1:2];
  assign alloc_has_way = |free_ways;
  assign alloc_way = victim_way;

  assign append_valid = s3_port && (held || miss);
  assign append_entry = held ? held_entry : free_entry;
  assign append_lba = s3_lba;
  assign append_chunk = s3_chunk;
  assign append_unmap = s3_unmap;

  assign replay_hit = s3_replay && hit;
  assign replay_hit_slot = s3_slot;
  assign replay_miss = s3_replay && miss;
  assign replay_miss_slot = s3_slot;
  assign replay_miss_entry = s3_entry;

  // Way state writes; the fill's tag write in cycle 2 never meets an operation in cycle 3
  // A walked line whose write-back failed for good takes the port in a cycle that nothing else uses.
  always_comb begin
    state_write = 1'b0;
    state_write_set = s3_set;
    valid_write = 2'b00;
    valid_value = 2'b00;
    dirty_write = 2'b00;
    dirty_value = 2'b00;
    lru_write = 1'b0;
    lru_value = 1'b0;
    if (fill_write_state) begin
      state_write = 1'b1;
      state_write_set = s2_lba[11:4];
      valid_write[s2_way] = 1'b1;
      valid_value[s2_way] = 1'b1;
      dirty_write[s2_way] = 1'b1;
      dirty_value[s2_way] = 1'b0;
      lru_write = 1'b1;
      lru_value = !s2_way;
    end else if (invalidate) begin
      state_write = 1'b1;
      valid_write = 2'b11;
      dirty_write = 2'b11;
    end else if (hit) begin
      state_write = 1'b1;
      dirty_write[hit_index] = 1'b1;
      dirty_value[hit_index] = 1'b1;
      lru_write = 1'b1;
      lru_value = !hit_index;
    end else if (walk_claim) begin
      state_write = 1'b1;
      dirty_write[s3_way] = 1'b1;
    end else if (line_drop_valid) begin
      state_write = 1'b1;
      state_write_set = line_drop_set;
      valid_write[line_drop_way] = 1'b1;
      dirty_write[line_drop_way] = 1'b1;
    end
  end

  assign line_drop_done = line_drop_valid && !fill_write_state && !invalidate && !hit && !walk_claim;

  // Entry macros: one word on a hit, the four words of the victim way on a fill, and a read of the four
  // words of the walked way
  logic [LINE_BITS-1:0] fill_line;

  assign fill_line = fill_data[s3_buffer];
  assign entry_set = s3_set;
  assign s3_new_word = {s3_new_check, 20'b0, !s3_unmap, s3_chunk};

  // Only an update's own map write takes an injected entry error, never the four words of a fill
  assign inject_entry_used = hit && inject_pending && !inject_tag;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      if (s3_tag_write) begin
        entry_enable[macro] = s3_way == macro[2];
        entry_write_word[macro] = fill_line[64*macro[1:0] +: 64];
      end else begin
        entry_enable[macro] = (hit && hit_index == macro[2] && s3_lba[1:0] == macro[1:0])
                            || (walk_claim && s3_way == macro[2]);
        entry_write_word[macro] = inject_entry_used ? s3_new_word ^ inject_mask : s3_new_word;
      end
      entry_write[macro] = entry_enable[macro] && !s3_walk;
    end
  end

  assign fill_release = s3_tag_write;
  assign fill_release_buffer = s3_buffer;

  // Tag word for the fill's tag write, prepared from its tag read
  logic [TAG_W-1:0]  new_tag;
  logic [TAG_W-1:0]  kept_tag;
  logic [TAG_W-1:0]  victim_tag;
  logic [LINE_W-1:0] way_line;

  assign new_tag = s3_lba[LBA_W-1:12];
  assign kept_tag = s3_tag_uncorrectable ? '0 : (s3_way ? s3_tag_way0 : s3_tag_way1);
  assign victim_tag = s3_way ? s3_tag_way1 : s3_tag_way0;
  assign way_line = {victim_tag, s3_set, slice_index ^ lba_fold({victim_tag, s3_set, 4'b0})};

  // A free write-back buffer follows the claim line in every cycle
  assign wb_claim = fill_claim || walk_claim;
  assign wb_claim_line = s3_walk ? way_line : sequence_victim_line;
  assign wb_claim_kept = walk_claim;
  assign wb_claim_way = s3_way;

  always_ff @(posedge clk) begin
    if (s3_tag_read) begin
      if (s3_way) begin
        sequence_tag_word <= secded_encode({1'b0, new_tag, kept_tag});
      end else begin
        sequence_tag_word <= secded_encode({1'b0, kept_tag, new_tag});
      end
      sequence_victim_line <= way_line;
    end
  end

  // Cycle 3 results
  logic                s4_valid;
  logic                s4_alloc;
  logic                s4_hit;
  logic                s4_port_hit;
  logic                s4_victim;
  logic                s4_victim_buffer;
  logic [3:1]          s4_lower_select;
  logic [3:1]          s4_upper_select;
  logic [7:0]          s4_first_select;
  logic [LBA_W-1:0]    s4_lba;
  logic [CHUNK_W-1:0]  s4_chunk;
  logic                s4_unmap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_hit <= 1'b0;
      s4_port_hit <= 1'b0;
      s4_victim <= 1'b0;
      s4_claim <= 1'b0;
      s4_alloc <= 1'b0;
      s4_invalidated <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_hit <= hit;
      s4_port_hit <= hit && s3_port;
      s4_victim <= (s3_tag_write && s3_claimed) || walk_claim;
      s4_claim <= append_valid;
      s4_alloc <= alloc_valid;
      s4_invalidated <= invalidate;
    end
  end

  always_ff @(posedge clk) begin
    s4_entry <= append_entry;
    s4_victim_buffer <= walk_claim ? wb_claim_buffer : s3_claim_buffer;
    s4_lower_select <= entry_enable[3:1];
    s4_upper_select <= entry_enable[7:5];
    s4_first_select <= (s3_tag_write || s3_walk) ? entry_enable & 8'h11 : entry_enable;
    s4_lba <= s3_lba;
    s4_chunk <= s3_chunk;
    s4_unmap <= s3_unmap;
  end

  // Events; CORRECTED skips the walk's tag reads
  logic [1:0] dropped_ways;

  assign dropped_ways = invalidate ? (s3_ways_valid_now & s3_dirty_ways) : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_tag_corrected <= 1'b0;
      event_tag_uncorrectable <= 1'b0;
      dirty_dropped <= 2'b00;
    end else begin
      event_hit <= s3_port && hit;
      event_miss <= s3_port && !hit;
      event_tag_corrected <= tag_checked && s3_tag_corrected && any_way_valid && !s3_walk;
      event_tag_uncorrectable <= invalidate;
      dirty_dropped <= dropped_ways;
    end
  end

  // Cycle 4: old words selected by the registered macro enables
  // A hit lands in word 0 whatever its offset, and its syndrome and parity are formed here, so cycle 5
  // starts at the correction. This spends about 10 gates of the 700 ps that the macro read leaves. A
  // fill gets the four words of its way in order. Macros that were not enabled read as unknown, and
  // the enables mask them.
  logic                s5_valid;
  logic                s5_hit;
  logic                s5_port_hit;
  logic                s5_victim;
  logic                s5_victim_buffer;
  logic                s5_invalidated;
  logic [LBA_W-1:0]    s5_lba;
  logic [CHUNK_W-1:0]  s5_chunk;
  logic                s5_unmap;
  logic [3:0][WORD_W-1:0] s5_old_words;
  logic [5:0]          s5_syndrome;
  logic                s5_parity;
  logic [3:0][WORD_W-1:0] selected_words;
  logic [5:0]          selected_syndrome;

  always_comb begin
    selected_words[0] = '0;
    for (int macro = 0; macro < 8; macro++) begin
      selected_words[0] = selected_words[0] | (entry_read_word[macro] & {WORD_W{s4_first_select[macro]}});
    end
    for (int offset = 1; offset < 4; offset++) begin
      selected_words[offset] = (entry_read_word[offset] & {WORD_W{s4_lower_select[offset]}})
                             | (entry_read_word[4 + offset] & {WORD_W{s4_upper_select[offset]}});
    end
    for (int b = 0; b < 6; b++) begin
      selected_syndrome[b] = selected_words[0][DATA_W + b]
                           ^ (^(selected_words[0][DATA_W-1:0] & CHECK_MASKS[DATA_W*b +: DATA_W]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_hit <= 1'b0;
      s5_port_hit <= 1'b0;
      s5_victim <= 1'b0;
      s5_invalidated <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_hit <= s4_hit;
      s5_port_hit <= s4_port_hit;
      s5_victim <= s4_victim;
      s5_invalidated <= s4_invalidated;
    end
  end

  always_ff @(posedge clk) begin
    s5_victim_buffer <= s4_victim_buffer;
    s5_lba <= s4_lba;
    s5_chunk <= s4_chunk;
    s5_unmap <= s4_unmap;
    s5_old_words <= selected_words;
    s5_syndrome <= selected_syndrome;
    s5_parity <= ^selected_words[0];
  end

  // Cycle 5: old entry decode and delta pair
  // The new chunk is compared with the raw old chunk while the syndrome is decoded. A single error
  // flips one bit, so the corrected chunk equals the new one when the raw mismatch is exactly the
  // bit that the syndrome names. This keeps the correction off the compare.
  logic [WORD_W-1:0]   old_word;
  logic [5:0]          syndrome;
  logic                parity;
  logic [DATA_W-1:0]   syndrome_bit;
  logic [CHUNK_W-1:0]  old_chunk;
  logic                old_corrected;
  logic                old_uncorrectable;
  logic [CHUNK_W-1:0]  chunk_mismatch;
  logic                same_if_clean;
  logic                same_if_single;
  logic [1:0]          new_delta_valid;

  assign old_word = s5_old_words[0];

  assign syndrome = s5_syndrome;
  assign parity = s5_parity;

  always_comb begin
    for (int index = 0; index < DATA_W; index++) begin
      syndrome_bit[index] = syndrome == POSITIONS[6*index +: 6];
    end
  end

  assign old_corrected = parity;
  assign old_uncorrectable = !parity && syndrome != 6'b0;
  assign old_chunk = parity ? old_word[CHUNK_W-1:0] ^ syndrome_bit[CHUNK_W-1:0] : old_word[CHUNK_W-1:0];

  // Equal chunks cancel, so the coalescer never sees one chunk twice in a cycle. Each delta valid is
  // formed for both parity outcomes and the parity picks one, which keeps the slow single-error
  // compare two gates from the register.
  logic mapped_if_clean;
  logic mapped_if_single;
  logic decrement_if_clean;
  logic decrement_if_single;
  logic increment_if_clean;
  logic increment_if_single;

  assign chunk_mismatch = old_word[CHUNK_W-1:0] ^ s5_chunk;
  assign same_if_clean = chunk_mismatch == '0;
  assign same_if_single = chunk_mismatch == syndrome_bit[CHUNK_W-1:0];
  assign mapped_if_clean = old_word[CHUNK_W] && syndrome == 6'b0;
  assign mapped_if_single = old_word[CHUNK_W] ^ syndrome_bit[CHUNK_W];
  assign decrement_if_clean = mapped_if_clean && (s5_unmap || !same_if_clean);
  assign decrement_if_single = mapped_if_single && (s5_unmap || !same_if_single);
  assign increment_if_clean = !s5_unmap && !(mapped_if_clean && same_if_clean);
  assign increment_if_single = !s5_unmap && !(mapped_if_single && same_if_single);
  assign new_delta_valid[0] = s5_hit && (parity ? decrement_if_single : decrement_if_clean);
  assign new_delta_valid[1] = s5_hit && (parity ? increment_if_single : increment_if_clean);

  // Lane 0 is the decrement of the old chunk and lane 1 the increment of the new one
  assign next_delta_valid = new_delta_valid;
  assign next_delta_chunk[0] = old_chunk;
  assign next_delta_chunk[1] = s5_chunk;

  assign victim_valid = s5_victim;
  assign victim_buffer = s5_victim_buffer;
  assign victim_data = s5_old_words;

  // The tag record of cycle 3 is carried to cycle 5, where it meets the entry record of the same
  // operation. One operation raises at most one of them, so the error log takes one record a cycle.
  logic                s6_port_hit;
  logic [LBA_W-1:0]    s6_lba;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delta_valid <= 2'b00;
      s6_port_hit <= 1'b0;
      event_entry_corrected <= 1'b0;
      event_entry_uncorrectable <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      delta_valid <= new_delta_valid;
      s6_port_hit <= s5_port_hit;
      event_entry_corrected <= s5_hit && old_corrected;
      event_entry_uncorrectable <= s5_hit && old_uncorrectable;
      record_valid <= (s5_hit && old_uncorrectable) || s5_invalidated;
    end
  end

  always_ff @(posedge clk) begin
    delta_chunk <= next_delta_chunk;
    record_tag <= s5_invalidated;
    record_address <= s5_invalidated ? LBA_W'(s5_lba[11:4]) : s5_lba;
    s6_lba <= s5_lba;
  end

  // Demand on the tables from operations already accepted
  // Each update or replay in cycles 1 to 3 and each hit in cycles 4 and 5 may still bring a pair to
  // the delta queue, and so does the pair of cycle 6.
  logic s1_port;
  logic s2_port;
  logic s1_update;
  logic s2_update;

  assign s1_port = s1_valid && s1_kind == OP_UPDATE;
  assign s2_port = s2_valid && s2_kind == OP_UPDATE;
  assign s1_update = s1_valid && (s1_kind == OP_UPDATE || s1_kind == OP_REPLAY);
  assign s2_update = s2_valid && (s2_kind == OP_UPDATE || s2_kind == OP_REPLAY);

  always_comb begin
    entry_demand = 3'(s1_port) + 3'(s2_port) + 3'(s3_port && !(|s3_tag_hit)) + 3'(s4_alloc);
    slot_demand = 3'(s1_port) + 3'(s2_port) + 3'(s3_port) + 3'(s4_claim);
    pair_demand = 3'(s1_update) + 3'(s2_update) + 3'(s3_update) + 3'(s4_hit) + 3'(s5_hit) + 3'(|delta_valid);
  end

  assign busy = s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || (|delta_valid)
             || sequence_phase != SEQUENCE_IDLE;

  // Checks start once the reset has been seen, since every flop is random before it
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A hit handshaked in cycle 0 has its pair in cycle 6, where it is probed or joins the delta queue
  a_hit_bound: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !s6_port_hit || ($past(upd_valid && !slot_free, 6) && $past(upd_lba(upd_data), 6) == s6_lba));

  a_hit_reaches_coalescer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(s3_port && hit, 3) || s6_port_hit);

  // Internal operations own the slots that upd_ready kept free
  a_push_into_free_slot: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(upd_valid && slot_free));

  a_single_state_writer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(fill_write_state && s3_valid));

  // The walk starts once every update taken has completed
  a_walk_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !walk_enable || (!install_valid && !replay_valid && sequence_phase == SEQUENCE_IDLE && !s3_update));

  // Each walk claim loads its own buffer with the words read two cycles later
  a_walk_loads_claimed_buffer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !$past(walk_claim, 2) || (victim_valid && victim_buffer == $past(wb_claim_buffer, 2)));

  a_one_claim: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(fill_claim && walk_claim));

endmodule
