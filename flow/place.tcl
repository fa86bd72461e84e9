# Placement

set start_from pdn
source flow/setup.tcl
set block [ord::get_db_block]

# Give each tie load its own tie cell
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Spread the cells once to find where the flops lie
global_placement -density $place_density
if {$read_register_reach > 0} {
    source flow/read_registers.tcl
}
source flow/scan_stitch.tcl

# Place again with the chains and timing. Port buffers skip the inputs
# under case analysis, so the scan controls get theirs by hand.
buffer_ports
foreach name {scan_en scan_mode} {
    set location [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net $name -buffer_name ${name}_port -net_name ${name}_port \
        -location [list [ord::dbu_to_microns [expr {[$location xMax] + 20000}]] [ord::dbu_to_microns [$location yMin]]]
}
global_placement -incremental -timing_driven -density $place_density

# Put each synchronizer's second stage beside its first
if {$place_synchronizer_pairs} {
    source flow/synchronizers.tcl
    place_synchronizers
}

# Replace the scan enable tree that the placer's repair built by a planned one
if {$scan_enable_tree eq "planned"} {
    source flow/scan_enable_tree.tcl
}

# Buffer the SRAM input pins that the placer left far from their drivers
if {[info exists sram_input_buffers] && $sram_input_buffers} {
    source flow/sram_input_buffers.tcl
}

# Repair slew, load and fanout on the placed wires. Release scan_en and
# scan_mode first, because the repair leaves nets under case analysis
# unbuffered, and hold them again for the functional reports.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Repair setup with ideal clocks
repair_timing -setup

# Legalize, lay out the spare islands among the legal cells, then mend
# the nets that legalizing stretched
detailed_placement
if {$spare_island_pitch > 0} {
    source flow/spare_cells.tcl
}
improve_placement
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
if {$spare_island_pitch > 0 && $spare_reach_draw > 0} {
    source flow/spare_reach.tcl
    draw_into_reach $spare_reach $spare_reach_draw
}
detailed_placement

# Put back the synchronizer stages that the steps above pulled apart
if {$place_synchronizer_pairs && [rejoin_synchronizers $synchronizer_pair_distance] > 0} {
    detailed_placement
}
check_placement -verbose

# Report timing at the slow corner with ideal clocks
estimate_parasitics -placement
set report $build_dir/place_timing.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 2 >> $report
report_design_area
stage_end place

write_db $build_dir/place.odb
write_def $build_dir/place.def

# Route globally once, after the database is written, to see room for
# wires and the slack on routed lengths
global_route -allow_congestion -congestion_report_file $build_dir/place_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $build_dir/place_global_route.rpt
report_tns >> $build_dir/place_global_route.rpt
