# Hampi-PNA

Hampi-PNA is the multitone phase-noise estimator of a signal source
analyzer ASIC, on sky130 (sky130_fd_sc_hd cells and eight
`sky130_sram_2kbyte_1rw1r_32x512_8` SRAMs). It mixes up to eight tones of
both channels of a cross-correlation measurement down to zoom spectra,
estimates each tone's frequency and phase every 512 samples, tracks and
unwraps the phases, and accumulates the cross-spectrum of 128-block phase
series for readout over AHB-Lite. The block is one flat level, `hampi_pna`,
on an L-shaped outline of 2,660 by 2,720 um with the notch at the northeast
corner. It comes in four revisions. Three share that outline, its pins and
supply straps: the base at an 81.92 MHz sample clock, its second stepping
(`hampi_pna_eco`) at tighter hold and transition limits, and the speed
grade (`hampi_pna_fast`) at 98.304 MHz. The compact derivative
(`hampi_pna_compact`) lays out the base's netlist again on a rectangle of
1,960 by 2,390 um at 60% starting utilization, for a chip that puts the
acquisition block against its north edge. The AHB-Lite fabric clock runs
at 50 MHz in all four.

![hampi_pna_compact, routed, run S8](doc/hampi_pna_compact_routed.png)

The picture is the compact derivative's routed layout from run S8, without
the supply wires (`make compact-routed-picture`): phase history and
spectrum sums in the west column, zoom banks in the east column, and the
logic in the spine between them.

## Status: release 1.2

All four revisions are **signed off**. `make signoff` on a clean clone of
commit c1e6f81 rebuilt the four from the committed files and gave SIGNOFF
PASS for `hampi_pna`, `hampi_pna_eco`, `hampi_pna_fast` and
`hampi_pna_compact`, with the project's own checks passing on each, in 63
minutes. That run is S8,
[runs/signoff-release-1.2.rst](runs/signoff-release-1.2.rst), and every
figure below comes from it unless it names another run. The base, the
second stepping and the speed grade rebuilt byte-identical to release 1.1
(commit c3cf33a), and their views and rows of `runs/signoff.csv` are
unchanged ([runs/base-unchanged.rst](runs/base-unchanged.rst)). Later
commits change the reason text of one entry of the derivative's sign-off
configuration, make the floorplan check's synchronizer rule stricter,
share the pin procedures of the base's and the derivative's pin scripts
(all four layouts rebuilt byte-identical to S8), and add records and
documents. Run S9, the derivative's whole sign-off on a
clean clone of 64873ff, which holds those changes, gave SIGNOFF PASS with
its figures compared against the rows that S8 wrote (same record).

