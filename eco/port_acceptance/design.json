{
  "top": "ddu",
  "files": [
    "build/eco3/src/rtl/ddu_pkg.sv",
    "build/eco3/src/rtl/ddu.sv",
    "build/eco3/src/rtl/ddu_bank_arb.sv",
    "build/eco3/src/rtl/ddu_clock_gate.sv",
    "build/eco3/src/rtl/ddu_ctl_axil.sv",
    "build/eco3/src/rtl/ddu_ctl_regs.sv",
    "build/eco3/src/rtl/ddu_expand.sv",
    "build/eco3/src/rtl/ddu_fetch.sv",
    "build/eco3/src/rtl/ddu_gated_register.sv",
    "build/eco3/src/rtl/ddu_lane.sv",
    "build/eco3/src/rtl/ddu_lane_array.sv",
    "build/eco3/src/rtl/ddu_lookup.sv",
    "build/eco3/src/rtl/ddu_meta_cache.sv",
    "build/eco3/src/rtl/ddu_req_queue.sv",
    "build/eco3/src/rtl/ddu_return.sv",
    "build/eco3/src/rtl/ddu_sram_meta.sv",
    "build/eco3/src/rtl/ddu_sram_stage.sv",
    "build/eco3/src/rtl/ddu_stage_tags.sv",
    "build/eco3/src/rtl/ddu_staging.sv",
    "build/eco3/src/rtl/ddu_tracker.sv",
    "build/eco3/src/rtl/ddu_unpack.sv",
    "build/eco3/src/rtl/ddu_writeback.sv",
    "build/eco3/src/rtl/ddu_xbar_half.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ddu_tb",
    "files": [
      "build/eco3/src/tb/ddu_ref_pkg.sv",
      "build/eco3/src/tb/ddu_port_checks.sv",
      "build/eco3/src/tb/ddu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=uncontended,slot_replacement_order,track_replacement_order,line_staged_beside_miss,arb_clear_in_stream",
      "+test=o1_same_tile,meta_fill_wait,cache_fill_pace",
      "+test=o2_write_held,m2_line_read_held,line_reads_held",
      "+test=o4_epoch_withheld,e1_pending_full,disable_planes",
      "+test=l1_epoch_jump,disable_cleared",
      "+test=l3_reset_in_writeback,track_reserve_pairs",
      "+test=l4_reset_returns,r5_two_resets,reset_in_traffic,arb_stray_return,stray_return_tags,stray_return_repeated",
      "+test=l5_epoch_after_reset,l5_ctl_reset,r6_axi_in_reset,pending_after_reset,disable_after_reset,ctl_axi_reset_outputs,cache_reset_pulse,cache_reset_held_pair,axi_ready_in_reset",
      "+test=r3_enable_after_reset,control,credit_order,r1_invalidate_drain,m1_invalidate_held_fill,e1_pending_invalidate,disable_open_entries,ctl_enable_early,line_invalidate_groups",
      "+test=format,e2_pending_every_register,disable_register",
      "+test=random,stray_return_random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco3/src/tb/ddu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ddu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_staging_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
