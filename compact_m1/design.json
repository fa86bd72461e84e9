{
  "top": "hampi_pna",
  "files": [
    "build/hampi_pna_compact_m1/rtl/sram_512x32.sv",
    "build/hampi_pna_compact_m1/rtl/clock_gate.sv",
    "build/hampi_pna_compact_m1/rtl/sync_2ff.sv",
    "build/hampi_pna_compact_m1/rtl/reset_sync.sv",
    "build/hampi_pna_compact_m1/rtl/bfly.sv",
    "build/hampi_pna_compact_m1/rtl/bfly_datapath.sv",
    "build/hampi_pna_compact_m1/rtl/bfly_detrend.sv",
    "build/hampi_pna_compact_m1/rtl/bfly_twiddle.sv",
    "build/hampi_pna_compact_m1/rtl/hostif.sv",
    "build/hampi_pna_compact_m1/rtl/hostif_ahb.sv",
    "build/hampi_pna_compact_m1/rtl/hostif_bridge_fab.sv",
    "build/hampi_pna_compact_m1/rtl/hostif_bridge_samp.sv",
    "build/hampi_pna_compact_m1/rtl/hostif_irq.sv",
    "build/hampi_pna_compact_m1/rtl/hostif_regs.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec_cmul.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec_decimator.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec_input_fifo.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec_nco_bank.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec_sine_rom.sv",
    "build/hampi_pna_compact_m1/rtl/mixdec_words.sv",
    "build/hampi_pna_compact_m1/rtl/phout.sv",
    "build/hampi_pna_compact_m1/rtl/phout_fifo.sv",
    "build/hampi_pna_compact_m1/rtl/toneest.sv",
    "build/hampi_pna_compact_m1/rtl/toneest_cordic.sv",
    "build/hampi_pna_compact_m1/rtl/toneest_interp.sv",
    "build/hampi_pna_compact_m1/rtl/toneest_power.sv",
    "build/hampi_pna_compact_m1/rtl/unwrap.sv",
    "build/hampi_pna_compact_m1/rtl/xspec.sv",
    "build/hampi_pna_compact_m1/rtl/xspec_product.sv",
    "build/hampi_pna_compact_m1/rtl/xspec_saturate.sv",
    "build/hampi_pna_compact_m1/rtl/hampi_pna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "samp_clk",
      "period_ns": 12.207,
      "target_ns": 12.207
    },
    {
      "port": "fab_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "samp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hampi_pna_tb",
    "files": [
      "tb/hampi_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/ahb_checker.sv",
      "tb/stream_driver.sv",
      "tb/stream_checker.sv",
      "tb/phase_monitor.sv",
      "tb/hampi_pna_tb.sv"
    ],
    "inc": [],
    "defines": {
      "HAMPI_TB_METAL_STEPPING": 1
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=tracking",
      "+test=holdoff",
      "+test=resets",
      "+test=clockstop",
      "+test=lock_quarter",
      "+test=lock_midblock",
      "+test=search_distance",
      "+test=reset_transfers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hampi_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
