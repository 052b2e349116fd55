{
  "top": "aggregator",
  "files": ["rtl/common/*.v", "rtl/normalizer/*.v", "rtl/merge/*.v", "rtl/aggregator/*.v"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.06667, "target_ns": 1.06667},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "aggregator_tb",
    "files": ["rtl/macros/fakeregfile_128x64.v", "tb/cells/ICGx2_ASAP7_75t_R.v", "tb/aggregator_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/conversion.hex", "tests/cases/servo_steps.hex"],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=core_reset",
      "+test=bus_reset",
      "+test=both_resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=servo",
      "+test=wrap",
      "+test=merge",
      "+test=drift",
      "+test=output",
      "+test=relock +watchdog_ns=300000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/aggregator_model.py",
  "macros": ["fakeregfile_128x64", "normalizer", "merge"],
  "platform": "asap7",
  "flow": {"config": "flow/aggregator/config.mk", "sdc": ["sdc/aggregator_func.sdc"]},
  "goal": {"figure": "bench_merge_records_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
