{
  "top": "lyssa_cabac",
  "files": [
    "rtl/lyssa_binarizer.sv",
    "rtl/lyssa_binarizer_emit.sv",
    "rtl/lyssa_binarizer_format.sv",
    "rtl/lyssa_binarizer_front.sv",
    "rtl/lyssa_binarizer_levels.sv",
    "rtl/lyssa_binarizer_pack.sv",
    "rtl/lyssa_cabac.sv",
    "rtl/lyssa_clock_gate.sv",
    "rtl/lyssa_coder.sv",
    "rtl/lyssa_coder_bits.sv",
    "rtl/lyssa_coder_low.sv",
    "rtl/lyssa_coder_range.sv",
    "rtl/lyssa_coder_range_step.sv",
    "rtl/lyssa_context.sv",
    "rtl/lyssa_context_fill.sv",
    "rtl/lyssa_context_init.sv",
    "rtl/lyssa_context_range_row.sv",
    "rtl/lyssa_context_state_next.sv",
    "rtl/lyssa_context_window.sv",
    "rtl/lyssa_input.sv",
    "rtl/lyssa_packer.sv",
    "rtl/lyssa_packer_bytes.sv",
    "rtl/lyssa_packer_fifo.sv",
    "rtl/lyssa_packer_words.sv",
    "rtl/lyssa_regs.sv",
    "rtl/lyssa_regs_axil.sv",
    "rtl/lyssa_regs_core.sv",
    "rtl/lyssa_reset_sync.sv",
    "rtl/lyssa_sram_32x256.sv",
    "rtl/lyssa_sram_32x512.sv",
    "rtl/lyssa_sram_8x1024.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "axil_clk",
      "period_ns": 24.0,
      "target_ns": 24.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lyssa_cabac_tb",
    "files": [
      "tb/lyssa_stream_checks.sv",
      "tb/lyssa_axil_checks.sv",
      "tb/lyssa_cabac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stream +case=field",
      "+test=stream +case=pcm",
      "+test=stream +case=slices",
      "+test=random +case=slices +seed=1",
      "+test=random +case=field +seed=2",
      "+test=regs +case=smoke",
      "+test=core_reset +case=slices",
      "+test=register_reset +case=slices",
      "+test=both_resets +case=slices",
      "+test=reset_sweep",
      "+test=random +case=pcm +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/lyssa_cabac_83mhz_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
