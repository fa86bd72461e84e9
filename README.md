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
draws 69.8 mW against the base's 101.0 mW. The compact derivative
(`hampi_pna_compact`) lays out the base's netlist again on a rectangle of
1,960 by 2,390 um at 60% starting utilization, for a chip that puts the
acquisition block against its north edge; its production layout holds 66
islands of spare cells. Its first metal stepping (`hampi_pna_compact_m1`)
adds a quarter-bin loss-of-lock threshold (`CONFIG[8]` `LOCK_QUARTER`) and
reads `ID` 0x4850_0101, made from the derivative's routed layout with
spare cells and metal alone. The four-slot derivative (`hampi_pna_s4`)
is the analyzer's four-tone model: the power recovery revision's RTL at
`TONE_SLOTS` 4 on eight `sky130_sram_1kbyte_1rw1r_32x256_8` SRAMs,
`ID` 0x4850_0200, on an L of its own of 2,250 by 2,375 um with the
base's notch of 1,064 by 952 um, at 55.5 mW. The AHB-Lite fabric clock
runs at 50 MHz in all seven.

![hampi_pna_s4, routed layout, run S21](doc/hampi_pna_s4_routed.png)

The picture is the four-slot derivative's routed layout of release 1.7,
signed off in run S21, without the supply wires (`make
s4-routed-picture`): the zoom banks in two rows of two under the notch,
the spectrum sums in the west, the phase history pair in the upper arm,
and the logic in the column between them and under the notch edge. The
power recovery revision's routed layout is in
[doc/hampi_pna_lp_routed.png](doc/hampi_pna_lp_routed.png), the
compact derivative's in
[doc/hampi_pna_compact_routed.png](doc/hampi_pna_compact_routed.png)
and its spare islands in
[doc/hampi_pna_compact_m1_spares.png](doc/hampi_pna_compact_m1_spares.png),
all of release 1.7 (run S21).

## Status: release 1.7

Release 1.7 mends the AHB-Lite slave's response after a fabric reset. In
release 1.6 two flops without reset decided it, and on a bus whose
`HREADY` is the slave's own `hreadyout` they kept their power-up value,
so `hresp` was unknown in four states and could give an ERROR with no
transfer. Every fabric reset now ends with one ERROR on edge 5, whatever
the bus or the power-up state held (commit c6688e2), and the four-state
run on both buses, the new power-up check from 16 random start states and
the bench's reset runs fail on the earlier slave and pass now. The RTL is
shared, so every revision was laid out again: the base, the speed grade,
the compact derivative's production layout, the power recovery revision
and the four-slot derivative by new runs of the flow, the second stepping
by its ECO stage on the new base and the metal stepping by its change of
metal on the new production layout
([runs/layouts-1.7.rst](runs/layouts-1.7.rst)). The figures below come
from release run S21 on the commits from c6688e2 to 299b0e1
([runs/signoff-release-1.7.rst](runs/signoff-release-1.7.rst)): each
sign-off run with `--record`, two at a time, and `make signoff
SIGNOFF_DESIGNS=` for the builds and the project's checks beside them, in
the working tree. Every project check passed.

    SIGNOFF PASS hampi_pna: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS hampi_pna_s4: 30 passed; not applicable: frozen, levels, faults, record

Each line is the revision's only S21 run. Before it, sign-off's
`electrical` and `slack` checks alone had found the four-slot
derivative's first new layout 18 pins over the transition limit on one
scan enable leaf, and the project's floorplan check had found the power
recovery revision's synchronizer pairs and the four-slot derivative's
spare reach beyond their limits; the flow was mended for each and those
layouts built again (see the layout record).

