# Final layout

set start_from route
set both_corners 1
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement
stage_end final

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $physical_cells $build_dir/final.v

# Extract each corner with its own rules, and report both
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/final_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
set report $build_dir/final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner [list $slow_corner $fast_corner] {
    report_check_types -max_delay -min_delay -corner $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# Report hold and removal in shift mode
enter_shift_mode
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
report_check_types -min_delay -removal -digits 3 > $build_dir/final_shift.rpt
report_design_area
