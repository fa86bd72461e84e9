Project checks
==============

Four checks of the project's own cover what the sign-off command does not:
a proof that the last netlist of the CI flow implements the RTL, a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, and a power-up simulation in which
every random start state gives the same outputs after reset. Each is a
make target in ``checks.mk``, which the Makefile includes, and each builds
what it needs first (the proof and the scan shift through placement). The
tool commands behind them are in ``tools/`` (``check_tools.mk``,
``check_equiv.sh`` and ``check_stages.tcl``), and ``tools/README.rst`` says
which tool runs each step.

.. list-table::
   :header-rows: 1

   * - Target
     - Design checked
     - Passes when
     - Time
   * - ``make equiv``
     - placed netlist with stitched chains against the RTL
     - the equivalence checker exits 0
     - about a minute
   * - ``make scan-sim``
     - placed netlist, or ``SCAN_NETLIST``
     - every chain has the length of the chain report, the polarity of its
       inverters, and passes the pattern unchanged
     - under a minute
   * - ``make four-state``
     - RTL, or ``FOUR_STATE_RTL``
     - no control output is unknown from the end of reset on, on a bus
       with other slaves and with the slave alone on the bus
     - about a second
   * - ``make power-up``
     - RTL, or ``FOUR_STATE_RTL``
     - 16 random start states give the same control outputs and
       ``hrdata`` after reset, with the slave alone on the bus
     - about 2 s

``make checks`` runs all four. Every target stops with a non-zero exit on
a failure, on a missing input or report, and when a tool can't run. Set
``BUILD`` as for the flow, and ``CHECK_THREADS`` (4 unless given) to bound
the threads of each tool. The outputs go to ``$(BUILD)/hampi_pna/checks``,
or to the ``checks`` folder of the revision's build.

Placed netlist
--------------

The placed database is written out as a Verilog netlist
(``checks/write_netlist.tcl``) without tap cells, which hold no logic. The
same script follows each chain back from its ``scan_out`` port through
buffers, inverters and scan flops to its ``scan_in`` port, and writes the
count of flops and inverters of each chain to ``scan_polarity.txt``. The
kit's ``bufinv`` cells invert and count as inverters. A chain that passes
any other cell, or leaves a flop by a pin other than ``Q``, stops the
script. With ``CHECK_STAGE=final`` the same script reads the final
layout and writes ``final_scan_polarity.txt``, since repair after
placement may add an inverter to a chain.

Equivalence
-----------

The RTL is written out as a flat reference, and the netlist is proved
against it with both clocks listed, ``scan_en`` held at 0 and both resets
named. ``scan_out`` is taken off the reference, where the RTL ties it to 0,
and off a copy of the netlist, where the chains drive it. The synthesis
script is run a second time with its inner stages written out, and these
guide the proof. That run must give the flow's netlist byte for byte, or
the check fails. Where the reference holds an x, such as a read past the
end of an array, the netlist may give any value there, and the check lists
each such place. The proof
has a wall-clock budget of 30 minutes
(``EQUIV_WALL_S``), and a run that ends without an answer fails.

Because two clocks are listed, the checker's rule against new pulses on
clocks and clears is off, so glitches and clock-domain crossings are not
judged here. Crossings are left to the sign-off command's own check. The
check proves the functional mode only, since ``scan_en`` is held at 0.

``EQUIV_NETLIST`` names another netlist in the same format, such as the
routed netlist once the flow writes it.

The speed grade's final netlist holds copies of its clock gates, made by
the clock tree stage, and the proof against the RTL found no relation for
its registers within the budget. ``make fast-equiv-layout`` therefore
proves the grade's final netlist against its placed netlist, register by
register with every input free and scan included, and pairs each copy of a
clock gate with its gate (taken to power up alike). With ``make
fast-equiv``, which proves the placed netlist against the RTL, the final
netlist is proved equal to the RTL in two steps. A copy whose enable pin
was moved to another gate's enable gave no answer (exit 2), and the check
failed. A trial of the direct proof in which copies of a clock gate may stand for
the gate (30-minute budget) also ended without an answer: the copies found no partner among
the RTL's registers, and 6,464 of the reference's registers stayed
unknown.

