# Clock insertion delay of a routed revision

source flow/settings.tcl
set_thread_count $threads
set corner $::env(CLOCK_CORNER)
set layout_dir $::env(CLOCK_LAYOUT)
set report_file $::env(CLOCK_REPORT)
set corner_lib [dict get [list $slow_corner $slow_lib $fast_corner $fast_lib] $corner]

# Read one corner with the revision's own extraction
read_liberty $corner_lib
read_liberty $sram_lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
read_spef $layout_dir/final_$corner.spef
puts "routed clock report: $layout_dir at $corner, extracted wires"

# Collect the rising arrival at every register clock pin, by clock
set arrivals [dict create]
foreach pin [get_pins */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend arrivals [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise]
}

# Write the spread of each clock's arrivals
set out [open $report_file w]
puts $out "corner $corner, derated late arrivals"
puts $out [format "%-10s %7s %9s %9s %9s %9s" clock sinks min_ns mean_ns max_ns spread_ns]
dict for {clock values} $arrivals {
    set sorted [lsort -real $values]
    set sum 0.0
    foreach value $sorted {
        set sum [expr {$sum + $value}]
    }
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    puts $out [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $clock [llength $sorted] $low \
        [expr {$sum / [llength $sorted]}] $high [expr {$high - $low}]]
}
close $out
puts "routed clock report: written to $report_file"
