# Clock trees

set start_from place
set both_corners 1
source flow/setup.tcl
source flow/macro_pins.tcl
set block [ord::get_db_block]

proc instance_centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register_centroid {pattern} {
    global block
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
        lassign [instance_centre $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "cts: no register matches $pattern"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

keep_port_buffers

# Take the SRAM clock pins off the tree. The tree builder would put them on
# a macro tree of their own, clocked ahead of the registers that capture
# their read data, so they are hung on the register tree below. Where a
# clock gate drives the pin, the gate's clock pin takes the macro pin's
# place, and the gate drives the macro pin alone.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        set gate [pin_clock_gate [$iterm getNet]]
        if {$gate ne ""} {
            set gate_clock [$gate findITerm CLK]
            lappend sram_clock_pins [list $inst $pin [[$gate_clock getNet] getName] $gate]
            $gate_clock disconnect
        } else {
            lappend sram_clock_pins [list $inst $pin [[$iterm getNet] getName] ""]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off the tree"

# Split each clock gate with more sinks than the setting allows into
# copies, one for each compact group of its registers, placed at the
# group's centre. The gated branches then need no tree of their own
# below the gate, which would set the insertion delay of the whole clock.
proc split_sinks {sinks limit} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set half [expr {int(ceil($groups / 2.0)) * [llength $sinks] / $groups}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_sinks [lrange $sorted $half end] $limit]
}

proc group_centre {group} {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
        set sum_x [expr {$sum_x + [lindex $sink 1]}]
        set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    list [ord::microns_to_dbu [expr {$sum_x / [llength $group]}]] \
        [ord::microns_to_dbu [expr {$sum_y / [llength $group]}]]
}

# A planned scan enable tree is kept out of the repairs, so a copy's scan
# enable joins the nearest of its leaves that has room for one more load
proc scan_enable_leaf {x y} {
    global block fanout_limit
    set nearest ""
    foreach inst [$block getInsts] {
        if {![string match scan_enable_1_* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] - 1 >= $fanout_limit} continue
        lassign [instance_centre $inst] leaf_x leaf_y
        set distance [expr {abs($leaf_x - [ord::dbu_to_microns $x]) + abs($leaf_y - [ord::dbu_to_microns $y])}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $net]
        }
    }
    if {$nearest eq ""} {
        error "cts: no scan enable leaf has room for a clock gate copy"
    }
    lindex $nearest 1
}

if {$clock_gate_split_sinks > 0} {
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match $clock_gate_cells [[$gate getMaster] getName]]} continue
        if {[[[$gate findITerm CLK] getNet] getName] ni $clock_gate_split_clocks} continue
        set gated_net [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        }
        set groups [split_sinks $sinks $clock_gate_split_sinks]
        if {[llength $groups] == 1} continue

        # Keep the first group on the gate, and give each other one a copy.
        # A gate moved so far from a planned scan enable leaf joins the
        # nearest leaf with room, as its copies do.
        set centre [group_centre [lindex $groups 0]]
        $gate setLocation {*}$centre
        set enable [$gate findITerm SCE]
        set enable_net [$enable getNet]
        if {[$enable_net isDoNotTouch]} {
            $enable_net setDoNotTouch 0
            $enable disconnect
            $enable_net setDoNotTouch 1
            set net [scan_enable_leaf {*}$centre]
            $net setDoNotTouch 0
            $enable connect $net
            $net setDoNotTouch 1
        }
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
            set centre [group_centre $group]
            foreach pin {CLK GATE SCE} {
                set net [[$gate findITerm $pin] getNet]
                if {[$net isDoNotTouch]} {
                    set net [scan_enable_leaf {*}$centre]
                    $net setDoNotTouch 0
                    [$copy findITerm $pin] connect $net
                    $net setDoNotTouch 1
                } else {
                    [$copy findITerm $pin] connect $net
                }
            }
            set copy_net [odb::dbNet_create $block "[$gated_net getName]_$index"]
            $copy_net setSigType [$gated_net getSigType]
            [$copy findITerm GCLK] connect $copy_net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            $copy setLocation {*}$centre
            $copy setPlacementStatus PLACED
            incr copies
        }
    }
    puts "cts: $copies clock gate copies added for gates of more than $clock_gate_split_sinks sinks on $clock_gate_split_clocks"
    detailed_placement
}

