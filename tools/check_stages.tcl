# Synthesis stages for the equivalence check

# Run the project's synthesis script unchanged, with the inner stages
# written to the output folder. They guide the checker and leave the
# netlist as it is.
lassign $argv out_dir check_threads
set argv [lreplace $argv 1 1]

rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages -stages $::out_dir/stages {*}$args
}

rename set_thread_count set_thread_count_of_script
proc set_thread_count {count} {
    set_thread_count_of_script $::check_threads
}

source tools/synth.tcl