| Target | Limit | Base | ECO | Speed grade | Compact | Metal stepping | Power recovery | Four-slot |
|---|---|---|---|---|---|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 ns (grade 10.172 ns) | +1.216 ns | +1.226 ns | +0.565 ns | +0.940 ns | +0.274 ns | +1.343 ns | +0.879 ns |
| Setup, ff, func | slack >= 0 | +4.567 ns | +4.567 ns | +2.958 ns | +4.734 ns | +4.734 ns | +4.689 ns | +4.645 ns |
| Hold, ss and ff, both modes | slack >= 0 with 40 ps (base) or 60 ps uncertainty | +0.029 ns (ff) | +0.009 ns (ff) | +0.042 ns (ff) | +0.037 ns (ff) | +0.037 ns (ff) | +0.049 ns (ff) | +0.042 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +22.12 ns | setup +22.12 ns | setup +21.70 ns | setup +23.17 ns | setup +23.17 ns | setup +22.45 ns | setup +23.23 ns |
| Data transition | 1.5 ns (base) or 1.0 ns | worst pin 0.822 ns | worst pin 0.822 ns | worst pin 0.640 ns | worst pin 0.662 ns | worst pin 0.662 ns | worst pin 0.725 ns | worst pin 0.621 ns |
| Clock transition, fanout | 0.75 ns, 20 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.172 ns | sdc 23 of 23, port skew 0.172 ns | sdc 23 of 23, port skew 0.117 ns | sdc 23 of 23, port skew 0.116 ns | sdc 23 of 23, port skew 0.118 ns | sdc 23 of 23, port skew 0.220 ns | sdc 23 of 23, port skew 0.189 ns |
| Sample clock insertion, ss (project's report) | | 4.384 ns mean, 0.541 ns spread | 4.384 ns, 0.541 ns | 3.668 ns, 0.426 ns | 3.536 ns, 0.531 ns | 3.538 ns, 0.535 ns (tree kept) | 4.423 ns, 0.538 ns | 4.114 ns, 0.396 ns |
| Sample clock insertion, ff (project's report) | | 1.593 ns mean, 0.139 ns spread | 1.593 ns, 0.139 ns | 1.340 ns, 0.127 ns | 1.282 ns, 0.160 ns | 1.283 ns, 0.161 ns | 1.589 ns, 0.175 ns | 1.500 ns, 0.156 ns |
| Fabric clock insertion, ss / ff | | 1.270 / 0.460 ns mean | as base | 1.512 / 0.544 ns | 1.380 / 0.500 ns | 1.383 / 0.501 ns | 1.683 / 0.608 ns | 1.408 / 0.507 ns |
| Outline | base and its revisions 7,235,200 um2 box; compact at most 4,780,000 um2; four-slot at most 5,500,000 um2 | goal met (L of 6,222,272 um2) | frozen outline and pins | frozen outline, pins and met5 | 4,684,400 um2, 1,960 by 2,390 um; abstract's SIZE and pin shapes as in release 1.2 | frozen: base layers, clock tree, pins, pin order, outline (5 of 5) | frozen outline, pins, pin order, met5 (6 of 6); abstract SIZE, pin shapes and order as the base's | 5,343,750 um2 box, 2,250 by 2,375 um L, the base's notch of 1,064 by 952 um, free in the abstract |
| Starting utilization | 46% of the L core; compact 60%, one point either way | 45.68% | unchanged | 45.78% | 60.11% | unchanged | 45.68% | 45.75% |
| Spare cells | compact and power recovery: islands on about 200 um, every logic cell within about 150 um, about 1% of cell area | | | | 67 islands, 1,005 cells, 6,790 um2 (1.25% of final cell area), farthest logic cell 146.5 um | 39 taken (37 logic, 2 flops) from 14 islands | 106 islands on a 210 um grid and for reach, 1,590 cells, 10,743 um2 (2.00% of final cell area), farthest logic cell 146.0 um | 86 islands, 1,290 cells, 8,716 um2 (2.04% of final cell area), farthest logic cell 146.2 um |
| Static IR drop | 3% per rail, 4 mW (grade 4.8 mW) per SRAM | VPWR 2.19%, VGND 1.77% | VPWR 2.19%, VGND 1.77% | VPWR 2.69%, VGND 2.20% | VPWR 1.59%, VGND 1.40% | VPWR 1.59%, VGND 1.40% | VPWR 1.53%, VGND 1.28% | VPWR 1.20%, VGND 1.21% |
| Hold buffers | under 8% of cell area | 1.77% | 1.77% | 1.15% | 0.70% | 0.70% (no new hold buffer) | 0.89% | 0.81% |
| Changed instances | ECO: 3% of 43,846 logic cells (1,315); stepping: spares only | | 76 by sign-off's count: 54 resized, 22 moved, 0 added or removed | | | 0 added, removed, resized or moved; 81 nets rerouted | | |
| Masks changed | stepping: metal only, nothing below mcon | | | | | mcon, met1, via, met2, via2, met3, via3, met4; via4, met5 and every layer below mcon unchanged | all (a new layout) | all (a new layout) |
| Synchronizer hold at ff, both modes | slack >= 0 | | | | +0.176 ns, 7 pairs on one leaf each | +0.176 ns | +0.180 ns, 7 pairs on one leaf each | +0.183 ns, 7 pairs on one leaf each |
| Scan enable tree levels, placed / final | fanout 20 | 11 / 11 | 11 (final) | 16 / 17 | 9 / 9, planned from the west pin | 9, two new enables on leaves | 17 / 18 | 10 / 12, planned from the west pin |
| SRAM read register to its read pin | about 100 um (compact) | not measured | not measured | not measured | 65.0 um at most | as compact | up to 1,096 um | 40.5 um at most |
| Block rate at full input rate | 8,192 cycles | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 |
| Samples dropped | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage | 90% of lines and branches | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% | 99.6%, 99.3% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 | 20 of 20 | 16 of 16 | 18 of 18 |
| Final netlist against the synthesized one | proved | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6, against the stepping's own synthesized netlist | equiv 6 of 6 | equiv 6 of 6 |
| Final netlist against the RTL, sign-off | compared | rtl 7 of 7, 447 of 31,418 compare points by simulation | rtl 7 of 7, 447 points by simulation | rtl 7 of 7, 458 points by simulation | rtl 7 of 7, 447 points by simulation | rtl 7 of 7, 447 of 31,424 points by simulation | rtl 7 of 7, 452 of 31,482 points by simulation | rtl 7 of 7, 452 of 23,573 compare points by simulation |
| Netlist against the RTL, project's proof | proved | placed netlist proved | final netlist proved | placed netlist proved, final proved against it | placed netlist proved, final proved against it | synthesized netlist proved, final proved against it by sign-off | placed netlist proved, final proved against it | placed netlist proved, final proved against it |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 |
| Committed LEF and Liberty views | equal to the rebuilt ones | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 |
| Power, typical corner, workload | power recovery at most 70.0 mW; none for the four-slot | 100.957 mW | 100.960 mW | 125.309 mW | 104.052 mW | 104.060 mW | 69.776 mW | 55.509 mW |

The SRAM read register distance is measured by `make sram-read-paths`,
which `make signoff` runs for the compact, power recovery and four-slot
layouts only; it was last measured on the base in release 1.2, up to
1,357 um. Three checks prove different things about a netlist. Sign-off's
equiv check proves the final netlist equal to the synthesized one in
full. Sign-off's rtl check compares the final netlist with the RTL, but
not as a full proof: some 450 of its 31,424 compare points rest on random
runs of 20,000 cycles. The full proof against the RTL is the project's
own equivalence run (`make equiv`, see [doc/checks.rst](doc/checks.rst)),
on the placed netlist of the base, the grade, the derivative, the power
recovery revision and the four-slot derivative, on the final netlist of
the ECO revision and on the stepping's synthesized netlist. The grade's and
the derivative's final netlists hold copies of their clock gates, which
that proof could not settle in its budget, so each is proved equal to its
placed netlist instead (`make fast-equiv-layout`, `make
compact-equiv-layout`), as the power recovery revision's and the
four-slot derivative's are; the stepping's final netlist rests on
sign-off's equiv check against its synthesized netlist.

The utilization, hold-buffer share, spare, synchronizer, netlist proofs,
scan shift, four-state, power-up, floorplan, read-path, scan-enable, mask, SRAM
gate, zoom select and abstract checks and the power by group are the
project's own scripts in the same run; the rest comes from the sign-off
command's reports. SRAM timing, power and IR drop rest on the SRAM's
typical-only Liberty and are estimates.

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

Its production database, first laid out in release 1.3
([runs/compact-production.rst](runs/compact-production.rst), run P1) and
again from the new netlist in releases 1.6 and 1.7
([runs/layouts-1.6.rst](runs/layouts-1.6.rst),
[runs/layouts-1.7.rst](runs/layouts-1.7.rst)), holds spare islands of the plan's mix (a scan flop with reset, two NAND2, two
NOR2, two inverters, a mux, an XOR, an AOI21, an OAI21, two buffers and
two tie cells) stand on a 210 um grid over every row region with logic,
with islands added until every logic cell is within 150 um of one (67
islands, 1,005 cells, 1.25% of the final cell area, farthest logic cell
146.5 um). They are held in place and kept out of every repair and scan chain, and each
spare flop is a sink of the clock tree. Each synchronizer's two stages are
placed side by side, put back together if the later placement steps draw
them more than 15 um apart, the net between them kept out of repair, and joined
on one clock leaf. A clock gate that the tree stage moves to its first
group of registers joins the nearest scan enable leaf with room, as its
copies do. The setup repair works to 0.6 ns more uncertainty at the
loss-of-lock register (`setup_reserve`), which holds slack for the metal
stepping's change. Trial C6 ([runs/compact-cr1.rst](runs/compact-cr1.rst))
held the SRAM address, mask and write-data drivers within about 200 um of
their pins on new rows beside the side edges, but cost 0.5 ns of placed
slack, so it was not taken (review finding CR-1 stays open).

### The metal stepping

`hampi_pna_compact_m1` is the released RTL with the patches in
`compact_m1/` (`make compact-m1-TARGET`): `CONFIG[8]` `LOCK_QUARTER`
(reset 0, read back) selects a quarter-bin threshold (0x0020_0000, 2.5 kHz)
through a register loaded with each block's NCO 0 estimate, and `ID`
reads 0x4850_0101. Its synthesized netlist is its golden model. Its layout is one scripted stage
on the routed production database (`make compact-m1-final`,
[runs/compact-m1-eco.rst](runs/compact-m1-eco.rst), for release 1.6
trials E5 to E13 in [runs/layouts-1.6.rst](runs/layouts-1.6.rst) and for
release 1.7 trials E14 to E19 in [runs/layouts-1.7.rst](runs/layouts-1.7.rst)):
it finds the routed nets it needs by simulation signatures, builds the
19-gate patch and two registers from spare cells alone, counted by island before
anything is connected, stitches each new register into the chain of its
clock domain ahead of the nearest chained flop, routes the
changed nets alone with every net near them held as fixed shapes, and
fails on any timing or electrical miss. Long patch wires go through spare
buffers, island by island towards their pins, and a released driver
reaches a patch pin beyond 100 um through one. The quarter test is the released
compare itself: seven spare gates in the island beside it take three of
its inputs over, found by simulation among every input of the compare
that reads the bits concerned, so that with the threshold set it tests
the frequency change one bit lower. Change count: 39 spare cells taken
(37 logic, 18 of them buffers, and 2 flops, from 14 islands), 81 nets
rerouted, 8 masks changed (`mcon` to `met4`). The script's term that also
sets the `ID` bit where the slave loads `ID` as it leaves reset is needed
only by release 1.6's slave: it stays behind the option
`--id-leaving-reset`, which no target passes, and runs as the build of
commit 901d0fe ran it. The testbench's expected `ID` and `CONFIG` read-back follow the
revision, with two new runs on the model's new cases
([runs/m1-testbench.rst](runs/m1-testbench.rst)).

Three earlier forms of the patch, a separate quarter test beside the
released compare, missed setup by 6.2 to 8.0 ns, since their taps loaded
the compare's weakest nets with long wires and their gates spread over
four islands. The review of those changes as built (ER-1 to ER-8 in
[doc/design_review.rst](doc/design_review.rst)) led to the fourth form,
and a second review (ER-9 to ER-13) checked it, with a formal proof of the
rewired compare for both thresholds. The patches of releases 1.6 and 1.7
rewire other gates of the new compares, and rest on sign-off's equiv proof of the
final netlist against the stepping's synthesized one.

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

| Group, mW | Base (S21) | Power recovery (S21) |
|---|---|---|
| SRAMs, counted | 32.000 | 32.000 |
| SRAM clock pins | 36.361 | 3.985 |
| Flip-flops | 15.384 | 15.692 |
| Clock buffers | 9.689 (2,720) | 9.635 (1,390) |
| Clock gates | 0.313 (136) | 0.367 (152) |
| Other logic | 7.210 | 8.097 |
| Total (goal at most 70.0) | 100.957 | 69.776 |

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
| Release 1.6's RTL, laid out again (spare flops within 100 um joined) | S20, first run | 70.402 | +0.832 |
| Spare flops within 150 um joined | S20 | 69.703 | -0.699 |
| Release 1.7's RTL, laid out again, synchronizer pairs put back | S21 | 69.776 | +0.073 |

The gates cut the SRAM clock pins from 36.4 to 4.0 mW: the zoom ports are
selected in 18.5 to 21.5% of cycles and clocked in 19.1 to 22.4%, the
phase history ports selected in 0.38% and clocked in 0.40 to 0.43%, the
spectrum ports selected in 0.10 and 0.21% and clocked in 0.10 and 0.43%. Of
the 136 logic gates, 133 are open in under 10% of cycles, the butterfly's
in 42%, and the decimator's sum gate and the NCO ring gate in 98%; none is
split. Cell sizing for power after the tree (trial F) saved 0.2 mW for
0.7 ns of setup slack and was not taken. In run S21 the sample clock tree
has 1,390 buffers against the base's 2,720, its register clock pins see
133.7 ps at tt (limit 150 ps), and the SRAM clock pins 91.4 ps.

### The four-slot derivative

`hampi_pna_s4` is the power recovery revision's RTL with the patches in
`s4/` (`make s4-TARGET`): `TONE_SLOTS` 4 as the top's value, each memory
a 256-word wrapper (`sram_256x32`) with the 512-word wrapper's ports, port
clock gates and assertions, on the 1 kbyte macro, `ID` 0x4850_0200, and
the host's sum index decoded before the compare with the accumulator's
write, so that `SUM_RE` and `SUM_IM` at 256 and up read 0 without waiting.
Synthesis gives 31,267 cells and 7,672 registers against the plan's
about 31,000 and the base's 35,682 ([runs/s4-rtl.rst](runs/s4-rtl.rst),
[runs/layouts-1.7.rst](runs/layouts-1.7.rst)); the 1 kbyte macro's netlist
keeps a row open while its clock is low, as the 2 kbyte's does, so the
edge after each select stays. The testbench takes the revision by a
define, with four new case folders and a `sum_index` run
([runs/s4-testbench.rst](runs/s4-testbench.rst)).

