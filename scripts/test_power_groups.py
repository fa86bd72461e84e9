#!/usr/bin/env python3
"""Self-test of power_groups.py."""

import csv
import json
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.py")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"

NETLIST = f"""module top (samp_clk, fab_clk, d, q);
 input samp_clk;
 input fab_clk;
 input d;
 output q;
 wire clknet_0;
 // tree, gate and registers of the sample clock
 sky130_fd_sc_hd__clkbuf_16 clkbuf_0_samp_clk (.A(samp_clk),
    .X(clknet_0));
 sky130_fd_sc_hd__sdlclkp_1 \\u_core.u_gate.u_cell  (.GATE(en),
    .GCLK(gclk),
    .SCE(1'b0),
    .CLK(clknet_0));
 sky130_fd_sc_hd__clkbuf_4 clkbuf_leaf_0__gclk (.A(gclk),
    .X(gleaf));
 sky130_fd_sc_hd__sdfxtp_1 \\u_core.q_reg[0]$_DFF_P_  (.D(d),
    .Q(q),
    .SCD(q),
    .SCE(1'b0),
    .CLK(gleaf));
 sky130_fd_sc_hd__dfxtp_1 \\u_core.en_reg  (.D(d),
    .Q(en),
    .CLK(clknet_0));
 sky130_fd_sc_hd__clkbuf_4 hold1 (.A(d),
    .X(n1));
 sky130_fd_sc_hd__nand2_1 \\u_core.u_nand  (.A(n1),
    .B(q),
    .Y(n2));
 {SRAM} \\u_mem.u_macro  (.clk0(clknet_0),
    .csb0(n2),
    .clk1(clknet_0),
    .csb1(d),
    .addr0({{n1,
    n2}}));
 sky130_fd_sc_hd__clkbuf_1 clkbuf_0_fab_clk (.A(fab_clk),
    .X(fnet));
 sky130_fd_sc_hd__dfxtp_1 \\u_host.ready  (.D(d),
    .Q(),
    .CLK(fnet));
endmodule
"""

# Instance, cell, internal, switching, leakage in W
ROWS = [
    ("clkbuf_0_samp_clk", "sky130_fd_sc_hd__clkbuf_16", 2e-4, 1e-4, 1e-9),
    ("u_core.u_gate.u_cell", "sky130_fd_sc_hd__sdlclkp_1", 3e-6, 1e-6, 1e-10),
    ("clkbuf_leaf_0__gclk", "sky130_fd_sc_hd__clkbuf_4", 5e-5, 2e-5, 1e-10),
    ("u_core.q_reg[0]$_DFF_P_", "sky130_fd_sc_hd__sdfxtp_1", 1e-5, 1e-6, 1e-10),
    ("u_core.en_reg", "sky130_fd_sc_hd__dfxtp_1", 2e-5, 1e-6, 1e-10),
    ("hold1", "sky130_fd_sc_hd__clkbuf_4", 1e-6, 1e-6, 1e-10),
    ("u_core.u_nand", "sky130_fd_sc_hd__nand2_1", 1e-6, 2e-6, 1e-10),
    ("u_mem.u_macro", SRAM, 4.5e-3, 1e-7, 1.77e-5),
    ("clkbuf_0_fab_clk", "sky130_fd_sc_hd__clkbuf_1", 1e-5, 1e-5, 1e-10),
    ("u_host.ready", "sky130_fd_sc_hd__dfxtp_1", 1e-5, 1e-6, 1e-10),
    ("FILLER_0_1", "sky130_fd_sc_hd__fill_1", 0.0, 0.0, 0.0),
]

ACTIVITY = {
    "samp_clk": "1.6384e+08 0.5",
    "fab_clk": "1e+08 0.5",
    "d": "1000 0.5",
    "u_core.u_gate.u_cell.CLK": "1.6384e+08 0.5",
    "u_core.u_gate.u_cell.GCLK": "4.096e+07 0.125",
    "u_mem.u_macro.clk0": "1.6384e+08 0.5",
    "u_mem.u_macro.clk1": "1.6384e+08 0.5",
    "u_mem.u_macro.csb0": "2e+06 0.75",
    "u_mem.u_macro.csb1": "1e+06 0.99",
    "u_core.q_reg\\[0\\]$_DFF_P_.CLK": "4.096e+07 0.125",
}

APPLIER = """foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
"""


def table_lines():
    lines = [HEADER]
    for name, cell, internal, switching, leakage in ROWS:
        lines.append("\t".join([name, cell, repr(internal), repr(switching), repr(leakage),
                                repr(internal + switching + leakage)]))
    return lines


def activity_lines(left_out=()):
    return [f'set "::so::activity({name})" {{{value}}}' for name, value in ACTIVITY.items() if name not in left_out]


def total_mw():
    return sum(internal + switching + leakage for _, _, internal, switching, leakage in ROWS) * 1e3 + 4.0


