# Place-and-route hooks

# End each stage on the checks that apply to it, and list the late paths.
# From the clock tree on, two corners are loaded, and the checks take the
# first (STA-1556). The AHB-Lite inputs that the slave does not read
# (haddr[1:0], htrans[0], hburst, hprot) count as untimed ends once the
# repairs have run, so the later stages leave out the timed check.
proc stage_end {stage} {
    switch $stage {
        pdn { check_run power_grid }
        place {
            report_failing_paths -format tsv -slack_max 0.5 -file $::build_dir/place_failing.tsv
            check_run {placement power_grid clocked timed}
        }
        cts {
            report_failing_paths -format tsv -slack_max 0.2 -file $::build_dir/cts_failing.tsv
            check_run -allow STA-1556 {placement clocked}
        }
        route {
            notch_pin_markers_only $::build_dir/route_drc.rpt
            check_run -allow STA-1556 {placement clocked routed antennas}
        }
        final { check_run -allow STA-1556 {placement power_grid routed antennas} }
        eco {
            notch_pin_markers_only $::eco_dir/eco_drc.rpt
            check_run -allow STA-1556 {placement power_grid clocked routed antennas}
        }
    }
}

# Fail on any router marker other than a notch-edge pin against the notch.
# A rectangular outline has no notch, so every marker fails it.
proc notch_pin_markers_only {report_file} {
    if {$::notch_height > 0} {
        set notch_y [expr {$::die_height - $::notch_height}]
    } else {
        set notch_y [expr {floor((1.0 - $::notch_height_share) * $::die_height / 0.005 + 1e-6) * 0.005}]
    }
    set stream [open $report_file]
    set text [read $stream]
    close $stream
    set markers 0
    set others {}
    foreach {match type sources y_low y_high layer} [regexp -all -inline \
        {violation type: (\S+)\s+srcs: ([^\n]*)\n\s+bbox = \([^,]+, ([0-9.]+)\) - \([^,]+, ([0-9.]+)\) on Layer (\S+)} $text] {
        incr markers
        set on_notch [expr {($::notch_height_share > 0 || $::notch_height > 0) && abs($y_low - $notch_y) < 0.01 && abs($y_high - $notch_y) < 0.01}]
        if {!($type eq "Short" && [string match "net:* obstruction:*" $sources] && $on_notch)} {
            lappend others "$type $sources at y $y_low on $layer"
        }
    }
    puts "route: $markers router markers, [llength $others] not on the notch edge"
    if {[llength $others] > 0} {
        error "route: router markers off the notch edge, first [lindex $others 0]"
    }
}