The L is 2,375 um tall, so that the core's north edge and its notch edge
each lie above a `VGND` strap and below the next `VPWR` strap, and 2,250
um wide, so that cells, taps and SRAMs fill 45.74% of the L core
([runs/s4-floorplan.rst](runs/s4-floorplan.rst)). The macros keep the
base's plan (zoom banks under the notch, spectrum sums west, phase history
in the upper arm), taken over two other plans for its setup slack at
global route. The read registers stand within 38.6 um of their pins, and
the scan enable tree, planned from the west pin, has 13 levels. The clock
tree, spare islands and synchronizer pairs are the power recovery
revision's ([runs/s4-layout.rst](runs/s4-layout.rst)).

Power by group at tt on the workload run (`make s4-power-groups`), beside
the base's and the power recovery revision's, all from run S21:

| Group, mW | Base | Power recovery | Four-slot |
|---|---|---|---|
| SRAMs, counted | 32.000 | 32.000 | 32.000 |
| SRAM clock pins | 36.361 | 3.985 | 1.428 |
| Flip-flops | 15.384 | 15.692 | 10.050 |
| Clock buffers | 9.689 (2,720) | 9.635 (1,390) | 8.044 (908) |
| Clock gates | 0.313 (136) | 0.367 (152) | 0.257 (108) |
| Other logic | 7.210 | 8.097 | 3.730 |
| Total | 100.957 | 69.776 | 55.509 |

