{
  "top": "hampi_pna",
  "files": [
    "build/hampi_pna_fast/rtl/sram_512x32.sv",
    "build/hampi_pna_fast/rtl/clock_gate.sv",
    "build/hampi_pna_fast/rtl/sync_2ff.sv",
    "build/hampi_pna_fast/rtl/reset_sync.sv",
    "build/hampi_pna_fast/rtl/bfly.sv",
    "build/hampi_pna_fast/rtl/bfly_datapath.sv",
    "build/hampi_pna_fast/rtl/bfly_detrend.sv",
    "build/hampi_pna_fast/rtl/bfly_twiddle.sv",
    "build/hampi_pna_fast/rtl/hostif.sv",
    "build/hampi_pna_fast/rtl/hostif_ahb.sv",
    "build/hampi_pna_fast/rtl/hostif_bridge_fab.sv",
    "build/hampi_pna_fast/rtl/hostif_bridge_samp.sv",
    "build/hampi_pna_fast/rtl/hostif_irq.sv",
    "build/hampi_pna_fast/rtl/hostif_regs.sv",
    "build/hampi_pna_fast/rtl/mixdec.sv",
    "build/hampi_pna_fast/rtl/mixdec_cmul.sv",
    "build/hampi_pna_fast/rtl/mixdec_decimator.sv",
    "build/hampi_pna_fast/rtl/mixdec_input_fifo.sv",
    "build/hampi_pna_fast/rtl/mixdec_nco_bank.sv",
    "build/hampi_pna_fast/rtl/mixdec_sine_rom.sv",
    "build/hampi_pna_fast/rtl/mixdec_words.sv",
    "build/hampi_pna_fast/rtl/phout.sv",
    "build/hampi_pna_fast/rtl/phout_fifo.sv",
    "build/hampi_pna_fast/rtl/toneest.sv",
    "build/hampi_pna_fast/rtl/toneest_cordic.sv",
    "build/hampi_pna_fast/rtl/toneest_interp.sv",
    "build/hampi_pna_fast/rtl/toneest_power.sv",
    "build/hampi_pna_fast/rtl/unwrap.sv",
    "build/hampi_pna_fast/rtl/xspec.sv",
    "build/hampi_pna_fast/rtl/xspec_product.sv",
    "build/hampi_pna_fast/rtl/xspec_saturate.sv",
    "build/hampi_pna_fast/rtl/hampi_pna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "samp_clk",
      "period_ns": 10.172,
      "target_ns": 10.172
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
      "constraints/fast_func.sdc"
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