# Take the spare flops near ungated registers off the clock nets, where
# they join the nearest ungated leaves once the tree is built
if {$spare_island_pitch > 0 && $spare_flop_leaves eq "nearest"} {
    source flow/spare_flop_leaves.tcl
    set spare_flops [take_spare_flops_off $spare_flop_reach]
}

# Put the sample clock trunk at the butterfly engine, so that the tree
# branches from there to the zoom, phase history and spectrum regions
if {$clock_trunk_at_butterfly} {
    lassign [register_centroid u_bfly.*] trunk_x trunk_y bfly_registers
    puts [format "cts: sample clock trunk at %.1f %.1f, centroid of %d butterfly registers" \
        $trunk_x $trunk_y $bfly_registers]
    set trunk [insert_buffer -buffer_cell $clock_root_cell -net samp_clk \
        -location [list $trunk_x $trunk_y] -buffer_name samp_clk_trunk -net_name samp_clk_trunk]
}

# Build both trees on the register clock pins and the clock gates
set_cts_config -apply_ndr $clock_ndr
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells \
    -max_slew $clock_tree_slew -max_skew $clock_tree_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
report_cts -out_file $build_dir/cts_tree.rpt
if {$spare_island_pitch > 0 && $spare_flop_leaves eq "nearest"} {
    set joined_spare_flops [join_spare_flops $spare_flops]
}

# Keep the spare flops, now sinks of the tree, out of the repairs
if {$spare_island_pitch > 0} {
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# Hang each SRAM clock pin on the sample clock tree beside the capture
# registers of its wrapper. Take the leaf buffer nearest to the pin, and
# start two stages above it. One buffer stands by that leaf's branch
# buffer and drives the long wire, the other stands beside the pin, so the
# pin sees as many stages as the registers and the branch keeps its load.
proc wrapper_leaves {wrapper} {
    global block
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match "${wrapper}.*" [$inst getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        dict set leaves [[$clock_pin getNet] getName] [$clock_pin getNet]
    }
    dict values $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$net getName] has no driver"
}

proc distance_to {inst x y} {
    lassign [instance_centre $inst] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

foreach entry $sram_clock_pins {
    lassign $entry inst pin old_net gate
    regsub {\.u_macro$} [$inst getName] {} wrapper
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set pin_x [ord::dbu_to_microns $pin_x]
    set pin_y [ord::dbu_to_microns $pin_y]

    # Take the wrapper's leaf whose buffer lies nearest the pin
    set nearest ""
    foreach leaf [wrapper_leaves $wrapper] {
        set leaf_buffer [[net_driver $leaf] getInst]
        set distance [distance_to $leaf_buffer $pin_x $pin_y]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $leaf $leaf_buffer]
        }
    }
    if {$nearest eq ""} {
        error "cts: no capture register clock for [$inst getName]/$pin"
    }
    lassign $nearest distance leaf leaf_buffer

    set branch_buffer [[net_driver [[$leaf_buffer findITerm A] getNet]] getInst]
    set source [[$branch_buffer findITerm A] getNet]
    set name [string map {. _} $wrapper]_$pin
    if {$gate ne ""} {
        # Put the gate where the pin buffer would stand, with the pin
        # buffer's drive where the revision names a gate cell for it
        [$gate findITerm CLK] connect $source
        lassign [beside_pin $inst $iterm] gate_x gate_y
        $gate setLocation [ord::microns_to_dbu $gate_x] [ord::microns_to_dbu $gate_y]
        $gate setPlacementStatus PLACED
        if {$sram_gate_cell ne ""} {
            replace_cell [$gate getName] $sram_gate_cell
        }
        set pin_stage [$gate getName]/CLK
    } else {
        $iterm connect $source
        set pin_buffer [insert_buffer -buffer_cell $sram_clock_cell -load_pins [get_pins [$inst getName]/$pin] \
            -location [beside_pin $inst $iterm] -buffer_name ${name}_pin -net_name ${name}_pin]
        set pin_stage [get_full_name $pin_buffer]/A
    }
    insert_buffer -buffer_cell $sram_wire_cell -load_pins [get_pins $pin_stage] \
        -location [instance_centre $branch_buffer] -buffer_name ${name}_wire -net_name ${name}_wire
    puts [format "cts: %s/%s from %s, beside the leaf %s at %.0f um" \
        [$inst getName] $pin [$source getName] [$leaf getName] $distance]
}

