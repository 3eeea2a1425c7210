{
  "top": "regnitz_rrg",
  "files": [
    "build/eco/src/rtl/rrg_pkg.sv",
    "build/eco/src/rtl/regnitz_rrg.sv",
    "build/eco/src/rtl/rrg_apb_bridge.sv",
    "build/eco/src/rtl/rrg_clock_gate.sv",
    "build/eco/src/rtl/rrg_correlator.sv",
    "build/eco/src/rtl/rrg_fir.sv",
    "build/eco/src/rtl/rrg_registers.sv",
    "build/eco/src/rtl/rrg_reset_sync.sv",
    "build/eco/src/rtl/rrg_residual.sv",
    "build/eco/src/rtl/rrg_scheduler.sv",
    "build/eco/src/rtl/rrg_sram_256x64.sv",
    "build/eco/src/rtl/rrg_sram_64x28.sv",
    "build/eco/src/rtl/rrg_sram_64x64_1r1w.sv",
    "build/eco/src/rtl/rrg_symbol_intake.sv",
    "build/eco/src/rtl/rrg_symbol_ring.sv",
    "build/eco/src/rtl/rrg_sync.sv",
    "build/eco/src/rtl/rrg_tap_bank.sv",
    "build/eco/src/rtl/rrg_tap_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.7692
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
      "build/eco/src/tb/regnitz_rrg_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ],
    "defines": {
      "RRG_CASES": "\"build/eco/src/tests/cases\""
    }
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rrg_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/regnitz_rrg_1300_func.sdc"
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
