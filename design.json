{
  "top": "hampi_pna",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/bfly.sv",
    "rtl/bfly_datapath.sv",
    "rtl/bfly_detrend.sv",
    "rtl/bfly_twiddle.sv",
    "rtl/hostif.sv",
    "rtl/hostif_ahb.sv",
    "rtl/hostif_bridge_fab.sv",
    "rtl/hostif_bridge_samp.sv",
    "rtl/hostif_irq.sv",
    "rtl/hostif_regs.sv",
    "rtl/mixdec.sv",
    "rtl/mixdec_cmul.sv",
    "rtl/mixdec_decimator.sv",
    "rtl/mixdec_input_fifo.sv",
    "rtl/mixdec_nco_bank.sv",
    "rtl/mixdec_sine_rom.sv",
    "rtl/mixdec_words.sv",
    "rtl/phout.sv",
    "rtl/phout_fifo.sv",
    "rtl/toneest.sv",
    "rtl/toneest_cordic.sv",
    "rtl/toneest_interp.sv",
    "rtl/toneest_power.sv",
    "rtl/unwrap.sv",
    "rtl/xspec.sv",
    "rtl/xspec_product.sv",
    "rtl/xspec_saturate.sv",
    "rtl/hampi_pna.sv"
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