The zoom ports are clocked in 9.6 to 11.4% of cycles. The register clock
pins see 130.7 ps at tt (limit 150 ps), the SRAM clock pins 76.6 ps, and
19 of the 108 gate clock pins are over 150 ps, the worst 241.4 ps (review
S4-5, open).

### Open items

- The AHB-Lite slave holds `hreadyout` low while `fab_rst_n` is low, as
  the locked testbench checker requires ("hreadyout high during fabric
  reset" is one of its checks), where AHB-Lite asks every slave to drive
  `HREADYOUT` high during the bus reset. Nothing relies on it: every fabric
  reset ends with one ERROR response on edge 5, whatever the bus held, so
  a transfer taken in reset ends with ERROR either way. Listed in
  `tb/pending`.
- An IDLE transfer to this slave whose data phase is open when
  `fab_rst_n` falls, or that is taken in the reset or on edges 1 to 4,
  ends on edge 5 with `hresp` high, where AHB-Lite gives an IDLE a
  zero-wait OKAY; a master ignores it, but a bus protocol monitor reports
  an ERROR response to an IDLE. This is a limit of the reset window,
  stated in the interface description (Resets) and the integration notes
  (start-up); no run simulates it, as the testbench's idle bus drives
  `hsel` low.
- The same checker expects the first rise of `hreadyout` after a fabric
  reset on one fixed edge (4), and the ERROR that starts on edge 3 to end
  in its second cycle. A bridge transfer whose address phase is taken
  exactly on edge 4 replaces that ERROR with its own response and keeps
  `hreadyout` low until it ends, which the checker would flag, so no test
  starts one there; the RTL's handling of it is not simulated (listed in
  `tb/pending`).
