{
  "top": "pricing_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_128x64.sv",
    "rtl/carry_save_tree.sv",
    "rtl/data_register.sv",
    "rtl/solver_multiplier.sv",
    "rtl/terms_table.sv",
    "rtl/benchmark_table.sv",
    "rtl/request_store.sv",
    "rtl/request_intake.sv",
    "rtl/dispatcher.sv",
    "rtl/reciprocal_unit.sv",
    "rtl/accrual_unit.sv",
    "rtl/pricing_lane.sv",
    "rtl/tick_solver.sv",
    "rtl/quote_output.sv",
    "rtl/control_registers.sv",
    "rtl/ring_node.sv",
    "rtl/pricing_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.97, "target_ns": 0.97},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pricing_engine_tb",
    "files": ["model/pricing_model.sv", "tb/pricing_engine_tb.sv"],
    "inc": ["tb", "tests/cases"],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 22,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=backpressure +seed=3",
      "+test=ring +seed=4",
      "+test=race +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=edges +seed=8",
      "+test=ticks +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pricing_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_quote", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