| Target | Limit | Base | ECO | Speed grade | Compact |
|---|---|---|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 ns (grade 10.172 ns) | +1.072 ns | +1.086 ns | +0.748 ns | +0.673 ns |
| Hold, ss and ff, both modes | slack >= 0 with 40 ps (base) or 60 ps uncertainty | +0.038 ns (ff) | +0.018 ns (ff) | +0.050 ns (ff) | +0.031 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +21.78 ns | setup +21.77 ns | setup +21.95 ns | setup +22.94 ns |
| Data transition | 1.5 ns (base) or 1.0 ns | worst pin 0.963 ns | worst pin 0.941 ns | worst pin 0.628 ns | worst pin 0.675 ns |
| Clock transition, fanout | 0.75 ns, 20 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.222 ns | sdc 23 of 23, port skew 0.226 ns | sdc 23 of 23, port skew 0.150 ns | sdc 23 of 23, port skew 0.177 ns |
| Sample clock insertion, ss (project's report) | | 4.747 ns mean, 0.477 ns spread | as base | 4.022 ns mean, 0.486 ns spread | 3.807 ns mean, 0.492 ns spread |
| Outline | base and its revisions 7,235,200 um2 box; compact at most 4,780,000 um2 | goal met (L of 6,222,272 um2) | frozen outline and pins | frozen outline, pins and met5 | 4,684,400 um2, 1,960 by 2,390 um, 24.7% under the base's L |
| Starting utilization | 46% of the L core; compact 60%, one point either way | 45.66% | unchanged | 45.77% | 60.08% of the rectangular core |
| Static IR drop | 3% per rail, 4 mW (grade 4.8 mW) per SRAM | VPWR 2.20%, VGND 1.76% | VPWR 2.20%, VGND 1.76% | VPWR 2.72%, VGND 2.19% | VPWR 1.60%, VGND 1.41% |
| Hold buffers | under 8% of cell area | 1.35% | 1.35% (no new hold buffer) | 0.50% | 0.76% |
| Changed instances | 3% of 44,302 logic cells (1,329) | | 78: 3 added, 48 resized, 27 moved, 0 removed | | |
| Netlist function, clock tree, grid | frozen in the ECO | | frozen 8 of 8; proved equal to the base's netlist | | |
| Scan enable tree levels, placed / final | fanout 20 | 11 / 13 | 13 (final) | 22 / 24 | 9 / 9, planned from the west pin |
| SRAM read register to its read pin | about 100 um (compact) | up to 1,357 um | as base | not measured | 62.1 um at most |
| Block rate at full input rate | 8,192 cycles | 8,192 | 8,192 | 8,192 | 8,192 |
| Samples dropped | 0 | 0 | 0 | 0 | 0 |
| Butterfly read to write-back | 7 cycles | 7 | 7 | 7, asserted in the RTL | 7 |
| Coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| Final netlist against the synthesized one | proved | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 |
| Final netlist against the RTL, sign-off | compared | rtl 7 of 7, 451 of 31,397 compare points by simulation | rtl 7 of 7, 451 points by simulation | rtl 7 of 7, 452 points by simulation | rtl 7 of 7, 457 points by simulation |
| Netlist against the RTL, project's proof | proved | placed netlist proved | final netlist proved | placed netlist proved, final proved against it | placed netlist proved, final proved against it |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 |
| Committed LEF and Liberty views | equal to the rebuilt ones | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 |
| Power, typical corner, workload | | 101.7 mW | 101.7 mW | 125.4 mW | 104.0 mW |

The base's read-register distance is from `make sram-read-paths` on its
layout, held to the derivative's 100 um, which fails there; the scan
enable levels of the base and the grade are from the floorplan check in
run S7. Three checks prove different things about a netlist. Sign-off's
equiv check proves the final netlist equal to the synthesized one in
full. Sign-off's rtl check compares the final netlist with the RTL, but
not as a full proof: some 450 of its 31,397 compare points rest on
random runs of 20,000 cycles. The full proof against the RTL is the project's
own equivalence run (`make equiv`, see [doc/checks.rst](doc/checks.rst)),
on the placed netlist of the base, the grade and the derivative and on the
final netlist of the ECO revision. The grade's and the derivative's final
netlists hold copies of their clock gates, which that proof could not
settle in its budget, so each is proved equal to its placed netlist
instead (`make fast-equiv-layout`, `make compact-equiv-layout`).

The utilization, hold-buffer share, the netlist proofs, the scan shift,
four-state, floorplan, read-path and scan-enable checks are the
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
A ring of eight macros round a central butterfly engine on a 2,400 by
1,960 um die had 453 tracks of overflow at the route's capacity cuts and
the higher IR estimate; two columns of four on a square die of 2,195 by
2,140 um leave no channel that sees both met5 straps. Two columns of four
on 1,960 by 2,390 um were taken: phase history and spectrum sums west,
zoom banks east, the logic in a 494 um spine, 10 tracks of overflow, and
the shortest straps. The height puts the core's north edge at 2,380 um,
between the `VGND` strap at 2,295 um and the `VPWR` strap at 2,385 um.
Rows are cut 46.9 um around the macros, since rows between a macro and the
core edge made the grid generator add met5 straps off the pitch.

The sample clock gates are split into copies as in the speed grade, the
scan enable tree is planned from the west pin (the grade's 22 levels came
from the placer's repair meeting the 1.0 ns transition limit with chains
of small cells), and the SRAM read registers are held beside their read
pins. These are recorded in [runs/compact-layout.rst](runs/compact-layout.rst);
the floorplan is in [doc/floorplan.rst](doc/floorplan.rst), section
Compact derivative, and the design review's rows CD-1 to CD-4 and CR-1 to
CR-4 in [doc/design_review.rst](doc/design_review.rst).

### The speed grade

The speed grade runs the base's RTL, with two assertions added to the
butterfly engine that every write-back comes exactly seven cycles after
its read. Synthesized at 10.172 ns and repaired by the flow, every path
of that RTL closes at 98.304 MHz, so no pipeline or schedule changed
([runs/fast-first-timing.rst](runs/fast-first-timing.rst)). Its RTL is the
base's with the patches in `fast/`, which make applies to a copy, and its
sample clock tree splits each clock gate into copies beside groups of up to
20 registers ([runs/fast-clock-tree.rst](runs/fast-clock-tree.rst)).

### Open items

- The locked planned size (76,000 cells) is twice the specification's
  estimate of 38,000 cells. It is listed in `tb/pending`, which holds every
  open miss of the project, with the six mutants that no test through the
  ports can reach (the overrun, for one, can't be caused at the specified
  input rate). The grade's and the derivative's survivors are the same six.
- The router reports the 68 pins on the notch edge of the three L-shaped
  revisions as touching the notch (DRT-9950), while sign-off's routing
  check and DRC find nothing there. The flow and the ECO stage allow
  exactly these markers, with the reason, in `tools/`. The derivative has
  no notch and allows none.
- Sign-off reports utilization over the core's bounding box (40.1% for
  the base). The floorplan check reports it over the L-shaped core, as the
  specification states it.
