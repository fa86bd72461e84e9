# Clock tree skew and insertion delay

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CLOCK_CORNER)
set def_file $::env(CLOCK_DEF)
set report_file $::env(CLOCK_REPORT)
set corner_lib [dict get [list $slow_corner $slow_lib $fast_corner $fast_lib] $corner]
set rc_rules [dict get [list $slow_corner max $fast_corner min] $corner]

# Read one corner only, as sign-off does
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $corner_lib
read_liberty $sram_lib
read_def $def_file
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
source $platform_dir/setRC.tcl

# Time on routed wires where there are any
set routed [[ord::get_db_block] designIsRouted 0]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rc_rules.calibre
} else {
    estimate_parasitics -placement
}
puts "clock tree report: $corner, [expr {$routed ? "extracted $rc_rules RC" : "placement estimate"}]"

proc summary {values} {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    list [llength $sorted] [lindex $sorted 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end]
}

# Collect the rising arrival at every register and SRAM clock pin
set arrivals {}
set sram_arrivals {}
foreach pin [get_pins */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend arrivals [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
}
foreach pin [get_pins *.u_macro/clk*] {
    dict set sram_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}

set out [open $report_file w]
puts $out "corner $corner"
puts $out [format "%-10s %7s %9s %9s %9s %9s" clock sinks min_ns mean_ns max_ns spread_ns]
dict for {clock values} $arrivals {
    lassign [summary $values] count low mean high
    puts $out [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock $count $low $mean $high [expr {$high - $low}]]
    dict set means $clock $mean
}

# Hold each SRAM clock pin against the registers that capture its data
puts $out ""
puts $out [format "%-26s %9s %12s %9s" sram_pin arrival_ns capture_ns offset_ns]
set worst_offset 0.0
dict for {pin arrival} $sram_arrivals {
    regexp {^(.*)\.u_macro/clk([01])$} $pin -> wrapper port
    set capture {}
    foreach register [get_pins -quiet "${wrapper}.p${port}_rdata*/CLK"] {
        lappend capture [get_property $register arrival_max_rise]
    }
    if {[llength $capture] == 0} {
        foreach register [get_pins -quiet "${wrapper}.p*_rdata*/CLK"] {
            lappend capture [get_property $register arrival_max_rise]
        }
    }
    lassign [summary $capture] count low mean high
    set offset [expr {$arrival - $mean}]
    if {abs($offset) > abs($worst_offset)} {
        set worst_offset $offset
    }
    puts $out [format "%-26s %9.3f %12.3f %9.3f" $pin $arrival $mean $offset]
}
puts $out ""
puts $out [format "worst SRAM offset %.3f ns" $worst_offset]
close $out
puts "clock tree report: written to $report_file"
