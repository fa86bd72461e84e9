# Stage setup

source flow/settings.tcl
set_thread_count $threads

# Stage checks, which the tool's own hooks may replace
proc stage_end {stage} {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Read the timing views
read_liberty $slow_lib
read_liberty $sram_lib

# Read the design, from the netlist at the first stage
if {$start_from eq "netlist"} {
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $sram_lef
    read_verilog $build_dir/synth.v
    link_design hampi_pna
} else {
    read_db $build_dir/$start_from.odb
}

# Read the functional constraints and the wire models
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$start_from ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
