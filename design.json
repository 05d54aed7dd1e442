{
  "top": "qujing",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_128x64.sv",
    "rtl/register_port.sv",
    "rtl/report_sequencer.sv",
    "rtl/gram_ingest.sv",
    "rtl/projection_lane.sv",
    "rtl/projection_array.sv",
    "rtl/cholesky_update.sv",
    "rtl/search_control.sv",
    "rtl/report_assembly.sv",
    "rtl/qujing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_reg",
      "period_ns": 16.276,
      "target_ns": 16.276
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qujing_tb",
    "files": [
      "tb/qujing_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random +seed=1",
      "+test=extremes +seed=2",
      "+test=stalls +seed=3",
      "+test=starts +seed=4",
      "+test=core_reset +seed=5",
      "+test=reg_reset +seed=6",
      "+test=snapshot_sweep +seed=7",
      "+test=both_resets +seed=8 +verilator+rand+reset+2",
      "+test=framing +seed=9",
      "+test=workload",
      "+test=ties +seed=12",
      "+test=random +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qujing_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "node_cost_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3GPP TS 38.214, section 5.2.2.2.1"
    ]
  }
}
