{
  "top": "tia_tile",
  "files": [
    "build/eco/rev1/rtl/clock_gate.v",
    "build/eco/rev1/rtl/clock_mux.v",
    "build/eco/rev1/rtl/reset_sync.v",
    "build/eco/rev1/rtl/sync_bit.v",
    "build/eco/rev1/rtl/sram_2p_256x32.v",
    "build/eco/rev1/rtl/lane_capture.v",
    "build/eco/rev1/rtl/lane_fifo.v",
    "build/eco/rev1/rtl/transition_encoder.v",
    "build/eco/rev1/rtl/edge_interpolator.v",
    "build/eco/rev1/rtl/edge_stamper.v",
    "build/eco/rev1/rtl/record_queue.v",
    "build/eco/rev1/rtl/edge_fifo.v",
    "build/eco/rev1/rtl/interval_calc.v",
    "build/eco/rev1/rtl/histogram.v",
    "build/eco/rev1/rtl/channel_csr.v",
    "build/eco/rev1/rtl/tia_channel.v",
    "build/eco/rev1/rtl/time_base.v",
    "build/eco/rev1/rtl/stream_merge.v",
    "build/eco/rev1/rtl/skew_unit.v",
    "build/eco/rev1/rtl/reg_port.v",
    "build/eco/rev1/rtl/tile_csr.v",
    "build/eco/rev1/rtl/tia_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "cfg_clk",
      "period_ns": 30.3,
      "target_ns": 30.3
    },
    {
      "port": "fwd_clk0",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fwd_clk1",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fwd_clk2",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "fwd_clk3",
      "period_ns": 7.518,
      "target_ns": 7.518
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "fwd_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tia_tile_tb",
    "files": [
      "build/eco/rev1/tb/tia_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/rev1/tests/cases/tile_bench"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=phases +fwd_phase_ns0=7.1 +fwd_phase_ns1=3.3 +fwd_phase_ns2=0.6 +fwd_phase_ns3=5.8 +data_min_ns=2.6",
      "+test=burst",
      "+test=skew",
      "+test=wrap",
      "+test=backpressure",
      "+test=registers",
      "+test=resets",
      "+test=histogram",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/rev1/model/tia_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tia_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tia_tile/config.mk",
    "sdc": [
      "constraints/tia_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_edges_per_pin_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