def write(path, lines):
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def build(folder, name, table=None, activity=None, power_mw=None):
    case = os.path.join(folder, name)
    os.makedirs(case)
    write(os.path.join(case, "instances.tsv"), table if table is not None else table_lines())
    write(os.path.join(case, "activity.tcl"), activity if activity is not None else activity_lines() + [APPLIER.rstrip("\n")])
    with open(os.path.join(case, "final.v"), "w") as stream:
        stream.write(NETLIST)
    with open(os.path.join(case, "report.json"), "w") as stream:
        json.dump({"figures": {"power_mw": power_mw if power_mw is not None else total_mw()}}, stream)
    return case


def run(case, table="instances.tsv"):
    command = [sys.executable, SCRIPT, os.path.join(case, table), os.path.join(case, "activity.tcl"),
               os.path.join(case, "out"), "--netlist", os.path.join(case, "final.v"),
               "--macro-mw", f"{SRAM}=4", "--report", os.path.join(case, "report.json"),
               "--stream-valid", "d", "--beat-cycles", "1"]
    return subprocess.run(command, capture_output=True, text=True)


def check_good(folder):
    case = build(folder, "good")
    result = run(case)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else ""
    if result.returncode != 0 or not last.startswith("power_groups: PASS"):
        return f"exit {result.returncode}, {result.stderr.strip() or last}"
    with open(os.path.join(case, "out", "groups.csv")) as stream:
        groups = {row["group"]: row for row in csv.DictReader(stream)}
    expected = {"SRAMs, counted": 1, "SRAM clock pins": 1, "flip-flops": 3, "clock buffers": 3, "clock gates": 1,
                "other logic": 3}
    for group, count in expected.items():
        if int(groups[group]["instances"]) != count:
            return f"{group} holds {groups[group]['instances']} instances, expected {count}"
    if abs(float(groups["total"]["mw"]) - total_mw()) > 1e-6:
        return f"total {groups['total']['mw']} mW, expected {total_mw():.6f}"
    with open(os.path.join(case, "out", "gates.csv")) as stream:
        gate = next(csv.DictReader(stream))
    if abs(float(gate["open_fraction"]) - 0.25) > 1e-9 or gate["registers"] != "1":
        return f"gate open {gate['open_fraction']} with {gate['registers']} registers, expected 0.25 with 1"
    with open(os.path.join(case, "out", "ports.csv")) as stream:
        ports = [float(row["select_duty"]) for row in csv.DictReader(stream)]
    if [round(value, 6) for value in ports] != [0.25, 0.01]:
        return f"select duties {ports}, expected [0.25, 0.01]"
    return None


def bad_cases():
    lines = table_lines()
    gate_line = next(number for number, line in enumerate(lines, 1) if line.startswith("u_core.u_gate"))
    sram_line = next(number for number, line in enumerate(lines, 1) if line.startswith("u_mem.u_macro"))
    short = list(lines)
    short[3] = "\t".join(short[3].split("\t")[:5])
    text = list(lines)
    text[4] = text[4].replace("\t1e-05\t", "\tabout\t", 1)
    header = list(lines)
    header[0] = header[0].replace("total_w", "total")
    activity = activity_lines()
    activity.insert(2, "set ::so::activity(d) 1000")
    return [
        ("missing file", {}, "absent.tsv", "absent.tsv: no such file"),
        ("empty table", {"table": [HEADER]}, None, "instances.tsv: no instance rows"),
        ("header differs", {"table": header}, None, "instances.tsv:1:"),
        ("bad column count", {"table": short}, None, "instances.tsv:4: 5 columns"),
        ("non-number", {"table": text}, None, "instances.tsv:5: internal_w 'about'"),
        ("unparsed activity line", {"activity": activity}, None, "activity.tcl:3: not an activity line"),
        ("missing gate activity", {"activity": activity_lines({"u_core.u_gate.u_cell.GCLK"}) + [APPLIER.rstrip()]},
         None, f"instances.tsv:{gate_line}: clock gate u_core.u_gate.u_cell has no activity for GCLK"),
        ("missing SRAM pin activity", {"activity": activity_lines({"u_mem.u_macro.csb1"}) + [APPLIER.rstrip()]},
         None, f"instances.tsv:{sram_line}: SRAM u_mem.u_macro has no activity for csb1"),
        ("total mismatch", {"power_mw": total_mw() * 1.002}, None, "report.json: power_mw"),
    ]


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        problem = check_good(folder)
        if problem:
            failed += 1
            print(f"FAILED good inputs: {problem}")
        else:
            passed += 1
            print("ok good inputs: PASS with the expected groups, gate and ports")
        for number, (kind, inputs, table, expected) in enumerate(bad_cases()):
            case = build(folder, f"bad{number}", **inputs)
            result = run(case, table or "instances.tsv")
            message = result.stderr.strip()
            if result.returncode != 0 and "power_groups: FAIL" in message and expected in message \
                    and "PASS" not in result.stdout:
                passed += 1
                print(f"ok {kind}: exit {result.returncode}, {message.replace(case + os.sep, '')}")
            else:
                failed += 1
                print(f"FAILED {kind}: exit {result.returncode}, stderr '{message}', expected '{expected}'")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
