{
  "top": "rance_rwe",
  "files": [
    "rtl/rwe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_reset.sv",
    "rtl/sram_regfile_64x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/ingress_fifo.sv",
    "rtl/region_check.sv",
    "rtl/config_regs.sv",
    "rtl/converter.sv",
    "rtl/beat_buffer.sv",
    "rtl/pending_queue.sv",
    "rtl/release_pick.sv",
    "rtl/scoreboard.sv",
    "rtl/egress.sv",
    "rtl/completion_mux.sv",
    "rtl/rance_rwe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.943396, "target_ns": 0.943396},
    {"port": "pcie_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "pcie_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "rance_rwe_tb",
    "files": ["tb/rwe_bench_pkg.sv", "tb/rwe_ref_model.sv", "tb/rance_rwe_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=egress_rate",
      "+test=release_rate,retire_rate",
      "+test=latency",
      "+test=ordering,egress_hold",
      "+test=faults",
      "+test=pcie_reset,core_reset",
      "+test=pool",
      "+test=long_store_reads,spread",
      "+test=random +seed=7",
      "+test=idle_close,stale_idle_close,config_bit32,random_macros +macro_seed=11",
      "+test=reset_phases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rwe_ref_model.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x256", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
