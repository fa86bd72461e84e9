#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
#
# Usage: check_equiv.sh NETLIST STAGES RUN_DIR CELL_LIB SRAM_LIB RTL...
set -euo pipefail

netlist=$1
stages=$2
run_dir=$3
cell_lib=$4
sram_lib=$5
shift 5
rtl=("$@")

# The checker refuses inputs in its working folder and paths through
# symbolic links, so it runs in the real folder with its inputs one below.
rm -rf "$run_dir"
mkdir -p "$run_dir/in"
run_dir=$(readlink -f "$run_dir")
cp "$cell_lib" "$run_dir/in/cells.lib"
cp "$sram_lib" "$run_dir/in/sram.lib"
cp -r "$stages" "$run_dir/in/stages"

# Write the reference without scan_out, which the RTL ties off and the
# stitched chains drive
echo "equiv: writing the reference"
gatesyn ref --top hampi_pna --lib "$run_dir/in/cells.lib" --lib "$run_dir/in/sram.lib" \
    --remove-port scan_out --findings "$run_dir/in/findings.txt" \
    -o "$run_dir/in/ref.v" "${rtl[@]}" > "$run_dir/ref.log" 2>&1 || {
    tail -20 "$run_dir/ref.log"
    echo "equiv: FAIL, no reference"
    exit 1
}
grep -v '^#' "$run_dir/in/findings.txt" | awk '{print $1}' | sort | uniq -c | sed 's/^/equiv: reference finding /' || true

# Let an x of the RTL take any value where the reference holds one, as an
# out-of-range read does, and list each such place
golden_x=free
if grep -E -q '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/findings.txt"; then
    golden_x=dont_care
    grep -E '^(x|undriven|full_case|parallel_case) ' "$run_dir/in/findings.txt" | sed 's/^/equiv: x may take any value: /'
fi

# Copy the netlist with scan_out made an inner net
echo "equiv: copying $netlist without scan_out"
sed -e 's/^\( *\)output \[7:0\] scan_out;/\1wire [7:0] scan_out;/' \
    -e '/^module hampi_pna (/,/);/{s/^\( *\)scan_in,$/\1scan_in);/;/^ *scan_out);$/d}' \
    "$netlist" > "$run_dir/in/net.v"
if grep -q 'output \[7:0\] scan_out' "$run_dir/in/net.v" || ! grep -q 'wire \[7:0\] scan_out;' "$run_dir/in/net.v"; then
    echo "equiv: FAIL, scan_out could not be taken off the netlist copy"
    exit 1
fi

# Both clocks are listed, so the pulse rule is off and crossings are not
# judged. scan_en is held at 0, the functional mode. Both resets are named,
# because the candidate's registers are matched from the reset state.
cat > "$run_dir/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'hampi_pna'
verilog_design2_top: 'hampi_pna'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: ${golden_x}
coarse_cells: true
clock: ['samp_clk', 'fab_clk']
control_rule: off
constants: {scan_en: 0}
reset: {samp_rst_n: 0, fab_rst_n: 0}
reset_cycles: ${EQUIV_RESET_CYCLES:-4}
threads: ${EQUIV_THREADS:-4}
budget_wall_s: ${EQUIV_WALL_S:-1800}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: proving, budget ${EQUIV_WALL_S:-1800} s, log in $run_dir/eqcheck.log"
cd "$run_dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
case $status in
    0) echo "equiv: PASS, the netlist is equivalent to the RTL" ;;
    1) echo "equiv: FAIL, not equivalent (exit 1)" ;;
    2) echo "equiv: FAIL, no answer within the budget (exit 2)" ;;
    *) echo "equiv: FAIL, the checker refused the job or could not run (exit $status)" ;;
esac
exit $status
