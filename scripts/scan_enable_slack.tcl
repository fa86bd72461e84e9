# Scan enable slack in shift mode

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(SLACK_LAYOUT)
set report_file $::env(SLACK_REPORT)

# Read the routed layout at both corners with its extracted wires
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $sram_lib
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $sram_fast_lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $layout_dir/final_$corner.spef
}
puts "scan_enable_slack: $layout_dir in shift mode, both corners"

# Write the worst setup and hold slack from scan_en at each corner
set out [open $report_file w]
foreach corner [list $slow_corner $fast_corner] {
    set setup [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay max -corner $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner] 0] slack]
    puts $out [format "scan_en %-13s setup %7.3f hold %7.3f" $corner $setup $hold]
    puts [format "scan_enable_slack: %s setup %.3f hold %.3f" $corner $setup $hold]
}

# Show the worst path of each kind at each corner
foreach corner [list $slow_corner $fast_corner] {
    foreach kind {max min} {
        puts $out "\nscan_en $corner $kind"
        close $out
        report_checks -from [get_ports scan_en] -path_delay $kind -corner $corner -fields {slew cap fanout} -digits 3 >> $report_file
        set out [open $report_file a]
    }
}

# Write the worst slew on any scan enable input at the slow corner
set worst 0.0
foreach pin [get_pins -hierarchical */SCE] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
        set worst $slew
    }
}
puts $out [format "\nscan_en worst_slew_at_SCE %.3f" $worst]
close $out
puts [format "scan_enable_slack: worst slew at a scan enable pin %.3f ns" $worst]
