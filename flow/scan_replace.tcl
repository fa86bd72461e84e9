# Scan flop swap

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# Replace each flop by its scan twin under the same name. Its scan input
# reads its own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__df} $master_name]} continue
    set scan_master [$db findMaster [string map {__df __sdf} $master_name]]
    if {$scan_master eq "NULL"} {
        error "scan: $master_name has no scan twin"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set connections [[$iterm getMTerm] getName] $net
        }
    }
    if {![dict exists $connections Q]} {
        dict set connections Q [odb::dbNet_create $block ${name}__q]
    }
    $inst rename ${name}__swap
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst

    dict for {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    incr swapped
}
puts "scan: $swapped flops swapped for scan flops"
