// Further cases of the top-level testbench, included inside mehsana_l2p_tb

  // With one credit a cycle the spine sends one delta a cycle, and the round-robin over the slices
  // must then alternate between two slices that both hold deltas. Each slice holds twelve closed
  // decrements. Six of them wait in its lanes and the spine's buffers, so ten of the 16 entries of
  // the smallest coalescer stay free, which keeps it clear of dlt_urgent. The credits are returned
  // here instead of by the receiver, one in each cycle, and counted as the receiver counts its own.
  task automatic run_lane_turns();
    int firsts[$];
    firsts = '{0, 2};

    for (int p = 0; p < firsts.size(); p++) begin
      int pair[2];
      lba_t held[$];
      int owner[chunk_t];
      int left[2];
      int log_start;
      int previous;
      int run;
      int longest;
      string order;

      pair = '{firsts[p], firsts[p] + 1};
      for (int side = 0; side < 2; side++) begin
        for (int n = 0; n < 3; n++) begin
          lba_t lba;
          lba = make_lba(pair[side], 200 + n, random_tag(), 0);
          for (int k = 0; k < 4; k++) begin
            held.push_back({lba[39:2], 2'(k)});
          end
        end
      end
      foreach (held[i]) begin
        send(held[i], fresh_chunk(), OPCODE_MAP);
      end
      drain();

      // Decrements held with no credit, the block's own credits spent first
      withhold_credits = 1'b1;
      set_hold(16'd1);
      for (int n = 0; n < 24; n++) begin
        send(make_lba(2 - firsts[p] + n % 2, 60 + n, random_tag(), 0), fresh_chunk(), OPCODE_MAP);
      end
      wait_sent();
      core_cycles(400);
      if (credits_held > 0) begin
        fail($sformatf("the block still holds %0d credits after 24 deltas with COAL_HOLD at 1", credits_held));
      end
      log_start = watch_log.size();
      foreach (held[i]) begin
        chunk_t chunk;
        chunk = model.map_get(held[i]).chunk;
        owner[chunk] = i / 12;
        watched[chunk] = 1'b1;
        send(held[i], 36'b0, OPCODE_UNMAP);
      end
      wait_sent();
      core_cycles(200);

      // One credit a cycle
      left = '{12, 12};
      repeat (600) begin
        @(negedge clk_out);
        if (credit_backlog > 0) begin
          credit_backlog--;
          credits_held++;
          dlt_credit = 2'b01;
        end
      end
      @(negedge clk_out);
      dlt_credit = 2'b00;

      // Turns while both slices still hold deltas
      previous = -1;
      run = 0;
      longest = 0;
      order = "";
      for (int i = log_start; i < watch_log.size(); i++) begin
        int side;
        if (!owner.exists(watch_log[i].chunk)) begin
          continue;
        end
        side = owner[watch_log[i].chunk];
        order = {order, $sformatf("%0d", pair[side])};
        if (left[0] > 0 && left[1] > 0) begin
          run = side == previous ? run + 1 : 1;
          longest = run > longest ? run : longest;
        end
        left[side]--;
        previous = side;
      end
      $display("Lane turns of slices %0d and %0d: %s", pair[0], pair[1], order);
      if (left[0] != 0 || left[1] != 0) begin
        fail($sformatf("%0d and %0d held decrements of slices %0d and %0d never left", left[0], left[1],
                       pair[0], pair[1]));
      end else if (longest > 2) begin
        fail($sformatf("slice sent %0d deltas in a row at one credit a cycle while slice %0d or %0d still held some",
                       longest, pair[0], pair[1]));
      end
      drain();
      check_all('0);
    end
    set_hold(coal_hold);
  endtask

  // Credits withheld and the spine's lane buffers of every slice full, so entries that close stay in
  // their coalescer. The block's own credits go to exactly as many single deltas, then each slice
  // sends eight blockers, more than its output registers and the spine's buffers hold.
  task automatic stall_delta_output(ref lba_t pool[4][$], input lba_t blockers[4][$], input logic [3:0] opcode);
    int count;
    int waited;
    withhold_credits = 1'b1;
    set_hold(16'h0);
    count = credits_held;
    for (int n = 0; n < count; n++) begin
      send(pool[n % 4].pop_front(), fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    waited = 0;
    while (credits_held > 0 && waited < 2000) begin
      @(posedge clk_out);
      waited++;
    end
    if (credits_held > 0) begin
      fail($sformatf("the block still holds %0d credits after as many single deltas", credits_held));
    end
    for (int n = 0; n < 8; n++) begin
      for (int s = 0; s < 4; s++) begin
        send(blockers[s][n], opcode == OPCODE_MAP ? fresh_chunk() : 36'b0, opcode);
      end
    end
    wait_sent();
    core_cycles(100);
  endtask

  // Every coalescer entry of every slice takes a merge of +1 and of -1, and a pair that merges to
  // zero. A +1 of a new chunk takes the highest free entry and a -1 the lowest, and closed entries
  // stay put while no credit comes back, so each step moves one entry further into the table. The
  // first pass walks down from the top with increments, the second up from the bottom with
  // decrements, and the net count of every chunk is checked after each.
  // The credits come back only after the last update, so every step must find room at the smallest
  // depth of 16. Two blockers stay in the table, each step leaves one entry behind and needs two
  // while it runs, so twelve steps fit with an entry to spare. From both ends they reach every
  // entry at the default depth, and at a larger depth the twelve nearest each end.
  task automatic run_ladder();
    lba_t pool[4][$];
    lba_t blockers[4][$];
    lba_t mapped[4][$];
    lba_t ops[4][$];
    chunk_t op_chunks[4][$];
    logic [3:0] op_codes[4][$];
    line_t lines[$];
    int steps;

    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 36; n++) begin
        lba_t lba;
        lba = make_lba(s, 128 + n, 28'h35_0000 + 28'(n), 0);
        lines.push_back(lba[39:2]);
        for (int k = 0; k < 4; k++) begin
          pool[s].push_back({lba[39:2], 2'(k)});
        end
      end
    end
    zero_lines(lines);
    foreach (lines[i]) begin
      send({lines[i], 2'd0}, 36'b0, OPCODE_UNMAP);
    end
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 8; n++) begin
        blockers[s].push_back(pool[s].pop_front());
        send(blockers[s][n], fresh_chunk(), OPCODE_MAP);
      end
    end
    drain();

    steps = 12;
    for (int pass = 0; pass < 2; pass++) begin
      stall_delta_output(pool, blockers, pass == 0 ? OPCODE_UNMAP : OPCODE_MAP);
      set_hold(16'd16);
      for (int s = 0; s < 4; s++) begin
        ops[s].delete();
        op_chunks[s].delete();
        op_codes[s].delete();
        for (int step = 0; step < steps; step++) begin
          if (pass == 0) begin
            lba_t c;
            lba_t a;
            lba_t b;
            chunk_t zero_chunk;
            chunk_t kept;
            c = pool[s].pop_front();
            a = pool[s].pop_front();
            b = pool[s].pop_front();
            zero_chunk = fresh_chunk();
            kept = fresh_chunk();
            ops[s].push_back(c);  op_chunks[s].push_back(zero_chunk); op_codes[s].push_back(OPCODE_MAP);
            ops[s].push_back(c);  op_chunks[s].push_back(36'b0);      op_codes[s].push_back(OPCODE_UNMAP);
            ops[s].push_back(a);  op_chunks[s].push_back(kept);       op_codes[s].push_back(OPCODE_MAP);
            ops[s].push_back(b);  op_chunks[s].push_back(kept);       op_codes[s].push_back(OPCODE_MAP);
            ops[s].push_back(a);  op_chunks[s].push_back(36'b0);      op_codes[s].push_back(OPCODE_UNMAP);
            pool[s].push_back(c);
            pool[s].push_back(a);
            mapped[s].push_back(b);
          end else begin
            lba_t d[3];
            lba_t e;
            lba_t f;
            chunk_t shared;
            shared = model.map_get(mapped[s][3 * step]).chunk;
            for (int k = 0; k < 3; k++) begin
              d[k] = mapped[s][3 * step + k];
            end
            e = pool[s].pop_front();
            f = pool[s].pop_front();
            ops[s].push_back(d[0]); op_chunks[s].push_back(36'b0);  op_codes[s].push_back(OPCODE_UNMAP);
            ops[s].push_back(e);    op_chunks[s].push_back(shared); op_codes[s].push_back(OPCODE_MAP);
            ops[s].push_back(d[1]); op_chunks[s].push_back(36'b0);  op_codes[s].push_back(OPCODE_UNMAP);
            ops[s].push_back(d[2]); op_chunks[s].push_back(36'b0);  op_codes[s].push_back(OPCODE_UNMAP);
            ops[s].push_back(f);    op_chunks[s].push_back(shared); op_codes[s].push_back(OPCODE_MAP);
            for (int k = 0; k < 3; k++) begin
              pool[s].push_back(d[k]);
            end
          end
        end
      end

      // One slice after the other, so each slice takes an update every fourth cycle
      for (int i = 0; i < ops[0].size(); i++) begin
        for (int s = 0; s < 4; s++) begin
          send(ops[s][i], op_chunks[s][i], op_codes[s][i]);
        end
      end
      wait_sent();
      core_cycles(100);
      withhold_credits = 1'b0;
      set_hold(coal_hold);
      drain();
      check_net_counts($sformatf("coalescer ladder, pass %0d", pass));

      // The second pass takes its decrements from chunks with three references each
      if (pass == 0) begin
        for (int s = 0; s < 4; s++) begin
          foreach (mapped[s][i]) begin
            send(mapped[s][i], 36'b0, OPCODE_UNMAP);
            pool[s].push_back(mapped[s][i]);
          end
          mapped[s].delete();
          for (int step = 0; step < steps; step++) begin
            chunk_t shared;
            shared = fresh_chunk();
            for (int k = 0; k < 3; k++) begin
              mapped[s].push_back(pool[s].pop_front());
              send(mapped[s][$], shared, OPCODE_MAP);
            end
          end
        end
        drain();
      end
    end
    check_all('0);
  endtask

  // Decrements of the hot chunk in one open entry that starts above eleven closed entries. The
  // entry sits at -2047 for a while before the 2,048th decrement brings it to the limit. With
  // COAL_HOLD at 0xFFFF, twelve entries in use and no flush, only the limit can close it, so the
  // chunk's decrements must leave as one delta of -2048.
  task automatic hot_decrement(chunk_t hot, int slice, line_t warm[$], line_t carry[$]);
    lba_t own[$];
    lba_t pool[4][$];
    lba_t blockers[4][$];
    line_t spare[$];
    int log_start;
    int deltas;
    string counts;

    // Chunks of their own for eleven carried entries, and cached lines for the single deltas below
    for (int n = 0; n < 11; n++) begin
      own.push_back({carry[n / 4], 2'(n % 4)});
      send(own[n], fresh_chunk(), OPCODE_MAP);
    end
    for (int n = 0; n < 16; n++) begin
      lba_t lba;
      lba = make_lba(n % 4, 100 + n, 28'h37_0000 + 28'(n), 0);
      spare.push_back(lba[39:2]);
      pool[n % 4].push_back(lba);
    end
    for (int n = 0; n < 8; n++) begin
      lba_t lba;
      lba = make_lba(slice, 120 + n, 28'h38_0000 + 28'(n), 0);
      spare.push_back(lba[39:2]);
      blockers[slice].push_back(lba);
    end
    zero_lines(spare);
    foreach (spare[i]) begin
      send({spare[i], 2'd1}, 36'b0, OPCODE_UNMAP);
    end
    drain();

    // Blockers only in the hot chunk's slice; the other slices send nothing
    for (int s = 0; s < 4; s++) begin
      if (s != slice) begin
        blockers[s].delete();
      end
    end
    withhold_credits = 1'b1;
    set_hold(16'h0);
    begin
      int count;
      int waited;
      count = credits_held;
      for (int n = 0; n < count; n++) begin
        send(pool[n % 4].pop_front(), fresh_chunk(), OPCODE_MAP);
      end
      wait_sent();
      waited = 0;
      while (credits_held > 0 && waited < 2000) begin
        @(posedge clk_out);
        waited++;
      end
      if (credits_held > 0) begin
        fail($sformatf("the block still holds %0d credits after as many single deltas", credits_held));
      end
    end
    foreach (blockers[slice][n]) begin
      send(blockers[slice][n], fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    core_cycles(200);
    foreach (own[n]) begin
      send(own[n], 36'b0, OPCODE_UNMAP);
    end
    wait_sent();
    core_cycles(100);
    set_hold(16'hFFFF);

    log_start = watch_log.size();
    for (int n = 0; n < 2047; n++) begin
      send({warm[n / 4], 2'(n % 4)}, 36'b0, OPCODE_UNMAP);
    end
    wait_sent();
    core_cycles(60);
    send({warm[511], 2'd3}, 36'b0, OPCODE_UNMAP);
    wait_sent();
    core_cycles(40);
    withhold_credits = 1'b0;
    drain();

    deltas = 0;
    counts = "";
    for (int i = log_start; i < watch_log.size(); i++) begin
      if (watch_log[i].chunk == hot) begin
        deltas++;
        counts = {counts, $sformatf(" %0d", watch_log[i].count)};
        if (watch_log[i].count != -2048) begin
          deltas = 100;
        end
      end
    end
    $display("Hot chunk, 2,048 decrements:%s", counts);
    if (deltas != 1) begin
      fail($sformatf("2,048 decrements of the hot chunk left as%s, expected one delta of -2048", counts));
    end
    check_all('0);
  endtask

  // Two dirty lines of one slice are lost in about the same cycle: a write-back that fails with
  // RETRY at 0, and a line of a set whose tag word a fill stored with a double error. The write
  // response is timed from the fill's read with a different offset in each slice. With the present
  // pipeline both losses meet in one cycle at an offset of 21, so the slices take 19 to 22. Each
  // lost line counts once in DROPPED, so every slice must count two.
  localparam int PAIR_OFFSET = 19;

  task automatic check_log_unordered(string when);
    record_t expected[$];
    logic [31:0] info;
    logic [31:0] low;
    logic [31:0] high;
    int kept;
    int lost;
    expected = model.records;
    kept = 0;
    pclk_cycles(40);
    apb_read(REG_LOG_INFO, info);
    while (info[0] && kept < 40) begin
      record_t record;
      int found;
      apb_read(REG_LOG_ADDR_LO, low);
      apb_read(REG_LOG_ADDR_HI, high);
      record.code = int'(info[3:1]);
      record.slice = int'(info[5:4]);
      record.address = {high[7:0], low};
      kept++;
      found = -1;
      foreach (expected[i]) begin
        if (expected[i] == record && found < 0) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: error record code %0d slice %0d address %h is not expected", when, record.code,
                       record.slice, record.address));
      end else begin
        expected.delete(found);
      end
      apb_read(REG_LOG_INFO, info);
    end
    lost = int'(info[31:16]) - lost_seen;
    lost_seen = int'(info[31:16]);
    if (kept + lost != model.records.size()) begin
      fail($sformatf("%s: %0d error records kept and %0d lost, %0d raised", when, kept, lost, model.records.size()));
    end
    model.records.delete();
  endtask

  task automatic run_lost_pair();
    lba_t lost_line[4];
    lba_t clean_line[4];
    lba_t filled[4];
    lba_t victim[4];
    lba_t neighbour[4];
    lba_t evicting[4];
    int waited;

    for (int s = 0; s < 4; s++) begin
      lost_line[s] = make_lba(s, 70, 28'h39_0000 + 28'(8 * s), 0);
      clean_line[s] = make_lba(s, 70, 28'h39_0001 + 28'(8 * s), 1);
      filled[s] = make_lba(s, 70, 28'h39_0002 + 28'(8 * s), 2);
      victim[s] = make_lba(s, 71, 28'h39_0003 + 28'(8 * s), 0);
      neighbour[s] = make_lba(s, 71, 28'h39_0004 + 28'(8 * s), 1);
      evicting[s] = make_lba(s, 71, 28'h39_0005 + 28'(8 * s), 2);
      send(clean_line[s], fresh_chunk(), OPCODE_MAP);
      send(lost_line[s], fresh_chunk(), OPCODE_MAP);
      send(victim[s], fresh_chunk(), OPCODE_MAP);
      send(neighbour[s], fresh_chunk(), OPCODE_MAP);
    end
    drain();

    // The lost line and the victim become dirty. LRU then gives the fill the clean line's way and the
    // miss of the evicting line the victim's.
    for (int s = 0; s < 4; s++) begin
      send(lost_line[s], fresh_chunk(), OPCODE_MAP);
      send(victim[s], fresh_chunk(), OPCODE_MAP);
      send(neighbour[s], fresh_chunk(), OPCODE_MAP);
    end
    settle_dirty();
    apb_write(REG_RETRY, 32'h0);
    wait_configured();
    for (int s = 0; s < 4; s++) begin
      write_failures[victim[s][39:2]] = 1000;
      write_held[victim[s][39:2]] = 1'b1;
      model.add_record(LOG_WRITEBACK_FAILED, s, {2'b0, victim[s][39:2]});
      model.add_record(LOG_TAG_LOST, s, 40'd70);
      send(evicting[s], fresh_chunk(), OPCODE_MAP);
    end
    wait_sent();
    waited = 0;
    for (int s = 0; s < 4; s++) begin
      while ((!writes_of_line.exists(victim[s][39:2]) || !reads_of_line.exists(evicting[s][39:2])) && waited < 4000) begin
        @(posedge clk_out);
        waited++;
      end
    end
    if (waited == 4000) begin
      fail("a victim was never written back, or its evicting line never read");
    end
    core_cycles(100);

    // Double tag errors, armed one slice at a time after the evicting fills
    for (int s = 0; s < 4; s++) begin
      apb_write(REG_ERR_INJECT, {26'b0, 2'(s), 4'b0110});
      pclk_cycles(30);
    end

    for (int s = 0; s < 4; s++) begin
      read_latency_of[filled[s][39:2]] = 20;
      send(filled[s], fresh_chunk(), OPCODE_MAP);
      waited = 0;
      while (!read_issue_cycle.exists(filled[s][39:2]) && waited < 2000) begin
        @(posedge clk_out);
        waited++;
      end
      if (waited == 2000) begin
        fail($sformatf("the line filled in slice %0d was never read", s));
        return;
      end
      release_write(victim[s][39:2], read_issue_cycle[filled[s][39:2]] + 20 + longint'(PAIR_OFFSET + s));
      core_cycles(60);
    end
    drain();

    // Both lines of set 70 and the victim are lost, and the filled line's update is applied after a second fill
    for (int s = 0; s < 4; s++) begin
      entry_t applied;
      applied = model.map_get(filled[s]);
      model.drop_set(s, 70);
      model.map[filled[s]] = applied;
      for (int k = 0; k < 4; k++) begin
        if (model.map.exists({victim[s][39:2], 2'(k)})) begin
          model.map.delete({victim[s][39:2], 2'(k)});
        end
      end
      model.line_state[victim[s][39:2]] = LINE_COLD;
      write_failures.delete(victim[s][39:2]);
      read_latency_of.delete(filled[s][39:2]);
      model.uncorrectable[s]++;
      model.dropped[s] += 2;
      refills[s]++;
    end
    model.irq_status[IRQ_TAG] = 1'b1;
    model.irq_status[IRQ_WRITEBACK] = 1'b1;
    check_all('0);
    check_log_unordered("two dirty lines lost in one slice");
    clear_irq();
    apb_write(REG_RETRY, {28'b0, retry_limit});
    wait_configured();
  endtask

  // Two dirty lines in one slice only, in the last two sets that the flush walks, with write
  // responses slower than the rest of the walk. Their write-backs are then the last thing the
  // flush waits for, and FLUSH_BUSY must not fall before both responses are back.
  task automatic flush_each_slice();
    int latency_min;
    int latency_max;
    latency_min = write_latency_min;
    latency_max = write_latency_max;
    write_latency_min = 300;
    write_latency_max = 400;
    for (int s = 0; s < 4; s++) begin
      string what;
      what = $sformatf("flush of two dirty lines in slice %0d with slow write responses", s);
      for (int n = 0; n < 2; n++) begin
        send(make_lba(s, 254 + n, random_tag(), n), fresh_chunk(), OPCODE_MAP);
      end
      wait_sent();
      core_cycles(100);
      flush();
      wait_flush_done(what);
      check_net_counts(what);
      check_quiet(what);
    end
    write_latency_min = latency_min;
    write_latency_max = latency_max;
    drain();
    check_all('0);
  endtask

  // Lone deltas of one kind fill a slice's coalescer from one end within a few cycles, decrements
  // from the bottom and then increments from the top. A slow stream of update pairs then merges
  // on both lanes while they age. Every delta must leave within the stated bound of COAL_HOLD,
  // whichever entry holds it.
  task automatic aged_entries();
    int hold;
    int late;
    hold = 32;
    late = hold + (hold + 7) / 8 + 7 + 32;
    credit_delay_max = 0;
    apb_write(REG_COAL_CTRL, 32'h3F);
    set_hold(16'(hold));

    for (int s = 0; s < 4; s++) begin
      lba_t lbas[$];

      // Cached, clean and mapped
      for (int n = 0; n < 10; n++) begin
        lba_t lba;
        lba = make_lba(s, 96 + n, random_tag(), 0);
        for (int k = 0; k < 4; k++) begin
          lbas.push_back({lba[39:2], 2'(k)});
          send(lbas[$], fresh_chunk(), OPCODE_MAP);
        end
      end
      drain();

      for (int round = 0; round < 2; round++) begin
        chunk_t chunks[$];
        longint sent_at[$];
        string what;
        what = $sformatf("aged %s of slice %0d", round == 0 ? "decrements" : "increments", s);

        // Twenty-one lone deltas back to back, then one pair every 12 cycles
        delta_arrival.delete();
        transfer_log.delete();
        transfer_logging = 1'b1;
        for (int n = 0; n < 21; n++) begin
          if (round == 0) begin
            chunks.push_back(model.map_get(lbas[n]).chunk);
            send(lbas[n], '0, OPCODE_UNMAP);
          end else begin
            chunks.push_back(fresh_chunk());
            send(lbas[n], chunks[$], OPCODE_MAP);
          end
        end
        wait_sent();
        for (int n = 21; n < 35; n++) begin
          chunks.push_back(model.map_get(lbas[n]).chunk);
          chunks.push_back(fresh_chunk());
          send(lbas[n], chunks[$], OPCODE_MAP);
          core_cycles(12);
        end
        wait_sent();
        core_cycles(late + 20);
        transfer_logging = 1'b0;

        if (transfer_log.size() != 35) begin
          fail($sformatf("%s: %0d transfers logged, expected 35", what, transfer_log.size()));
        end else begin
          for (int n = 0; n < 21; n++) begin
            sent_at.push_back(transfer_log[n].cycle);
          end
          for (int n = 21; n < 35; n++) begin
            sent_at.push_back(transfer_log[n].cycle);
            sent_at.push_back(transfer_log[n].cycle);
          end
          foreach (chunks[i]) begin
            if (!delta_arrival.exists(chunks[i])) begin
              fail($sformatf("%s: no delta for chunk %h within %0d cycles with COAL_HOLD at %0d",
                             what, chunks[i], late, hold));
            end else if (delta_arrival[chunks[i]] - sent_at[i] > late) begin
              fail($sformatf("%s: delta for chunk %h left %0d cycles after its update with COAL_HOLD at %0d",
                             what, chunks[i], delta_arrival[chunks[i]] - sent_at[i], hold));
            end
          end
        end
        drain();
      end
    end

    apb_write(REG_COAL_CTRL, {26'b0, high_water});
    set_hold(coal_hold);
    check_all('0);
  endtask

  // A MAP of an unmapped LBA sends only an increment, which takes the highest free coalescer
  // entry, and an UNMAP only a decrement, which takes the lowest. Closed entries stay put while the
  // credits are withheld, so each step closes a few more blockers at one end of every slice's
  // table and then holds four deltas beside them. The credits come back once those are merged, the
  // blockers leave, and only age can send the held deltas. Each must leave after more than
  // COAL_HOLD, so every entry sees its earliest and latest time at a hold counted in cycles and at
  // one counted in ticks. The two output lanes of a slice still take a blocker each, so the held
  // deltas land two entries nearer the end, and the steps overlap to reach every entry.
  // Every blocker must have an entry before the hold is raised, because one that waits in the delta
  // queue would be admitted open and push the held deltas over the high-water mark. At the smallest
  // depth of 16, twelve blockers and the four held deltas fill the table, so the steps go up to
  // twelve at each end. That reaches every entry at the default depth, and at a larger depth the
  // entries near either end.
  task automatic held_walk();
    lba_t unmapped[4][$];
    lba_t mapped[4][$];
    line_t lines[$];
    int holds[2];
    holds = '{8, 600};
    credit_delay_max = 0;

    // Cached lines with half of their LBAs mapped
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 50; n++) begin
        lba_t lba;
        lba = make_lba(s, 100 + n, 28'h36_0000 + 28'(n), 0);
        lines.push_back(lba[39:2]);
        for (int k = 0; k < 4; k++) begin
          unmapped[s].push_back({lba[39:2], 2'(k)});
        end
      end
    end
    zero_lines(lines);
    foreach (lines[i]) begin
      send({lines[i], 2'd0}, 36'b0, OPCODE_UNMAP);
    end
    for (int s = 0; s < 4; s++) begin
      for (int n = 0; n < 64; n++) begin
        mapped[s].push_back(unmapped[s].pop_front());
        send(mapped[s][$], fresh_chunk(), OPCODE_MAP);
      end
    end
    drain();

    foreach (holds[pass]) begin
      for (int step = 0; step < 8; step++) begin
        bit top;
        int blockers;
        int count;
        int waited;
        int late;
        longint returned_at;
        chunk_t chunks[$];
        longint sent_at[$];
        string what;
        top = step >= 4;
        blockers = 4 * (step % 4);
        what = $sformatf("held deltas beside %0d blockers at the %s with COAL_HOLD at %0d", blockers,
                         top ? "top" : "bottom", holds[pass]);

        // Credits spent and blockers closed
        withhold_credits = 1'b1;
        set_hold(16'h0);
        count = credits_held;
        for (int n = 0; n < count; n++) begin
          lba_t lba;
          lba = mapped[n % 4].pop_front();
          send(lba, fresh_chunk(), OPCODE_MAP);
          mapped[n % 4].push_back(lba);
        end
        wait_sent();
        waited = 0;
        while (credits_held > 0 && waited < 2000) begin
          @(posedge clk_out);
          waited++;
        end
        if (credits_held > 0) begin
          fail($sformatf("%s: the block still holds %0d credits", what, credits_held));
        end
        for (int n = 0; n < blockers; n++) begin
          for (int s = 0; s < 4; s++) begin
            if (top) begin
              mapped[s].push_back(unmapped[s].pop_front());
              send(mapped[s][$], fresh_chunk(), OPCODE_MAP);
            end else begin
              unmapped[s].push_back(mapped[s].pop_front());
              send(unmapped[s][$], 36'b0, OPCODE_UNMAP);
            end
          end
        end
        wait_sent();
        core_cycles(30);
        set_hold(16'(holds[pass]));

        // Four held deltas in each slice
        transfer_log.delete();
        transfer_logging = 1'b1;
        delta_arrival.delete();
        for (int n = 0; n < 4; n++) begin
          for (int s = 0; s < 4; s++) begin
            if (top) begin
              mapped[s].push_back(unmapped[s].pop_front());
              chunks.push_back(fresh_chunk());
              send(mapped[s][$], chunks[$], OPCODE_MAP);
            end else begin
              unmapped[s].push_back(mapped[s].pop_front());
              chunks.push_back(model.map_get(unmapped[s][$]).chunk);
              send(unmapped[s][$], 36'b0, OPCODE_UNMAP);
            end
          end
        end
        wait_sent();
        transfer_logging = 1'b0;
        core_cycles(12);
        withhold_credits = 1'b0;
        returned_at = core_cycle;

        // Deltas that close before the credits return wait for them, behind at most every blocker
        late = holds[pass] + (holds[pass] + 7) / 8 + 7 + 32 + 4 * blockers;
        core_cycles(late + 20);
        if (transfer_log.size() != chunks.size()) begin
          fail($sformatf("%s: %0d transfers logged, expected %0d", what, transfer_log.size(), chunks.size()));
        end else begin
          foreach (chunks[i]) begin
            sent_at.push_back(transfer_log[i].cycle);
          end
          foreach (chunks[i]) begin
            longint latest;
            latest = (sent_at[i] > returned_at ? sent_at[i] : returned_at) + late;
            if (!delta_arrival.exists(chunks[i])) begin
              fail($sformatf("%s: no delta for chunk %h by cycle %0d", what, chunks[i], latest));
            end else if (delta_arrival[chunks[i]] - sent_at[i] <= holds[pass] || delta_arrival[chunks[i]] > latest) begin
              fail($sformatf("%s: delta for chunk %h left %0d cycles after its update", what, chunks[i],
                             delta_arrival[chunks[i]] - sent_at[i]));
            end
          end
        end
      end
      drain();
      check_net_counts($sformatf("held deltas at COAL_HOLD %0d", holds[pass]));
    end

    set_hold(coal_hold);
    credit_delay_max = 6;
    check_all('0);
  endtask

  // A miss whose fill is held back keeps nine updates waiting while credits are withheld, and hits
  // with new chunks then fill the slice's coalescer and delta queue until the update port stops. The
  // fill returns at that point, so the held updates replay with no room beside the hits' deltas. Once
  // the credits come back and a flush completes, every chunk's net count must match the model.
  // COAL_HOLD at 0 closes every entry at once, so no delta merges and each takes an entry of its own.
  // A replay let in with one queue slot too few would still lose nothing, because the probe register
  // keeps a copy of the head and the queue then holds a fifteenth pair, so the exact room count of
  // replays is not seen at the ports.
  task automatic run_held_replay();
    for (int s = 0; s < 4; s++) begin
      lba_t hits[$];
      line_t cold;
      longint last_transfers;
      int quiet;
      int waited;
      string what;
      what = $sformatf("updates held behind a fill in slice %0d with credits withheld", s);

      // Cached lines, every LBA on a chunk of its own
      for (int n = 0; n < 32; n++) begin
        lba_t lba;
        lba = make_lba(s, 160 + n, 28'h3A_0000 + 28'(n), 0);
        for (int k = 0; k < 4; k++) begin
          hits.push_back({lba[39:2], 2'(k)});
          send(hits[$], fresh_chunk(), OPCODE_MAP);
        end
      end
      drain();

      // The miss and its held updates
      begin
        lba_t lba;
        lba = make_lba(s, 200, 28'h3B_0000, 0);
        cold = lba[39:2];
      end
      read_held[cold] = 1'b1;
      set_hold(16'h0);
      withhold_credits = 1'b1;
      for (int n = 0; n < 10; n++) begin
        send({cold, 2'(n % 4)}, fresh_chunk(), OPCODE_MAP);
      end
      wait_sent();
      waited = 0;
      while (!read_issue_cycle.exists(cold) && waited < 2000) begin
        @(posedge clk_out);
        waited++;
      end
      if (!read_issue_cycle.exists(cold)) begin
        fail($sformatf("%s: the fill was never requested", what));
      end

      // Hits until the port has taken nothing for 100 cycles
      foreach (hits[i]) begin
        send(hits[i], fresh_chunk(), OPCODE_MAP);
      end
      quiet = 0;
      waited = 0;
      while (quiet < 100 && waited < 20000 && update_queue.size() > 0) begin
        last_transfers = transfers;
        @(posedge clk_out);
        quiet = transfers == last_transfers ? quiet + 1 : 0;
        waited++;
      end
      $display("%s: the port stopped with %0d of %0d hits taken", what, hits.size() - update_queue.size(),
               hits.size());
      if (update_queue.size() == 0) begin
        fail($sformatf("%s: every hit was taken, so the replays never met a full coalescer", what));
      end

      release_read(cold, core_cycle);
      core_cycles(300);
      withhold_credits = 1'b0;
      set_hold(coal_hold);
      drain();
      check_net_counts(what);
    end
    check_all('0);
  endtask

  // Registers at their reset values: only the PLL, the map and CTRL are written. The PLL starts
  // again after presetn, so IRQ_STATUS may show LOCK_LOST, which is cleared.
  task automatic bring_up_at_reset();
    apb_write(REG_PLL_CTRL, 32'h0);
    poll(REG_PLL_STATUS, 32'h3, 32'h1, 2000, "PLL lock");
    apb_write(REG_MAP_BASE_LO, map_base[31:0]);
    apb_write(REG_MAP_BASE_HI, {24'b0, map_base[39:32]});
    apb_write(REG_MAP_LINES_LO, map_lines[31:0]);
    apb_write(REG_MAP_LINES_HI, {26'b0, map_lines[37:32]});
    model.map_base = map_base;
    model.map_lines = map_lines;
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    clear_irq();
  endtask

  // Journal replay at mount: after presetn, with COAL_HOLD and HIGH_WATER at their reset values, the
  // map lines are filled and a hit stream then goes into each slice in turn, with no flush between.
  // Every slice must take one update per cycle. The flush that ends the case writes HIGH_WATER back
  // with the value read at reset, so the register keeps it until the configuration is restored.
  task automatic run_reset_rate();
    line_t warm[$];
    logic [31:0] hold_value;
    logic [31:0] control_value;
    logic [15:0] saved_hold;
    logic [5:0] saved_water;
    logic [6:0] saved_enable;
    int fills_before;
    int waited;
    int worst;

    if (transfers != flushed_transfers) begin
      drain();
    end

    // presetn alone, and the registers as it left them
    apply_resets(1'b0, 1'b1, 1'b0, 50.0);
    apb_read(REG_COAL_HOLD, hold_value);
    apb_read(REG_COAL_CTRL, control_value);
    $display("Registers at reset: COAL_HOLD %0d, HIGH_WATER %0d", hold_value[15:0], control_value[5:0]);
    saved_hold = coal_hold;
    saved_water = high_water;
    saved_enable = irq_enable;
    coal_hold = hold_value[15:0];
    high_water = control_value[5:0];
    irq_enable = '0;
    bring_up_at_reset();

    // Fills of 32 lines in each slice
    fills_before = fills_started.sum();
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 32; set++) begin
        lba_t lba;
        lba = make_lba(s, set * 8 + 3, random_tag(), 0);
        warm.push_back(lba[39:2]);
        for (int k = 0; k < 4; k++) begin
          send({lba[39:2], 2'(k)}, pool_chunk(64), OPCODE_MAP);
        end
      end
    end
    wait_sent();
    waited = 0;
    while ((fills_started.sum() - fills_before < warm.size() || r_queue.size() > 0) && waited < 20000) begin
      @(posedge clk_out);
      waited++;
    end
    core_cycles(40);

    // Streams
    worst = -1;
    for (int s = 0; s < 4; s++) begin
      longint window_start;
      int rate;
      slice_stream_rate(s, warm, 1'b1, $sformatf("Slice %0d from reset", s), rate, window_start);
      if (worst < 0 || rate < worst) begin
        worst = rate;
      end
    end
    if (worst < 1000) begin
      fail($sformatf("%0d hit updates per 1,000 cycles into one slice with reset register values, the target is 1,000",
                     worst));
    end
    drain();

    // The run's own configuration again
    coal_hold = saved_hold;
    high_water = saved_water;
    irq_enable = saved_enable;
    configure();
    wait_configured();
    check_all('0);
  endtask

  // Another slice's leftovers. One slice takes 32 updates at a hold of 600 cycles, whose 64 deltas
  // are all of different chunks, and keeps what its coalescer holds. A hit stream into the next slice
  // follows at once. The held entries age out together about 300 cycles into the measured window, so
  // their burst competes with the stream's deltas for the lanes, and the measured slice must still
  // take one update per cycle.
  task automatic run_leftover_rate();
    line_t warm[$];
    lba_t spare[4][$];
    int worst;
    int hold;
    hold = 600;

    // LOCK_LOST of an earlier PLL case
    clear_irq();

    // Warm lines for the streams, and lines with a chunk of its own on every LBA for the leftovers
    for (int s = 0; s < 4; s++) begin
      for (int set = 0; set < 32; set++) begin
        lba_t lba;
        lba = make_lba(s, set * 8 + 5, random_tag(), 0);
        warm.push_back(lba[39:2]);
        for (int k = 0; k < 4; k++) begin
          send({lba[39:2], 2'(k)}, pool_chunk(64), OPCODE_MAP);
        end
      end
      for (int n = 0; n < 8; n++) begin
        lba_t lba;
        lba = make_lba(s, n * 8 + 6, random_tag(), 0);
        for (int k = 0; k < 4; k++) begin
          spare[s].push_back({lba[39:2], 2'(k)});
          send(spare[s][$], fresh_chunk(), OPCODE_MAP);
        end
      end
    end
    drain();
    check_all('0);
    set_hold(16'(hold));

    worst = -1;
    for (int measured = 0; measured < 4; measured++) begin
      int other;
      chunk_t leftovers[$];
      longint window_start;
      int rate;
      int in_window;
      other = (measured + 1) % 4;
      foreach (spare[other][i]) begin
        leftovers.push_back(model.map_get(spare[other][i]).chunk);
        leftovers.push_back(fresh_chunk());
        send(spare[other][i], leftovers[$], OPCODE_MAP);
      end
      slice_stream_rate(measured, warm, 1'b1, $sformatf("Slice %0d beside the leftovers of slice %0d", measured, other),
                        rate, window_start);
      if (worst < 0 || rate < worst) begin
        worst = rate;
      end

      // Leftovers that left inside the window
      in_window = 0;
      foreach (leftovers[i]) begin
        if (delta_arrival.exists(leftovers[i]) && delta_arrival[leftovers[i]] >= window_start &&
            delta_arrival[leftovers[i]] < window_start + 2000) begin
          in_window++;
        end
      end
      $display("Slice %0d: %0d of %0d deltas left during the window of slice %0d", other, in_window, leftovers.size(),
               measured);
      if (in_window == 0) begin
        fail($sformatf("no delta of slice %0d left during the window of slice %0d, so the case did not run as meant",
                       other, measured));
      end
      drain();
    end
    if (worst < 1000) begin
      fail($sformatf("%0d hit updates per 1,000 cycles into one slice beside another slice's leftovers, the target is 1,000",
                     worst));
    end
    set_hold(coal_hold);
    check_all('0);
  endtask

  // STATUS.IDLE around a lone hit

  realtime pclk_rise;

  always @(posedge pclk) begin
    pclk_rise = $realtime;
  end

  real shortest_latency;
  real longest_latency;

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  // Waits for a delta of each chunk after the given time, then for STATUS.IDLE
  task automatic wait_deltas_idle(chunk_t chunks[$], realtime after, string what);
    int waited;
    waited = 0;
    foreach (chunks[i]) begin
      while (!delta_time.exists(chunks[i]) || delta_time[chunks[i]] <= after) begin
        @(posedge clk_out);
        waited++;
        if (waited > 20000) begin
          fail($sformatf("%s: no delta of chunk %h", what, chunks[i]));
          return;
        end
      end
    end
    pclk_cycles(4);
    poll(REG_STATUS, STATUS_IDLE, STATUS_IDLE, 20, what);
    model.settle_all();
  endtask

  // One MAP of a cached LBA with nothing else in flight. The transfer is placed so that the pclk
  // edges after it fall the given tenths of a period later, and STATUS is then read back to back,
  // each read sampled on every second edge from the third or fourth period on. IDLE must read 0
  // until both deltas have left, and 1 soon after. A read queued after one pclk edge is sampled
  // two edges later, at the start of its access phase.
  task automatic idle_after_hit(lba_t lba, int hold, int tenth, int parity, string what, ref int sampled[int]);
    chunk_t old_chunk;
    chunk_t new_chunk;
    chunk_t chunks[$];
    realtime planned;
    realtime transfer_time;
    realtime deadline;
    real phase;
    int tries;
    int reads_after;
    bit done;
    longint transfers_before;

    old_chunk = model.map_get(lba).chunk;
    new_chunk = fresh_chunk();
    transfers_before = transfers;

    // Core edge whose transfer lands at the wanted phase
    tries = 0;
    do begin
      @(posedge clk_out);
      #0.1;
      planned = last_core_edge + 2.0 * core_period;
      phase = 1.0 - fraction((planned - pclk_rise) / pclk_period_ns);
      tries++;
    end while ((phase < tenth / 10.0 + 0.01 || phase > (tenth + 1) / 10.0 - 0.01) && tries < 2000);
    send(lba, new_chunk, OPCODE_MAP);

    do begin
      @(posedge pclk);
    end while ($realtime - planned < (parity + 0.5 + phase) * pclk_period_ns);
    #0.1;

    deadline = planned + (hold + (hold + 7) / 8 + 64) * core_period + 40.0 * pclk_period_ns;
    reads_after = 0;
    done = 1'b0;
    while (!done) begin
      int numbers[$];
      for (int n = 0; n < 8; n++) begin
        numbers.push_back(apb_queue(1'b0, REG_STATUS, 32'b0));
      end
      foreach (numbers[n]) begin
        logic [31:0] status;
        logic error;
        realtime sample;
        real offset;
        bit left;
        apb_wait(numbers[n], status, error);
        if (done) begin
          continue;
        end
        if (transfers != transfers_before + 1) begin
          fail($sformatf("%s: %0d transfers where one MAP was offered", what, transfers - transfers_before));
          done = 1'b1;
          continue;
        end
        transfer_time = last_transfer_time;
        sample = apb_last_time - pclk_period_ns;
        offset = (sample - transfer_time) / pclk_period_ns;
        left = delta_time.exists(new_chunk) && delta_time.exists(old_chunk) && delta_time[old_chunk] > transfer_time &&
               delta_time[old_chunk] < sample && delta_time[new_chunk] < sample;
        if (offset < 2.999) begin
          continue;
        end
        if (!left) begin
          if (offset < 11.0) begin
            sampled[int'($floor(offset)) * 10 + int'($floor(fraction(offset) * 10.0))]++;
          end
          if (status & STATUS_IDLE) begin
            fail($sformatf("%s: STATUS.IDLE read 1 in a read sampled %0.2f pclk periods after the transfer, with its deltas still held",
                           what, offset));
            done = 1'b1;
          end
        end else if (status & STATUS_IDLE) begin
          done = 1'b1;
        end else begin
          reads_after++;
          if (reads_after > 20) begin
            fail($sformatf("%s: STATUS.IDLE still 0 in 20 reads after both deltas left", what));
            done = 1'b1;
          end
        end
        if (!done && $realtime > deadline) begin
          fail($sformatf("%s: the deltas of the MAP had not left %0.1f ns after the transfer", what,
                         $realtime - transfer_time));
          done = 1'b1;
        end
      end
    end

    // Both deltas held for more than COAL_HOLD, and out within the port's bound
    chunks.push_back(old_chunk);
    chunks.push_back(new_chunk);
    foreach (chunks[i]) begin
      real latency;
      if (!delta_time.exists(chunks[i]) || delta_time[chunks[i]] <= transfer_time) begin
        continue;
      end
      latency = (delta_time[chunks[i]] - transfer_time) / core_period;
      shortest_latency = latency < shortest_latency ? latency : shortest_latency;
      longest_latency = latency > longest_latency ? latency : longest_latency;
      if (latency < hold + 0.5 || latency > 32 + hold + (hold + 7) / 8 + 0.5) begin
        fail($sformatf("%s: delta of chunk %h left %0.1f core cycles after the transfer with COAL_HOLD at %0d", what,
                       chunks[i], latency, hold));
      end
    end
    wait_deltas_idle(chunks, transfer_time, $sformatf("%s: STATUS.IDLE once the deltas left", what));
  endtask

  // Every whole period from 3 to 10 and every tenth of a period, with COAL_HOLD at 400
  task automatic idle_sweep(string mode);
    lba_t lba;
    chunk_t chunks[$];
    entry_t previous;
    int sampled[int];
    int judged;
    int hold;
    hold = 400;

    shortest_latency = 1.0e9;
    longest_latency = 0.0;

    // The line cached, nothing held
    lba = random_lba();
    previous = model.map_get(lba);
    chunks.push_back(fresh_chunk());
    if (previous.mapped) begin
      chunks.push_back(previous.chunk);
    end
    send(lba, chunks[0], OPCODE_MAP);
    wait_sent();
    wait_deltas_idle(chunks, 0, $sformatf("%s: first update of the line", mode));

    for (int parity = 0; parity < 2; parity++) begin
      for (int tenth = 0; tenth < 10; tenth++) begin
        idle_after_hit(lba, hold, tenth, parity, $sformatf("%s, phase %0d/10", mode, tenth), sampled);
      end
    end
    judged = 0;
    foreach (sampled[key]) begin
      judged += sampled[key];
    end
    for (int whole = 3; whole <= 10; whole++) begin
      for (int tenth = 0; tenth < 10; tenth++) begin
        if (!sampled.exists(whole * 10 + tenth)) begin
          fail($sformatf("%s: no STATUS read sampled %0d.%0d pclk periods after a transfer", mode, whole, tenth));
        end
      end
    end
    $display("STATUS.IDLE %s: %0d reads judged between 3 and 11 pclk periods after the transfer, deltas out after %0.1f to %0.1f core cycles",
             mode, judged, shortest_latency, longest_latency);
  endtask

  // The core clock as ref_clk in bypass, then from the PLL at 400 MHz
  task automatic run_status_idle();
    if (transfers != flushed_transfers) begin
      drain();
    end
    planned_reset("flush before bypass");
    apb_write(REG_PLL_CTRL, 32'h2);
    apb_write(REG_COAL_HOLD, 32'd400);
    wait_pll_ready("PLL bypass");
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    core_cycles(4);
    if (core_period < period_ns * 0.99 || core_period > period_ns * 1.01) begin
      fail($sformatf("core clock period %0.3f ns in bypass", core_period));
    end
    idle_sweep("bypass");

    planned_reset("flush before 400 MHz");
    apb_write(REG_PLL_CTRL, 32'h0);
    apb_write(REG_PLL_DIV, {11'b0, 3'd3, 12'd12, 6'd1});
    wait_pll_ready("PLL lock at 400 MHz");
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    core_cycles(4);
    if (core_period < 2.49 || core_period > 2.51) begin
      fail($sformatf("core clock period %0.3f ns, the setting gives 2.5 ns", core_period));
    end
    idle_sweep("400 MHz");

    planned_reset("flush before 1 GHz");
    apb_write(REG_PLL_DIV, PLL_DIV_DEFAULT);
    apb_write(REG_COAL_HOLD, {16'b0, coal_hold});
    wait_pll_ready("PLL lock at 1 GHz");
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    drain();
    check_all(7'h40);
    clear_irq();
  endtask

  // presetn while a PLL setting is on its way

  realtime ref_rise;

  always @(posedge ref_clk) begin
    ref_rise = $realtime;
  end

  // The PLL runs locked at the reset divider with the core held in reset, and PLL_DIV is written
  // for 800 MHz. presetn then starts the given time after the end of that write, or after the
  // reference edge that loads the write into the PLL. The reset values of PLL_CTRL and PLL_DIV
  // must win, so once PENDING reads 0 the PLL is powered down: LOCK reads 0, and 2 us later it
  // still does and clk_out is still.
  task automatic pll_load_cut(realtime start, realtime length, bit from_load, string what);
    logic [31:0] value;
    logic error;
    realtime written;
    longint edges;
    int number;
    int tries;

    apb_write(REG_PLL_CTRL, 32'h0);
    wait_pll_ready(what);
    apb_write(REG_CTRL, 32'h3);

    // PLL_DIV written, then presetn
    number = apb_queue(1'b1, REG_PLL_DIV, PLL_DIV_SLOW);
    do begin
      @(posedge pclk);
    end while (!(apb_psel && apb_penable && apb_pready && apb_pwrite && apb_paddr == REG_PLL_DIV));
    written = $realtime;

    // The PLL takes new pins at the reference edge after they load, and its output runs at
    // 800 MHz within two core periods of that edge, so the load was one reference period earlier
    if (from_load) begin
      tries = 0;
      do begin
        @(posedge clk_out);
        #0.01;
        tries++;
      end while ((core_period < 1.24 || core_period > 1.26) && tries < 2000);
      if (core_period < 1.24 || core_period > 1.26) begin
        fail($sformatf("%s: clk_out never ran at 800 MHz after the PLL_DIV write", what));
      end
      written = ref_rise - period_ns;
    end
    if (written + start < $realtime) begin
      fail($sformatf("%s: the start of presetn had already passed", what));
      start = $realtime - written;
    end
    #(written + start - $realtime);
    presetn = 1'b0;
    #(length);
    presetn = 1'b1;
    apb_wait(number, value, error);
    if (error) begin
      fail($sformatf("%s: PLL_DIV write with CTRL.CORE_RESET set ended with PSLVERR", what));
    end
    pclk_cycles(4);

    // The reset setting, and no lock of it, once PENDING falls
    tries = 0;
    do begin
      apb_read(REG_PLL_STATUS, value);
      tries++;
    end while (value[1] && tries < 2000);
    if (value[1]) begin
      fail($sformatf("%s: PLL_STATUS.PENDING never fell", what));
    end else if (value[0]) begin
      fail($sformatf("%s: PLL_STATUS reads LOCK 1 with PENDING 0, while the reset setting powers the PLL down", what));
    end
    apb_expect(REG_PLL_CTRL, '1, 32'h1, $sformatf("%s: PLL_CTRL", what));
    apb_expect(REG_PLL_DIV, '1, PLL_DIV_DEFAULT, $sformatf("%s: PLL_DIV", what));

    // Still powered down 2 us later
    #2000.0;
    edges = core_cycle;
    #200.0;
    if (core_cycle != edges) begin
      fail($sformatf("%s: clk_out made %0d edges in 200 ns, 2 us after PENDING fell with the PLL powered down", what,
                     core_cycle - edges));
    end
    apb_expect(REG_PLL_STATUS, 32'h3, 32'h0, $sformatf("%s: PLL_STATUS 2 us after PENDING fell", what));
    apb_expect(REG_STATUS, 32'h1, 32'h0, $sformatf("%s: STATUS.PLL_LOCK 2 us after PENDING fell", what));
  endtask

  // presetn of 30 and 40 ns across the transfer of PLL_DIV to the reference side and its settle
  task automatic run_reset_apb_pll_load();
    line_t lines[$];
    if (transfers != flushed_transfers) begin
      drain();
    end
    planned_reset("flush before the PLL loads");

    for (int step = 0; step <= 60; step++) begin
      pll_load_cut(1.0 + 5.0 * step, step % 2 == 0 ? 30.0 : 40.0, 1'b0,
                   $sformatf("presetn %0d ns after the PLL_DIV write", 1 + 5 * step));
    end

    // The load shows at clk_out only a reference cycle later, so the first two cycles of the settle
    // are left to the sweep above
    for (int cycle = 2; cycle <= 16; cycle++) begin
      pll_load_cut((cycle + 0.3) * period_ns, 30.0, 1'b1, $sformatf("presetn early in reference cycle %0d of the settle", cycle));
      pll_load_cut((cycle + 0.7) * period_ns, 40.0, 1'b1, $sformatf("presetn late in reference cycle %0d of the settle", cycle));
    end

    bring_up();
    clear_irq();
    settle_and_check(lines, 7'h40);
    clear_irq();
  endtask

  // CTRL written alone while the core runs, and a write to the read-only ID
  task automatic run_config_writes();
    line_t lines[$];
    int numbers[$];
    logic [31:0] status;
    logic error;
    realtime settled;
    int ready_cycles;

    // ID write followed at once by STATUS reads. The write is ignored, so CFG_VALID stays 1.
    wait_configured();
    numbers.push_back(apb_queue(1'b1, REG_ID, 32'h0));
    for (int n = 0; n < 6; n++) begin
      numbers.push_back(apb_queue(1'b0, REG_STATUS, 32'h0));
    end
    foreach (numbers[i]) begin
      apb_wait(numbers[i], status, error);
      if (error) begin
        fail($sformatf("access %0d after the ID write ended with PSLVERR", i));
      end else if (i > 0 && (status & 32'h6) != 32'h4) begin
        fail($sformatf("STATUS read %0d after a write to the read-only ID shows %h, CFG_VALID fell", i, status));
      end
    end

    // ENABLE cleared in mid-traffic
    queue_traffic(800, lines);
    core_cycles(300);
    apb_write(REG_CTRL, 32'h0);

    // Updates may still be taken until CFG_VALID rises, at the latest 12 pclk periods plus 16
    // core cycles after the write
    settled = apb_last_time + 12.0 * pclk_period_ns + 16.0 * core_period;
    if (settled > $realtime) begin
      #(settled - $realtime);
    end
    ready_cycles = 0;
    repeat (200) begin
      @(posedge clk_out);
      if (upd_ready) begin
        ready_cycles++;
      end
    end
    if (ready_cycles > 0) begin
      fail($sformatf("upd_ready high in %0d of 200 core cycles once CFG_VALID was due after CTRL.ENABLE was cleared",
                     ready_cycles));
    end
    if (update_queue.size() == 0) begin
      fail("the update stream ran out while CTRL.ENABLE was 0");
    end

    // ENABLE set again takes the rest of the stream
    apb_write(REG_CTRL, 32'h2);
    wait_configured();
    drain();
    check_all('0);
  endtask
