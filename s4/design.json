{
  "top": "hampi_pna",
  "files": [
    "build/hampi_pna_s4/rtl/sram_256x32.sv",
    "build/hampi_pna_s4/rtl/clock_gate.sv",
    "build/hampi_pna_s4/rtl/sync_2ff.sv",
    "build/hampi_pna_s4/rtl/reset_sync.sv",
    "build/hampi_pna_s4/rtl/bfly.sv",
    "build/hampi_pna_s4/rtl/bfly_datapath.sv",
    "build/hampi_pna_s4/rtl/bfly_detrend.sv",
    "build/hampi_pna_s4/rtl/bfly_twiddle.sv",
    "build/hampi_pna_s4/rtl/hostif.sv",
    "build/hampi_pna_s4/rtl/hostif_ahb.sv",
    "build/hampi_pna_s4/rtl/hostif_bridge_fab.sv",
    "build/hampi_pna_s4/rtl/hostif_bridge_samp.sv",
    "build/hampi_pna_s4/rtl/hostif_irq.sv",
    "build/hampi_pna_s4/rtl/hostif_regs.sv",
    "build/hampi_pna_s4/rtl/mixdec.sv",
    "build/hampi_pna_s4/rtl/mixdec_cmul.sv",
    "build/hampi_pna_s4/rtl/mixdec_decimator.sv",
    "build/hampi_pna_s4/rtl/mixdec_input_fifo.sv",
    "build/hampi_pna_s4/rtl/mixdec_nco_bank.sv",
    "build/hampi_pna_s4/rtl/mixdec_sine_rom.sv",
    "build/hampi_pna_s4/rtl/mixdec_words.sv",
    "build/hampi_pna_s4/rtl/phout.sv",
    "build/hampi_pna_s4/rtl/phout_fifo.sv",
    "build/hampi_pna_s4/rtl/toneest.sv",
    "build/hampi_pna_s4/rtl/toneest_cordic.sv",
    "build/hampi_pna_s4/rtl/toneest_interp.sv",
    "build/hampi_pna_s4/rtl/toneest_power.sv",
    "build/hampi_pna_s4/rtl/unwrap.sv",
    "build/hampi_pna_s4/rtl/xspec.sv",
    "build/hampi_pna_s4/rtl/xspec_product.sv",
    "build/hampi_pna_s4/rtl/xspec_saturate.sv",
    "build/hampi_pna_s4/rtl/hampi_pna.sv"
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
      "HAMPI_TB_DESIGN_REVISION": 2
    },
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=s4_workload",
      "+test=regs +case=s4_constant",
      "+test=tracking +case=s4_tracking",
      "+test=holdoff +case=s4_short",
      "+test=resets +case=s4_short",
      "+test=clockstop +case=s4_short",
      "+test=sum_index +case=s4_workload",
      "+test=search_distance +case=s4_search_distance +distance_start=173",
      "+test=reset_transfers +case=s4_short"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/hampi_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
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
