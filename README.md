# Hampi-PNA

Hampi-PNA is the multitone phase-noise estimator of a signal source
analyzer ASIC, on sky130 (sky130_fd_sc_hd cells and eight
`sky130_sram_2kbyte_1rw1r_32x512_8` SRAMs). It mixes up to eight tones of
both channels of a cross-correlation measurement down to zoom spectra,
estimates each tone's frequency and phase every 512 samples, tracks and
unwraps the phases, and accumulates the cross-spectrum of 128-block phase
series for readout over AHB-Lite. The block is one flat level, `hampi_pna`,
on an L-shaped outline of 2,660 by 2,720 um with the notch at the northeast
corner. It comes in five revisions. Three share that outline, its pins and
supply straps: the base at an 81.92 MHz sample clock, its second stepping
(`hampi_pna_eco`) at tighter hold and transition limits, and the speed
grade (`hampi_pna_fast`) at 98.304 MHz. The compact derivative
(`hampi_pna_compact`) lays out the base's netlist again on a rectangle of
1,960 by 2,390 um at 60% starting utilization, for a chip that puts the
acquisition block against its north edge; its production layout holds 65
islands of spare cells. Its first metal stepping (`hampi_pna_compact_m1`)
adds a quarter-bin loss-of-lock threshold (`CONFIG[8]` `LOCK_QUARTER`) and
reads `ID` 0x4850_0101, made from the derivative's routed layout with
spare cells and metal alone. The AHB-Lite fabric clock runs at 50 MHz in
all five.

![hampi_pna_compact, routed production layout, run S10](doc/hampi_pna_compact_routed.png)

The picture is the compact derivative's routed production layout from run
S10 (the same layout, byte for byte, as runs P1 and S11), without the supply wires (`make
compact-routed-picture`): phase history and spectrum sums in the west
column, zoom banks in the east column, and the logic in the spine between
them. Its spare islands are drawn in
[doc/hampi_pna_compact_m1_spares.png](doc/hampi_pna_compact_m1_spares.png).

## Status: release 1.3

All five revisions are **signed off**. `make signoff` on a clean clone of
commit bedf4e4 rebuilt the five from the committed files and gave SIGNOFF
PASS for `hampi_pna`, `hampi_pna_eco`, `hampi_pna_fast`,
`hampi_pna_compact` and `hampi_pna_compact_m1`, with the project's own
checks passing on each, in 127 minutes. That run is S11,
[runs/signoff-release-1.3.rst](runs/signoff-release-1.3.rst), and every
figure below comes from it unless it names another run. The base, the
second stepping and the speed grade rebuilt byte-identical to release 1.1
(commit c3cf33a), and their views and rows of `runs/signoff.csv` are
unchanged ([runs/base-unchanged.rst](runs/base-unchanged.rst)). The
commits after bedf4e4 change documents, records, the CI target and the
stepping's layout script, from which unused code was removed; that script
writes the same DEF and netlist.