- The search distance run writes `CONFIG` from cycle 181 after block 2's
  first beat (173 at four slots), not the 174 of the fault report, since
  this bench's stimulus exposes NCO 0 there; its tone phases are its own,
  so its phase words differ from the report's while the earlier RTL gives
  the report's frequency word 0x054000. The start cycle is tuned to the
  bench's timing.
- The second stepping's hold slack at ff is +0.009 ns (60 ps uncertainty),
  the thinnest of the seven; the metal stepping's setup slack at ss is
  +0.274 ns (+0.019 ns in the flow's own report), at the loss-of-lock
  register that its patch lengthens; the power recovery revision's power
  is 69.776 mW, 0.224 mW under the goal.
- The SRAM address and mask pins are held to the SDC's transition limit in
  place of the macro's 0.04 ns, the end of its characterized range, which
  no cell meets. No step of the flow places their drivers beside them:
  they stand up to 1,128 um away in the base and the second stepping
  (slowest pin 0.822 ns at ss in both), 933 um in the speed grade (0.640
  ns), 972 um in the compact derivative and its stepping (0.662 ns), 995
  um in the power recovery revision (0.725 ns) and 939 um in the
  four-slot derivative (0.621 ns; S4-6, CR-1). Each exception gives these
  figures as its reason. Input buffers beside the pins were tried only in
  the compact derivative (trial C6, not taken).
- In the four-slot derivative 19 of 108 gate clock pins see over 150 ps at
  tt, the worst 241.4 ps (S4-5); in the power recovery revision 58 of 152,
  the worst 242.1 ps (LP-6), and in the base 36 of 136, the worst 305.2 ps
  (`make clock-pin-slew` on run S21's extraction at tt; sign-off's own
  clock pin slew leaves these pins out). The tree builder hangs gates on
  long branch nets. A buffer of its own for each slow gate (trials GP, GW
  and GX in [runs/lp-trials.rst](runs/lp-trials.rst)) and gates moved
  beside their drivers (trial G in [runs/s4-layout.rst](runs/s4-layout.rst))
  were not taken. All are far under the 0.75 ns clock limit, and the
  gates' enable and hold checks are timed with these edges and pass.
- The four-slot derivative's power, 55.5 mW, and its IR drop rest on the 1
  kbyte SRAM's typical-only view and the counted 4 mW a macro. Its LP-3
  fix rests on the macro's netlist, read but not simulated.
- In the power recovery revision, the fix of LP-3 (a gated port left its
  last row open, and a column simulation at ss showed the other port's
  write into that row failing) rests on the macro's netlist and on the
  wrapper's assertion that the edge after every select passes. The column
  was not simulated again, and never with the macro's extracted bitline
  load. Its power rests on the SRAM's typical-only view and the counted 4
  mW a macro, as the base's does.
- The power recovery revision's spare cells take 2.00% of the final cell
  area against the plan's 1% (106 islands: the 210 um grid needs 65 on the
  L, and the long macro edges the rest for reach), the four-slot
  derivative's 2.04% (86 islands) and the compact derivative's 1.25% (67
  islands). In
  run L1 the spare flops and the leaf buffers that clock only spare flops
  took about 0.7 mW (LP-7).
