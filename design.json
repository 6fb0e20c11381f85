{
  "top": "fragaria_mmvd",
  "files": [
    "rtl/mmvd_sync.v",
    "rtl/mmvd_reset_sync.v",
    "rtl/mmvd_clock_gate.v",
    "rtl/mmvd_sram_256x128.v",
    "rtl/mmvd_sram_64x256.v",
    "rtl/mmvd_ahb_regs.v",
    "rtl/mmvd_config_sync.v",
    "rtl/mmvd_window_writer.v",
    "rtl/mmvd_original_writer.v",
    "rtl/mmvd_sequencer.v",
    "rtl/mmvd_coarse_array.v",
    "rtl/mmvd_fine_source.v",
    "rtl/mmvd_fine_lane.v",
    "rtl/mmvd_error_surface.v",
    "rtl/mmvd_cost_unit.v",
    "rtl/fragaria_mmvd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "fragaria_mmvd_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram7_64x256.v",
      "tb/fragaria_mmvd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=corners",
      "+test=commit",
      "+test=ahb",
      "+test=reset_compute +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=reset_links +seed=6",
      "+test=reset_links +seed=9",
      "+test=test_mode +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/mmvd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
