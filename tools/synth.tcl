# Synthesis of hampi_pna

lassign $argv out_dir sdc_file sram_lib
set rtl_files [lrange $argv 3 end]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count 4

# Read the process and libraries, the SRAM last
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_liberty $cell_lib
read_liberty $sram_lib

# Keep scan flops, enable flops and latches out of the netlist. The scan
# twins are swapped in after the floorplan, and sedfxtp costs a slow path
# 0.4 ns where a plain flop and a mux cost 0.2 ns.
set_dont_use {
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

# Keep every register of the RTL and its polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design and its functional constraints, at another slot count
# where TONE_SLOTS is set
if {[info exists ::env(TONE_SLOTS)]} {
    read_rtl -top hampi_pna -parameter TONE_SLOTS=$::env(TONE_SLOTS) $rtl_files
} else {
    read_rtl -top hampi_pna $rtl_files
}
read_sdc -read_dir /opt/signoff $sdc_file

synthesize

# Write the netlist and reports
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
report_results