- An earlier mutant draw of the power recovery revision (run L2) left one
  survivor that the base's does not have, the filling half's zoom port 0
  select stuck on for bank 0, which rewrites held data and shows only as
  power. The revision's assertion stops it in `make lp-zoom-select-check`,
  but sign-off's mutant runs read the RTL without assertions, and the
  locked `tb/pending` doesn't list it. Runs S20's and S21's draws left
  only the base's survivors.
- The power recovery revision's scan enable tree has 17 levels at
  placement and 18 on the final layout, against 11 and 11 in the base,
  within the fanout of 20.
- The speed grade's sample clock tree is now earlier than the base's
  (3.668 against 4.384 ns at ss) and its fabric clock tree later (1.512
  against 1.270 ns). On a chip tree balanced for the base, its fabric
  input hold at ff would be about -0.035 ns, an estimate from the reports
  that no timing run has checked (integration notes, speed grade).
- Sign-off's DRC of all seven revisions runs the kit's deck without its
  density rules (each run notes "density was not checked"): the
  configurations leave that setting at its default, and the layouts carry
  filler and tap cells but no metal fill, which is left to the chip's
  assembly. The density deck, which bounds each metal's density from
  above over the whole die and has no minimum or windows, was run on
  release 1.6's four-slot derivative, base and compact derivative (runs D3
  to D5, `signoff run --only drc` with density on): 0 markers in each. It
  was not run on any layout of release 1.7.