Speed grade
-----------

Every check runs on the speed grade with the prefix ``fast-``, on its own
RTL copy, netlists and DEF in ``build/hampi_pna_fast``. ``make signoff``
runs the floorplan check on the grade's final DEF, the two-step proof, the
four-state runs and the power-up check on the grade's RTL, the hold-buffer
share and the scan shift through every chain of its final netlist.

Compact derivative
------------------

Every check runs on the compact derivative with the prefix ``compact-``,
on its netlists and DEF in ``build/hampi_pna_compact``. ``make signoff``
runs the floorplan check on its placed and final DEFs, the floorplan
faults (``make compact-check-floorplan-faults``: 14 bad copies of its
placed DEF, each of which must fail on its own rule), the two-step proof,
the four-state runs, the power-up check, the hold-buffer share, the read
paths (``make compact-sram-read-paths``, which fails on a read register
more than 100 um from its SRAM read pin), the scan enable slack, and the
scan shift of its final netlist against the polarity of its final layout.

The scan shift first failed on the derivative's final netlist, reading
chain 1 as inverting, because the chain trace counted ``bufinv`` cells as
buffers. The read-path check fails on the base's layout when held to the
derivative's 100 um (1,356.6 um). The floorplan check's synchronizer rule
failed on the final DEF of the derivative's run L3, where a hold buffer
stood between the two stages of ``u_samp_reset``.

The production layout adds five rules to the floorplan check, which apply
where the settings place spares and synchronizer pairs. ``spare_islands``
counts the islands and their cells against the mix and the spares' share
of the cell area; ``spare_reach`` finds the logic cell farthest from an
island (150 um at most); ``spare_ties`` holds every tie output to 20
inputs and every unused spare flop inactive; ``spare_clock`` requires each
spare flop's clock to come through clock buffers alone, on a leaf of the
built tree; and ``synchronizer_pair`` requires each synchronizer's two
stages within 15 um of each other, on one leaf, with nothing else on the
net between them. Unused spare flops are left out of the chain and scan
enable counts by name; a used one counts as any other. The floorplan
faults add a bad copy for each of these rules (19 in all), and
``make compact-synchronizer-hold`` reports each pair's hold at ff in both
modes and fails on a negative slack.

Metal stepping
--------------

The checks run on the stepping with the prefix ``compact-m1-``, on its
netlists in ``build/hampi_pna_compact_m1``. ``make signoff`` runs the
floorplan check on its final DEF (with the derivative's settings), the
proof of its synthesized netlist against its RTL (``make
compact-m1-equiv``), the four-state runs and the power-up check of its
RTL, the hold-buffer share, the synchronizer hold, the scan shift of its
final netlist through the chain order that the change wrote, and the
layer-by-layer comparison of its GDS with the production layout's (``make
compact-m1-gds-layers``), which fails if a library cell's placement or
shapes, or any layer below ``mcon``, changed. The final netlist rests on sign-off's equiv check
against the synthesized one: the project's proof of the final netlist
against the RTL had no answer within its 30 minutes, as for the
derivative's final netlist.

The change's own stage (``make compact-m1-final``) fails when the routed
change misses setup or hold in either mode, or puts a pin over its
transition, load or fanout limit, in the flow's own extraction at both
corners, after its reports are written. It was seen to fail on the band
form of trial E3 (``ECO_FORM=band``, ``runs/compact-m1-eco.rst``): "the
layout misses setup by 5.773 ns, transition on 29 pins, load on 7 pins".

The layer comparison first marked ``li1`` as changed, because a new
contact's via cell draws an ``li1`` landing; it now compares the drawn
layers, all cells flattened, in a window round each added or removed via,
where the landing lies inside the cell's own pin. ``scripts/abstract_compare.py``
compares two abstracts' ``SIZE`` and ``PIN`` sections and fails on a
changed outline or pin shape.

