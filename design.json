{
  "top": "pilchard_dpl",
  "files": [
    "rtl/pdl_pkg.sv",
    "rtl/pdl_dither_pkg.sv",
    "rtl/pdl_reset_sync.sv",
    "rtl/pdl_clock_gate.sv",
    "rtl/pdl_sram_256x128.sv",
    "rtl/pdl_sram_256x64.sv",
    "rtl/pdl_axi_slave.sv",
    "rtl/pdl_registers.sv",
    "rtl/pdl_frame_timing.sv",
    "rtl/pdl_degamma.sv",
    "rtl/pdl_current.sv",
    "rtl/pdl_accumulator.sv",
    "rtl/pdl_gain.sv",
    "rtl/pdl_apply.sv",
    "rtl/pdl_regamma.sv",
    "rtl/pdl_dither.sv",
    "rtl/pdl_solver_lane.sv",
    "rtl/pdl_solver.sv",
    "rtl/pilchard_dpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9469,
      "target_ns": 0.9469
    },
    {
      "port": "aclk",
      "period_ns": 1.8938,
      "target_ns": 1.8938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pilchard_dpl_tb",
    "files": [
      "tb/pdl_model_pkg.sv",
      "tb/pilchard_dpl_tb.sv"
    ],
    "inc": [
      "tests/cases",
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=solve_full",
      "+test=small_frames",
      "+test=resets",
      "+test=modes",
      "+test=overrun",
      "+test=oversize",
      "+test=seed",
      "+test=debug_solve",
      "+test=tables",
      "+test=phase",
      "+test=tall"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/pdl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pilchard_dpl.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}