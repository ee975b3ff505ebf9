{
  "top": "tia_channel",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/reset_sync.v",
    "rtl/sync_bit.v",
    "rtl/sram_2p_256x32.v",
    "rtl/spare_group.v",
    "rtl/spare_flops.v",
    "rtl/lane_capture.v",
    "rtl/lane_fifo.v",
    "rtl/transition_encoder.v",
    "rtl/edge_interpolator.v",
    "rtl/edge_stamper.v",
    "rtl/record_queue.v",
    "rtl/edge_fifo.v",
    "rtl/interval_calc.v",
    "rtl/histogram.v",
    "rtl/channel_csr.v",
    "rtl/tia_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fwd_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fwd_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tia_channel_tb",
    "files": [
      "tb/tia_channel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/channel"
    ],
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=burst",
      "+test=histogram",
      "+test=wrap",
      "+test=backpressure",
      "+test=resets",
      "+test=bubbles",
      "+test=powerup",
      "+test=start_marker",
      "+test=owed_marker",
      "+test=histogram_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tia_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tia_channel/config.mk",
    "sdc": [
      "constraints/tia_channel.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pin_to_record_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
