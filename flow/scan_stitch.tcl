# Scan chain stitching by location

set db [ord::get_db]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Follow a clock net back through clock gates and buffers to its port
proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan: clock net [$net getName] leads to no port"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
set flops [dict create samp_clk {} fab_clk {}]
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port [[$inst findITerm CLK] getNet]] $inst
    }
}
if {[dict size $flops] != 2} {
    error "scan: flops on clocks [dict keys $flops]"
}

# Keep each synchronizer's first stage right ahead of its second stage, so
# that the first stage feeds nothing else and never ends a chain
set follower [dict create]
foreach inst [concat {*}[dict values $flops]] {
    if {![regexp {\.stage1\$} [$inst getName]]} continue
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "scan: [$inst getName] feeds [llength $loads] flops"
    }
    dict set follower $inst [lindex $loads 0]
}
set followers [dict values $follower]

# Order each clock's flops along rows of strips, alternating direction
proc serpentine {insts strip} {
    global follower followers
    set keyed {}
    foreach inst $insts {
        if {$inst in $followers} continue
        lassign [centre $inst] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        set unit [list $inst]
        if {[dict exists $follower $inst]} {
            lappend unit [dict get $follower $inst]
        }
        lappend keyed [list $row $along $unit]
    }
    # Sort along the strips, then by strip. The sort is stable, so the
    # strip, sorted last, leads.
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

# Cut the order into chains of near equal length, never between the two
# stages of a synchronizer
proc cut_chains {order count} {
    global follower
    set chains {}
    set start 0
    for {set chain 1} {$chain <= $count} {incr chain} {
        set end [expr {$chain == $count ? [llength $order] : ($chain * [llength $order]) / $count}]
        if {$end > 0 && $end < [llength $order] && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
            incr end
        }
        lappend chains [lrange $order $start [expr {$end - 1}]]
        set start $end
    }
    return $chains
}

set strip [ord::microns_to_dbu $scan_strip]
set chains [concat \
    [cut_chains [serpentine [dict get $flops samp_clk] $strip] $scan_chains_samp] \
    [cut_chains [serpentine [dict get $flops fab_clk] $strip] $scan_chains_fab]]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    return [$bterm getNet]
}

# Stitch each chain from its scan_in to its scan_out
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set chain_file [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # Drive scan_out from the last flop through its port buffer
    set out_net [port_net "scan_out\[$index\]"]
    set driver [net_driver $out_net]
    if {$driver ne "NULL" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out_net
    }

    puts $chain_file "chain $index [llength $chain]"
    foreach inst $chain {
        puts $chain_file "  [$inst getName]"
    }
    puts "scan: chain $index has [llength $chain] flops"
    incr index
}
close $chain_file

# Remove tie cells that nothing reads any more
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
