{
  "top": "l2p_slice",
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
    "rtl/slice/l2p_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mehsana_l2p_tb",
    "files": [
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
      "rtl/spine/mehsana_l2p.sv",
      "tb/l2p_ref_model.sv",
      "tb/mehsana_l2p_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +ref_period_ns=10",
      "+test=same_lba,short_hold,last_walk +ref_period_ns=10",
      "+test=miss_fill +ref_period_ns=10",
      "+test=full_tables,lane_turns,ladder +ref_period_ns=10",
      "+test=ecc_errors +ref_period_ns=10",
      "+test=axi_errors,lost_pair,held_replay +ref_period_ns=10",
      "+test=reset_core +ref_period_ns=10",
      "+test=reset_apb,reset_rate +ref_period_ns=10",
      "+test=reset_ref +ref_period_ns=10",
      "+test=reset_min +ref_period_ns=10",
      "+test=pll_program,leftover_rate +ref_period_ns=10",
      "+test=flush_writeback,delta_order,hot_chunk,one_slice_rate,pll_retune +ref_period_ns=10"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/l2p_ref_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/l2p_slice_func.sdc"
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