| Target | Limit | Base | ECO | Speed grade | Compact | Metal stepping |
|---|---|---|---|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 ns (grade 10.172 ns) | +1.072 ns | +1.086 ns | +0.748 ns | +0.895 ns | +0.585 ns (`u_unwrap.lost`, +0.986 ns before the change) |
| Setup, ff, func | slack >= 0 | +4.427 ns | +4.427 ns | +2.866 ns | +4.898 ns | +4.897 ns |
| Hold, ss and ff, both modes | slack >= 0 with 40 ps (base) or 60 ps uncertainty | +0.038 ns (ff) | +0.018 ns (ff) | +0.050 ns (ff) | +0.035 ns (ff) | +0.035 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +21.78 ns | setup +21.77 ns | setup +21.95 ns | setup +22.99 ns | setup +22.99 ns |
| Data transition | 1.5 ns (base) or 1.0 ns | worst pin 0.963 ns | worst pin 0.941 ns | worst pin 0.628 ns | worst pin 0.719 ns | worst pin 0.719 ns, as compact |
| Clock transition, fanout | 0.75 ns, 20 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.222 ns | sdc 23 of 23, port skew 0.226 ns | sdc 23 of 23, port skew 0.150 ns | sdc 23 of 23, port skew 0.137 ns | sdc 23 of 23 |
| Sample clock insertion, ss (project's report) | | 4.747 ns mean, 0.477 ns spread | as base | 4.022 ns mean, 0.486 ns spread | 3.916 ns mean, 0.509 ns spread (release 1.2: 3.807, 0.492) | as compact (tree kept) |
| Sample clock insertion, ff (project's report) | | 1.693 ns mean, 0.145 ns spread | as base | | 1.424 ns mean, 0.151 ns spread (1.2: 1.400, 0.162) | as compact |
| Fabric clock insertion, ss / ff | | 1.465 / 0.529 ns mean | as base | | 1.391 / 0.507 ns mean, 0.038 / 0.033 ns spread (1.2: 0.030 / 0.015) | as compact |
| Outline | base and its revisions 7,235,200 um2 box; compact at most 4,780,000 um2 | goal met (L of 6,222,272 um2) | frozen outline and pins | frozen outline, pins and met5 | 4,684,400 um2, 1,960 by 2,390 um; abstract's SIZE and pin shapes as in release 1.2 | frozen: base layers, clock tree, pins, pin order, outline (5 of 5) |
| Starting utilization | 46% of the L core; compact 60%, one point either way | 45.66% | unchanged | 45.77% | 60.23% with the spares (60.08% without) | unchanged |
| Spare cells | compact: islands on about 200 um, every logic cell within about 150 um, about 1% of cell area | | | | 65 islands on a 210 um grid, 975 cells, 6,588 um2 (1.22% of final cell area), farthest logic cell 146.0 um | 34 taken (32 logic, 2 flops) from 10 islands |
| Static IR drop | 3% per rail, 4 mW (grade 4.8 mW) per SRAM | VPWR 2.20%, VGND 1.76% | VPWR 2.20%, VGND 1.76% | VPWR 2.72%, VGND 2.19% | VPWR 1.61%, VGND 1.41% | VPWR 1.61%, VGND 1.41% |
| Hold buffers | under 8% of cell area | 1.35% | 1.35% (no new hold buffer) | 0.50% | 1.23% | 1.23% (no new hold buffer) |
| Changed instances | ECO: 3% of 44,302 logic cells; stepping: spares only | | 78: 3 added, 48 resized, 27 moved, 0 removed | | | 0 added, removed, resized or moved; 74 nets rerouted |
| Masks changed | stepping: metal only, nothing below mcon | | | | | mcon, met1, via, met2, via2, met3, via3, met4; via4, met5 and every layer below mcon unchanged |
| Synchronizer hold at ff, both modes | slack >= 0 | | | | +0.173 ns, 7 pairs on one leaf each | +0.173 ns |
| Scan enable tree levels, placed / final | fanout 20 | 11 / 13 | 13 (final) | 22 / 24 | 9 / 9, planned from the west pin | 9, two new enables on leaves |
| SRAM read register to its read pin | about 100 um (compact) | up to 1,357 um | as base | not measured | 62.1 um at most | as compact |
| Block rate at full input rate | 8,192 cycles | 8,192 | 8,192 | 8,192 | 8,192 | 8,192 |
| Samples dropped | 0 | 0 | 0 | 0 | 0 | 0 |
| Coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | 16 of 16 (eight runs) |
| Final netlist against the synthesized one | proved | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6, against the stepping's own synthesized netlist |
| Final netlist against the RTL, sign-off | compared | rtl 7 of 7, 451 of 31,397 compare points by simulation | rtl 7 of 7, 451 points by simulation | rtl 7 of 7, 452 points by simulation | rtl 7 of 7, 454 points by simulation | rtl 7 of 7, 639 of 31,403 points by simulation |
| Netlist against the RTL, project's proof | proved | placed netlist proved | final netlist proved | placed netlist proved, final proved against it | placed netlist proved, final proved against it | synthesized netlist proved, final proved against it by sign-off |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 |
| Committed LEF and Liberty views | equal to the rebuilt ones | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 |
| Power, typical corner, workload | | 101.7 mW | 101.7 mW | 125.4 mW | 104.2 mW | 104.2 mW |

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
grade and the derivative, on the final netlist of the ECO revision and on
the stepping's synthesized netlist. The grade's and the derivative's
final netlists hold copies of their clock gates, which that proof could
not settle in its budget, so each is proved equal to its placed netlist
instead (`make fast-equiv-layout`, `make compact-equiv-layout`); the
stepping's final netlist, whose earlier form the proof could not settle
either, rests on sign-off's equiv check against its synthesized netlist.

The utilization, hold-buffer share, spare, synchronizer, netlist proofs,
scan shift, four-state, floorplan, read-path, scan-enable and mask checks
are the project's own scripts in the same run; the rest comes from the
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

### Power recovery revision (release 1.4, in progress)

`hampi_pna_lp`, the base's function, outline, pins and straps at lower
power with each SRAM clock pin behind its own clock gate, is **not signed
off**, and release 1.4 has not been made. Its RTL patch, flow settings,
sign-off configuration and project checks are in the tree (`lp.mk`,
`lp/`, `signoff/hampi_pna_lp.toml`), and its first layouts and power
trials are in [runs/lp-trials.rst](runs/lp-trials.rst); the base's power
by group is in [runs/lp-power.rst](runs/lp-power.rst) (run S11).

| Group, mW at tt on the workload | Base (S11) | Revision, trial LP1 | Revision, trial M |
|---|---|---|---|
| SRAMs, counted | 32.000 | 32.000 | 32.000 |
| SRAM clock pins | 36.360 | 3.840 | 3.840 |
| Flip-flops | 15.287 | 15.460 | 15.487 |
| Clock buffers and gates | 10.354 | 12.154 | 9.979 |
| Other logic | 7.698 | 7.770 | 7.803 |
| Total (goal at most 70.0) | 101.699 | 71.224 | 69.109 |

The SRAM port gates cut the pins' power from 36.4 to 3.8 mW, each gate
open in exactly its port's selected cycles (zoom ports 18.5 to 21.5%).
LP1, with the base's clock tree settings, misses the goal by 1.2 mW, most
of it the clock branches that reach the spare flops of 92 islands.
Larger leaf clusters and spare flops joined to existing ungated leaves,
with a joined flop moved where its leaf's edge would be too slow, bring
it to 69.109 mW with the clock pin slew at 138.6 ps against 150 ps
(trial M, now the revision's settings); that trial passed sign-off's
power, clocks and slack checks, and its other checks have not been run.
The revision's clock tree, hold and spare figures, a whole sign-off run,
its views, the second review and the release run of six revisions are
still to come. The five released revisions are unchanged: the flow
changes take effect only where the revision's settings ask for them, and
the base rebuilt byte-identical after the clock tree script was changed.

### Open items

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
| `make ci` | the test command, in two chains side by side: the bench chain runs the sign-off bench checks of the base with coverage and mutants, and the speed grade's bench (its coverage and mutants repeat the base's, since its patches add only assertions); the flow chain runs the flow through placement with its floorplan and early sign-off checks and the proof of the placed netlist for the base and the grade, the same for the compact derivative with its spare islands and floorplan faults, and the metal stepping's bench and the proof of its synthesized netlist. The stepping's layout needs the derivative's routed one, and its coverage and mutants take about 15 minutes, so CI leaves them, and the grade's, to `make signoff` |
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
| `make signoff` | a rebuild of the five revisions from the committed files, the project's own checks on each, and the whole sign-off run of each, two at a time |
| `make slots4` | synthesis and three bench runs at `TONE_SLOTS` = 4 |

`.ci/run` on a clean clone of 836fa76 with an empty home folder passed in 20.0 minutes (1,202 s) with nothing else running: the flow chain took 1,020 s and the bench chain 1,200 s. The same split on 5c45e9e took 19.6 minutes beside other jobs, against 38.5 minutes for the same targets run one after another ([runs/ci-time.rst](runs/ci-time.rst)).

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
