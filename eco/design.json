{
  "top": "odc",
  "files": [
    "build/eco/rtl/odc_pkg.sv",
    "build/eco/rtl/odc_sram.sv",
    "build/eco/rtl/odc_clock_gate.sv",
    "build/eco/rtl/odc_sync.sv",
    "build/eco/rtl/odc_reset_sync.sv",
    "build/eco/rtl/odc_way.sv",
    "build/eco/rtl/odc_dir.sv",
    "build/eco/rtl/odc_intake.sv",
    "build/eco/rtl/odc_ift.sv",
    "build/eco/rtl/odc_select.sv",
    "build/eco/rtl/odc_chase.sv",
    "build/eco/rtl/odc_netif.sv",
    "build/eco/rtl/odc_ring.sv",
    "build/eco/rtl/odc.sv"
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
    "files": ["build/eco/tb/odc_model.sv", "build/eco/tb/odc_tb.sv"],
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
      "+test=random +seed=2",
      "+test=stale"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/odc_model.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_lookups_per_kcycle", "claimed": 1000},
  "lineage": {"kind": "own", "documents": []}
}
