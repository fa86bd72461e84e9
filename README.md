# Hampi-PNA

Hampi-PNA is the multitone phase-noise estimator of a signal source
analyzer ASIC, on sky130 (sky130_fd_sc_hd cells and eight
`sky130_sram_2kbyte_1rw1r_32x512_8` SRAMs). It mixes up to eight tones of
both channels of a cross-correlation measurement down to zoom spectra,
estimates each tone's frequency and phase every 512 samples, tracks and
unwraps the phases, and accumulates the cross-spectrum of 128-block phase
series for readout over AHB-Lite. The block is one flat level, `hampi_pna`,
on an L-shaped outline of 2,660 by 2,720 um with the notch at the northeast
corner. It comes in seven revisions. Four share that outline, its pins and
supply straps: the base at an 81.92 MHz sample clock, its second stepping
(`hampi_pna_eco`) at tighter hold and transition limits, the speed
grade (`hampi_pna_fast`) at 98.304 MHz, and the power recovery revision
(`hampi_pna_lp`), which clocks each SRAM port only when it is selected and
draws 69.6 mW against the base's 101.7 mW. The compact derivative
(`hampi_pna_compact`) lays out the base's netlist again on a rectangle of
1,960 by 2,390 um at 60% starting utilization, for a chip that puts the
acquisition block against its north edge; its production layout holds 65
islands of spare cells. Its first metal stepping (`hampi_pna_compact_m1`)
adds a quarter-bin loss-of-lock threshold (`CONFIG[8]` `LOCK_QUARTER`) and
reads `ID` 0x4850_0101, made from the derivative's routed layout with
spare cells and metal alone. The four-slot derivative (`hampi_pna_s4`)
is the analyzer's four-tone model: the power recovery revision's RTL at
`TONE_SLOTS` 4 on eight `sky130_sram_1kbyte_1rw1r_32x256_8` SRAMs,
`ID` 0x4850_0200, on an L of its own of 2,250 by 2,375 um with the
base's notch of 1,064 by 952 um, at 55.8 mW. The AHB-Lite fabric clock
runs at 50 MHz in all seven.

![hampi_pna_s4, routed layout, run F1](doc/hampi_pna_s4_routed.png)

The picture is the four-slot derivative's routed layout from run F1,
which release run S19 rebuilt byte for byte, without the supply wires (`make
s4-routed-picture`): the zoom banks in two rows of two under the notch,
the spectrum sums in the west, the phase history pair in the upper arm,
and the logic in the column between them and under the notch edge. The
power recovery revision's routed layout is in
[doc/hampi_pna_lp_routed.png](doc/hampi_pna_lp_routed.png) (run S13), the
compact derivative's in
[doc/hampi_pna_compact_routed.png](doc/hampi_pna_compact_routed.png)
(run S10) and its spare islands in
[doc/hampi_pna_compact_m1_spares.png](doc/hampi_pna_compact_m1_spares.png).

## Status: release 1.5

Release 1.5 adds the four-slot derivative `hampi_pna_s4`, and is made
from commit 2ff382e. Its release run S19, `make signoff` on a clean clone
of that commit (08:19 to 11:40 on 15 cores, 200 minutes, exit 0,
[runs/signoff-release-1.5.rst](runs/signoff-release-1.5.rst)), rebuilt the
seven revisions from the committed files, ran every project check on each
(all passed), held the six released revisions to release 1.4 (`make
released-unchanged`: 17 netlists and DEFs, 18 views and the sign-off rows
of 6 revisions as in 213ba4d), and gave SIGNOFF PASS for all seven with
`--record`:

    SIGNOFF PASS hampi_pna_s4: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 30 passed; not applicable: lock, levels, faults, record

The four-slot derivative's figures below come from S19, whose layout is
run F1's byte for byte (its whole sign-off run F2 gave the same figures,
[runs/s4-layout.rst](runs/s4-layout.rst)); its row of
`runs/signoff.csv` is S19's. The other six revisions' figures come from
release 1.4's run S13 (`make signoff` on a clean clone of 42bf215), which
runs S16 and S19 repeated with the same digests and sign-off rows.

