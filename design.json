{
  "top": "detector",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sram_sp_64x256.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/sync_reset.sv",
    "rtl/feeder/feeder.sv",
    "rtl/feeder/feeder_former.sv",
    "rtl/feeder/feeder_intake.sv",
    "rtl/feeder/feeder_lane.sv",
    "rtl/feeder/feeder_rate_check.sv",
    "rtl/feeder/feeder_scheduler.sv",
    "rtl/feeder/feeder_sequencer.sv",
    "rtl/feeder/feeder_tap_prep.sv",
    "rtl/feeder/feeder_write_queue.sv",
    "rtl/engine/apriori_buffer.sv",
    "rtl/engine/branch_reduce.sv",
    "rtl/engine/engine.sv",
    "rtl/engine/engine_lane.sv",
    "rtl/engine/extrinsic_sequencer.sv",
    "rtl/engine/lane_schedule.sv",
    "rtl/engine/llr_unit.sv",
    "rtl/engine/recursion_unit.sv",
    "rtl/engine/reversal_buffer.sv",
    "rtl/engine/span_timer.sv",
    "rtl/top/apr_due_tracker.sv",
    "rtl/top/apr_fanout.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/detector.sv",
    "rtl/top/ext_merge.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/saturating_counter.sv",
    "rtl/top/spine_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.741,
      "target_ns": 0.741
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
    "top": "detector_tb",
    "files": [
      "model/bcjr_model_pkg.sv",
      "tb/detector_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=2",
      "+test=apriori +seed=3",
      "+test=stop +seed=4",
      "+test=reset +seed=5",
      "+test=taps +seed=6",
      "+test=over_rate +seed=7",
      "+test=restart +seed=8",
      "+test=ring_rule +seed=9",
      "+test=span_edges +seed=10",
      "+test=rate_recover +seed=11",
      "+test=rate_flood +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bcjr_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "feeder",
    "engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/detector.json",
    "sdc": [
      "constraints/detector_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
