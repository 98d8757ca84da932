{
  "top": "fxr_top",
  "files": [
    "build/eco/src/rtl/fxr_pkg.sv",
    "build/eco/src/rtl/fxr_align.sv",
    "build/eco/src/rtl/fxr_assembler.sv",
    "build/eco/src/rtl/fxr_centre.sv",
    "build/eco/src/rtl/fxr_clock_gate.sv",
    "build/eco/src/rtl/fxr_counter.sv",
    "build/eco/src/rtl/fxr_deskew.sv",
    "build/eco/src/rtl/fxr_deskew_sideband.sv",
    "build/eco/src/rtl/fxr_divider.sv",
    "build/eco/src/rtl/fxr_ebuf.sv",
    "build/eco/src/rtl/fxr_input.sv",
    "build/eco/src/rtl/fxr_mask_select.sv",
    "build/eco/src/rtl/fxr_multiplier.sv",
    "build/eco/src/rtl/fxr_oh_locator.sv",
    "build/eco/src/rtl/fxr_period.sv",
    "build/eco/src/rtl/fxr_phase.sv",
    "build/eco/src/rtl/fxr_position.sv",
    "build/eco/src/rtl/fxr_recon.sv",
    "build/eco/src/rtl/fxr_regs.sv",
    "build/eco/src/rtl/fxr_reset_sync.sv",
    "build/eco/src/rtl/fxr_ring_core.sv",
    "build/eco/src/rtl/fxr_ring_side.sv",
    "build/eco/src/rtl/fxr_ring_stop.sv",
    "build/eco/src/rtl/fxr_sram_2p.sv",
    "build/eco/src/rtl/fxr_sync.sv",
    "build/eco/src/rtl/fxr_top.sv",
    "build/eco/src/rtl/fxr_top_counter.sv",
    "build/eco/src/rtl/fxr_top_regs.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fxr_tb",
    "files": [
      "build/eco/src/model/fxr_model_pkg.sv",
      "build/eco/src/tb/fxr_tb_pkg.sv",
      "build/eco/src/tb/fxr_demapper.sv",
      "build/eco/src/tb/fxr_ring_master.sv",
      "build/eco/src/tb/fxr_scoreboard.sv",
      "build/eco/src/tb/fxr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed10",
      "+test=fill",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=buffer",
      "+test=lock",
      "+test=spacing",
      "+test=resize",
      "+test=eco_cases"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fxr_top.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/fxr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fxr_recon"
  ],
  "platform": "asap7",
  "goal": {
    "figure": "bench_blocks_per_3_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
