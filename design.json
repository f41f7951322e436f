{
  "top": "otranto",
  "files": [
    "rtl/bch_core.sv",
    "rtl/bch_dec.sv",
    "rtl/burst_sched.sv",
    "rtl/carrier_det.sv",
    "rtl/chan_butterfly.sv",
    "rtl/chan_fft.sv",
    "rtl/clear_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/det_search.sv",
    "rtl/lane.sv",
    "rtl/lane_bus.sv",
    "rtl/lane_cic.sv",
    "rtl/lane_control.sv",
    "rtl/lane_loop.sv",
    "rtl/lane_mixer.sv",
    "rtl/lane_rotator.sv",
    "rtl/lane_sync.sv",
    "rtl/otranto.sv",
    "rtl/rec_out.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_crossing.sv",
    "rtl/ring_if.sv",
    "rtl/ring_node.sv",
    "rtl/ring_queue.sv",
    "rtl/ring_registers.sv",
    "rtl/sincos_table.sv",
    "rtl/smp_in.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.843,
      "target_ns": 7.843
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "otranto_tb",
    "files": [
      "tb/otranto_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=records",
      "+case=registers",
      "+case=resets",
      "+case=twiddle",
      "+case=late",
      "+case=workload",
      "+case=replay",
      "+case=bitsync",
      "+case=collide",
      "+case=status_flags",
      "+case=status_meet",
      "+case=hk_queue_full,reset_commit,disable_cut_frame,beacon_follows,beacon_lines,disable_cut_group,timeout_barred,beacon_beside"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/otranto_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/otranto_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_concurrent_bursts",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
