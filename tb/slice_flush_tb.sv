// Flush and full tracker of one slice, driven and checked at the slice's own ports
//
// Two lines of set 255 are installed, then each is made dirty alone and flushed, so that one of the
// two flushes ends with a dirty line in the last walk operation. Slow write acknowledgements keep its
// write-back open after the walk. The specification's slice Flush rules are checked at the ports:
// upd_ready stays low and sts_idle stays 0 until the flush has ended, and the flush ends only once
// every write-back is acknowledged. Then misses and held updates arrive at the full rate that
// upd_ready allows, with the fills held back, so that every tracker entry and every held slot is
// taken, and every chunk's net count is checked.
`timescale 1ns/1ps

module slice_flush_tb;

  localparam logic [3:0] OPCODE_MAP = 4'h1;
  localparam int FILL_LATENCY = 20;
  localparam int WRITE_LATENCY = 200;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int UPD_LAG = 4;

  // Registered outputs may rise in either order when a flush ends
  localparam int READY_LEAD = 2;

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("core period %0.3f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Slice ports
  logic         upd_valid = 1'b0;
  logic [79:0]  upd_data = '0;
  logic         upd_ready;
  logic [1:0]   dlt_valid;
  logic [95:0]  dlt_data;
  logic         dlt_urgent;
  logic         fill_req_valid;
  logic [37:0]  fill_req_line;
  logic         fill_req_buffer;
  logic         fill_rsp_valid = 1'b0;
  logic         fill_rsp_buffer = 1'b0;
  logic         wb_req_valid;
  logic [37:0]  wb_req_line;
  logic         wb_req_buffer;
  logic [255:0] wb_req_data;
  logic         wb_rsp_valid = 1'b0;
  logic         wb_rsp_buffer = 1'b0;
  logic         fill_rsp_error = 1'b0;
  logic         cfg_flush = 1'b0;
  logic [2:0]   cfg_inject = 3'b0;
  logic [7:0]   sts_event;
  logic         sts_log_valid;
  logic [2:0]   sts_log_code;
  logic [39:0]  sts_log_address;
  logic         sts_idle;
  logic [3:0]   scan_out;

  l2p_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'b0),
    .scan_out        (scan_out),
    .upd_valid       (upd_valid),
    .upd_data        (upd_data),
    .upd_ready       (upd_ready),
    .dlt_valid       (dlt_valid),
    .dlt_data        (dlt_data),
    .dlt_ready       (2'b11),
    .dlt_urgent      (dlt_urgent),
    .fill_req_valid  (fill_req_valid),
    .fill_req_ready  (1'b1),
    .fill_req_line   (fill_req_line),
    .fill_req_buffer (fill_req_buffer),
    .fill_rsp_valid  (fill_rsp_valid),
    .fill_rsp_buffer (fill_rsp_buffer),
    .fill_rsp_data   (256'b0),
    .fill_rsp_error  (fill_rsp_error),
    .wb_req_valid    (wb_req_valid),
    .wb_req_ready    (1'b1),
    .wb_req_line     (wb_req_line),
    .wb_req_buffer   (wb_req_buffer),
    .wb_req_data     (wb_req_data),
    .wb_rsp_valid    (wb_rsp_valid),
    .wb_rsp_buffer   (wb_rsp_buffer),
    .wb_rsp_error    (1'b0),
    .cfg_valid       (1'b1),
    .cfg_hold_cycles (16'd0),
    .cfg_high_water  (6'd40),
    .cfg_retry_limit (4'd0),
    .cfg_flush       (cfg_flush),
    .cfg_inject      (cfg_inject),
    .sts_event       (sts_event),
    .sts_log_valid   (sts_log_valid),
    .sts_log_code    (sts_log_code),
    .sts_log_address (sts_log_address),
    .sts_idle        (sts_idle)
  );

  longint cycle = 0;
  int     failures = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    failures++;
  endfunction

  // DRAM side: fills return zero lines (unmapped entries), write-backs are acknowledged late. While
  // fills_held is set no fill returns, and a line in held_lines waits until it is taken out.
  longint      fill_due [2];
  logic        fill_pending [2] = '{1'b0, 1'b0};
  logic [37:0] fill_line [2];
  bit          fills_held = 1'b0;
  bit          held_lines [logic [37:0]];
  longint write_due [$];
  logic   write_buffer [$];
  int     writes_requested = 0;
  int     writes_acknowledged = 0;

  always @(posedge clk) begin
    if (fill_req_valid) begin
      fill_pending[fill_req_buffer] <= 1'b1;
      fill_due[fill_req_buffer] <= cycle + FILL_LATENCY;
      fill_line[fill_req_buffer] <= fill_req_line;
    end
    if (wb_req_valid) begin
      write_due.push_back(cycle + WRITE_LATENCY);
      write_buffer.push_back(wb_req_buffer);
      writes_requested++;
    end
  end

  always @(negedge clk) begin
    bit sent;
    sent = fill_rsp_valid;
    fill_rsp_valid <= 1'b0;
    wb_rsp_valid <= 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (fill_pending[b] && cycle >= fill_due[b] && !fills_held && !held_lines.exists(fill_line[b]) && !sent) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_buffer <= 1'(b);
        fill_pending[b] <= 1'b0;
        sent = 1'b1;
      end
    end
    if (write_due.size() > 0 && cycle >= write_due[0]) begin
      wb_rsp_valid <= 1'b1;
      wb_rsp_buffer <= write_buffer[0];
      void'(write_due.pop_front());
      void'(write_buffer.pop_front());
      writes_acknowledged++;
    end
  end

  // Update source
  // A push goes out in every cycle that follows a cycle with upd_ready high by at most UPD_LAG
  // cycles, which is the most the slice promises to take.
  logic [79:0]        pushes [$];
  logic [UPD_LAG-1:0] ready_window = '0;

  always @(negedge clk) begin
    if (pushes.size() > 0 && |ready_window) begin
      upd_valid <= 1'b1;
      upd_data <= pushes.pop_front();
    end else begin
      upd_valid <= 1'b0;
    end
    ready_window <= {ready_window[UPD_LAG-2:0], upd_ready};
  end

  // Net counts: each update adds one to its chunk and takes one from the chunk it replaces
  logic [35:0] map [logic [39:0]];
  int          expected [logic [35:0]];
  int          received [logic [35:0]];

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rst_n && dlt_valid[lane]) begin
        logic [35:0] chunk;
        chunk = dlt_data[48*lane +: 36];
        received[chunk] = (received.exists(chunk) ? received[chunk] : 0) + int'($signed(dlt_data[48*lane + 36 +: 12]));
      end
    end
  end

  function automatic void add_update(input logic [39:0] lba, input logic [35:0] chunk);
    if (map.exists(lba)) begin
      expected[map[lba]] = (expected.exists(map[lba]) ? expected[map[lba]] : 0) - 1;
    end
    map[lba] = chunk;
    expected[chunk] = (expected.exists(chunk) ? expected[chunk] : 0) + 1;
    pushes.push_back({OPCODE_MAP, chunk, lba});
  endfunction

  function automatic void check_counts(input string what);
    int mismatches;
    mismatches = 0;
    foreach (expected[chunk]) begin
      if ((received.exists(chunk) ? received[chunk] : 0) != expected[chunk]) begin
        mismatches++;
      end
    end
    foreach (received[chunk]) begin
      if (!expected.exists(chunk) && received[chunk] != 0) begin
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d chunks with a wrong net count", what, mismatches));
    end
  endfunction

  // Flush watch: from the fall of sts_idle after cfg_flush until it rises again
  logic flush_open = 1'b0;
  logic busy_seen = 1'b0;
  int   ready_cycles;

  always @(posedge clk) begin
    if (cfg_flush) begin
      flush_open <= 1'b1;
      busy_seen <= 1'b0;
      ready_cycles = 0;
    end else if (flush_open && !busy_seen) begin
      if (!sts_idle) begin
        busy_seen <= 1'b1;
      end
    end else if (flush_open) begin
      if (upd_ready) begin
        ready_cycles++;
      end
      if (sts_idle) begin
        flush_open <= 1'b0;
        if (ready_cycles > READY_LEAD) begin
          fail($sformatf("upd_ready was 1 in %0d cycles of the flush", ready_cycles));
        end
        if (writes_acknowledged != writes_requested) begin
          fail($sformatf("the flush ended with %0d write-backs not acknowledged",
                         writes_requested - writes_acknowledged));
        end
      end
    end
  end

  // Stimulus
  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pushed();
    while (pushes.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic push(input logic [27:0] tag, input logic [35:0] chunk);
    add_update({tag, 8'd255, 4'd0}, chunk);
    wait_pushed();
    cycles(10);
  endtask

  task automatic wait_idle(input string what);
    int waited;
    waited = 0;
    cycles(4);
    while (!sts_idle) begin
      @(posedge clk);
      waited++;
      if (waited > WATCHDOG_CYCLES) begin
        fail($sformatf("sts_idle did not rise: %s", what));
        break;
      end
    end
  endtask

  // The walk counter rests at its end from the walk's last operation until the flush is idle again,
  // so a walk enable that stayed high into the send phase would launch nothing.
  task automatic flush(input string what, input int writes_expected);
    int writes_before;
    writes_before = writes_requested;
    @(negedge clk);
    cfg_flush = 1'b1;
    @(negedge clk);
    cfg_flush = 1'b0;
    wait_idle(what);
    cycles(WRITE_LATENCY + 20);
    if (writes_requested - writes_before != writes_expected) begin
      fail($sformatf("%s wrote back %0d lines, expected %0d", what, writes_requested - writes_before,
                     writes_expected));
    end
  endtask

  // Misses to twelve new lines, one set each, while no fill returns. From an empty tracker the
  // promise lets eight of them in before the port closes, so every entry is taken, the last one
  // with entries 0 to 6 busy. The eighth line's fill returns last and stores its tag word with a
  // double error, so its held update finds the set invalid and misses again, and the entry must
  // fill the line once more. A wrong free entry, a late count of the pipeline's claims or an entry
  // released too early shows as a lost update or an idle that never comes.
  task automatic full_tracker();
    logic [37:0] last_line;
    fills_held = 1'b1;
    for (int n = 0; n < 12; n++) begin
      add_update({28'h0000100 + 28'(n), 8'(1 + n), 4'd0}, 36'h000001000 + 36'(n));
    end
    cycles(200);
    if (pushes.size() != 4) begin
      fail($sformatf("%0d of 12 misses were taken with every fill held, the tracker takes 8",
                     12 - pushes.size()));
    end
    last_line = {28'h0000107, 8'd8, 2'b00};
    held_lines[last_line] = 1'b1;
    fills_held = 1'b0;
    wait_pushed();
    cycles(400);
    @(negedge clk);
    cfg_inject = 3'b110;
    @(negedge clk);
    cfg_inject = 3'b000;
    held_lines.delete(last_line);
    wait_idle("twelve misses after the fills return");
    check_counts("twelve misses");
  endtask

  // Two lines of set 20 with their fills held, and updates to both at the full rate. Ten are taken
  // first, and once the pipeline is empty the promise lets six more in, so the last of the sixteen
  // held slots is taken. Each LBA of the two lines gets two of them, which must replay in order.
  // Twelve updates to a third line wait behind them.
  task automatic full_slots();
    fills_held = 1'b1;
    for (int n = 0; n < 28; n++) begin
      if (n < 16) begin
        add_update({28'h0000200 + 28'(n % 2), 8'd20, 2'b00, 2'(n / 2)}, 36'h000002000 + 36'(n));
      end else begin
        add_update({28'h0000202, 8'd21, 2'b00, 2'(n)}, 36'h000002000 + 36'(n));
      end
      if (n == 9) begin
        wait_pushed();
        cycles(40);
      end
    end
    cycles(200);
    if (pushes.size() != 12) begin
      fail($sformatf("%0d of 28 updates were taken behind two held fills, the held slots take 16",
                     28 - pushes.size()));
    end
    fills_held = 1'b0;
    wait_pushed();
    wait_idle("held updates after the fills return");
    check_counts("held updates");
  endtask

  initial begin
    cycles(10);
    @(negedge clk);
    rst_n = 1'b1;
    cycles(20);

    // Both ways of set 255, then each line dirty alone
    push(28'h0000001, 36'h000000101);
    push(28'h0000002, 36'h000000102);
    wait_idle("two fills");
    flush("first flush", 2);
    push(28'h0000001, 36'h000000201);
    wait_idle("a hit on the first line");
    flush("flush of the first line", 1);
    push(28'h0000002, 36'h000000202);
    wait_idle("a hit on the second line");
    flush("flush of the second line", 1);

    full_tracker();
    full_slots();

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 10);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
