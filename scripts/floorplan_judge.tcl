# Floorplan figures at placement

source flow/settings.tcl
set_thread_count $threads
set layout_dir $::env(JUDGE_LAYOUT)
set report_file $::env(JUDGE_REPORT)

read_liberty $slow_lib
read_liberty $sram_lib
read_db $layout_dir/place.odb
read_sdc $::env(FLOW_FUNC_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route globally with the routing stage's capacity cuts
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $layout_dir/judge_congestion.rpt
estimate_parasitics -global_routing

set stream [open $report_file w]
puts $stream "layout $layout_dir"
close $stream
report_worst_slack -max -digits 3 >> $report_file
report_worst_slack -min -digits 3 >> $report_file
report_tns -digits 3 >> $report_file
report_checks -path_delay max -group_path_count 3 -format end >> $report_file
puts "judge: figures in $report_file"