# Time the trees with the port budgets that follow them
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement

# Mend the leaves that the spare flops joined, then even out the trees
# with the SRAM branches in them
if {$spare_island_pitch > 0 && $spare_flop_leaves eq "nearest"} {
    mend_spare_leaves $joined_spare_flops $clock_tree_cells $clock_tree_slew
}
repair_clock_tree -max_slew $clock_tree_slew -max_skew $clock_tree_skew

# A clock gate's clock pin over the slew aim gets a buffer of its own,
# where the revision asks for it (flow/gate_clock_pins.tcl)
if {$gate_clock_pin_mend eq "placed"} {
    source flow/gate_clock_pins.tcl
    place_gates_by_drivers $clock_tree_slew $gate_clock_pin_gate_cell $gate_clock_pin_tolerance
} elseif {$gate_clock_pin_mend ne ""} {
    source flow/gate_clock_pins.tcl
    mend_gate_clock_pins $clock_tree_slew {*}$gate_clock_pin_cells $clock_cluster_diameter \
        [expr {$gate_clock_pin_mend eq "balanced"}] $gate_clock_pin_tolerance
}

# Put both stages of each synchronizer on one leaf of the evened tree
if {$place_synchronizer_pairs} {
    source flow/synchronizers.tcl
    join_synchronizer_leaves $clock_cluster_size
}
report_clock_skew -setup -digits 3 > $build_dir/cts_skew.rpt
report_clock_skew -hold -digits 3 >> $build_dir/cts_skew.rpt

# Repair slew, load and fanout, then setup at both corners
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
reserve_setup 1
repair_timing -setup -setup_margin $setup_margin

# Give setup slack back as smaller cells, where the revision asks for it.
# A setup margin here stops the power recovery altogether.
if {$recover_power_percent > 0} {
    repair_timing -recover_power $recover_power_percent
    repair_timing -setup -setup_margin $setup_margin
}
reserve_setup 0

# Repair hold with the scan enable free, so that the shift paths from each
# flop into the next one's scan input get their hold padding too
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Report both corners
estimate_parasitics -placement
set report $build_dir/cts_timing.rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
foreach corner [list $slow_corner $fast_corner] {
    report_check_types -max_delay -min_delay -corner $corner -digits 3 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 3 >> $report

# Repair hold in shift mode too, where the reset pins are timed as inputs
# and their removal checks at the synchronizers bind
enter_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
report_check_types -min_delay -removal -digits 3 > $build_dir/cts_shift.rpt

# Move the tree's and the repairs' cells that stand beyond reach of every
# spare island back within it
if {$spare_island_pitch > 0 && $spare_reach_draw > 0} {
    source flow/spare_reach.tcl
    draw_into_reach $spare_reach $spare_reach_draw
}

# Legalize and check. A tie cell abutting some cells breaks the kit's
# npc.2 rule, so tie cells keep a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
report_design_area
stage_end cts

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