- Sign-off's frozen check can't read the layout tool's database, so the
  ECO's and the grade's frozen start is the base's DEF, which holds the
  same layout.
- The ECO stage repairs hold in the functional mode only. Shift-mode hold
  is measured afterwards (`make eco-measure`) and needed no repair.
- The grade's static IR drop on `VPWR`, 2.72%, leaves 0.28 points of the
  3% limit, and it rests on the SRAM's typical-only view.
- The grade's and the derivative's final netlists have no full proof
  against the RTL in one step. Each rests on the two proofs above.
- The released revisions' SRAM read registers lie up to 1,357 um from
  their read pins (the base, measured with `make sram-read-paths`), where
  the plan has them within about 100 um. Their half-cycle read paths meet
  timing, with 2.98 ns or more at ss in the flow's timing of the base. They stay as released;
  only the derivative holds its registers beside the pins.
- In the derivative, no cell row is left beside the macro edges that face
  the core edge, so the SRAM address and write-data drivers stand in the
  spine, up to about 1 mm from their pins. The worst of those pins reaches
  0.675 ns of transition against the 1.0 ns limit (review finding CR-1).
- Nothing in the flow keeps hold repair off the nets between a
  synchronizer's two stages; in run L3 it put a buffer there. Every
  synchronizer of the derivative's final layout is joined directly, and
  the floorplan check fails such a buffer (CR-2).
- The derivative's sample clock spread at ss, 0.492 ns, is the widest of
  the four, wider than the base's 0.477 ns; balancing on extracted wires
  was not tried ([runs/clock-spread.rst](runs/clock-spread.rst) traces the
  spread of the base and the grade).
- The derivative's next taller outline, with the core edge above
  2,475 um, and plans with the spectrum sums in the east column were not
  tried.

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
| `make ci` | the test command: the sign-off bench, coverage and mutants checks, the flow through placement with its floorplan and early sign-off checks, and equivalence of the placed netlist with the RTL, for the base and the speed grade; for the compact derivative, whose RTL and bench are the base's, the flow through placement with its floorplan checks, the floorplan faults, its early sign-off and the proof of its placed netlist (22 minutes on 15 cores, on a clean clone of 9cdcc57 with an empty home folder) |
| `make final` | every stage of the base to GDS |
| `make eco` | the ECO revision from the routed base, and the timing of both revisions at its limits |
| `make views` | the hand-off views of the base and the ECO revision (GDS, LEF, Liberty at each corner, SPEF, SDC of both modes, netlist, runs table) |
| `make commit-views` | copies the built LEF and Liberty views of the base and the ECO revision into `views/`, where they are committed |
| `make fast-TARGET` | any target above for the speed grade, such as `fast-final`, `fast-views` and `fast-commit-views`, which copies only the grade's views |
| `make compact-TARGET` | any target above for the compact derivative, such as `compact-final`, `compact-views` and `compact-commit-views`, which copies only the derivative's views |
| `make floorplan-figures` | a trial global route of the placed design at the routing stage's capacity cuts, and a static IR drop estimate with the straps fed at their west ends |
| `make sram-read-paths`, `make scan-enable-slack` | the SRAM read paths' slack and read register distances, and the shift-mode slack from `scan_en`, on the routed layout |
| `make signoff` | a rebuild of the four revisions from the committed files, the project's own checks on each, and the whole sign-off run of each, two at a time |
| `make slots4` | synthesis and three bench runs at `TONE_SLOTS` = 4 |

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
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supply, clocks, budgets, resets, scan, the speed grade, hand-off files |
| [runs/](runs/) | runs table and run records |
