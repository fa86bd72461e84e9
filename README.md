# Hampi-PNA

Hampi-PNA is the multitone phase-noise estimator of a signal source
analyzer ASIC, on sky130 (sky130_fd_sc_hd cells and eight
`sky130_sram_2kbyte_1rw1r_32x512_8` SRAMs). It mixes up to eight tones of
both channels of a cross-correlation measurement down to zoom spectra,
estimates each tone's frequency and phase every 512 samples, tracks and
unwraps the phases, and accumulates the cross-spectrum of 128-block phase
series for readout over AHB-Lite. The sample clock runs at 81.92 MHz and the
AHB-Lite fabric clock at 50 MHz. The block is one flat level, `hampi_pna`,
on an L-shaped outline of 2,660 by 2,720 um with the notch at the northeast
corner.

![placed hampi_pna](doc/placement.png)

## Status: release 1.0

Both revisions are **signed off**. `make signoff` on a clean clone of
commit 5442d3d rebuilt both from the committed files and gave SIGNOFF PASS
for `hampi_pna` (the base, for first silicon) and `hampi_pna_eco` (the
second stepping, at 60 ps hold uncertainty and a 1.0 ns data transition
limit), with the project's own checks passing on both. That run is S3,
[runs/signoff-release.rst](runs/signoff-release.rst), and every figure
below comes from it unless it names another run. Later commits change
documents and the views' runs table only.

| Target | Limit, base / ECO | Base (S3) | ECO (S3) |
|---|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 ns | +1.072 ns | +1.086 ns |
| Hold, ss and ff, both modes | slack >= 0 with 40 / 60 ps uncertainty | +0.038 ns (ff) | +0.018 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +21.78 ns | setup +21.77 ns |
| Data transition | 1.5 / 1.0 ns | worst pin 0.963 ns | worst pin 0.941 ns (base had 86 pins over 1.0 ns, run M1) |
| Clock transition, fanout | 0.75 ns, 20 | electrical 19 of 19 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.230 ns | sdc 23 of 23, port skew 0.234 ns |
| Outline | 7,235,200 um2 (2,660 by 2,720 um) | goal met | goal met, frozen outline and pins |
| Starting utilization | 46% of the L core | 45.66% | unchanged |
| Static IR drop, 4 mW per SRAM | 3% per rail | VPWR 2.20%, VGND 1.76% | VPWR 2.20%, VGND 1.76% |
| Hold buffers, base and ECO together | under 8% of cell area | 1.35% | 1.35% (no new hold buffer) |
| Changed instances | 3% of 44,302 logic cells (1,329) | | 78: 3 added, 48 resized, 27 moved, 0 removed |
| Netlist function, clock tree, grid | frozen in the ECO | | frozen 8 of 8; proved equal to the base's netlist |
| Block rate at full input rate | 8,192 cycles | 8,192 | 8,192 |
| Samples dropped | 0 | 0 | 0 |
| Coverage | 90% of lines and branches | 99.6%, 99.2% | 99.6%, 99.2% |
| Mutants | 85% of 30, 70% of 20 | 26 of 30, 18 of 20 | 26 of 30, 18 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 12 | 12 of 12 |
| Equivalence to synthesis and RTL | proved | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 | 0 markers, lvs 10 of 10 |
| Committed LEF and Liberty views | equal to the rebuilt ones | rebuilt 3 of 3 | rebuilt 3 of 3 |

The utilization, hold-buffer share, the ECO's netlist proof, the scan
shift, four-state and floorplan checks are the project's own scripts in
the same run; the rest comes from the sign-off command's reports. SRAM
timing, power and IR drop rest on the SRAM's typical-only Liberty and are
estimates.

### The second stepping

The ECO revision is one scripted stage on the routed base
(`eco/eco.tcl`, `make eco`), with its own constraints (`eco/*.sdc`) and
its own sign-off configuration (`signoff/hampi_pna_eco.toml` with
`signoff/hampi_pna_eco.limits.toml`, the base's limits with the two
changed figures). Measured first at the new limits, the base failed only
the transition limit, on 16 data nets (run M1,
[runs/eco-measure.rst](runs/eco-measure.rst)). The stage resized their
drivers, added 3 buffers for what resizing left, and rerouted only the
touched nets ([runs/eco.rst](runs/eco.rst); the failed trials before it
are in [runs/eco-trials.rst](runs/eco-trials.rst)).

| Class | Instances |
|---|---|
| Resized | 48 (27 inverters, 12 buffers, 4 clock buffers on data nets, 5 logic gates) |
| Moved | 27, all among the resized, up to 13.2 um |
| Added | 3 buffers |
| Removed | 0 |
| Counted against the cap (added + resized + moved) | 78 of 1,329 (0.18% of 44,302 logic cells; 51 distinct instances, 0.12%) |

### Open items

- The locked planned size (76,000 cells) is twice the specification's
  estimate of 38,000 cells. It is listed in `tb/pending`, which holds every
  open miss of the project, with the six mutants that no test through the
  ports can reach (the overrun, for one, can't be caused at the specified
  input rate).
- The router reports the 68 pins on the notch edge as touching the notch
  (DRT-9950), while sign-off's routing check and DRC find nothing there.
  The flow and the ECO stage allow exactly these markers, with the reason,
  in `tools/`.
- Sign-off reports utilization over the core's bounding box (40.1%). The
  floorplan check reports it over the L-shaped core, as the specification
  states it.
- Sign-off's frozen check can't read the layout tool's database, so the
  ECO's frozen start is the base's DEF, which holds the same layout.
- The ECO stage repairs hold in the functional mode only. Shift-mode hold
  is measured afterwards (`make eco-measure`) and needed no repair.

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
| `make ci` | the test command: the sign-off bench, coverage and mutants checks, the flow through placement with its floorplan and early sign-off checks, and equivalence of the placed netlist with the RTL (about 10 minutes) |
| `make final` | every stage of the base to GDS |
| `make eco` | the ECO revision from the routed base, and the timing of both revisions at its limits |
| `make views` | the hand-off views of both revisions (GDS, LEF, Liberty at each corner, SPEF, SDC of both modes, netlist, runs table) |
| `make commit-views` | copies the built LEF and Liberty views into `views/`, where they are committed |
| `make signoff` | a rebuild of both revisions from the committed files, the project's own checks on both, and the whole sign-off run of each |
| `make slots4` | synthesis and three bench runs at `TONE_SLOTS` = 4 |

The flow needs the tools listed in [tools/README.rst](tools/README.rst),
the sky130A PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and the
`signoff` command, which is the project's sign-off. Build results go to
`build/`, which may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: data path, arithmetic, block schedule |
| [doc/interface.rst](doc/interface.rst) | ports, registers, phase word, resets, collisions |
| [doc/microarchitecture.rst](doc/microarchitecture.rst) | unit ports |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the tests that cover them |
| [doc/model.rst](doc/model.rst) | reference model and test vectors |
| [doc/verification.rst](doc/verification.rst) | testbench runs |
| [doc/checks.rst](doc/checks.rst) | the project's own checks |
| [doc/floorplan.rst](doc/floorplan.rst) | outline, macros, pins, power grid |
| [doc/backend.rst](doc/backend.rst) | clock trees, repair, routing, views, the second stepping |
| [doc/integration.rst](doc/integration.rst) | integration notes: outline, pins, supply, clocks, budgets, resets, scan, hand-off files |
| [runs/](runs/) | runs table and run records |
