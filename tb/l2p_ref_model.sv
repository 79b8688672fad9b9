`timescale 1ns/1ps
// Reference model of the remapper as seen at the top-level ports
package l2p_ref_model_pkg;

  import l2p_pkg::secded_encode;
  import l2p_pkg::secded_decode;
  import l2p_pkg::decoded_t;

  typedef logic [39:0] lba_t;
  typedef logic [37:0] line_t;
  typedef logic [35:0] chunk_t;

  typedef struct packed {
    logic   mapped;
    chunk_t chunk;
  } entry_t;

  localparam int LOG_ENTRY_LOST = 1;
  localparam int LOG_TAG_LOST = 2;
  localparam int LOG_FILL_FAILED = 3;
  localparam int LOG_WRITEBACK_FAILED = 4;
  localparam int LOG_UPDATE_DROPPED = 5;

  localparam int IRQ_ENTRY = 0;
  localparam int IRQ_TAG = 1;
  localparam int IRQ_FILL = 2;
  localparam int IRQ_WRITEBACK = 3;
  localparam int IRQ_DROPPED = 4;
  localparam int IRQ_REJECTED = 5;
  localparam int IRQ_LOCK_LOST = 6;

  // Slice select and line layout
  function automatic logic [1:0] fold_of(lba_t lba);
    logic [1:0] fold;
    fold = 2'b00;
    for (int field = 2; field < 20; field++) begin
      fold ^= lba[2*field +: 2];
    end
    return fold;
  endfunction

  function automatic int slice_of(lba_t lba);
    return int'(lba[3:2] ^ fold_of(lba));
  endfunction

  function automatic int set_of(lba_t lba);
    return int'(lba[11:4]);
  endfunction

  function automatic lba_t make_lba(int slice, int set, logic [27:0] tag, int offset);
    lba_t lba;
    lba = {tag, 8'(set), 2'b00, 2'(offset)};
    lba[3:2] = 2'(slice) ^ fold_of(lba);
    return lba;
  endfunction

  function automatic logic [63:0] encode_entry(entry_t entry);
    return secded_encode({20'b0, entry.mapped, entry.chunk});
  endfunction

  // Map lines that DRAM holds before any write: about half the entries are
  // mapped, each to a chunk that no update of the bench ever uses
  function automatic entry_t initial_entry(lba_t lba);
    entry_t entry;
    entry.mapped = lba[0] ^ lba[5] ^ lba[13] ^ lba[22];
    entry.chunk = entry.mapped ? {4'hC, lba[31:0]} : '0;
    return entry;
  endfunction

  class l2p_ref_model;

    logic [39:0] map_base;
    line_t       map_lines;

    logic [255:0] dram[line_t];
    entry_t       map[lba_t];
    int           expected[chunk_t];
    int           received[chunk_t];

    // Entries whose stored word the bench has corrupted on purpose
    int           poisoned_entry[lba_t];

    int           hits[4];
    int           misses[4];
    int           corrected[4];
    int           uncorrectable[4];
    int           dropped[4];
    int           rejected;
    logic [6:0]   irq_status;

    // Lines whose fills always fail; their updates are dropped, and the
    // updates held behind one failing fill share it
    bit           failing_fill[line_t];
    bit           failing_fill_open[line_t];

    // Updates whose outcome (applied or dropped) depends on timing at a
    // failing fill; they are judged from the deltas once the design is drained
    bit           defer;
    logic [79:0]  deferred[$];
    bit           deferred_chunk[chunk_t];

    // Two-way LRU cache state per slice and set
    bit           cache_valid[4][256][2];
    line_t        cache_line[4][256][2];
    int           cache_lru[4][256];

    function new();
      map_base = '0;
      map_lines = '0;
      rejected = 0;
      irq_status = '0;
      clear_core();
    endfunction

    // DRAM image
    function automatic logic [255:0] dram_line(line_t line);
      logic [255:0] data;
      if (dram.exists(line)) begin
        return dram[line];
      end
      for (int k = 0; k < 4; k++) begin
        data[64*k +: 64] = encode_entry(initial_entry({line, 2'(k)}));
      end
      return data;
    endfunction

    function automatic bit dram_address_to_line(logic [39:0] address, output line_t line);
      logic [39:0] offset;
      offset = address - map_base;
      line = offset[39:5];
      return address[4:0] == 5'b0 && offset[39:5] < {2'b0, map_lines};
    endfunction

    function automatic logic [39:0] line_to_dram_address(line_t line);
      return map_base + {line, 5'b0};
    endfunction

    function automatic entry_t dram_entry(lba_t lba);
      decoded_t decoded;
      decoded = secded_decode(dram_line(lba[39:2])[64*lba[1:0] +: 64]);
      return {decoded.data[36], decoded.data[35:0]};
    endfunction

    function automatic entry_t map_get(lba_t lba);
      return map.exists(lba) ? map[lba] : dram_entry(lba);
    endfunction

    // Core reset: cached lines and in-flight deltas are lost
    function automatic void clear_core();
      map.delete();
      expected.delete();
      received.delete();
      poisoned_entry.delete();
      deferred.delete();
      deferred_chunk.delete();
      defer = 1'b0;
      for (int s = 0; s < 4; s++) begin
        hits[s] = 0;
        misses[s] = 0;
        corrected[s] = 0;
        uncorrectable[s] = 0;
        dropped[s] = 0;
        for (int set = 0; set < 256; set++) begin
          cache_valid[s][set][0] = 1'b0;
          cache_valid[s][set][1] = 1'b0;
          cache_lru[s][set] = 0;
        end
      end
    endfunction

    // APB reset: the register file and its log
    function automatic void clear_registers();
      rejected = 0;
      irq_status = '0;
    endfunction

    function automatic void expect_delta(chunk_t chunk, int count);
      if (expected.exists(chunk)) begin
        expected[chunk] += count;
      end else begin
        expected[chunk] = count;
      end
    endfunction

    // Sequential cache lookup; returns 1 on a hit
    function automatic bit cache_access(int slice, line_t line);
      int set;
      int way;
      set = int'(line[9:2]);
      for (way = 0; way < 2; way++) begin
        if (cache_valid[slice][set][way] && cache_line[slice][set][way] == line) begin
          cache_lru[slice][set] = 1 - way;
          return 1'b1;
        end
      end
      way = cache_lru[slice][set];
      if (!cache_valid[slice][set][0]) begin
        way = 0;
      end else if (!cache_valid[slice][set][1]) begin
        way = 1;
      end
      cache_valid[slice][set][way] = 1'b1;
      cache_line[slice][set][way] = line;
      cache_lru[slice][set] = 1 - way;
      return 1'b0;
    endfunction

    // Uncorrectable tag: both ways of the set are lost with their changes
    function automatic void drop_set(int slice, int set);
      lba_t lba;
      for (int way = 0; way < 2; way++) begin
        if (cache_valid[slice][set][way]) begin
          for (int k = 0; k < 4; k++) begin
            lba = {cache_line[slice][set][way], 2'(k)};
            if (map.exists(lba)) begin
              map.delete(lba);
            end
          end
        end
        cache_valid[slice][set][way] = 1'b0;
      end
    endfunction

    // One update accepted at the update port
    function automatic void accept(logic [79:0] update);
      lba_t   lba;
      chunk_t chunk;
      logic [3:0] opcode;
      entry_t old_entry;
      int     slice;
      lba = update[39:0];
      chunk = update[75:40];
      opcode = update[79:76];
      if ((opcode != 4'h1 && opcode != 4'h2) || lba[39:2] >= map_lines) begin
        rejected++;
        irq_status[IRQ_REJECTED] = 1'b1;
        return;
      end
      slice = slice_of(lba);
      if (defer) begin
        deferred.push_back(update);
        deferred_chunk[chunk] = 1'b1;
        if (map_get(lba).mapped) begin
          deferred_chunk[map_get(lba).chunk] = 1'b1;
        end
        return;
      end
      if (failing_fill.exists(lba[39:2])) begin
        if (!failing_fill_open.exists(lba[39:2])) begin
          failing_fill_open[lba[39:2]] = 1'b1;
          misses[slice]++;
        end
        dropped[slice]++;
        irq_status[IRQ_DROPPED] = 1'b1;
        return;
      end
      if (!cache_access(slice, lba[39:2])) begin
        misses[slice]++;
      end
      hits[slice]++;
      old_entry = map_get(lba);
      if (poisoned_entry.exists(lba) && poisoned_entry[lba] == 2) begin
        uncorrectable[slice]++;
        irq_status[IRQ_ENTRY] = 1'b1;
      end else begin
        if (poisoned_entry.exists(lba)) begin
          corrected[slice]++;
        end
        if (old_entry.mapped) begin
          expect_delta(old_entry.chunk, -1);
        end
      end
      if (poisoned_entry.exists(lba)) begin
        poisoned_entry.delete(lba);
      end
      if (opcode == 4'h1) begin
        expect_delta(chunk, 1);
        map[lba] = {1'b1, chunk};
      end else begin
        map[lba] = '0;
      end
    endfunction

    function automatic bit chunk_known(chunk_t chunk);
      return expected.exists(chunk) || deferred_chunk.exists(chunk);
    endfunction

    // A deferred MAP carries a chunk of its own, so its +1 shows whether it was applied
    function automatic int settle_deferred();
      int dropped_count;
      dropped_count = 0;
      defer = 1'b0;
      foreach (deferred[i]) begin
        chunk_t chunk;
        int slice;
        chunk = deferred[i][75:40];
        slice = slice_of(deferred[i][39:0]);
        if (received.exists(chunk) && received[chunk] > 0) begin
          accept(deferred[i]);
        end else begin
          dropped[slice]++;
          dropped_count++;
          irq_status[IRQ_DROPPED] = 1'b1;
        end
      end
      deferred.delete();
      deferred_chunk.delete();
      return dropped_count;
    endfunction

    function automatic void receive_delta(chunk_t chunk, int count);
      if (received.exists(chunk)) begin
        received[chunk] += count;
      end else begin
        received[chunk] = count;
      end
    endfunction

    // Net count per chunk once the design is flushed and idle
    function automatic int compare_counts(output string report);
      int mismatches;
      mismatches = 0;
      report = "";
      foreach (expected[chunk]) begin
        int got;
        got = received.exists(chunk) ? received[chunk] : 0;
        if (got != expected[chunk]) begin
          mismatches++;
          if (mismatches <= 8) begin
            report = {report, $sformatf(" chunk %h expected %0d received %0d;", chunk, expected[chunk], got)};
          end
        end
      end
      foreach (received[chunk]) begin
        if (!expected.exists(chunk)) begin
          mismatches++;
          if (mismatches <= 8) begin
            report = {report, $sformatf(" chunk %h unexpected net %0d;", chunk, received[chunk])};
          end
        end
      end
      return mismatches;
    endfunction

  endclass

endpackage
