# Routing

set start_from cts
set both_corners 1
source flow/setup.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc

keep_port_buffers

# Leave room on the lower layers for pin access and the SRAM channels
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route globally, and stop on any overflow
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair on the routed lengths, report, then repair hold in shift mode,
# and route the changed nets again
global_route -start_incremental
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

estimate_parasitics -global_routing
set report $build_dir/route_global.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner [list $slow_corner $fast_corner] {
    report_check_types -max_delay -min_delay -corner $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

enter_shift_mode
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
report_check_types -min_delay -removal -digits 3 > $build_dir/route_shift.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

# Protect gates against antenna charge with a margin on the ratios
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt
check_placement -verbose
report_design_area

# Route in detail, and stop a route that does not converge
detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $route_time_limit -or_seed $route_seed
check_antennas -report_file $build_dir/route_antennas.rpt
stage_end route

write_db $build_dir/route.odb
write_def $build_dir/route.def
