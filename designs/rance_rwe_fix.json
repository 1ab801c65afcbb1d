{
  "top": "rance_rwe",
  "files": [
    "build/chain_fix/rtl/rwe_pkg.sv",
    "build/chain_fix/rtl/clock_gate.sv",
    "build/chain_fix/rtl/sync_2ff.sv",
    "build/chain_fix/rtl/reset_sync.sv",
    "build/chain_fix/rtl/clock_reset.sv",
    "build/chain_fix/rtl/sram_regfile_64x64.sv",
    "build/chain_fix/rtl/sram_256x64.sv",
    "build/chain_fix/rtl/sram_256x128.sv",
    "build/chain_fix/rtl/sram_64x256.sv",
    "build/chain_fix/rtl/sram_256x32.sv",
    "build/chain_fix/rtl/ingress_fifo.sv",
    "build/chain_fix/rtl/region_check.sv",
    "build/chain_fix/rtl/config_regs.sv",
    "build/chain_fix/rtl/converter.sv",
    "build/chain_fix/rtl/beat_buffer.sv",
    "build/chain_fix/rtl/pending_queue.sv",
    "build/chain_fix/rtl/release_pick.sv",
    "build/chain_fix/rtl/scoreboard.sv",
    "build/chain_fix/rtl/egress.sv",
    "build/chain_fix/rtl/completion_mux.sv",
    "build/chain_fix/rtl/rance_rwe.sv"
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
      "+test=idle_close,config_bit32,random_macros +macro_seed=11",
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
