# Place-and-route hooks

# End each stage on the checks that apply to it, and list the late paths
proc stage_end {stage} {
    switch $stage {
        pdn { check_run power_grid }
        place {
            report_failing_paths -format tsv -slack_max 0.5 -file $::build_dir/place_failing.tsv
            check_run {placement power_grid clocked timed}
        }
    }
}