| Target | Limit | Base | ECO | Speed grade | Compact | Metal stepping | Power recovery | Four-slot |
|---|---|---|---|---|---|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 ns (grade 10.172 ns) | +1.072 ns | +1.086 ns | +0.748 ns | +0.895 ns | +0.585 ns (`u_unwrap.lost`, +0.986 ns before the change) | +0.649 ns | +1.171 ns |
| Setup, ff, func | slack >= 0 | +4.427 ns | +4.427 ns | +2.866 ns | +4.898 ns | +4.897 ns | +4.457 ns | +4.429 ns |
| Hold, ss and ff, both modes | slack >= 0 with 40 ps (base) or 60 ps uncertainty | +0.038 ns (ff) | +0.018 ns (ff) | +0.050 ns (ff) | +0.035 ns (ff) | +0.035 ns (ff) | +0.038 ns (ff) | +0.056 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +21.78 ns | setup +21.77 ns | setup +21.95 ns | setup +22.99 ns | setup +22.99 ns | setup +21.51 ns | setup +23.27 ns |
| Data transition | 1.5 ns (base) or 1.0 ns | worst pin 0.963 ns | worst pin 0.941 ns | worst pin 0.628 ns | worst pin 0.719 ns | worst pin 0.719 ns, as compact | worst pin 0.616 ns | worst pin 0.618 ns |
| Clock transition, fanout | 0.75 ns, 20 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.222 ns | sdc 23 of 23, port skew 0.226 ns | sdc 23 of 23, port skew 0.150 ns | sdc 23 of 23, port skew 0.137 ns | sdc 23 of 23 | sdc 23 of 23, port skew 0.258 ns | sdc 23 of 23, port skew 0.267 ns |
| Sample clock insertion, ss (project's report) | | 4.747 ns mean, 0.477 ns spread | as base | 4.022 ns mean, 0.486 ns spread | 3.916 ns mean, 0.509 ns spread (release 1.2: 3.807, 0.492) | as compact (tree kept) | 5.202 ns mean, 0.610 ns spread | 4.594 ns mean, 0.536 ns spread |
| Sample clock insertion, ff (project's report) | | 1.693 ns mean, 0.145 ns spread | as base | | 1.424 ns mean, 0.151 ns spread (1.2: 1.400, 0.162) | as compact | 1.874 ns mean, 0.199 ns spread | 1.668 ns mean, 0.146 ns spread |
| Fabric clock insertion, ss / ff | | 1.465 / 0.529 ns mean | as base | | 1.391 / 0.507 ns mean, 0.038 / 0.033 ns spread (1.2: 0.030 / 0.015) | as compact | 1.476 / 0.531 ns mean | 1.654 / 0.596 ns mean |
| Outline | base and its revisions 7,235,200 um2 box; compact at most 4,780,000 um2; four-slot at most 5,500,000 um2 | goal met (L of 6,222,272 um2) | frozen outline and pins | frozen outline, pins and met5 | 4,684,400 um2, 1,960 by 2,390 um; abstract's SIZE and pin shapes as in release 1.2 | frozen: base layers, clock tree, pins, pin order, outline (5 of 5) | frozen outline, pins, pin order, met5 (6 of 6); abstract SIZE, pin shapes and order as the base's | 5,343,750 um2 box, 2,250 by 2,375 um L, the base's notch of 1,064 by 952 um; core north and notch edges above a VGND strap (S4-1) |
| Starting utilization | 46% of the L core; compact 60%, one point either way | 45.66% | unchanged | 45.77% | 60.23% with the spares (60.08% without) | unchanged | 45.68% | 45.73% (45.9% with the spares) |
| Spare cells | compact and power recovery: islands on about 200 um, every logic cell within about 150 um, about 1% of cell area | | | | 65 islands on a 210 um grid, 975 cells, 6,588 um2 (1.22% of final cell area), farthest logic cell 146.0 um | 34 taken (32 logic, 2 flops) from 10 islands | 105 islands on a 210 um grid, 1,575 cells, 10,641 um2 (2.00% of final cell area), farthest logic cell 146.9 um | 79 islands (52 on the 210 um grid, 27 for reach), 1,185 cells, 8,006 um2 (1.81% of final cell area), farthest logic cell 147.9 um |
| Static IR drop | 3% per rail, 4 mW (grade 4.8 mW) per SRAM | VPWR 2.20%, VGND 1.76% | VPWR 2.20%, VGND 1.76% | VPWR 2.72%, VGND 2.19% | VPWR 1.61%, VGND 1.41% | VPWR 1.61%, VGND 1.41% | VPWR 1.54%, VGND 1.34% | VPWR 1.20%, VGND 1.21% |
| Hold buffers | under 8% of cell area | 1.35% | 1.35% (no new hold buffer) | 0.50% | 1.23% | 1.23% (no new hold buffer) | 1.32% | 2.63% |
| Changed instances | ECO: 3% of 44,302 logic cells; stepping: spares only | | 78: 3 added, 48 resized, 27 moved, 0 removed | | | 0 added, removed, resized or moved; 74 nets rerouted | | |
| Masks changed | stepping: metal only, nothing below mcon | | | | | mcon, met1, via, met2, via2, met3, via3, met4; via4, met5 and every layer below mcon unchanged | all (a new layout) | all (a new layout) |
| Synchronizer hold at ff, both modes | slack >= 0 | | | | +0.173 ns, 7 pairs on one leaf each | +0.173 ns | +0.182 ns, 7 pairs on one leaf each | +0.184 ns, 7 pairs on one leaf each |
| Scan enable tree levels, placed / final | fanout 20 | 11 / 13 | 13 (final) | 22 / 24 | 9 / 9, planned from the west pin | 9, two new enables on leaves | 31 / 35 | 10 / 12, planned from the west pin |
| SRAM read register to its read pin | about 100 um (compact) | up to 1,357 um | as base | not measured | 62.1 um at most | as compact | up to 1,380 um | 40.8 um at most |
| Block rate at full input rate | 8,192 cycles | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 |
| Samples dropped | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | coverage 3 of 3 passed | 99.6%, 99.2% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | mutants 2 of 2 passed, the base's survivors | 27 of 30, 19 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 16 of 16 (eight runs) | 12 of 12 | 14 of 14 |
| Final netlist against the synthesized one | proved | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6, against the stepping's own synthesized netlist | equiv 6 of 6 | equiv 6 of 6 |
| Final netlist against the RTL, sign-off | compared | rtl 7 of 7, 451 of 31,397 compare points by simulation | rtl 7 of 7, 451 points by simulation | rtl 7 of 7, 452 points by simulation | rtl 7 of 7, 454 points by simulation | rtl 7 of 7, 639 of 31,403 points by simulation | rtl 7 of 7, 642 of 31,461 points by simulation | rtl 7 of 7, 679 of 23,552 compare points by simulation |
| Netlist against the RTL, project's proof | proved | placed netlist proved | final netlist proved | placed netlist proved, final proved against it | placed netlist proved, final proved against it | synthesized netlist proved, final proved against it by sign-off | placed netlist proved, final proved against it | placed netlist proved, final proved against it |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 |
| Committed LEF and Liberty views | equal to the rebuilt ones | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 |
| Power, typical corner, workload | power recovery at most 70.0 mW; none for the four-slot | 101.7 mW | 101.7 mW | 125.4 mW | 104.2 mW | 104.2 mW | 69.570 mW | 55.827 mW |

The base's read-register distance is from `make sram-read-paths` on its
layout, held to the derivative's 100 um, which fails there; the scan
enable levels of the base and the grade are from the floorplan check in
run S7, and the compact derivative's release 1.2 clock figures from run
S8. Three checks prove different things about a netlist. Sign-off's
equiv check proves the final netlist equal to the synthesized one in
full. Sign-off's rtl check compares the final netlist with the RTL, but
not as a full proof: some 450 of its 31,397 compare points (639 of
31,403 in the stepping) rest on random runs of 20,000 cycles. The full
proof against the RTL is the project's own equivalence run (`make equiv`, see
[doc/checks.rst](doc/checks.rst)), on the placed netlist of the base, the
grade, the derivative and the power recovery revision, on the final
netlist of the ECO revision and on the stepping's synthesized netlist.
The grade's and the derivative's final netlists hold copies of their
clock gates, which that proof could not settle in its budget, so each is
proved equal to its placed netlist instead (`make fast-equiv-layout`,
`make compact-equiv-layout`), as the power recovery revision's is (`make
lp-equiv-layout`); the
stepping's final netlist, whose earlier form the proof could not settle
either, rests on sign-off's equiv check against its synthesized netlist.

The utilization, hold-buffer share, spare, synchronizer, netlist proofs,
scan shift, four-state, floorplan, read-path, scan-enable, mask, SRAM
gate, zoom select and abstract checks and the power by group are the
project's own scripts in the same run, and the power recovery revision's
SRAM and gate clock pin slew were measured by `make lp-clock-pin-slew` in run S16 on the same layout; the rest comes from the
sign-off command's reports. SRAM timing, power and IR drop rest on the
SRAM's typical-only Liberty and are estimates.

### The compact derivative

The derivative is the released RTL at `TONE_SLOTS` 8, and synthesis gives
the base's netlist byte for byte, so function, registers, cycle counts and
testbench are the base's. It takes the second stepping's constraints
(`eco/func.sdc`, `eco/shift.sdc`: 60 ps hold uncertainty, 1.0 ns data
transition). Its settings are in `compact/`, and `make compact-TARGET`
runs any target for it; `make compact-commit-views` copies only its
views.

Three macro plans were derived and the two that fit the grid were placed
and trial-routed ([runs/compact-floorplan.rst](runs/compact-floorplan.rst)).
Two columns of four on 1,960 by 2,390 um were taken: phase history and
spectrum sums west, zoom banks east, the logic in a 494 um spine, and the
shortest straps. The sample clock gates are split into copies as in the
speed grade, the scan enable tree is planned from the west pin, and the
SRAM read registers are held beside their read pins
([runs/compact-layout.rst](runs/compact-layout.rst)).

Release 1.3 lays it out again as its production database
([runs/compact-production.rst](runs/compact-production.rst), run P1):
spare islands of the plan's mix (a scan flop with reset, two NAND2, two
NOR2, two inverters, a mux, an XOR, an AOI21, an OAI21, two buffers and
two tie cells) stand on a 210 um grid over every row region with logic,
with islands added until every logic cell is within 145 um of one. They
are held in place and kept out of every repair and scan chain, and each
spare flop is a sink of the clock tree. Each synchronizer's two stages are
placed side by side, the net between them kept out of repair, and joined
on one clock leaf. Trial C6 ([runs/compact-cr1.rst](runs/compact-cr1.rst))
held the SRAM address, mask and write-data drivers within about 200 um of
their pins on new rows beside the side edges, but cost 0.5 ns of placed
slack, so it was not taken (review finding CR-1 stays open).

### The metal stepping

`hampi_pna_compact_m1` is the released RTL with the patches in
`compact_m1/` (`make compact-m1-TARGET`): `CONFIG[8]` `LOCK_QUARTER`
(reset 0, read back) selects a quarter-bin threshold (0x0020_0000, 2.5 kHz)
through a register loaded with each block's NCO 0 estimate, and `ID`
reads 0x4850_0101. Its synthesized netlist is its golden model, and every
released revision's netlist is unchanged. Its layout is one scripted stage
on the routed production database (`make compact-m1-final`,
[runs/compact-m1-eco.rst](runs/compact-m1-eco.rst)): it finds the routed
nets it needs by simulation signatures, builds the 21-gate patch and two
registers from spare cells alone, counted by island before anything is
connected, stitches the new registers into chains 2 and 4, routes the
changed nets alone with every net near them held as fixed shapes, and
fails on any timing or electrical miss. The quarter test is the released
compare itself: eight spare gates in the island beside it take three of
its inputs over, so that with the threshold set it tests the frequency
change one bit lower. Change count: 34 spare cells taken (32 logic, 2
flops, from ten islands), 74 nets rerouted, 8 masks changed (`mcon` to
`met4`). The testbench's expected `ID` and `CONFIG` read-back follow the
revision, with two new runs on the model's new cases
([runs/m1-testbench.rst](runs/m1-testbench.rst)).

Three earlier forms of the patch, a separate quarter test beside the
released compare, missed setup by 6.2 to 8.0 ns, since their taps loaded
the compare's weakest nets with long wires and their gates spread over
four islands. The review of those changes as built (ER-1 to ER-8 in
[doc/design_review.rst](doc/design_review.rst)) led to the fourth form,
and a second review (ER-9 to ER-13) checked it, with a formal proof of the
rewired compare for both thresholds.

### The speed grade

The speed grade runs the base's RTL, with two assertions added to the
butterfly engine that every write-back comes exactly seven cycles after
its read. Synthesized at 10.172 ns and repaired by the flow, every path
of that RTL closes at 98.304 MHz, so no pipeline or schedule changed
([runs/fast-first-timing.rst](runs/fast-first-timing.rst)). Its RTL is the
base's with the patches in `fast/`, which make applies to a copy, and its
sample clock tree splits each clock gate into copies beside groups of up to
20 registers ([runs/fast-clock-tree.rst](runs/fast-clock-tree.rst)).

### The power recovery revision

`hampi_pna_lp` is the base's function, outline, pins, pin order and met5
straps at lower power, for the analyzer's main chip. Its RTL is the
released RTL with `lp/sram_clock_gates.patch` (`make lp-TARGET`), which
puts each of the 16 SRAM clock pins behind a clock gate of its own
(`clock_gate`, test enable `scan_en`). A gate passes the edges of the
cycles that select its port and the edge after each of them, at which the
macro latches its deselect and closes the row that the access opened.
Assertions in the wrapper check both, and that a zoom port is selected
only for an access. It takes the second stepping's constraints, and it is
a production layout with spare islands and synchronizer pairs as in the
compact derivative's. Its trials are in
[runs/lp-trials.rst](runs/lp-trials.rst), the layout as built in
[runs/lp-layout.rst](runs/lp-layout.rst) and the base's power analysis in
[runs/lp-power.rst](runs/lp-power.rst).

Power by group at tt on the workload run (`make power-groups`, from
sign-off's per-instance power):

| Group, mW | Base (S13, as in S11) | Power recovery (S13) |
|---|---|---|
| SRAMs, counted | 32.000 | 32.000 |
| SRAM clock pins | 36.360 | 3.984 |
| Flip-flops | 15.287 | 15.546 |
| Clock buffers | 10.043 (2,753) | 10.049 (1,562) |
| Clock gates | 0.311 (136) | 0.365 (152) |
| Other logic | 7.698 | 7.626 |
| Total (goal at most 70.0) | 101.699 | 69.570 |

The measures in the order they were taken, each with sign-off's
`power_mw` of its trial:

| Measure | Trial | Power, mW | Change, mW |
|---|---|---|---|
| SRAM port gates, with the base's tree settings, spare islands and synchronizer pairs | LP1 | 71.224 | -30.475 |
| Leaf clusters within 150 um | K150 | 70.447 | -0.777 |
| Spare flops within 100 um of an ungated register joined to the nearest ungated leaf, a slow joined flop moved to the next leaf | M | 69.109 | -1.338 |
| No spare flop on a net that feeds a clock gate | N | 69.244 | +0.135 |
| Cells beyond spare reach moved back within it | L1 | 69.256 | +0.012 |
| Data nets mended on extracted wires after routing | L2 | 69.249 | -0.007 |
| The edge after each selected edge passed, SRAM gates as `sdlclkp_4` (review LP-3, LP-5) | R | 69.570 | +0.321 |

The gates cut the SRAM clock pins from 36.4 to 4.0 mW: the zoom ports are
selected in 18.5 to 21.5% of cycles and clocked in 19.1 to 22.4%, the
phase history ports selected in 0.38% and clocked in 0.40 to 0.43%, the
spectrum ports selected in 0.10 and 0.21% and clocked in 0.10 and 0.43%. Of
the 136 logic gates, 133 are open in under 10% of cycles, the butterfly's
in 42%, and the decimator's sum gate and the NCO ring gate in 98%; none is
split. Cell sizing for power after the tree (trial F) saved 0.2 mW for
0.7 ns of setup slack and was not taken. The sample clock tree has 1,562
buffers against the base's 2,753, its clock pins see 136.6 ps at tt
(limit 150 ps), and the SRAM clock pins 95.1 ps.

### The four-slot derivative

`hampi_pna_s4` is the power recovery revision's RTL with the patches in
`s4/` (`make s4-TARGET`): `TONE_SLOTS` 4 as the top's value, each memory
a 256-word wrapper (`sram_256x32`) with the 512-word wrapper's ports, port
clock gates and assertions, on the 1 kbyte macro, `ID` 0x4850_0200, and
the host's sum index decoded before the compare with the accumulator's
write, so that `SUM_RE` and `SUM_IM` at 256 and up read 0 without waiting.
Every released revision's netlist is unchanged. Synthesis gives 31,138
cells and 7,665 registers against the plan's about 31,000 and the base's
35,643 ([runs/s4-rtl.rst](runs/s4-rtl.rst)); the 1 kbyte macro's netlist
keeps a row open while its clock is low, as the 2 kbyte's does, so the
edge after each select stays. The testbench takes the revision by a
define, with four new case folders and a `sum_index` run
([runs/s4-testbench.rst](runs/s4-testbench.rst)).

The L is 2,375 um tall, so that the core's north edge and its notch edge
each lie above a `VGND` strap and below the next `VPWR` strap, and 2,250
um wide, so that cells, taps and SRAMs fill 45.73% of the L core
([runs/s4-floorplan.rst](runs/s4-floorplan.rst)). The macros keep the
base's plan (zoom banks under the notch, spectrum sums west, phase history
in the upper arm), taken over two other plans for its setup slack at
global route. The read registers stand within 40.8 um of their pins, and
the scan enable tree, planned from the west pin, has 12 levels. The clock
tree, spare islands and synchronizer pairs are the power recovery
revision's ([runs/s4-layout.rst](runs/s4-layout.rst)).

Power by group at tt on the workload run (`make s4-power-groups`, run
S19, as F2), beside the base's and the power recovery revision's from run S13:

| Group, mW | Base | Power recovery | Four-slot |
|---|---|---|---|
| SRAMs, counted | 32.000 | 32.000 | 32.000 |
| SRAM clock pins | 36.360 | 3.984 | 1.428 |
| Flip-flops | 15.287 | 15.546 | 10.031 |
| Clock buffers | 10.043 (2,753) | 10.049 (1,562) | 8.241 (1,139) |
| Clock gates | 0.311 (136) | 0.365 (152) | 0.250 (108) |
| Other logic | 7.698 | 7.626 | 3.876 |
| Total | 101.699 | 69.570 | 55.827 |

The zoom ports are clocked in 9.6 to 11.4% of cycles. The register clock
pins see 131.5 ps at tt (limit 150 ps), the SRAM clock pins 73.2 ps, and
12 of the 108 gate clock pins are over 150 ps, the worst 198.9 ps (review
S4-5, open).

### Open items

- In the four-slot derivative, 12 of 108 gate clock pins see over 150 ps
  at tt, the worst 198.9 ps at the NCO ring gate, each on a long branch
  net that the tree builder shares with the next level's buffers (S4-5,
  listed with net length and enable slack in
  [runs/s4-layout.rst](runs/s4-layout.rst)). Moving the slow gates beside
  their net's driver (trial G) fixed 2 of 15 and was not taken; hanging
  them on local leaves was not tried. All are far under the 0.75 ns clock
  limit.
- The derivative's SRAM address and mask drivers stand up to about 940 um
  from their pins (worst 0.62 ns at ss against 1.0 ns), as in the compact
  derivative (S4-6); its spare islands take 1.81% of the cell area, and
  its hold buffers 2.63% against the power recovery revision's 1.32%.
- The derivative's power, 55.8 mW, and its IR drop rest on the 1 kbyte
  SRAM's typical-only view and the counted 4 mW a macro. Its LP-3 fix
  rests on the macro's netlist, read but not simulated.
- In the power recovery revision, the fix of LP-3 (a gated port left its
  last row open, and a column simulation at ss showed the other port's
  write into that row failing) rests on the macro's netlist and on the
  wrapper's assertion that the edge after every select passes. The column
  was not simulated again, and never with the macro's extracted bitline
  load.
- Sign-off's clock pin slew leaves out the SRAM clock pins and the clock
  gates' clock pins (`make clock-pin-slew` measures them on a sign-off
  run's extraction at tt). The revision's SRAM pins see 95.1 ps at worst,
  but 40 of its 152 gate clock pins are over 150 ps, the worst 239.8 ps
  at the spectrum sums' odd gate (the base: 13 of 136, 180.5 ps), since
  the tree builder hangs gates on long branch nets (LP-6). A buffer of
  its own for each slow gate (trials GP, GW and GX in
  [runs/lp-trials.rst](runs/lp-trials.rst)) fixed them all only by
  widening the sample clock spread at ss from 0.61 to 0.93 ns with 1,198
  more hold buffers; held to the tree's arrival range it left 10 to 22
  over. Each form cost 0.10 to 0.17 mW of the 0.43 mW margin, and none
  was taken. The gates' enable and hold checks are timed with these
  edges and pass.
- The revision's spare cells take 2.00% of the final cell area against
  the plan's 1%: the 210 um grid alone needs 65 islands on the L, and the
  long macro edges 40 more for reach. In run L1 the spare flops and the
  37 leaf buffers that clock only spare flops took about 0.7 mW (LP-7).
- An earlier mutant draw of the revision (run L2) left one survivor that
  the base's does not have, the filling half's zoom port 0 select stuck on
  for bank 0, which rewrites held data and shows only as power. The
  revision's assertion stops it in `make lp-zoom-select-check`, but
  sign-off's mutant runs read the RTL without assertions, and the locked
  `tb/pending` doesn't list it. Run S13's draw left only the base's
  survivors.
- The revision's scan enable tree has 31 levels at placement and 35 on the
  final layout, against 11 and 13 in the base, within the fanout of 20.
- The revision's power figure rests on the SRAM's typical-only view and
  the counted 4 mW a macro, as the base's does; the margin to the goal is
  0.43 mW.

- Sign-off's DRC of all seven revisions runs the kit's deck without its
  density rules (each run notes "density was not checked"): the
  configurations leave that setting at its default, and the layouts carry
  filler and tap cells but no metal fill, which is left to the chip's
  assembly. The density deck, which bounds each metal's density from
  above over the whole die and has no minimum or windows, was run once,
  on the power recovery revision's final GDS (run D1, `signoff run --only
  drc` with density on, 37 minutes), and on the four-slot derivative's
  final GDS of run S19 (run D2, 30 minutes): 0 markers in both. It was
  not run on the five revisions of release 1.3.
- The stepping's final netlist is proved against its RTL in two steps
  (sign-off's equiv against its synthesized netlist, the project's proof
  of that netlist). The direct proof of the earlier form had no answer
  within its budget and was not run again on this one, and the project's
  register-by-register proof can't pair the synthesized netlist's
  registers with the final one's scan flops.
- CI leaves the speed grade's coverage and mutants to `make signoff`,
  since its patches add only assertions and the two runs drew the same
  mutants with the same verdicts; a later patch of the grade that changes
  logic would need them back in CI.
- In the stepping, a tap's first spare buffer goes to the island nearest
  its driver even where that lies away from the load, so three wires run
  up to 220 um longer than direct (ER-12), on paths with 4.6 ns or more of
  margin. Its taps slow the compare's own drivers, `f[22]`'s `xor2_1` to a
  0.800 ns transition (ER-11). Island 24, beside the compare, keeps 4 of
  its 12 logic spares for the next change.
- The production layout's abstract keeps its SIZE and every pin's
  direction, use, layer and shape, but the antenna figures inside 194
  pins' sections changed with the new wiring; the chip's antenna check
  must read the new abstract.
- Spare cells take 1.22% of the final cell area (1.31% at placement),
  above the plan's 1%: a 210 um grid over the spine and channels needs 56
  islands, and reach needed 9 more.
- The locked planned size (76,000 cells) is twice the specification's
  estimate of 38,000 cells. It is listed in `tb/pending`, which holds every
  open miss of the project, with the six mutants that no test through the
  ports can reach. The grade's, the derivative's and the stepping's
  survivors are the same six.
- The router reports the 68 pins on the notch edge of the three L-shaped
  revisions as touching the notch (DRT-9950), while sign-off's routing
  check and DRC find nothing there. The flow and the ECO stage allow
  exactly these markers, with the reason, in `tools/`. The derivative and
  its stepping have no notch and allow none.
- Sign-off reports utilization over the core's bounding box (40.1% for
  the base). The floorplan check reports it over the L-shaped core, as the
  specification states it.
- Sign-off's frozen check can't read the layout tool's database, so the
  frozen starts are DEF files of the same layouts. Tried again at release
  1.3 with the production database as the stepping's start, it still
  stops with "incompatible database schema revision 0.139 > 0.129".
- The ECO stage of the second stepping repairs hold in the functional mode
  only. Shift-mode hold is measured afterwards (`make eco-measure`) and
  needed no repair.
- The grade's static IR drop on `VPWR`, 2.72%, leaves 0.28 points of the
  3% limit, and it rests on the SRAM's typical-only view.
- The released revisions' SRAM read registers lie up to 1,357 um from
  their read pins, where the plan has them within about 100 um. Their
  half-cycle read paths meet timing; they stay as released.
- In the derivative the SRAM address and write-data drivers stand in the
  spine, up to about 1 mm from their pins, worst transition 0.719 ns
  against 1.0 ns (CR-1; trial C6 not taken).
- The derivative's sample clock spread at ss, 0.509 ns, is the widest of
  the revisions; balancing on extracted wires was not tried.
- The derivative's next taller outline and plans with the spectrum sums in
  the east column were not tried.

## RTL freeze and outline

The RTL is frozen at commit b1a2039; a later change needs a reason from a
report, a review or a failing test. The outline is sized from the frozen,
scan-inserted netlist so that cells, taps and the eight SRAMs fill 46% of
the L-shaped core (45.66% measured):

| Item | Value |
|---|---|
| Die | 2,660 um wide, 2,720 um high |
| Bounding box | 7,235,200 um2 |
| Notch | 1,064 by 952 um, inner corner at (1,596, 1,768) um |
| L-shaped core | 6,115,072 um2, inset 10 um |
| Standard cells after the scan swap | 458,901 um2 (35,643 cells from synthesis) |
| Taps | 56,933 um2 |
| SRAMs | 2,276,308 um2 |

The derivation is in [doc/floorplan.rst](doc/floorplan.rst) and the run
that fixed it in [runs/outline-freeze.rst](runs/outline-freeze.rst).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the test command, in two chains side by side: the bench chain runs the sign-off bench checks of the base with coverage and mutants, and the speed grade's bench (its coverage and mutants repeat the base's, since its patches add only assertions); the flow chain runs the flow through placement with its floorplan and early sign-off checks and the proof of the placed netlist for the base and the grade, the same for the compact derivative with its spare islands and floorplan faults, the metal stepping's bench and the proof of its synthesized netlist, the power recovery revision's bench, SRAM clock gate check and zoom select check, and the four-slot derivative's SRAM clock gate check and zoom select check (a bench run of its resets case on its RTL). The stepping's layout needs the derivative's routed one, and its coverage and mutants take about 15 minutes; the power recovery revision's layout and proofs take about ten minutes more, and its coverage and mutants would lengthen the bench chain, already the longer one. CI leaves all of these, the grade's coverage and mutants, and the four-slot derivative's layout, proofs and whole bench, to `make signoff` |
| `make final` | every stage of the base to GDS |
| `make eco` | the ECO revision from the routed base, and the timing of both revisions at its limits |
| `make views` | the hand-off views of the base and the ECO revision (GDS, LEF, Liberty at each corner, SPEF, SDC of both modes, netlist, runs table) |
| `make commit-views` | copies the built LEF and Liberty views of the base and the ECO revision into `views/`, where they are committed |
| `make fast-TARGET` | any target above for the speed grade, such as `fast-final`, `fast-views` and `fast-commit-views`, which copies only the grade's views |
| `make compact-TARGET` | any target above for the compact derivative, such as `compact-final`, `compact-views` and `compact-commit-views`, which copies only the derivative's views |
| `make compact-m1-TARGET` | any target for the metal stepping: `compact-m1-final` makes its layout from the derivative's routed one, `compact-m1-gds-layers` compares the two GDS files layer by layer, and `compact-m1-views`, `compact-m1-commit-views` its views |
| `make synchronizer-hold` | the hold slack of each synchronizer's second stage at ff in both modes, on the routed layout |
| `make floorplan-figures` | a trial global route of the placed design at the routing stage's capacity cuts, and a static IR drop estimate with the straps fed at their west ends |
| `make sram-read-paths`, `make scan-enable-slack` | the SRAM read paths' slack and read register distances, and the shift-mode slack from `scan_en`, on the routed layout |
| `make lp-TARGET` | any target for the power recovery revision, such as `lp-final`, `lp-views`, `lp-commit-views`, `lp-sram-gate-check`, `lp-zoom-select-check` and `lp-abstract-compare` (its abstract against the base's) |
| `make s4-TARGET` | any target for the four-slot derivative, such as `s4-final`, `s4-views`, `s4-commit-views`, `s4-sram-gate-check`, `s4-zoom-select-check` and `s4-check-outline-faults` |
| `make clock-pin-slew` | the slew at tt of the clock gates' and SRAMs' clock pins on a sign-off run's extraction, with the count over 150 ps and each slow gate's net length and enable slack (`make lp-clock-pin-slew`, `make s4-clock-pin-slew` for the revisions); a measurement, not a pass or fail |
| `make power-groups` | power by group, unit, clock gate and SRAM port from a sign-off run's per-instance power (`make lp-power-groups`, `make s4-power-groups` for the revisions) |
| `make released-unchanged` | the six released revisions' netlists and DEFs against their digests, and their views and sign-off rows against release 1.4 |
| `make signoff` | a rebuild of the seven revisions from the committed files, the project's own checks on each, the whole sign-off run of each, two at a time, and the power by group and clock pin slew of the base, the power recovery revision and the four-slot derivative |
| `make slots4` | synthesis and three bench runs at `TONE_SLOTS` = 4 |

`.ci/run` on a clean clone of f0e7c55, the release 1.5 record, with nothing else running and an empty home passed in 17.3 minutes (1,035 s; flow chain 984 s, bench chain 1,034 s). On a clean clone of c041359, with the four-slot derivative's gate and select checks, passed with an empty home in 19.1 minutes (1,147 s; flow chain 1,113 s, bench chain 1,145 s) beside the builds of release run S18, and on ba37d82 in 17.5 minutes (1,050 s). On a clean clone of 1e221d5 it passed in 17.2 minutes (1,029 s) beside the builds of release run S16. On a clean clone of 5df23f0, with the power recovery revision's bench and gate check, it passed in 17.4 minutes (1,047 s) beside two other runs: the flow chain took 998 s and the bench chain 1,045 s. On a clean clone of 836fa76 with nothing else running it passed in 20.0 minutes (1,202 s). The same split on 5c45e9e took 19.6 minutes beside other jobs, against 38.5 minutes for the same targets run one after another ([runs/ci-time.rst](runs/ci-time.rst)).

The flow needs the tools listed in [tools/README.rst](tools/README.rst),
the sky130A PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, GNU patch and
the `signoff` command, which is the project's sign-off. Build results go to
`build/`, which may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: data path, arithmetic, block schedule, speed grade |
| [doc/interface.rst](doc/interface.rst) | ports, registers, phase word, resets, collisions |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | unit ports, butterfly pipeline |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/model.rst](doc/model.rst) | reference model and test vectors |
| [doc/verification.rst](doc/verification.rst) | testbench runs |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macros, pins, power grid |
| [doc/backend.rst](doc/backend.rst) | clock trees, repair, routing, views, the second stepping, the speed grade |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supply, clocks, budgets, resets, scan, the speed grade, the compact derivative, the metal stepping's hand-off, hand-off files |
| [runs/](runs/) | runs table and run records |
