// Map slice of Mehsana-L2P.
// Updates enter the read-modify-write pipeline, which swaps the map entry in the two-way map cache and
// hands the delta pair to the coalescer, or to the delta queue while the coalescer has no room. Misses go
// to the tracker, which holds later updates to the same line while the line buffers fetch it, and replays
// them after the fill is installed. A flush finishes the updates already taken, walks every set to write
// back its dirty lines, and empties the queue and the coalescer.
module l2p_slice
  import l2p_pkg::*;
#(
  // The default is the package value that the top's register file also uses
  // verilator lint_off VARHIDDEN
  parameter int COALESCE_DEPTH = l2p_pkg::COALESCE_DEPTH
  // verilator lint_on VARHIDDEN
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]            scan_out,

  input  logic                  upd_valid,
  input  logic [UPD_W-1:0]      upd_data,
  output logic                  upd_ready,

  output logic [1:0]            dlt_valid,
  output logic [2*DELTA_W-1:0]  dlt_data,
  input  logic [1:0]            dlt_ready,
  output logic                  dlt_urgent,

  output logic                  fill_req_valid,
  input  logic                  fill_req_ready,
  output logic [LINE_W-1:0]     fill_req_line,
  output logic                  fill_req_buffer,
  input  logic                  fill_rsp_valid,
  input  logic                  fill_rsp_buffer,
  input  logic [LINE_BITS-1:0]  fill_rsp_data,
  input  logic                  fill_rsp_error,

  output logic                  wb_req_valid,
  input  logic                  wb_req_ready,
  output logic [LINE_W-1:0]     wb_req_line,
  output logic                  wb_req_buffer,
  output logic [LINE_BITS-1:0]  wb_req_data,
  input  logic                  wb_rsp_valid,
  input  logic                  wb_rsp_buffer,
  input  logic                  wb_rsp_error,

  input  logic                  cfg_valid,
  input  logic [15:0]           cfg_hold_cycles,
  input  logic [5:0]            cfg_high_water,
  input  logic [3:0]            cfg_retry_limit,
  input  logic                  cfg_flush,
  input  logic [2:0]            cfg_inject,

  output logic [7:0]            sts_event,
  output logic                  sts_log_valid,
  output logic [2:0]            sts_log_code,
  output logic [LBA_W-1:0]      sts_log_address,
  output logic                  sts_idle
);

  // Chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Reset registered once, then used synchronously
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Flush
  // The spine sends no update after cfg_flush. The walk waits until every update taken has completed, and
  // the coalescer closes every entry while the flush lasts. The flush ends once the last walked line is
  // acknowledged or has failed for good and the last delta has left.
  typedef enum logic [1:0] {
    FLUSH_IDLE  = 2'd0,
    FLUSH_DRAIN = 2'd1,
    FLUSH_WALK  = 2'd2,
    FLUSH_SEND  = 2'd3
  } flush_phase_t;

  flush_phase_t flush_phase;
  logic         flushing;
  logic         pipeline_busy;
  logic         tracker_empty;
  logic         buffers_idle;
  logic         coalescer_empty;
  logic         queue_empty;
  logic         walk_enable;
  logic         walk_done;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_phase <= FLUSH_IDLE;
    end else begin
      case (flush_phase)
        FLUSH_IDLE: begin
          if (cfg_flush) begin
            flush_phase <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (!pipeline_busy && tracker_empty) begin
            flush_phase <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (walk_done && !pipeline_busy) begin
            flush_phase <= FLUSH_SEND;
          end
        end
        default: begin
          if (queue_empty && coalescer_empty && buffers_idle) begin
            flush_phase <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flushing = flush_phase != FLUSH_IDLE;
  assign walk_enable = flush_phase == FLUSH_WALK;

  // Map cache
  logic                      tag_enable;
  logic                      tag_write;
  logic [SET_W-1:0]          tag_set;
  logic [WORD_W-1:0]         tag_write_word;
  logic [WORD_W-1:0]         tag_read_word;
  logic [7:0]                entry_enable;
  logic [7:0]                entry_write;
  logic [SET_W-1:0]          entry_set;
  logic [7:0][WORD_W-1:0]    entry_write_word;
  logic [7:0][WORD_W-1:0]    entry_read_word;
  logic [SET_W-1:0]          state_read_set;
  logic [SET_W-1:0]          state_read_next_set;
  logic [1:0]                state_valid;
  logic [1:0]                state_dirty;
  logic                      state_lru;
  logic                      state_write;
  logic [SET_W-1:0]          state_write_set;
  logic [1:0]                valid_write;
  logic [1:0]                valid_value;
  logic [1:0]                dirty_write;
  logic [1:0]                dirty_value;
  logic                      lru_write;
  logic                      lru_value;

  slice_map_cache u_map_cache (
    .clk              (clk),
    .rst_n            (reset_n),
    .tag_enable       (tag_enable),
    .tag_write        (tag_write),
    .tag_set          (tag_set),
    .tag_write_word   (tag_write_word),
    .tag_read_word    (tag_read_word),
    .entry_enable     (entry_enable),
    .entry_write      (entry_write),
    .entry_set        (entry_set),
    .entry_write_word (entry_write_word),
    .entry_read_word  (entry_read_word),
    .state_read_set   (state_read_set),
    .state_read_next_set (state_read_next_set),
    .state_valid      (state_valid),
    .state_dirty      (state_dirty),
    .state_lru        (state_lru),
    .state_write      (state_write),
    .state_write_set  (state_write_set),
    .valid_write      (valid_write),
    .valid_value      (valid_value),
    .dirty_write      (dirty_write),
    .dirty_value      (dirty_value),
    .lru_write        (lru_write),
    .lru_value        (lru_value)
  );

  // Pipeline
  logic                      slot_free;
  logic                      replay_room;
  logic                      want_slots;
  logic [LINE_W-1:0]         lookup_line;
  logic [7:0]                lookup_match;
  logic [7:0]                entry_live;
  logic [2:0]                free_entry;
  logic [3:0]                entries_free;
  logic [4:0]                slots_used;
  logic [SET_W-1:0]          reserve_set;
  logic [1:0]                reserved_ways;
  logic                      reserve_set_busy;
  logic                      replay_valid;
  logic [3:0]                replay_slot;
  logic [2:0]                replay_entry;
  logic [LBA_W-1:0]          replay_lba;
  logic [CHUNK_W-1:0]        replay_chunk;
  logic                      replay_unmap;
  logic                      replay_launch;
  logic                      install_valid;
  logic [2:0]                install_entry;
  logic [LINE_W-1:0]         install_line;
  logic                      install_way;
  logic                      install_buffer;
  logic                      install_read;
  logic                      install_write;
  logic [2:0]                install_write_entry;
  logic                      way_release;
  logic [2:0]                way_release_entry;
  logic                      alloc_valid;
  logic [LINE_W-1:0]         alloc_line;
  logic                      alloc_has_way;
  logic                      alloc_way;
  logic                      append_valid;
  logic [2:0]                append_entry;
  logic [LBA_W-1:0]          append_lba;
  logic [CHUNK_W-1:0]        append_chunk;
  logic                      append_unmap;
  logic                      replay_hit;
  logic [3:0]                replay_hit_slot;
  logic                      replay_miss;
  logic [3:0]                replay_miss_slot;
  logic [2:0]                replay_miss_entry;
  logic                      wb_free;
  logic                      wb_free_both;
  logic                      wb_claim;
  logic [LINE_W-1:0]         wb_claim_line;
  logic                      wb_claim_kept;
  logic                      wb_claim_way;
  logic                      wb_claim_buffer;
  logic                      victim_valid;
  logic                      victim_buffer;
  logic [LINE_BITS-1:0]      victim_data;
  logic                      line_drop_valid;
  logic [SET_W-1:0]          line_drop_set;
  logic                      line_drop_way;
  logic                      line_drop_done;
  logic [1:0][LINE_BITS-1:0] fill_data;
  logic                      fill_release;
  logic                      fill_release_buffer;
  logic [1:0]                next_delta_valid;
  logic [1:0][CHUNK_W-1:0]   next_delta_chunk;
  logic [1:0]                delta_valid;
  logic [1:0][CHUNK_W-1:0]   delta_chunk;
  logic                      event_hit;
  logic                      event_miss;
  logic                      event_entry_corrected;
  logic                      event_entry_uncorrectable;
  logic                      event_tag_corrected;
  logic                      event_tag_uncorrectable;
  logic [1:0]                dirty_dropped;
  logic                      record_valid;
  logic                      record_tag;
  logic [LBA_W-1:0]          record_address;
  logic [2:0]                entry_demand;
  logic [2:0]                slot_demand;
  logic [2:0]                pair_demand;

  slice_rmw_pipeline u_pipeline (
    .clk                       (clk),
    .rst_n                     (reset_n),
    .upd_valid                 (upd_valid),
    .upd_data                  (upd_data),
    .slot_free                 (slot_free),
    .replay_room               (replay_room),
    .upd_ready                 (upd_ready),
    .want_slots                (want_slots),
    .cfg_inject                (cfg_inject),
    .walk_enable               (walk_enable),
    .walk_done                 (walk_done),
    .tag_enable                (tag_enable),
    .tag_write                 (tag_write),
    .tag_set                   (tag_set),
    .tag_write_word            (tag_write_word),
    .tag_read_word             (tag_read_word),
    .entry_enable              (entry_enable),
    .entry_write               (entry_write),
    .entry_set                 (entry_set),
    .entry_write_word          (entry_write_word),
    .entry_read_word           (entry_read_word),
    .state_read_set            (state_read_set),
    .state_read_next_set       (state_read_next_set),
    .state_valid               (state_valid),
    .state_dirty               (state_dirty),
    .state_lru                 (state_lru),
    .state_write               (state_write),
    .state_write_set           (state_write_set),
    .valid_write               (valid_write),
    .valid_value               (valid_value),
    .dirty_write               (dirty_write),
    .dirty_value               (dirty_value),
    .lru_write                 (lru_write),
    .lru_value                 (lru_value),
    .lookup_line               (lookup_line),
    .lookup_match              (lookup_match),
    .entry_live                (entry_live),
    .free_entry                (free_entry),
    .reserve_set               (reserve_set),
    .reserved_ways             (reserved_ways),
    .reserve_set_busy          (reserve_set_busy),
    .replay_valid              (replay_valid),
    .replay_slot               (replay_slot),
    .replay_entry              (replay_entry),
    .replay_lba                (replay_lba),
    .replay_chunk              (replay_chunk),
    .replay_unmap              (replay_unmap),
    .replay_launch              (replay_launch),
    .install_valid             (install_valid),
    .install_entry             (install_entry),
    .install_line              (install_line),
    .install_way               (install_way),
    .install_buffer            (install_buffer),
    .install_read              (install_read),
    .install_write             (install_write),
    .install_write_entry       (install_write_entry),
    .way_release               (way_release),
    .way_release_entry         (way_release_entry),
    .alloc_valid               (alloc_valid),
    .alloc_line                (alloc_line),
    .alloc_has_way             (alloc_has_way),
    .alloc_way                 (alloc_way),
    .append_valid              (append_valid),
    .append_entry              (append_entry),
    .append_lba                (append_lba),
    .append_chunk              (append_chunk),
    .append_unmap              (append_unmap),
    .replay_hit                (replay_hit),
    .replay_hit_slot           (replay_hit_slot),
    .replay_miss               (replay_miss),
    .replay_miss_slot          (replay_miss_slot),
    .replay_miss_entry         (replay_miss_entry),
    .wb_free                   (wb_free),
    .wb_free_both              (wb_free_both),
    .wb_claim                  (wb_claim),
    .wb_claim_line             (wb_claim_line),
    .wb_claim_kept             (wb_claim_kept),
    .wb_claim_way              (wb_claim_way),
    .wb_claim_buffer           (wb_claim_buffer),
    .victim_valid              (victim_valid),
    .victim_buffer             (victim_buffer),
    .victim_data               (victim_data),
    .line_drop_valid           (line_drop_valid),
    .line_drop_set             (line_drop_set),
    .line_drop_way             (line_drop_way),
    .line_drop_done            (line_drop_done),
    .fill_data                 (fill_data),
    .fill_release              (fill_release),
    .fill_release_buffer       (fill_release_buffer),
    .next_delta_valid          (next_delta_valid),
    .next_delta_chunk          (next_delta_chunk),
    .delta_valid               (delta_valid),
    .delta_chunk               (delta_chunk),
    .event_hit                 (event_hit),
    .event_miss                (event_miss),
    .event_entry_corrected     (event_entry_corrected),
    .event_entry_uncorrectable (event_entry_uncorrectable),
    .event_tag_corrected       (event_tag_corrected),
    .event_tag_uncorrectable   (event_tag_uncorrectable),
    .dirty_dropped             (dirty_dropped),
    .record_valid              (record_valid),
    .record_tag                (record_tag),
    .record_address            (record_address),
    .entry_demand              (entry_demand),
    .slot_demand               (slot_demand),
    .pair_demand               (pair_demand),
    .busy                      (pipeline_busy)
  );

  // Tracker
  logic                      fill_start_valid;
  logic [2:0]                fill_start_entry;
  logic [LINE_W-1:0]         fill_start_line;
  logic                      fill_start_ready;
  logic                      fill_start_buffer;
  logic [1:0]                wb_busy;
  logic [1:0][LINE_W-1:0]    wb_busy_line;
  logic                      fill_done;
  logic [2:0]                fill_done_entry;
  logic                      fill_failed;
  logic [2:0]                fill_failed_entry;
  logic                      wb_failed;
  logic [LINE_W-1:0]         wb_failed_line;
  logic                      drop_valid;
  logic [LBA_W-1:0]          drop_lba;
  logic                      drop_ready;

  slice_tracker u_tracker (
    .clk               (clk),
    .rst_n             (reset_n),
    .test_mode         (test_mode),
    .lookup_line       (lookup_line),
    .lookup_match      (lookup_match),
    .entry_live        (entry_live),
    .free_entry        (free_entry),
    .entries_free      (entries_free),
    .slots_used        (slots_used),
    .reserve_set       (reserve_set),
    .reserve_set_busy  (reserve_set_busy),
    .reserved_ways     (reserved_ways),
    .alloc_valid       (alloc_valid),
    .alloc_line        (alloc_line),
    .alloc_has_way     (alloc_has_way),
    .alloc_way         (alloc_way),
    .append_valid      (append_valid),
    .append_entry      (append_entry),
    .append_lba        (append_lba),
    .append_chunk      (append_chunk),
    .append_unmap      (append_unmap),
    .replay_hit        (replay_hit),
    .replay_hit_slot   (replay_hit_slot),
    .replay_miss       (replay_miss),
    .replay_miss_slot  (replay_miss_slot),
    .replay_miss_entry (replay_miss_entry),
    .replay_valid      (replay_valid),
    .replay_slot       (replay_slot),
    .replay_entry      (replay_entry),
    .replay_lba        (replay_lba),
    .replay_chunk      (replay_chunk),
    .replay_unmap      (replay_unmap),
    .replay_launch      (replay_launch),
    .install_valid     (install_valid),
    .install_entry     (install_entry),
    .install_line      (install_line),
    .install_way       (install_way),
    .install_buffer    (install_buffer),
    .install_read      (install_read),
    .install_write     (install_write),
    .install_write_entry (install_write_entry),
    .way_release       (way_release),
    .way_release_entry (way_release_entry),
    .fill_start_valid  (fill_start_valid),
    .fill_start_entry  (fill_start_entry),
    .fill_start_line   (fill_start_line),
    .fill_start_ready  (fill_start_ready),
    .fill_start_buffer (fill_start_buffer),
    .wb_busy           (wb_busy),
    .wb_busy_line      (wb_busy_line),
    .fill_done         (fill_done),
    .fill_done_entry   (fill_done_entry),
    .fill_failed       (fill_failed),
    .fill_failed_entry (fill_failed_entry),
    .wb_failed         (wb_failed),
    .wb_failed_line    (wb_failed_line),
    .drop_valid        (drop_valid),
    .drop_lba          (drop_lba),
    .drop_ready        (drop_ready),
    .empty             (tracker_empty)
  );

  // Line buffers
  logic                      fail_log_valid;
  logic [2:0]                fail_log_code;
  logic [LINE_W-1:0]         fail_log_line;
  logic                      fail_log_ready;

  slice_line_buffers u_line_buffers (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_mode           (test_mode),
    .cfg_retry_limit     (cfg_retry_limit),
    .fill_start_valid    (fill_start_valid),
    .fill_start_entry    (fill_start_entry),
    .fill_start_line     (fill_start_line),
    .fill_start_ready    (fill_start_ready),
    .fill_start_buffer   (fill_start_buffer),
    .fill_req_valid      (fill_req_valid),
    .fill_req_ready      (fill_req_ready),
    .fill_req_line       (fill_req_line),
    .fill_req_buffer     (fill_req_buffer),
    .fill_rsp_valid      (fill_rsp_valid),
    .fill_rsp_buffer     (fill_rsp_buffer),
    .fill_rsp_data       (fill_rsp_data),
    .fill_rsp_error      (fill_rsp_error),
    .fill_done           (fill_done),
    .fill_done_entry     (fill_done_entry),
    .fill_failed         (fill_failed),
    .fill_failed_entry   (fill_failed_entry),
    .fill_data           (fill_data),
    .fill_release        (fill_release),
    .fill_release_buffer (fill_release_buffer),
    .wb_free             (wb_free),
    .wb_free_both        (wb_free_both),
    .wb_claim            (wb_claim),
    .wb_claim_line       (wb_claim_line),
    .wb_claim_kept       (wb_claim_kept),
    .wb_claim_way        (wb_claim_way),
    .wb_claim_buffer     (wb_claim_buffer),
    .victim_valid        (victim_valid),
    .victim_buffer       (victim_buffer),
    .victim_data         (victim_data),
    .wb_busy             (wb_busy),
    .wb_busy_line        (wb_busy_line),
    .wb_failed           (wb_failed),
    .wb_failed_line      (wb_failed_line),
    .line_drop_valid     (line_drop_valid),
    .line_drop_set       (line_drop_set),
    .line_drop_way       (line_drop_way),
    .line_drop_done      (line_drop_done),
    .wb_req_valid        (wb_req_valid),
    .wb_req_ready        (wb_req_ready),
    .wb_req_line         (wb_req_line),
    .wb_req_buffer       (wb_req_buffer),
    .wb_req_data         (wb_req_data),
    .wb_rsp_valid        (wb_rsp_valid),
    .wb_rsp_buffer       (wb_rsp_buffer),
    .wb_rsp_error        (wb_rsp_error),
    .fail_log_valid      (fail_log_valid),
    .fail_log_code       (fail_log_code),
    .fail_log_line       (fail_log_line),
    .fail_log_ready      (fail_log_ready),
    .idle                (buffers_idle)
  );

  // Delta queue
  logic [1:0]              probe_valid;
  logic [1:0][CHUNK_W-1:0] probe_chunk;
  logic                    admitted;
  logic [3:0]              queue_used;

  slice_delta_queue u_delta_queue (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .next_valid  (next_delta_valid),
    .next_chunk  (next_delta_chunk),
    .pair_valid  (delta_valid),
    .pair_chunk  (delta_chunk),
    .probe_valid (probe_valid),
    .probe_chunk (probe_chunk),
    .admitted    (admitted),
    .used        (queue_used),
    .empty       (queue_empty)
  );

  // Coalescer
  slice_coalescer #(
    .DEPTH (COALESCE_DEPTH)
  ) u_coalescer (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .delta_valid     (probe_valid),
    .delta_chunk     (probe_chunk),
    .admitted        (admitted),
    .dlt_valid       (dlt_valid),
    .dlt_data        (dlt_data),
    .dlt_ready       (dlt_ready),
    .dlt_urgent      (dlt_urgent),
    .cfg_hold_cycles (cfg_hold_cycles),
    .cfg_high_water  (cfg_high_water),
    .flush           (flushing),
    .empty           (coalescer_empty)
  );

  // Admission; the port stays closed for the whole flush, and the walk uses the free slots
  slice_reservation u_reservation (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_valid      (cfg_valid),
    .want_slots     (want_slots || flushing),
    .pair_entering  (upd_valid || replay_launch),
    .entries_free   (entries_free),
    .slots_used     (slots_used),
    .queue_used     (queue_used),
    .entry_demand   (entry_demand),
    .slot_demand    (slot_demand),
    .pair_demand    (pair_demand),
    .upd_ready      (upd_ready),
    .slot_free      (slot_free),
    .replay_room    (replay_room)
  );

  // Status
  logic log_pending;

  slice_error_log u_error_log (
    .clk                       (clk),
    .rst_n                     (reset_n),
    .event_hit                 (event_hit),
    .event_miss                (event_miss),
    .event_entry_corrected     (event_entry_corrected),
    .event_entry_uncorrectable (event_entry_uncorrectable),
    .event_tag_corrected       (event_tag_corrected),
    .event_tag_uncorrectable   (event_tag_uncorrectable),
    .dirty_dropped             (dirty_dropped),
    .wb_failed                 (wb_failed),
    .record_valid              (record_valid),
    .record_tag                (record_tag),
    .record_address            (record_address),
    .fail_log_valid            (fail_log_valid),
    .fail_log_code             (fail_log_code),
    .fail_log_line             (fail_log_line),
    .fail_log_ready            (fail_log_ready),
    .drop_valid                (drop_valid),
    .drop_lba                  (drop_lba),
    .drop_ready                (drop_ready),
    .sts_event                 (sts_event),
    .sts_log_valid             (sts_log_valid),
    .sts_log_code              (sts_log_code),
    .sts_log_address           (sts_log_address),
    .pending                   (log_pending)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= !flushing && !pipeline_busy && tracker_empty && queue_empty && coalescer_empty && buffers_idle
               && !log_pending;
    end
  end

  // Checks start once the reset has been seen, since every flop is random before it
  // verilator lint_off PROCASSINIT
  logic reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_no_push_in_flush: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(upd_valid && flushing));

  a_port_closed_in_flush: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(flushing && $past(flushing) && upd_ready));

  a_busy_in_flush: assert property (@(posedge clk) disable iff (!reset_n || !reset_seen)
    !(flushing && $past(flushing) && sts_idle));

endmodule