Power recovery revision
-----------------------

Every check runs on the power recovery revision with the prefix ``lp-``,
on its RTL copy, netlists and DEF in ``build/hampi_pna_lp``, as on the
compact derivative, with the floorplan check's spare and synchronizer
rules. Five more are its own.

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Seen to fail on
   * - ``make lp-sram-gate-check``
     - the wrapper with its two clock gates and the SRAM model, 3,000
       cycles of random selects with a shift window and a reset pulse;
       the assertions must stay quiet and every port must get the edges
       of its selected cycles and the edge after each
     - a gate held closed, a gate held open, and a gate that drops the
       edge after a select
   * - ``make lp-zoom-select-check``
     - the bench's ``resets`` run on the revision's RTL; the top's
       assertions must stay quiet
     - a zoom port 0 select forced on in the filling half for bank 0,
       which the bench's own checks pass
   * - ``make lp-abstract-compare``
     - the revision's LEF against the base's committed LEF: SIZE, pin
       names, order, directions, uses, layers and shapes
     - a LEF with two pins swapped
   * - ``make power-groups``, ``make lp-power-groups``
     - power by group, unit, gate and SRAM port from a sign-off run's
       per-instance power and activity, summed against sign-off's
       ``power_mw``
     - nine kinds of bad input in its self-test (``make
       power-groups-test``)
   * - ``make clock-pin-slew``, ``make lp-clock-pin-slew``
     - a measurement, not a pass or fail: the slew at tt of every clock
       gate's and SRAM's clock pin, which sign-off's clock pin slew leaves
       out, on the extraction of the revision's sign-off run, with the
       count over sign-off's 150 ps for register clock pins
     - a missing extraction (it then fails); it counted 40 of 152 gate
       pins over the limit on the revision and 13 of 136 on the base

``make released-unchanged`` compares the released revisions' synthesized
netlists, final DEFs and final netlists with the digests in
``runs/released-digests.txt`` (run S11 for the five of release 1.3, run
S16 for the power recovery revision), and their committed views and
sign-off rows with release 1.4's commit. It was seen to fail on an
incomplete build.

Four-slot derivative
--------------------

