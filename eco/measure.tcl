# Timing of a routed revision at the second stepping's limits

source flow/settings.tcl
set_thread_count $threads
set mode $::env(MEASURE_MODE)
set layout_dir $::env(MEASURE_LAYOUT)
set report_file $::env(MEASURE_REPORT)
set slew_limit 1.0

# Read the layout at both corners with its extracted wires, in one mode
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $sram_lib
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $sram_fast_lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc eco/$mode.sdc
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $layout_dir/final_$corner.spef
}
puts "measure: $layout_dir in $mode mode, both corners"
set out [open $report_file w]

# Write the worst setup and hold slack at each corner
foreach corner [list $slow_corner $fast_corner] {
    puts $out [format "%-5s %-13s setup %7.3f hold %7.3f" $mode $corner \
        [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# List the data nets whose slowest load is over the limit, with the driver
set worst_data 0.0
set slow 0
foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            set worst -1
            break
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $worst_data} {
        set worst_data $worst
    }
    if {$worst > $slew_limit} {
        incr slow
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
        set cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
        puts $out [format "%-5s slew %-40s %6.3f %s" $mode [get_full_name $net] $worst $cell]
    }
}
puts $out [format "%-5s worst_data_transition %.3f" $mode $worst_data]
puts $out [format "%-5s slow_data_nets %d" $mode $slow]
close $out

# List every failing hold, removal and gating check
report_check_types -min_delay -removal -clock_gating_hold -violators -digits 3 >> $report_file
set hold_fails [expr {min([worst_slack -min -corner $slow_corner], [worst_slack -min -corner $fast_corner]) < 0.0}]
puts "measure: [expr {$hold_fails ? "hold fails" : "hold met"}] at both corners, $slow data nets over $slew_limit ns, worst $worst_data ns"
