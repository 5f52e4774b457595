{
  "top": "hokkaido_nr",
  "files": [
    "rtl/hnr_pipe.sv",
    "rtl/hnr_sync.sv",
    "rtl/hnr_reset_sync.sv",
    "rtl/hnr_clock_gate.sv",
    "rtl/hnr_sram_256x64.sv",
    "rtl/hnr_sram_128x64.sv",
    "rtl/hnr_async_fifo.sv",
    "rtl/hnr_feat_in.sv",
    "rtl/hnr_gain_out.sv",
    "rtl/hnr_ahb_bridge.sv",
    "rtl/hnr_act_buf.sv",
    "rtl/hnr_state_banks.sv",
    "rtl/hnr_mac_column.sv",
    "rtl/hnr_gate_unit.sv",
    "rtl/hnr_sequencer.sv",
    "rtl/hokkaido_nr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hokkaido_nr_tb",
    "files": [
      "model/hnr_model_pkg.sv",
      "tb/hnr_bench_pkg.sv",
      "tb/hokkaido_nr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=loop +seed=2 +recurrence=19",
      "+test=saturation +seed=3",
      "+test=streams +seed=4",
      "+test=ahb +seed=5",
      "+test=resets +seed=6 +scramble",
      "+test=resets +seed=7 +scramble",
      "+test=reset_sweep +seed=8 +scramble",
      "+test=lost_write +seed=9 +scramble",
      "+test=lost_both +seed=10 +scramble",
      "+test=lost_traffic +seed=11 +scramble"
    ]
  },
  "spec": "doc/hokkaido_nr.rst",
  "model": "model/hnr_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/hokkaido_nr.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