Every check runs on the four-slot derivative with the prefix ``s4-``, on
its RTL copy (the power recovery revision's patch, then ``s4/*.patch``),
netlists and DEF in ``build/hampi_pna_s4``, with the power recovery
revision's spare and synchronizer rules. The floorplan check holds the
notch to its size and both the core's north edge and its notch edge to
the strap phase, and ``make s4-check-outline-faults`` sees each of those
three rules fail on a bad copy of the placed DEF (a notch 20 um narrower,
the top 70 um of rows dropped, the notch corner 20 um lower). Two checks
are the derivative's own (``s4_checks.mk``).

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Seen to fail on
   * - ``make s4-sram-gate-check``
     - the 256-word wrapper with its two clock gates and the 1 kbyte
       SRAM's model, as ``lp-sram-gate-check``; the wrapper's assertions
       must also stay quiet, which hold address bit 8 at 0 on a select
     - the power recovery revision's three broken gates, and a port 1
       address of 261
   * - ``make s4-zoom-select-check``
     - the bench's ``resets`` run on the four-slot short case, on the
       derivative's RTL
     - the power recovery revision's planted zoom select

``make s4-clock-pin-slew`` also lists each clock gate over the limit
with its clock net's routed length and the setup slack of its enable at
tt.


Scan shift
----------

The testbench ``checks/scan_shift_tb.sv`` runs the netlist with the kit's
cell models, the project's clock gate model and a quiet copy of the SRAM
model, with ``scan_mode`` and ``scan_en`` at 1, both resets released, and
both clock pins on one 50 ns (20 MHz) clock. Every flop starts unknown.
Each chain gets its own pseudo-random pattern, longer than the longest
chain by 256 bits, so that a crossed chain shows as well as a short one.
``scan_out`` is sampled at each falling edge.

The first known bit at a ``scan_out`` gives the chain's length, and that
bit against the first bit in gives its polarity. The length must equal the
count in the stitcher's chain report (``scan_chains.txt``), the polarity
must match the parity of the inverters on the chain, and every later bit
must equal the pattern. ``checks/scan_chain_table.py`` turns the report
and the inverter counts into parameters for the testbench, and fails when
a line of the report can't be parsed or a chain's count disagrees with its
list of flops.

The flop models switch 1 ns after the clock edge. The clock gates add no
delay, so a flop behind a clock gate captures the value from before the
edge, as in the layout. The clock starts high, so that every clock gate's
latch loads ``scan_en`` before the first rising edge.

The check covers shift only. It does not check capture, the timing of the
chains, or the switch between shift and capture, which the shift mode's
constraints time.

Four-state reset
----------------

The testbench ``checks/four_state_tb.sv`` runs the RTL from unknown flops
and memories with the project's clock gate model and a quiet copy of the
SRAM model. Both resets are held for 10 fabric cycles (the release comes
at 203 ns), which is longer than the specification's minimum, while the
inputs are idle, ``hsel`` is 0 and ``scan_en`` and ``scan_mode`` are 0.
Both clocks run at their rated frequency (``+period_ns`` gives the
revision's sample period). From the release on, it samples
``s_axis_tready``, ``ph_valid``, ``hreadyout``, ``hresp`` and ``irq`` at
every falling edge of both clocks. After 400 idle sample clock cycles it
reads ``CONFIG`` across the bridge and waits for the response. Any unknown
sample, or a read that does not end within 100 fabric cycles, fails the
run.

``make four-state`` runs the testbench twice, and both runs must print
``four_state_tb: PASS``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bus
     - Folder
   * - first
     - with other slaves: the bus's ``HREADY`` is the slave's
       ``hreadyout`` while the slave holds a data phase, and high on an
       idle bus
     - ``checks/four_state``
   * - second (``+one_slave``)
     - the slave alone: ``HREADY`` is the slave's ``hreadyout`` at all
       times, also in reset and at power-up
     - ``checks/four_state_one_slave``

The runs do not check the data outputs (``ph_data``, ``hrdata``,
``scan_out``), the behaviour of one reset alone, or the netlist. The
testbench of the design covers the resets.

Power-up from random start states
---------------------------------

``make power-up`` runs the same testbench with the slave alone on the bus
16 times, with ``hampi_pna`` in two states and every flop, latch and
memory of it started from random values drawn from the run's seed (1 to
16, ``POWER_UP_SEEDS``). The simulator drops the design's own assertions in
these runs, because they would judge the random state on the first clock
edges, before the reset synchronizers assert the internal resets. With
``+trace=FILE`` the testbench writes one line at each falling edge of
either clock over the 400 idle sample clock cycles after the release
(643 lines at 12.207 ns). Each line gives the time, the clock, the rising
edges of both clocks since the release and the values of
``s_axis_tready``, ``ph_valid``, ``hreadyout``, ``hresp``, ``irq`` and
``hrdata``.

Every run must finish, and ``checks/compare_traces.py`` then compares each
trace with the first seed's, line by line. The check prints, for each seed,
its start values of the control outputs and whether its trace matches.
For a trace that differs, it prints the first differing line of both
traces. It passes only when all 16 traces are alike
(``traces: PASS, 16 traces of 643 samples alike``). The logs and traces are
in ``checks/power_up/seedN``.

To run either check on another RTL, give the file list in
``FOUR_STATE_RTL``, for example with a changed copy of one file in place of
its original.

Abstract outline
----------------

The abstract writer obstructs every occupied layer over the whole bounding
box, and ``flow/views.tcl`` cuts each of these obstructions to the L, so
that the acquisition block can be placed in the notch. The notch is taken
as the floorplan takes it: from ``notch_width`` and ``notch_height`` where
the settings give them, else from the shares of the die on the 5 nm grid.

``make abstract-outline`` holds a revision's built abstract
(``views/REVISION.lef`` in its build folder) to the die outline in
``DIEAREA`` of its ``final.def``. It fails when any of the following holds:

- ``SIZE`` differs from the bounding box of the outline.
- On a layer that ``OBS`` names, the union of that layer's rectangles is
  not exactly the outline. The check reports, for each layer, the area of
  the notch that is obstructed, the area beyond the bounding box, and the
  area of the die left open.
- A pin shape is buried in its own layer's obstruction.

Every pin overlaps the obstruction in a good abstract, because the pins
end on the die and notch edges. A shape therefore counts as buried only
where it still lies wholly inside the obstruction after it is grown by one
database unit, so that no edge of it reaches the border. The check also
fails when the macro is not the DEF's design, when the abstract has no
``OBS`` or no pin, and on any statement that it does not read (a
``POLYGON``, an ``ORIGIN`` other than 0 0, a statement before ``DIEAREA``
outside the DEF header), a truncated file or a missing one. Its lines go to
``abstract_outline.rpt`` beside the DEF.

The revision prefixes apply (``make s4-abstract-outline``). For the second
stepping, set ``ABSTRACT_LAYOUT=build/hampi_pna_eco`` and
``ABSTRACT_VIEW=hampi_pna_eco``. ``make signoff`` runs the check on all
seven revisions once their views are built.

``make abstract-outline-test`` runs in CI and takes about a second. It
must see the check pass on four good inputs (a small L, a rectangle, an L
drawn as overlapping rectangles, and the base's committed abstract) and
fail, each with its own message, on 18 bad ones. These are an uncut
obstruction, a notch cut too small and one cut too large, one layer left
uncut, an obstruction beyond the die, an L abstract on a rectangular die,
a ``SIZE`` taller than the die, a pin inside the block, the base's abstract
uncut and cut 120 um too high, an abstract without ``OBS``, one of another
block, and six inputs that can't be read (a ``POLYGON``, a truncated
abstract, a diagonal die edge, an unknown header statement, a DEF without
``DIEAREA`` and a missing DEF).

The committed abstracts were checked against DEF headers written from the
outline settings, with these results:

.. list-table::
   :header-rows: 1

   * - Abstract
     - Die outline
     - Result
   * - base, second stepping, speed grade, power recovery revision
     - L of 2,660 by 2,720 um, notch corner at (1,596, 1,768)
     - pass
   * - compact derivative, metal stepping
     - rectangle of 1,960 by 2,390 um
     - pass
   * - four-slot derivative, release 1.5
     - L of 2,250 by 2,375 um, notch corner at (1,186, 1,423)
     - fail: 264,803 um2 of the notch obstructed on all eight layers
       (nwell to met5), and the 68 notch pins on met2 (y = 1,422 to
       1,423) buried

That four-slot abstract was cut at (1,350, 1,543.75), the base's shares of
its die, before ``flow/views.tcl`` took the notch by size. The corrected
script cuts it at (1,186, 1,423), and the check passes on that abstract.

Testing the checks
------------------

Each check was seen to fail on a bad input: a netlist with one gate
changed, a chain with one flop bypassed, and an RTL file with one reset
removed. The commands and results are in the run records. The four-state
run on the one-slave bus and the power-up check were seen to fail on an
AHB-Lite slave (``hostif_ahb.sv`` of commit 901d0fe) that kept two flops
without reset to track the data phase it owned through a fabric reset.

.. list-table::
   :header-rows: 1

   * - Check
     - Failure printed
   * - ``make four-state``, second run
     - ``four_state_tb: FAIL, 641 unknown samples``, with ``hresp=x`` from
       fabric edge 3 on (the first run passed)
   * - ``make power-up``
     - ``traces: FAIL, 5 of 15 traces differ from seed1: seed8 seed13
       seed14 seed15 seed16``. Four of them raise ``hresp`` on fabric edge
       3, and seed 15 loads the ID into ``hrdata``.
