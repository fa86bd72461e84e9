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

## Status

The RTL is frozen and the base revision is **signed off**: `make signoff`
on a clean clone of commit 1088e6c gave SIGNOFF PASS (29 checks passed,
run S2, [runs/signoff-full.rst](runs/signoff-full.rst)). The late change
(ECO revision) is not started.

| Target | Limit | Measured (S2) |
|---|---|---|
| Sample clock setup, ss 1.60 V 100 C, func | slack >= 0 at 12.207 ns | +1.072 ns |
| Hold, ss and ff, both modes, 40 ps uncertainty | slack >= 0 | +0.038 ns (ff) |
| Shift mode, 20 MHz on both clocks | slack >= 0 | setup +21.78 ns, hold +0.038 ns |
| Transition, fanout | 1.5 ns data, 0.75 ns clock, fanout 20 | electrical 19 of 19 |
| Port budgets from mean clock arrival | 4.9, 6.1, 10 ns | sdc 23 of 23, port skew 0.230 ns |
| Starting utilization | 46% of the L core | 45.66% |
| Static IR drop, 4 mW per SRAM | 3% per rail | VPWR 2.20%, VGND 1.76% |
| Hold buffers | under 8% of cell area | 1.35% |
| Block rate at full input rate | 8,192 cycles | 8,192 |
| Samples dropped | 0 | 0 |
| Coverage | 90% of lines and branches | 99.6%, 99.2% |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 |
| Gate simulation, synthesized and final netlists | every run passes | 12 of 12 |
| Equivalence, final netlist to synthesis and RTL | proved | equiv 6 of 6, rtl 7 of 7 |
| DRC, LVS, antenna, routing | clean | 0 markers, lvs 10 of 10 |
| Late-change margin (design review BU-3) | under 2% of instances | 0 endpoints under 20 ps, 16 nets over 1.0 ns (0.04%) |

S2 is the figures' run throughout; the utilization, hold-buffer share and
late-change margin come from the project's own checks in the same run, the
rest from the sign-off command's report. SRAM timing and power rest on the
SRAM's typical-only Liberty and are estimates.

### Open items

- The locked planned size (76,000 cells) is twice the specification's
  estimate of 38,000 cells. It is listed in `tb/pending`, which holds every
  open miss of the project, with the six mutants that no test through the
  ports can reach (the overrun, for one, can't be caused at the specified
  input rate).
- The router reports the 68 pins on the notch edge as touching the notch
  (DRT-9950), while sign-off's routing check and DRC find nothing there.
  The flow allows exactly these markers, with the reason, in `tools/`.
- Sign-off reports utilization over the core's bounding box (40.1%). The
  floorplan check reports it over the L-shaped core, as the specification
  states it.
- The late change at 60 ps hold uncertainty and a 1.0 ns data transition
  limit, and the hand-off of both revisions.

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
| `make final views` | every stage to GDS, and the hand-off views (LEF, Liberty at each corner, SPEF, SDC, netlist) |
| `make signoff` | a rebuild from the committed files to GDS, the project's own checks, and the whole sign-off run |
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
| [doc/backend.rst](doc/backend.rst) | clock trees, repair, routing, views |
| [runs/](runs/) | runs table and run records |
