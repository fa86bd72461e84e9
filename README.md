# Hampi-PNA

Hampi-PNA is the multitone phase-noise estimator of a signal source
analyzer ASIC, on sky130 (sky130_fd_sc_hd cells and eight
`sky130_sram_2kbyte_1rw1r_32x512_8` SRAMs). It mixes up to eight tones of
both channels of a cross-correlation measurement down to zoom spectra,
estimates each tone's frequency and phase every 512 samples, tracks and
unwraps the phases, and accumulates the cross-spectrum of 128-block phase
series for readout over AHB-Lite. The block is one flat level, `hampi_pna`,
on an L-shaped outline of 2,660 by 2,720 um with the notch at the northeast
corner. It comes in three revisions on the same outline, pins and supply
straps: the base at an 81.92 MHz sample clock, its second stepping
(`hampi_pna_eco`) at tighter hold and transition limits, and the speed
grade (`hampi_pna_fast`) at 98.304 MHz. The AHB-Lite fabric clock runs at
50 MHz in all three.

![hampi_pna_fast, routed, run S6](doc/hampi_pna_fast_routed.png)

The picture is the speed grade's routed layout from run S6, without the
supply wires (`make fast-routed-picture`).

## Status: release 1.1

All three revisions are **signed off**. `make signoff` on a clean clone of
commit a0aab5d rebuilt the three from the committed files and gave SIGNOFF
PASS for `hampi_pna`, `hampi_pna_eco` and `hampi_pna_fast`, with the
project's own checks passing on each. That run is S6,
[runs/signoff-release-1.1.rst](runs/signoff-release-1.1.rst), and every
figure below comes from it unless it names another run. Later commits
add the record file that S6 wrote, the run records and documents only;
run S7, the same command on a clean clone of b6a406d, gave the same three
verdicts with byte-identical layouts and an unchanged `runs/signoff.csv`. The base and the second stepping are the layouts of
release 1.0 (run S3), byte for byte
([runs/base-unchanged.rst](runs/base-unchanged.rst)).

