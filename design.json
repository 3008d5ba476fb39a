{
  "top": "odc",
  "files": [
    "rtl/odc_pkg.sv",
    "rtl/odc_sram.sv",
    "rtl/odc_clock_gate.sv",
    "rtl/odc_sync.sv",
    "rtl/odc_reset_sync.sv",
    "rtl/odc_way.sv",
    "rtl/odc_dir.sv",
    "rtl/odc_intake.sv",
    "rtl/odc_ift.sv",
    "rtl/odc_select.sv",
    "rtl/odc_chase.sv",
    "rtl/odc_netif.sv",
    "rtl/odc_ring.sv",
    "rtl/odc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "odc_tb",
    "files": ["tb/odc_model.sv", "tb/odc_tb.sv"],
    "inc": [],
    "data": ["tests/cases/workload_trace.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hops",
      "+test=fills",
      "+test=invalidate",
      "+test=faults",
      "+test=credits",
      "+test=full",
      "+test=ring",
      "+test=resets",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/odc_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
