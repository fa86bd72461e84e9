# Second-stepping change on the routed base

set start_from final
set both_corners 1
source flow/setup.tcl
set block [ord::get_db_block]
set eco_dir $::env(ECO_BUILD)
set ::clock_tree_built 1
set_mode eco_func
read_sdc eco/func.sdc
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
keep_port_buffers

# Repair slew to 0.93 ns. Sign-off's extraction read the slowest base net
# 2.7% slower than the flow's own, so this keeps twice that in hand.
set slew_target 0.93
set resize_rounds 4

source flow/slow_nets.tcl

# Record every standard cell's master, place and status before the change
set start_cells [record_cells]

# Time the scan enable tree too, which the functional mode holds constant
unset_case_analysis [get_ports {scan_en scan_mode}]

# Lock every placed cell, so that only the cells that the change touches move
remove_fillers
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
        $inst setPlacementStatus LOCKED
    }
}

# Upsize the driver of each slow net by one drive step a round
upsize_slow_drivers $resize_rounds eco

# Buffer what resizing could not mend
set nets [slow_data_nets]
puts "eco: [llength $nets] data nets over $slew_target ns after resizing"
if {[llength $nets] > 0} {
    repair_design -slew_margin [expr {100.0 * (1.0 - $slew_target)}]
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup at the slow corner and hold at 60 ps, only where they fail
foreach corner [list $slow_corner $fast_corner] {
    puts "eco: $corner setup [format %.3f [worst_slack -max -corner $corner]] hold [format %.3f [worst_slack -min -corner $corner]]"
}
if {[worst_slack -max -corner $slow_corner] < 0.0} {
    repair_timing -setup -setup_margin 0.0
}
if {min([worst_slack -min -corner $slow_corner], [worst_slack -min -corner $fast_corner]) < 0.0} {
    repair_timing -hold -hold_margin 0.0
}

# List the cells that the change added or resized
set touched [changed_cells $start_cells eco]

# Legalize the touched cells alone, the rest locked where they stand, and
# route again every net on a touched or moved cell
unroute_changed $start_cells $touched $eco_dir/eco_congestion.rpt eco

# Route the changed nets in detail, and check antennas on them
detailed_route -output_drc $eco_dir/eco_drc.rpt -droute_time_limit $route_time_limit -or_seed $route_seed
check_antennas -report_file $eco_dir/eco_antennas.rpt

# Give the start cells their own status back, and fill the rows again
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
    }
}
filler_placement $fill_cells
global_connect
check_placement
stage_end eco

# Count the change against the start, taps and fill aside
set counts [dict create added 0 resized 0 moved 0 removed 0]
set end_names [dict create]
set report [open $eco_dir/eco_changes.rpt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *__fill_* $master]} continue
    dict set end_names $name 1
    if {![dict exists $start_cells $name]} {
        dict incr counts added
        puts $report "added $name $master"
        continue
    }
    set start [dict get $start_cells $name]
    if {$master ne [lindex $start 0]} {
        dict incr counts resized
        puts $report "resized $name [lindex $start 0] $master"
    }
    if {[$inst getLocation] ne [lindex $start 1] || [$inst getOrient] ne [lindex $start 2]} {
        dict incr counts moved
        puts $report "moved $name [lindex $start 1] [$inst getLocation]"
    }
}
foreach name [dict keys $start_cells] {
    if {![dict exists $end_names $name]} {
        dict incr counts removed
        puts $report "removed $name [lindex [dict get $start_cells $name] 0]"
    }
}
close $report
puts "eco: changed cells, [join [lmap {key value} $counts {list $key $value}] {, }]"

# Write the revision's layout
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells $physical_cells $eco_dir/final.v

# Extract each corner with its own rules
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_dir/final_$corner.spef
}
report_design_area
