# Stage setup

source flow/settings.tcl

# Constraints of the revision
set func_sdc $::env(FLOW_FUNC_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)
set_thread_count $threads

# Stage checks, which the tool's own hooks may replace
proc stage_end {stage} {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Read the timing views, at the slow and the fast corner from the clock
# tree on. The SRAM has a typical view only, which serves both.
if {[info exists both_corners] && $both_corners} {
    define_corners $slow_corner $fast_corner
    read_liberty -corner $slow_corner $slow_lib
    read_liberty -corner $slow_corner $sram_lib
    read_liberty -corner $fast_corner $fast_lib
    read_liberty -corner $fast_corner $sram_fast_lib
} else {
    read_liberty $slow_lib
    read_liberty $sram_lib
}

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
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
if {$start_from ne "netlist"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Keep the buffer at every port, unread inputs included, out of the
# repairs, which would remove a buffer that drives nothing
proc keep_port_buffers {} {
    set kept 0
    foreach port [get_ports *] {
        set net [[ord::get_db_block] findNet [get_full_name $port]]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match *buf* [[$inst getMaster] getName]]} {
                set_dont_touch [$inst getName]
                incr kept
            }
        }
    }
    puts "setup: $kept port buffers kept"
}

# Switch the session to the scan shift constraints. The functional mode's
# constraints are dropped, so this comes after its repairs and reports.
# Hold or release the setup reserve of flow/settings.tcl
proc reserve_setup {held} {
    global setup_reserve
    foreach {register uncertainty} $setup_reserve {
        set pins [get_pins "${register}\$*/CLK"]
        if {$held} {
            set_clock_uncertainty -setup $uncertainty $pins
        } else {
            unset_clock_uncertainty -setup $pins
        }
    }
}

proc enter_shift_mode {} {
    set_mode shift
    global shift_sdc
    read_sdc $shift_sdc
    puts "setup: timing in shift mode from here on"
}