| Target | Limit, base and ECO / grade | Base | ECO | Speed grade |
|---|---|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 / 10.172 ns | +1.072 ns | +1.086 ns | +0.748 ns |
| Hold, ss and ff, both modes | slack >= 0 with 40 (base) or 60 ps uncertainty | +0.038 ns (ff) | +0.018 ns (ff) | +0.050 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +21.78 ns | setup +21.77 ns | setup +21.95 ns |
| Data transition | 1.5 (base) or 1.0 ns | worst pin 0.963 ns | worst pin 0.941 ns | worst pin 0.628 ns |
| Clock transition, fanout | 0.75 ns, 20 | electrical 19 of 19 | electrical 19 of 19 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.230 ns | sdc 23 of 23, port skew 0.234 ns | sdc 23 of 23, port skew 0.150 ns |
| Sample clock insertion, ss (project's report) | | 4.747 ns mean, 0.477 ns spread | as base | 4.022 ns mean, 0.486 ns spread |
| Outline | 7,235,200 um2 (2,660 by 2,720 um) | goal met | goal met, frozen outline and pins | goal met, frozen outline, pins and met5 |
| Starting utilization | 46% of the L core | 45.66% | unchanged | 45.77% |
| Static IR drop | 3% per rail, 4 mW (base, ECO) or 4.8 mW per SRAM | VPWR 2.20%, VGND 1.76% | VPWR 2.20%, VGND 1.76% | VPWR 2.72%, VGND 2.19% |
| Hold buffers | under 8% of cell area | 1.35% | 1.35% (no new hold buffer) | 0.50% |
| Changed instances | 3% of 44,302 logic cells (1,329) | | 78: 3 added, 48 resized, 27 moved, 0 removed | |
| Netlist function, clock tree, grid | frozen in the ECO | | frozen 8 of 8; proved equal to the base's netlist | |
| Block rate at full input rate | 8,192 cycles | 8,192 | 8,192 | 8,192 |
| Samples dropped | 0 | 0 | 0 | 0 |
| Butterfly read to write-back | 7 cycles | 7 | 7 | 7, asserted in the RTL |
| Coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.2% | 99.6%, 99.2% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 12 | 12 of 12 | 12 of 12 |
| Final netlist against the synthesized one | proved | equiv 6 of 6 | equiv 6 of 6 | equiv 6 of 6 |
| Final netlist against the RTL, sign-off | compared | rtl 7 of 7, 451 of 31,397 points by simulation | rtl 7 of 7, 451 points by simulation | rtl 7 of 7, 452 points by simulation |
| Netlist against the RTL, project's proof | proved | placed netlist proved | final netlist proved | placed netlist proved, final proved against it |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 |
| Committed LEF and Liberty views | equal to the rebuilt ones | rebuilt 3 of 3 | rebuilt 3 of 3 | rebuilt 3 of 3 |
| Power, typical corner, workload | | 101.7 mW | 101.7 mW | 125.4 mW |

The figures of the base and the ECO revision are those of run S3, which
run S6 gave again. Three checks prove different things about a netlist.
Sign-off's equiv check proves the final netlist equal to the synthesized
one in full. Sign-off's rtl check compares the final netlist with the RTL,
but not as a full proof: 451 of its 31,397 compare points in the base (452
in the grade), among them `u_bfly.u_datapath.qi_high`, rest on 20,000
random cycles. The full proof against the RTL is the project's own
equivalence run (`make equiv`, see [doc/checks.rst](doc/checks.rst)), on
the placed netlist of the base and the grade and on the final netlist of
the ECO revision. The grade's final netlist holds copies of its clock
gates, which that proof could not settle in its budget, so it is proved
equal to the grade's placed netlist instead (`make fast-equiv-layout`).

The utilization, hold-buffer share, the netlist proofs, the scan shift,
four-state and floorplan checks are the project's own scripts in the same
run; the rest comes from the sign-off command's reports. SRAM timing,
power and IR drop rest on the SRAM's typical-only Liberty and are
estimates.

### The speed grade

The speed grade runs the base's RTL, with two assertions added to the
butterfly engine that every write-back comes exactly seven cycles after
its read. Synthesized at 10.172 ns and repaired by the flow, every path
of that RTL closes at 98.304 MHz, so no pipeline or schedule changed.
The routed base, read at the new period, missed by up to 1.18 ns at 1,026
register bits, almost all because its drivers were sized for 12.207 ns
([runs/fast-first-timing.rst](runs/fast-first-timing.rst)). The grade's
RTL is the base's with the patches in `fast/`, which make applies to a
copy, so the base's RTL and netlist stay as released. Its constraints are
`constraints/fast_func.sdc` and `constraints/fast_shift.sdc`, and every
bound derived from the sample period follows 10.172 ns.

The grade's sample clock tree starts at the pin without the base's trunk
at the butterfly engine, and each clock gate is split into copies beside
groups of up to 20 registers. That takes the routed insertion delay at ss
from 4.730 ns with the base's tree to 4.022 ns
([runs/fast-clock-tree.rst](runs/fast-clock-tree.rst)).

### Open items

- The locked planned size (76,000 cells) is twice the specification's
  estimate of 38,000 cells. It is listed in `tb/pending`, which holds every
  open miss of the project, with the six mutants that no test through the
  ports can reach (the overrun, for one, can't be caused at the specified
  input rate). The grade's survivors are the same six.
- The router reports the 68 pins on the notch edge as touching the notch
  (DRT-9950), while sign-off's routing check and DRC find nothing there.
  The flow and the ECO stage allow exactly these markers, with the reason,
  in `tools/`.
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
- The grade's routed clock spread at ss, 0.486 ns, is near the base's and
  twice the tree builder's own 0.23 ns. It was traced to the placement
  estimate of the clock wires, whose error differs by branch: long, sparse
  branches arrive up to 0.28 ns earlier once routed
  ([runs/clock-spread.rst](runs/clock-spread.rst), `make clock-spread`).
  Balancing the tree on extracted wires was not tried.
- The grade's final netlist has no full proof against the RTL in one
  step. It rests on the two proofs above.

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
| `make ci` | the test command: the sign-off bench, coverage and mutants checks, the flow through placement with its floorplan and early sign-off checks, and equivalence of the placed netlist with the RTL, for the base and the speed grade (18 minutes on 15 cores) |
| `make final` | every stage of the base to GDS |
| `make eco` | the ECO revision from the routed base, and the timing of both revisions at its limits |
| `make views` | the hand-off views of the base and the ECO revision (GDS, LEF, Liberty at each corner, SPEF, SDC of both modes, netlist, runs table) |
| `make commit-views` | copies the built LEF and Liberty views of the base and the ECO revision into `views/`, where they are committed |
| `make fast-TARGET` | any target above for the speed grade, such as `fast-final`, `fast-views` and `fast-commit-views`, which copies only the grade's views |
| `make signoff` | a rebuild of the three revisions from the committed files, the project's own checks on each, and the whole sign-off run of each |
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
