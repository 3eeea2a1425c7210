{
  "top": "regnitz_rrg",
  "files": [
    "rtl/rrg_pkg.sv",
    "rtl/regnitz_rrg.sv",
    "rtl/rrg_apb_bridge.sv",
    "rtl/rrg_clock_gate.sv",
    "rtl/rrg_correlator.sv",
    "rtl/rrg_fir.sv",
    "rtl/rrg_registers.sv",
    "rtl/rrg_reset_sync.sv",
    "rtl/rrg_residual.sv",
    "rtl/rrg_revision.sv",
    "rtl/rrg_scheduler.sv",
    "rtl/rrg_sram_256x64.sv",
    "rtl/rrg_sram_64x28.sv",
    "rtl/rrg_sram_64x64_1r1w.sv",
    "rtl/rrg_symbol_intake.sv",
    "rtl/rrg_symbol_ring.sv",
    "rtl/rrg_sync.sv",
    "rtl/rrg_tap_bank.sv",
    "rtl/rrg_tap_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "regnitz_rrg_tb",
    "files": [
      "tb/regnitz_rrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=apb_races",
      "+test=accumulator_races",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=errors",
      "+test=back_to_back",
      "+test=saturation",
      "+test=ring_stall",
      "+test=relink"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rrg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/regnitz_rrg_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_output",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