- The metal stepping's final netlist is proved against its RTL in two
  steps (sign-off's equiv against its synthesized netlist, the project's
  proof of that netlist). The project's register-by-register proof can't
  pair the synthesized netlist's registers with the final one's scan
  flops. Its patch rests on the production layout's setup reserve at the
  loss-of-lock register (0.6 ns more uncertainty in the repairs); the
  patch's forms other than the rewired compare were not tried on the new
  layout.
- CI leaves the speed grade's coverage and mutants to `make signoff`,
  since its patches add only assertions and the two runs drew the same
  mutants with the same verdicts; a later patch of the grade that changes
  logic would need them back in CI.
- The production layout's and the power recovery revision's abstracts keep
  their SIZE and every pin's direction, use, layer and shape, but the
  antenna figures inside about 200 pins' sections changed with the new
  wiring; the chip's antenna check must read the new abstracts.
- The locked planned size (76,000 cells) is twice the specification's
  estimate of 38,000 cells. It is listed in `tb/pending`, which holds every
  open miss of the project, with the six mutants that no test through the
  ports can reach. The grade's, the derivative's and the stepping's
  survivors are the same six.
- The router reports the 68 pins on the notch edge of the L-shaped
  revisions as touching the notch (DRT-9950), while sign-off's routing
  check and DRC find nothing there. The flow and the ECO stage allow
  exactly these markers, with the reason, in `tools/`. The compact
  derivative and its stepping have no notch and allow none.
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
- The speed grade's static IR drop on `VPWR`, 2.69%, leaves 0.31 points of
  the 3% limit, and it rests on the SRAM's typical-only view.
