#!/usr/bin/env bash
# Equivalence of two routed netlists
#
# Usage: check_equiv_netlists.sh GOLDEN CANDIDATE RUN_DIR CELL_LIB SRAM_LIB
set -euo pipefail

golden=$1
candidate=$2
run_dir=$3
cell_lib=$4
sram_lib=$5

# The checker refuses inputs in its working folder and paths through
# symbolic links, so it runs in the real folder with its inputs one below.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(readlink -f "$run_dir")
cp "$cell_lib" "$run_dir/in/cells.lib"
cp "$sram_lib" "$run_dir/in/sram.lib"
cp "$golden" "$run_dir/in/golden.v"
cp "$candidate" "$run_dir/in/candidate.v"

# Pair every register one to one and compare from the first frame, with
# every input free, scan ports included. Both clocks are listed, so the
# pulse rule is off and crossings are not judged.
cat > "$run_dir/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'hampi_pna'
verilog_design2_top: 'hampi_pna'
liberty_files: ['in/cells.lib', 'in/sram.lib']
registers: paired
mode: strict
clock: ['samp_clk', 'fab_clk']
control_rule: off
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# Let copies of a clock gate stand for the gate where the layout made them
if [ -n "${EQUIV_CLONED_GATES:-}" ]; then
    echo "cloned_gates: ${EQUIV_CLONED_GATES}" >> "$run_dir/job.yaml"
fi

echo "equiv-netlists: proving $candidate equal to $golden, log in $run_dir/eqcheck.log"
cd "$run_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
    0) echo "equiv-netlists: PASS, the netlists are equivalent" ;;
    1) echo "equiv-netlists: FAIL, not equivalent (exit 1)" ;;
    2) echo "equiv-netlists: FAIL, no answer within the budget (exit 2)" ;;
    *) echo "equiv-netlists: FAIL, the checker refused the job or could not run (exit $status)" ;;
esac
exit $status
