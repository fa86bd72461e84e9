# Synchronizer hold at the fast corner

source flow/settings.tcl
source flow/synchronizers.tcl
set_thread_count $threads
set layout_dir $::env(SYNC_LAYOUT)
set mode $::env(SYNC_MODE)
set report_file $::env(SYNC_REPORT)

# Read the routed layout at the fast corner alone, with its extracted wires
read_liberty $fast_lib
read_liberty $sram_fast_lib
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc [expr {$mode eq "func" ? $::env(FLOW_FUNC_SDC) : $::env(FLOW_SHIFT_SDC)}]
read_spef $layout_dir/final_$fast_corner.spef
puts "synchronizer_hold: $layout_dir in $mode mode at $fast_corner"

# Write the hold slack from each first stage into its second stage, with
# both stages' clock leaves and the distance between them
set out [open $report_file w]
set worst ""
foreach pair [synchronizer_pairs] {
    lassign $pair first second net
    set path [lindex [find_timing_paths -from [get_pins [$first getName]/CLK] -to [get_pins [$second getName]/D] -path_delay min] 0]
    if {$path eq ""} {
        puts "synchronizer_hold: FAILED, no timed path from [$first getName] to [$second getName]"
        exit 1
    }
    set slack [get_property $path slack]
    set first_leaf [[[$first findITerm CLK] getNet] getName]
    set second_leaf [[[$second findITerm CLK] getNet] getName]
    set first_box [$first getBBox]
    set second_box [$second getBBox]
    set gap [ord::dbu_to_microns [expr {abs([$first_box xMin] - [$second_box xMin]) + abs([$first_box yMin] - [$second_box yMin])}]]
    set line [format "%-52s hold %7.3f ns  %s  %5.1f um apart" [regsub {\.stage1\$.*} [$first getName] {}] $slack \
        [expr {$first_leaf eq $second_leaf ? "one leaf $first_leaf" : "leaves $first_leaf $second_leaf"}] $gap]
    puts $out $line
    puts "synchronizer_hold: $line"
    if {$worst eq "" || $slack < $worst} {
        set worst $slack
    }
}
puts $out [format "worst %s %s hold %.3f ns" $mode $fast_corner $worst]
close $out
puts [format "synchronizer_hold: worst %s hold %.3f ns" $mode $worst]
if {$worst < 0} {
    puts "synchronizer_hold: FAILED, negative hold slack"
    exit 1
}
