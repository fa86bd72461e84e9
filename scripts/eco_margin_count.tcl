# Hold and slew margin count for the late change

source flow/settings.tcl
set_thread_count $threads
set mode $::env(COUNT_MODE)
set report_file $::env(COUNT_REPORT)
set hold_floor 0.020
set slew_ceiling 1.0

# Read the routed block at both corners with its extracted wires
define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $sram_lib
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $sram_fast_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build_dir/final.def
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $build_dir/final_$corner.spef
}
puts "margin count: $mode, both corners, extracted wires"

# Count the timed endpoints under the hold floor, worst over both corners
set endpoints [concat [all_registers -data_pins] [all_outputs] \
    [get_pins -quiet *.u_macro/addr*] [get_pins -quiet *.u_macro/din*] \
    [get_pins -quiet *.u_macro/csb*] [get_pins -quiet *.u_macro/web*] [get_pins -quiet *.u_macro/wmask*]]
set close_hold {}
set timed 0
foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    incr timed
    if {$slack < $hold_floor} {
        lappend close_hold [list [get_full_name $pin] $slack]
    }
}

# Count the data nets whose slowest load pin is over the slew ceiling
set slow_nets {}
foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            set worst -1
            break
        }
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    if {$worst > $slew_ceiling} {
        lappend slow_nets [list [get_full_name $net] $worst]
    }
}

# Count the standard cells that the change may touch, without fill, taps
# and macros, and the share of their area in hold buffers
set instances 0
set cell_area 0.0
set hold_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match *__fill_* $master_name] || [string match *__tap* $master_name] || $master_name eq $sram_master} continue
    incr instances
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set out [open $report_file w]
puts $out "mode $mode"
puts $out "instances $instances"
puts $out "timed_endpoints $timed"
puts $out "hold_under_[expr {int($hold_floor * 1000)}]ps [llength $close_hold]"
puts $out "data_nets_over_${slew_ceiling}ns [llength $slow_nets]"
puts $out "hold_buffer_area_pct [format %.2f [expr {100.0 * $hold_area / $cell_area}]]"
puts $out "share_of_instances_pct [format %.2f [expr {100.0 * ([llength $close_hold] + [llength $slow_nets]) / $instances}]]"
foreach entry [lsort -real -index 1 $close_hold] {
    puts $out "hold [lindex $entry 0] [format %.3f [lindex $entry 1]]"
}
foreach entry [lsort -real -decreasing -index 1 $slow_nets] {
    puts $out "slew [lindex $entry 0] [format %.3f [lindex $entry 1]]"
}
close $out
puts "margin count: [llength $close_hold] endpoints under $hold_floor ns of hold slack,\
    [llength $slow_nets] data nets over $slew_ceiling ns, of $instances instances"