- The base's, the second stepping's and the power recovery revision's
  SRAM read registers lie up to about 1,400 um from their read pins (1,096
  um in the power recovery revision in run S21; the base's and the second
  stepping's were last measured in release 1.2, up to 1,357 um), where the
  plan has them within about 100 um. Their half-cycle read paths meet timing.
- The compact derivative's next taller outline and plans with the
  spectrum sums in the east column were not tried.

## RTL freeze and outline

The RTL is frozen at commit b1a2039; a later change needs a reason from a
report, a review or a failing test. Release 1.6 changes it for two faults, each with a
test that fails before the change (commit f60ae6a), and release 1.7 the
AHB-Lite slave's response after a fabric reset (commit c6688e2), with the
four-state run on a one-slave bus, the power-up check and the bench's
reset runs failing before it. The outline is sized from the frozen,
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
| `make ci` | the test command, in two chains side by side: the bench chain runs the sign-off bench checks of the base with coverage and mutants, and the speed grade's bench (its coverage and mutants repeat the base's, since its patches add only assertions); the flow chain runs the four-state and power-up checks of five revisions, the flow through placement with its floorplan and early sign-off checks and the proof of the placed netlist for the base and the grade, the same for the compact derivative with its spare islands and floorplan faults, the metal stepping's bench and the proof of its synthesized netlist, the power recovery revision's bench, SRAM clock gate check and zoom select check, and the four-slot derivative's SRAM clock gate check and zoom select check (a bench run of its resets case on its RTL), and the abstract outline check's self-test. The stepping's layout needs the derivative's routed one, and its coverage and mutants take about 15 minutes; the power recovery revision's layout and proofs take about ten minutes more, and its coverage and mutants would lengthen the bench chain, already the longer one. CI leaves all of these, the grade's coverage and mutants, and the four-slot derivative's layout, proofs and whole bench, to `make signoff` |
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
| `make abstract-outline` | the built abstract's obstructions against the layout's die outline, layer by layer, with every pin clear of them (`make s4-abstract-outline` and the like for the revisions); `make abstract-outline-test` runs it on good abstracts and planted faults |
| `make released-unchanged` | the six revisions of release 1.4 against that release (netlists, DEFs, views, sign-off rows); it holds up to release 1.5 (commit 6034c16), and `make signoff` no longer runs it, since release 1.6 changes every revision |
| `make signoff` | a rebuild of the seven revisions from the committed files, the project's own checks on each (the abstract outline check among them), the whole sign-off run of each, two at a time, and the power by group and clock pin slew of the base, the power recovery revision and the four-slot derivative |
| `make slots4` | synthesis and three bench runs at `TONE_SLOTS` = 4 |
| `make four-state`, `make power-up` | the RTL from unknown flops and memories in four states, on a bus that drives HREADY high when idle and with the slave alone on the bus; and the idle slave alone on the bus from 16 random two-state start states, whose traces of the control outputs and `hrdata` must all match (`make s4-power-up` and the like for the revisions) |

`.ci/run` on a clean clone of 299b0e1, the last layout commit of release 1.7, with an empty home passed in 14.5 minutes (868 s; flow chain 766 s, bench chain 865 s) beside the four-slot derivative's S21 sign-off run. On a clean clone of 14896fc, the release 1.6 record, with nothing else running and an empty home passed in 11.5 minutes (688 s; flow chain 593 s, bench chain 686 s), with the two new bench runs and the abstract outline self-test. On a clean clone of f0e7c55, the release 1.5 record, it passed in 17.3 minutes (1,035 s; flow chain 984 s, bench chain 1,034 s). On a clean clone of c041359, with the four-slot derivative's gate and select checks, passed with an empty home in 19.1 minutes (1,147 s; flow chain 1,113 s, bench chain 1,145 s) beside the builds of release run S18, and on ba37d82 in 17.5 minutes (1,050 s). On a clean clone of 1e221d5 it passed in 17.2 minutes (1,029 s) beside the builds of release run S16. On a clean clone of 5df23f0, with the power recovery revision's bench and gate check, it passed in 17.4 minutes (1,047 s) beside two other runs: the flow chain took 998 s and the bench chain 1,045 s. On a clean clone of 836fa76 with nothing else running it passed in 20.0 minutes (1,202 s). The same split on 5c45e9e took 19.6 minutes beside other jobs, against 38.5 minutes for the same targets run one after another ([runs/ci-time.rst](runs/ci-time.rst)).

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
