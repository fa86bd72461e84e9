# Late paths by register of a saved layout

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(UNIT_LAYOUT)
set stage $::env(UNIT_STAGE)
set slack_limit $::env(UNIT_SLACK)

# Read the slow corner and the layout at its stage
read_liberty $slow_lib
read_liberty $sram_lib
read_db $layout_dir/$stage.odb
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $::env(UNIT_SDC)
source $platform_dir/setRC.tcl

# Time on extracted wires once routed, else on placement estimates
if {$stage eq "final"} {
    read_spef $layout_dir/final_$slow_corner.spef
} else {
    estimate_parasitics -placement
}
report_worst_slack -max -digits 3
report_tns -digits 3

# List every register bit that misses the limit, with where its time goes
report_failing_paths -format tsv -bits -slack_max $slack_limit -file $::env(UNIT_REPORT)
