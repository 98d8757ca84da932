{
  "top": "fxr_recon",
  "files": [
    "rtl/fxr_pkg.sv",
    "rtl/fxr_input.sv",
    "rtl/fxr_period.sv",
    "rtl/fxr_oh_locator.sv",
    "rtl/fxr_ebuf.sv",
    "rtl/fxr_centre.sv",
    "rtl/fxr_divider.sv",
    "rtl/fxr_multiplier.sv",
    "rtl/fxr_phase.sv",
    "rtl/fxr_mask_select.sv",
    "rtl/fxr_position.sv",
    "rtl/fxr_assembler.sv",
    "rtl/fxr_counter.sv",
    "rtl/fxr_regs.sv",
    "rtl/fxr_recon.sv",
    "rtl/fxr_sram_2p.sv",
    "rtl/fxr_clock_gate.sv"
  ],
  "defines": {
    "FXR_EB_DEPTH": "1024"
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.06667,
      "target_ns": 1.06667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fxr_tb",
    "files": [
      "rtl/fxr_align.sv",
      "rtl/fxr_deskew.sv",
      "rtl/fxr_deskew_sideband.sv",
      "rtl/fxr_reset_sync.sv",
      "rtl/fxr_ring_core.sv",
      "rtl/fxr_ring_side.sv",
      "rtl/fxr_ring_stop.sv",
      "rtl/fxr_sync.sv",
      "rtl/fxr_top.sv",
      "rtl/fxr_top_counter.sv",
      "rtl/fxr_top_regs.sv",
      "model/fxr_model_pkg.sv",
      "tb/fxr_tb_pkg.sv",
      "tb/fxr_demapper.sv",
      "tb/fxr_ring_master.sv",
      "tb/fxr_scoreboard.sv",
      "tb/fxr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed10",
      "+test=mixed1",
      "+test=fill",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=buffer",
      "+test=lock",
      "+test=masks",
      "+test=spacing"
    ],
    "instance": "dut.u_recon_0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fxr_recon.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/fxr_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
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
