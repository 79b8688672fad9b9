{
  "top": "mehsana_l2p",
  "files": [
    "rtl/common/l2p_pkg.sv",
    "rtl/common/map_sram.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/reset_sync.sv",
    "rtl/slice/slice_coalescer.sv",
    "rtl/slice/slice_delta_queue.sv",
    "rtl/slice/slice_error_log.sv",
    "rtl/slice/slice_line_buffers.sv",
    "rtl/slice/slice_map_cache.sv",
    "rtl/slice/slice_reservation.sv",
    "rtl/slice/slice_rmw_pipeline.sv",
    "rtl/slice/slice_tracker.sv",
    "rtl/slice/l2p_slice.sv",
    "rtl/spine/spine_pkg.sv",
    "rtl/spine/spine_axi_pipeline.sv",
    "rtl/spine/spine_cdc_receive.sv",
    "rtl/spine/spine_cdc_send.sv",
    "rtl/spine/spine_core_registers.sv",
    "rtl/spine/spine_delta_merge.sv",
    "rtl/spine/spine_dispatch.sv",
    "rtl/spine/spine_pll_control.sv",
    "rtl/spine/spine_regfile.sv",
    "rtl/spine/spine_reset_control.sv",
    "rtl/spine/spine_skid_buffer.sv",
    "rtl/spine/spine_spill_arbiter.sv",
    "rtl/spine/mehsana_l2p.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mehsana_l2p_tb",
    "files": [
      "tb/l2p_ref_model.sv",
      "tb/mehsana_l2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=same_lba,short_hold,last_walk",
      "+test=miss_fill",
      "+test=full_tables,lane_turns,ladder",
      "+test=ecc_errors",
      "+test=axi_errors,lost_pair,held_replay,config_writes",
      "+test=reset_core",
      "+test=reset_apb,reset_rate,reset_apb_pll_load",
      "+test=reset_ref",
      "+test=reset_min",
      "+test=pll_program,leftover_rate,status_idle",
      "+test=flush_writeback,delta_order,hot_chunk,one_slice_rate,pll_retune"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/l2p_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "clk_pll",
    "l2p_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/mehsana_l2p_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}