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
reserve_setup 1
repair_timing -setup -setup_margin $setup_margin
reserve_setup 0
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

# Mend the data nets whose extracted wires are slower than the aim. On
# one long net the global route's estimate read 0.72 ns where extraction
# read 1.00 ns, far beyond the repairs' margin. The session is in the
# shift mode by now, and with the scan controls free every data net is
# timed there; both modes hold data to the same transition.
if {$route_slew_target > 0} {
    source flow/slow_nets.tcl
    set ::slew_target $route_slew_target
    foreach {corner rules} [list $slow_corner max $fast_corner min] {
        extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $build_dir/route_$corner.spef
    }
    foreach corner [list $slow_corner $fast_corner] {
        read_spef -corner $corner $build_dir/route_$corner.spef
    }
    set start_cells [record_cells]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
            $inst setPlacementStatus LOCKED
        }
    }
    upsize_slow_drivers 4 route
    set nets [slow_data_nets]
    puts "route: [llength $nets] data nets over $route_slew_target ns after resizing"
    if {[llength $nets] > 0} {
        repair_design -slew_margin [expr {100.0 * (1.0 - $route_slew_target)}]
    }

    # Repair setup and hold in shift only where the change made them fail
    foreach corner [list $slow_corner $fast_corner] {
        puts "route: $corner setup [format %.3f [worst_slack -max -corner $corner]] hold [format %.3f [worst_slack -min -corner $corner]]"
    }
    if {[worst_slack -max -corner $slow_corner] < 0.0} {
        repair_timing -setup -setup_margin 0.0
    }
    if {min([worst_slack -min -corner $slow_corner], [worst_slack -min -corner $fast_corner]) < 0.0} {
        repair_timing -hold -hold_margin 0.0
    }

    # Draw the cells that the router's antenna repair added beyond spare
    # reach into it, as the placement did
    set touched [changed_cells $start_cells route]
    if {$spare_island_pitch > 0 && $spare_reach_draw > 0} {
        source flow/spare_reach.tcl
        set touched [concat $touched [draw_into_reach $spare_reach $spare_reach_draw]]
    }

    # Route the changed nets again, and give every cell its status back
    if {[llength $touched] > 0} {
        unroute_changed $start_cells $touched $build_dir/route_mend_congestion.rpt route
        detailed_route -output_drc $build_dir/route_drc.rpt -droute_time_limit $route_time_limit -or_seed $route_seed
        check_antennas -report_file $build_dir/route_antennas.rpt
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start_cells $name]} {
            $inst setPlacementStatus [lindex [dict get $start_cells $name] 3]
        }
    }
}
stage_end route

write_db $build_dir/route.odb
write_def $build_dir/route.def
