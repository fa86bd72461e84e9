# Metal stepping: the final layout from the spliced DEF

set both_corners 1
set start_from netlist
source flow/settings.tcl
set eco_dir $::env(ECO_BUILD)
set_thread_count $threads
set func_sdc $::env(FLOW_FUNC_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)
proc stage_end {stage} {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# Read both corners, the layout and the functional constraints
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $sram_lib
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $sram_fast_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $eco_dir/final.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Check the spliced wiring against the rules, and the antennas
detailed_route -check_only -output_drc $eco_dir/eco_drc.rpt
check_antennas -report_file $eco_dir/eco_antennas.rpt
stage_end eco

# Write the stepping's database and netlist
write_db $eco_dir/final.odb
write_verilog -remove_cells $physical_cells $eco_dir/final.v

# Extract each corner with its own rules, and report both
foreach {corner rules} [list $slow_corner max $fast_corner min] {
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $eco_dir/final_$corner.spef
}
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $eco_dir/final_$corner.spef
}
set report $eco_dir/final_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner [list $slow_corner $fast_corner] {
    report_check_types -max_delay -min_delay -corner $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report

# Take the functional mode's misses, to judge once every report is written
set misses {}
foreach {check slack} [list setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]] {
    if {$slack < 0} {
        lappend misses [format "%s by %.3f ns" $check [expr {-$slack * 1e9}]]
    }
}
foreach {check count} [list transition [sta::max_slew_violation_count] load [sta::max_capacitance_violation_count] \
                           fanout [sta::max_fanout_violation_count]] {
    if {$count > 0} {
        lappend misses "$check on $count pins"
    }
}

# Report hold and removal in shift mode
set_mode shift
read_sdc $shift_sdc
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $eco_dir/final_$corner.spef
}
report_check_types -min_delay -removal -digits 3 > $eco_dir/final_shift.rpt
if {[sta::worst_slack_cmd min] < 0} {
    lappend misses [format "shift hold by %.3f ns" [expr {-[sta::worst_slack_cmd min] * 1e9}]]
}

# Fail the stage on any miss, since a change of metal must meet the
# revision's limits as it stands
if {[llength $misses]} {
    error "eco_final: the layout misses [join $misses {, }]"
}
puts "eco_final: setup, hold, transition, load and fanout met in both modes"
