Design review
=============

The plan was reviewed in two rounds against the requirements, and the
speed grade's plan in a round of its own, by working concrete cases
through it. Each row gives the failing case, its severity,
the fix now in the specification, and the test or run that covers it. A
bench run is named by its plusargs (``test=workload``). Every test and run
named here exists and passes at the commit named in the README.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - OP-1
     - The phase history held the block-to-block prediction error, whose
       spectrum is the phase spectrum times 4 sin^2(pi k / 128), so a
       1 mrad tone at offset bin 1 fell to half an LSB.
     - high
     - The history stores the unwrapped phase less a ramp held for the
       series, detrended before the transform.
     - ``test=workload`` (modulation at offset bins 1, 8 and 64, sums
       compared with the model)
   * - OP-2
     - The estimate used the NCO word after its retune, so a steady tone
       3 kHz off its table entry gave estimates that cycled forever.
     - high
     - Each NCO keeps the words of the two previous blocks, and the
       estimator and unwrap unit use the word that mixed their block.
     - ``test=tracking`` (steady offsets of 3 and 6 kHz, a ramp and a
       step)
   * - OP-3
     - The sums only added, so random SRAM contents at power-up spoiled
       the first readout.
     - high
     - A start command makes the next pass write in place of adding, with
       a series counter, a pass-busy bit and a done interrupt.
     - ``test=workload`` (the first pass is fresh after reset and the
       second adds onto it, both checked against the model), and gate
       simulation and mutant runs from random or all-ones memory contents
   * - OP-4
     - A host read could meet an accumulator write on the same word.
     - medium
     - The read is delayed one cycle, and the status lets software detect
       a read across a pass.
     - ``test=workload`` (reads aimed at words being written)
   * - OP-5
     - The estimator's read-back had no free port.
     - medium
     - The estimator has priority on port 1, and the engine stalls two
       cycles per transform.
     - assertions in ``hampi_pna`` and ``bfly``, ``FIGURE block_cycles``
       in ``test=workload``
   * - OP-6
     - The SRAM pin map was wrong, so a macro against the core edge left
       port nets unroutable.
     - medium
     - Every macro has a channel on all four sides and none touches the
       core edge.
     - floorplan check in CI, global route with no unconnected macro pin
   * - LM-1
     - After a bridge timeout the request and acknowledge toggles went
       out of step, so a later read ended at once with stale data.
     - high
     - After a timeout every sample-domain access ends with ERROR until
       the late acknowledge returns or a reset clears both halves.
     - ``test=clockstop``
   * - LM-2
     - A reset of one domain cleared the other domain's live logic at an
       arbitrary phase.
     - high
     - Each foreign reset passes a synchronizer and acts as a synchronous
       clear, and a pending access ends with ERROR.
     - ``test=resets``
   * - LM-3
     - ``scan_en`` held one value in every mode, so the switch out of
       shift was never timed.
     - medium
     - ``shift`` holds only ``scan_mode``, and ``scan_en`` and the resets
       are timed as inputs.
     - sign-off's constrained check, shift-mode timing at both corners
   * - LM-4
     - The NCO mapping only worked at 8 slots.
     - medium
     - Every mapping and size is written in terms of ``TONE_SLOTS``.
     - simulation and synthesis at 4 slots (``make slots4``)
   * - LM-5
     - Sample-domain events had no path to ``irq``.
     - medium
     - The interrupt status lives in the sample domain and the masked
       level crosses through a synchronizer.
     - crossings check, ``test=tracking`` (every interrupt source raised
       and cleared)
   * - BU-1
     - The SRAM address and mask pins' 0.04 ns transition limit can't be
       met.
     - high
     - The pins are listed as macro pins held to the SDC's limit, with
       their drivers beside them.
     - ss slew report in sign-off
   * - BU-2
     - The zoom grid did not fit under the notch, and a turned macro can't
       be fed.
     - medium
     - Only R0, MX, MY and R180, with the zoom grid spanning about
       x = 1,180 to 2,620 um.
     - floorplan check in CI, sign-off's grid and macros checks
   * - BU-3
     - The ECO's 3% cap had no hold or slew margin behind it.
     - medium
     - The first routed base counts the endpoints and nets at risk, and
       the base repair takes margin if they exceed 2% of instances.
     - ``make eco-margin`` on the routed base: 0 endpoints under 20 ps,
       16 nets over 1.0 ns (run record: late-change margin)
   * - BU-4
     - A slot count chosen by cell count can cut tones.
     - medium
     - No change. The slot count stays at 8 unless 8 slots exceed the
       planned size.
     - first synthesis: 38,679 cells at 8 slots, so 8 stays (run record:
       slot count)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A tone table write was undone by estimates still in the two-block
       retune loop, so even and odd blocks followed different tones.
     - high
     - A table write loads at a block boundary, and retunes from blocks
       mixed with an older epoch are discarded. Prediction restarts at the
       first estimate of the new epoch.
     - ``test=tracking`` (table rewritten from 1.0 to 1.5 MHz mid-stream)
   * - 2
     - A tone 100 Hz off the series ramp grew the stored phase past one
       turn, so it wrapped and the step leaked into every offset bin.
     - high
     - Phases are stored modulo one turn, and stage 0 of the phase
       transform removes the line through the series' end points.
     - ``test=workload`` (one tone off its table entry)
   * - 3
     - A full-band peak search moved a weak tone's slot to a stronger
       neighbour 100 kHz away.
     - high
     - The search covers only bins within the host-set distance ``D``,
       which must be below the spacing to the nearest other tone.
     - ``test=tracking`` (tones 10 dB apart and 10 bins apart, ``D`` = 4)
   * - 4
     - A reset of one domain could look like a bridge request or
       acknowledge in the other, because the toggle and the reset cross
       through separate synchronizers.
     - high
     - Each synchronized toggle passes one more flop before its change is
       used, and the synchronized foreign reset blocks that use in the
       same cycle.
     - ``test=resets`` (resets after an odd number of accesses, and a
       start command followed by a fabric reset)

Speed grade
-----------

The plan of the 98.304 MHz grade ``hampi_pna_fast`` was reviewed against
its limits and its job before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG-1
     - Freezing via4 forbade the macro moves that the grade may make.
       Via4 sits where met5 crosses each SRAM's met4 stripes and the
       core's met4 straps, so moving ``u_phist_0`` by 20 um moves its
       via4 arrays and the frozen check fails.
     - high
     - The grade freezes the ports, pins, pin order, outline and met5,
       which is all the chip sees. Via4 is frozen only while the macros
       stay where the base has them, which they do.
     - The frozen check of the grade's sign-off run (6 of 6: ports, pins,
       pin order, outline, met5, via4)
   * - SG-2
     - Sourcing the base's SDC left the bounds derived from the sample
       period at 12.207 ns: the crossings' bound, the reset pin bound
       (6.10 ns) and the scan budgets (2.441 ns). A held-address path of
       11 ns would pass while the sample side reads the word 0.8 ns before
       it settles.
     - high
     - Each revision's mode file sets only its periods and limits and then
       reads one shared description, which derives every bound from the
       period. The base's effective constraints and netlists stay
       identical.
     - The grade's effective SDC in its sign-off run: crossing bound
       10.172 ns, reset bound 5.086 ns, scan budget 2.034 ns. The base's
       rebuilt netlist and DEF are byte-identical (``runs/base-unchanged.rst``)
   * - SG-3
     - "Base unchanged" could pass on a changed base. A parameter wrapping
       ``u_unwrap`` in a generate block renames registers, the
       equivalence proof still passes, placement changes, the record is
       rewritten, and a views target that copies every revision
       overwrites the base's committed views.
     - high
     - The grade's RTL lives in a patch set applied to a copy. The base's
       synthesized netlist and the base's and ECO's final DEF are compared
       byte for byte with a build of 9db87ef, and the grade has its own
       target ``make fast-commit-views``.
     - ``runs/base-unchanged.rst``, and ``git diff 9db87ef`` on the
       released views and the base's and ECO's record rows
   * - SG-4
     - The butterfly has no latency to spare. An added stage would still
       pass the transform window (7,820 + 152 = 7,972 of 8,192 cycles) and
       the testbench, so nothing would catch it.
     - high
     - The grade keeps the butterfly's seven stages. Its RTL asserts that
       every write-back comes exactly seven cycles after its read, to the
       same addresses and memory. The microarchitecture guide gives the
       stage table.
     - The assertions, seen to fire on a copy with an eighth stage and on
       one with a wrong write address while the bench still passed
       (``runs/fast-first-timing.rst``). Butterfly pipeline table in the
       microarchitecture guide
   * - SG-5
     - A locked testbench and a mutant bar with no margin could make a pass
       unreachable. The base caught 26 of 30 mutants, the bar is 26, and
       a grade that changed five units would draw new mutants there.
     - medium
     - The locked files stay as they are. New runs and cases for the
       grade's changed logic may be added as new files. The grade changes
       no logic, so its mutants are drawn from the base's expressions.
     - The grade's mutants check: 26 of 30 and 18 of 20

The grade's clock tree and checks, as built, were then reviewed in the same
way.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SG-6
     - The project's proof of the grade's final netlist against the RTL,
       in ``make signoff``, ended without an answer (exit 2) after about
       1,600 s with 407 registers unpaired, once with the clock gate copies
       read as cells and once as enables. The proof of the placed netlist
       does not see the copies, which the clock tree stage adds.
     - medium
     - The final netlist is proved against the placed one, register by
       register, with each copy paired with its gate, and the placed
       netlist against the RTL (``make fast-equiv``, ``make
       fast-equiv-layout``). Sign-off's equiv and rtl checks cover the
       final netlist too.
     - Both proofs in run S6, and sign-off's equiv and rtl checks there
   * - SG-7
     - The split covered every clock gate, the fabric clock's too, and its
       mean arrival rose from 1.465 to 1.859 ns at ss and from 0.529 to
       0.668 ns at ff. A chip balanced for the base and fitted with the
       grade takes that out of the AHB-Lite hold budget: ``haddr[3]`` to
       ``u_hostif.u_bridge_fab.held_addr[1]`` goes from +0.054 to
       -0.074 ns at ff.
     - medium
     - Only the sample clock's gates are split
       (``clock_gate_split_clocks``), so the fabric tree is built as in the
       base. The integration notes give the grade's arrivals and say that
       the chip's tree balances the part that is fitted.
     - The grade's clock report in run S6, with ``fab_clk`` beside the
       base's, and its hold in sign-off
   * - SG-8
     - The specification said only that the grade's trunk was removed,
       while the plan's clock section still describes a trunk at the
       butterfly engine, so the grade's tree had no written structure.
     - low
     - The specification's Speed grade section describes the grade's tree:
       its root at the pin, the gate copies, the SRAM clock pins and the
       fabric tree.
     - Specification, Speed grade
   * - SG-9
     - The four-state run fixed its sample period at 12.207 ns, so the
       grade's run used the base's ratio of sample to fabric clock, a
       figure derived from the sample period that did not follow
       10.172 ns.
     - low
     - The testbench takes ``+period_ns``, which make gives as the
       revision's period.
     - The grade's four-state log in run S6, which prints the 10.172 ns
       sample clock

Compact derivative
------------------

The plan of the compact derivative ``hampi_pna_compact`` was reviewed
against its limits before any of it was built.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CD-1
     - A free die width failed static IR drop. Each met5 strap is fed at
       its west end, so the drop grows with the square of the strap
       length. A four-column plan at 60% gave a die of about 3,012 by
       1,567 um and, scaled from the base's 2.20%, about 3.6% on
       ``VPWR``.
     - high
     - The die is no wider than 2,400 um, and the IR drop is part of
       judging the floorplan at placement. The plan taken is 1,960 um
       wide.
     - The floorplan check's ``outline`` rule and its fault copy of a
       wider die; the early IR estimate of runs C1 to C5; the sign-off
       ``drop/VPWR`` and ``drop/VGND`` of run S8
   * - CD-2
     - The die height was not tied to the met5 pitch. A core edge between
       a ``VPWR`` strap and the ``VGND`` strap above it makes the grid
       generator add a strap off the pitch; a die of 2,269 by 2,079 um
       put the core's north edge at 2,068.6 um, between ``VPWR`` at
       2,025 and ``VGND`` at 2,115.
     - medium
     - The core's north edge lies between a ``VGND`` strap and the
       ``VPWR`` strap above it. The floorplan script refuses any other
       height. Rows left between a macro and the core's south or north
       edge had the same effect, so rows are cut 46.9 um around the
       macros.
     - The floorplan check's ``core_north`` and ``met5_straps`` rules,
       and the fault copy with the core edge on the wrong phase
   * - CD-3
     - The die areas were misstated. The base's 7,235,200 um2 is the L's
       bounding box, and the L itself is 6,222,272 um2. Taps scale with
       the row area, so a square die at a first ceiling of 4,800,000 um2
       started at 58.8%, outside the window of 59 to 61%.
     - low
     - The saving is counted against 6,222,272 um2, taps are sized from
       the row area, and the ceiling is 4,780,000 um2.
     - The sign-off goal ``die_area_um2`` of run S8 (4,684,400 um2), and
       the floorplan check's ``utilization`` rule (60.08%) and its fault
       copy
   * - CD-4
     - The half-cycle read was restated as a distance to the butterfly
       engine. The only half-cycle paths are from each SRAM's read data,
       launched after the falling edge, to its wrapper's read register:
       about 5.2 ns with the derated 0.58 ns access and 0.35 ns of
       uncertainty, and about 100 um of wire on the pin's 27.6 fF limit.
     - low
     - Each read register stays within about 100 um of its macro's read
       pins, and the butterfly engine reaches the six read registers and
       address pins in a full cycle. As first placed, read registers lay
       up to 1,137 um from their pins, so the derivative now holds them
       beside the pins (``read_register_reach``).
     - ``make compact-sram-read-paths`` on the layout of run S8 (62.1 um
       at most, worst read slack 3.993 ns at ss), which fails past
       100 um; and the sign-off setup paths of run S8

The derivative's floorplan as built (run L4) was then reviewed with the
requirements and its floorplan section, by working areas, channels
against pin counts, IR drop, the half-cycle read distances and the timing
at the corners. Nothing worked fails a limit. Its findings:

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - CR-1
     - The sign-off configuration excused the SRAM address and mask pins
       from the Liberty's 0.04 ns limit because their drivers stand
       beside the pins. In the derivative they stand in the spine, up to
       963.5 um away (``u_phist_1`` ``addr0[2]``), since no cell row is
       left beside the macro edges that face the core edge.
     - low
     - The reason now says so. The pins are held to the SDC's 1.0 ns
       limit.
     - The sign-off slew items of run S8: worst 0.675 ns at ss
       (``u_zoom_1`` ``addr0[7]``)
   * - CR-2
     - Hold repair may put a buffer between a synchronizer's two stages,
       which run L3 did on ``u_samp_reset``, and the chain check had been
       loosened to follow buffers there.
     - low
     - The chain check again requires the stages to be joined directly.
       All seven synchronizers of L4 are. Keeping hold repair off those
       nets in the flow is open (README).
     - The floorplan check on the final DEF of run S8; on L3's final DEF
       it failed on ``u_samp_reset.stage1``
   * - CR-3
     - The derivative's clock table held run L3, whose sample clock
       spread at ss (0.419 ns) is under the base's, while L4's is
       0.492 ns, over the base's 0.477 ns.
     - low
     - The table holds L4 and says why the spread grew.
     - ``make compact-clock-reports`` on the layout of run S8
   * - CR-4
     - The derivative's IR drop was quoted from a partial sign-off before
       L4 and did not say what is left of the 3% to the chip.
     - low
     - The floorplan and integration documents quote the drop of run S8
       and the points left to the chip.
     - ``drop/VPWR`` and ``drop/VGND`` of run S8

Spare cells and the metal stepping
----------------------------------

The plan of the derivative's production layout with spare cells and of
its first metal stepping ``hampi_pna_compact_m1`` was reviewed against the
requirements and the plan's section on spare cells. Its findings, each
with the test or run that answers it:

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - MS-1
     - The locked testbench package held ``ID_VALUE`` = 0x4850_0100 and
       checked ``ID`` with the full mask, so the stepping's bench failed
       on its RTL and on every netlist.
     - high
     - The testbench top and its package left the lock for this change.
       The expected ``ID`` and the ``CONFIG`` read-back mask follow the
       define ``HAMPI_TB_METAL_STEPPING``, which only the stepping's
       design file sets; every other check is as it was.
     - The bench on all five revisions in the release run, and the
       difference of the two files in ``runs/m1-testbench.rst``
   * - MS-2
     - A difference of two synthesized netlists can't be applied to the
       routed database, which renumbers nets and holds scan flops, repair
       buffers and clock gate copies.
     - high
     - The RTL keeps the released compare and selects between it and the
       quarter test. The layout stage builds its patch against the
       routed netlist, from nets found by simulation signatures, and
       counts its gates by island before it connects any.
     - The patch's count by island in ``runs/compact-m1-eco.rst``, and
       sign-off's ``equiv`` check of the stepping (6 of 6 items)
   * - MS-3
     - Spare flops fail the chain rule, a new register can't join a full
       clock leaf by metal, and one tie cell for an island's 27 inputs
       drives more than 20 loads.
     - medium
     - Each spare flop's clock joins the nearest ungated flop's net
       before the tree is built, so it is a leaf's sink. The chain rule
       leaves unused ``spare_*`` flops out by name, with the reason. Each
       island has two tie cells (14 inputs at most on one output).
     - The floorplan check on the production layout (``spare_clock``,
       ``spare_ties``, ``scan_chains``), sign-off's clock and fanout
       items, and the stepping's frozen check with ``clock_tree`` kept
       (5 of 5 items)
   * - MS-4
     - Keeping repair off a synchronizer's net leaves its hold unguarded
       if the two stages land on different leaves.
     - medium
     - Each second stage is placed beside its first before the tree, the
       net between them is kept out of the repairs, and both stages are
       joined on one leaf after the tree is evened.
     - The floorplan check's ``synchronizer_pair`` rule on the production
       layout (7 pairs on one leaf each, 3.3 to 12.9 um apart), and
       ``make compact-synchronizer-hold``: worst +0.173 ns at ff in both
       modes
   * - MS-5
     - With ``CONFIG[8]`` feeding the compare directly, a write landing
       between the estimates of NCO 5 and NCO 13 judges the two channels
       of one slot against different thresholds.
     - medium
     - ``quarter_threshold`` takes ``CONFIG[8]`` with the NCO 0 estimate,
       and every estimate of the block is compared against it.
     - The bench run ``test=lock_midblock``, whose write lands between the
       DUT and reference estimates of slot 5

The stepping's change as built was reviewed twice by working concrete
cases on its layout with a timer and scripts of the reviewer's own: the
reach and timing of every patch cell, hold at ff in both modes, the scan
chain change, the resets, the threshold load, the read-back and ``ID``
bits, and the wiring of every other net. The first review, of trial E3,
found function, scan, reset, hold and wiring right: the threshold register
loads only on ``est_valid`` with ``est_nco`` 0 (all 128 input
assignments), both new registers sit on one chain each of ``samp_clk``
with their scan enables on leaves of the planned tree, their resets come
from the sample domain's synchronized reset with the scan bypass, and the
48,310 other nets' DEF entries were byte-identical. Its findings ER-1 to
ER-8 led to trial E4, the form taken (``runs/compact-m1-eco.rst``), which
the second review then took apart. It proved the ``lost`` register's next
value over the 777-cell cone equal to the RTL's rule for both thresholds,
and equal to the production cone's with the threshold clear, ran 200,000
frequency changes (every value within 16 of 0x200000 and 0x400000 of
either sign among them) with no mismatch, saw a threshold of 0x200001
fail both, and proved the threshold load, the ``LOCK_QUARTER`` write, the
read-back of bit 8 on CONFIG reads alone and the ``ID`` bit. Hold on the
new paths is +0.228 ns or more at ff in both modes, every chain traces
from its scan input to its output in the order of ``scan_chains.txt``,
and 48,335 of the production layout's 48,375 nets are byte-identical, the
other 40 being the changed ones and two removed tie nets.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - ER-1
     - E3: setup misses on ``u_unwrap.lost`` by 6.214 ns at ss: the
       released logic to the tap takes 7.72 ns, the tapped ``nand4_1``
       rises from 0.395 to 1.931 ns, and 13 patch gates and one buffer
       take 7.39 ns, 4.58 ns of it in four wires between islands.
     - high
     - Closed by E4: the threshold is taken into three inputs of the
       released compare, with eight spare gates in the island beside it.
       The second review measured +0.254 ns in the flow's timing.
     - Sign-off's ``slack`` items of the stepping
   * - ER-2
     - E3: the record's cause was partly wrong: the taps' wire alone
       moves the released result from 13.85 to 17.69 ns, so a quarter
       test of no delay would still miss by about 2.7 ns.
     - medium
     - The run record gives these figures among its trials.
     - ``runs/compact-m1-eco.rst``, Trials
   * - ER-3
     - E3: 22 nets exceed the 1.0 ns transition limit at ss and eight
       released drivers are over their load limit, because the patch took
       the matching net with the fewest loads, the weakest.
     - medium
     - Closed by E4: a tap takes the equal net nearest the gate it feeds,
       a driver of size 0 or 1 counted 200 um further away. No pin is over
       a limit; the worst changed net is at 52% of its load limit.
     - Sign-off's ``electrical`` items of the stepping
   * - ER-4
     - E3: the spare buffer step lengthens wires: a chain's hop reaches
       853 um, and two wires run about 1,600 um through their buffers
       against 663 and 957 um direct.
     - medium
     - Closed by E4: far pins are grouped by their nearest island, and
       buffers hop from island to island, each hop within 250 um and
       closer to the pins. ER-12 remains.
     - The reviewer's per-net direct and buffered lengths
   * - ER-5
     - E3: few spares are left for the next change: islands 24, 61 and 25
       have 1, 1 and 0 logic spares.
     - medium
     - E4 leaves 4, 12 and 9. The integration notes list the spares left
       by region.
     - ``doc/integration.rst``, Spares left
   * - ER-6
     - The record claimed the final netlist proved against the RTL by the
       project's proof, whose run had no answer within its budget.
     - medium
     - The claim is withdrawn: the final netlist is proved against the
       synthesized one by sign-off, and that against the RTL by the
       project's proof, in two steps.
     - Sign-off's ``equiv`` (6 of 6) and ``make compact-m1-equiv``
   * - ER-7
     - ``eco.tcl`` ran with no placement round while its comment described
       the rounds.
     - low
     - The rounds are removed (ER-13).
     - ``compact_m1/eco.tcl``
   * - ER-8
     - The stage ends with "pass" on a layout that misses setup by 6.2 ns
       and transition on 59 pins.
     - low
     - The stage now fails on a setup, hold, transition, load or fanout
       miss in its own extraction. It was seen to fail on the band form.
     - ``make compact-m1-final ECO_FORM=band``
   * - ER-9
     - E4: sign-off fails only on records: the three stepping rows of
       ``tb/pending`` cover no failure any more, and ``runs/signoff.csv``
       holds setup as -5.596 ns against +0.585 ns measured.
     - high
     - The rows are removed and the release run records the stepping
       again.
     - Sign-off's ``slack``, ``electrical`` and ``record`` items
   * - ER-10
     - E4: the run record, this review, the README and the runs table
       still described E3 (41 gates, -6.215 ns, 126 nets rerouted).
     - medium
     - Each now gives E4's figures (74 nets rerouted in sign-off's frozen
       check).
     - ``runs/compact-m1-eco.rst``, README
   * - ER-11
     - E4: the taps still slow the compare: ``lost`` goes from +0.986 to
       +0.254 ns, and the ``xor2_1`` that gives ``f[22]`` from 0.364 to
       0.762 ns, its transition 0.800 ns. The worst path passes two spare
       gates (0.734 ns), not the eight that the change put in the island.
     - low
     - The record gives the worst path's two gates. A next change should
       feed an ``xor2_1`` tap through a spare buffer.
     - ``runs/compact-m1-eco.rst``, Timing
   * - ER-12
     - E4: a tap's first buffer goes to the island nearest its driver even
       where that lies away from the load, so three wires run longer than
       direct: 558 against 339 um, 539 against 346 um and 551 against
       445 um, on paths with 4.6 ns or more of margin.
     - low
     - Open. The first island should also lie toward the far pins.
     - The reviewer's per-net direct and buffered lengths
   * - ER-13
     - E4: the placement rounds in ``eco.tcl`` never run.
     - low
     - Removed; the stage writes the same DEF and netlist.
     - ``compact_m1/eco.tcl``

Power recovery revision
-----------------------

The plan of the power recovery revision ``hampi_pna_lp`` was reviewed
before it was built. Its two findings, each with the test or run that
answers it:

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LP-1
     - A clock tree slew aim near the 0.75 ns limit fails sign-off's
       150 ps clock pin slew at tt: an aim of 0.25 ns at ss already gave
       152.9 ps at tt.
     - high
     - The aim stays at 0.21 ns at ss. The saving comes from leaf
       clusters of 150 um and from spare flops joined to existing
       ungated leaves, each judged at tt on an extracted layout.
     - Sign-off's ``clock_slew_ps`` and ``power_mw`` for every tree trial
       in ``runs/lp-trials.rst`` (trials B2, K60j and K100j failed the
       slew and were not taken); run L2 gives 69.249 mW and 126.1 ps
   * - LP-2
     - Gates split into copies of 20 registers, as in the speed grade
       and the derivative, make the free-running tree reach every copy,
       for about 2.3 mW more.
     - high
     - Every gate keeps its whole subtree (``clock_gate_split_sinks``
       0), and each SRAM port's gate takes the place on the tree that
       the base gives its macro pin. No gate is split or removed: the
       workload opens 133 of the 136 logic gates in under 10% of cycles.
     - Each gate's open fraction in ``runs/lp-power.rst``; clock power
       per trial in ``runs/lp-trials.rst`` (10.144 mW in run L2 against
       the base's 10.354 mW); sign-off's ``equiv`` check, 6 of 6 items

The revision as built (commit c349b18, run L1) was then reviewed by a
reviewer who had no part in it, on sign-off's own layout and extraction,
with concrete cases: each gate's enable setup at ss and hold at ff, the
half-cycle read with the gated macro clock, shift and capture, the first
access after 10,000 idle cycles, power by measure, clock pin slew at tt
and the spares.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - LP-3
     - The macro's own netlist drives each port's wordline from its
       inverted clock and the select latched at the last edge. Once a
       gate closes, the clock stays low, and the last row stays open
       until the port's next select. On the workload, port 0 wrote into
       a row that an idle port 1 held open 50,048 times in ``u_zoom_0``.
       A transistor-level run of one column, built from the macro's own
       subcircuits with an estimated bitline load, failed to write 0 over
       a stored 1 at ss. The bench passes, because the behavioural model
       always writes.
     - high
     - Each gate also passes the edge after every passed edge
       (``p0_close_q``, ``p1_close_q`` in the wrapper), so the macro
       latches its deselect and closes the row, as the base's
       free-running clock does.
     - The wrapper's assertion that every selected edge is followed by
       one more, seen stopping a planted fault in ``make
       lp-sram-gate-check``; trial R and run L3 in
       ``runs/lp-trials.rst``. The column was not simulated again with
       the macro's extracted load.
   * - LP-4
     - The layout of c349b18 failed sign-off's ``electrical`` check, two
       pins of ``net3553`` at 1.044 ns against 1.0 ns at ss, and
       ``record``.
     - high
     - The routing stage mends data nets over 0.93 ns on extracted wires
       after detailed routing (commit c0f04f6).
     - Run L2, ``electrical`` 19 of 19; ``record`` is written by the
       release run
   * - LP-5
     - Each SRAM clock pin was driven by an ``sdlclkp_1`` over 25 to
       102 um of wire: 234.3 ps at tt at the worst pin, 12 of 16 pins
       over 150 ps, against 93.8 ps in the base's ``clkbuf_4``. Sign-off's
       clock pin slew leaves macro pins out, and the macro's tables stop
       at 0.04 ns.
     - medium
     - The tree stage gives each SRAM port's gate the ``sdlclkp_4``
       (``sram_gate_cell``).
     - The macro clock pin slew at tt on sign-off's extraction of trial R
       (``runs/lp-trials.rst``)
   * - LP-6
     - 49 of the 152 clock gates' clock pins are over 150 ps at tt,
       against 11 of 136 in the base; the worst is 275.5 ps at the
       decimator's sum gate, open in 98% of cycles. Neither the tree's
       aim nor sign-off's check covers gate clock pins.
     - low
     - Open. On the layout as built (run S13) 40 of 152 gate clock pins
       are over 150 ps at tt, the worst 239.8 ps at the spectrum sums'
       odd gate (the base, measured the same way: 13 of 136, 180.5 ps).
       A buffer of its own for each slow gate (trials GP, GW and GX in
       ``runs/lp-trials.rst``) either widened the sample clock spread to
       0.93 ns with 1,198 more hold buffers, or, held to the arrival range,
       left 10 to 22 pins over; each cost 0.10 to 0.17 mW, and none was
       taken.
     - ``make lp-clock-pin-slew``, a measurement on the sign-off run's
       extraction at tt
   * - LP-7
     - The 100 spare flops take 0.387 mW, and 37 leaf buffers that clock
       only spare flops another 0.310 mW, against about 0.3 mW planned
       for gates and islands together. The larger clusters gave back
       0.473 mW against about 1 mW planned.
     - low
     - Open. The 48 far spare flops could join existing leaves with the
       slew check of trial M.
     - ``power_mw`` of a further trial

The cases without a fault, on the layout of c349b18: every SRAM gate's
enable meets setup at ss, the worst by 5.148 ns (``u_zoom_3`` port 0,
from ``u_bfly.proc_half``), and hold at ff by at least 0.492 ns in both
modes, and every scan enable pin of a gate by 0.651 ns in shift. Each
gate's clock arrives 0.35 to 0.49 ns ahead of its macro pin. The macro
pins sit -0.06 to +0.38 ns from their read registers (base -0.10 to
+0.38 ns), and the worst half-cycle read has 2.941 ns of setup at ss
(base 2.885 ns). All 152 gate scan enables trace to ``scan_en`` through
buffers alone, and each SRAM gate's enable to registers alone, so a gate
follows its select in capture and passes every edge in shift. In a
simulation of the wrapper, a word written before 10,000 idle cycles read
back on each port, no edge passed while idle, and each first edge fell in
its select's cycle. The SRAM gates saved 32.572 mW, every port's select
duty matched its gated edge share within 0.0017 points, and the clock
buffers fell from 2,753 (10.043 mW) to 1,493 (9.785 mW). The reviewer did
not simulate the full macro, nor check the layouts built after c349b18.

Four-slot derivative
--------------------

The plan of the four-slot derivative ``hampi_pna_s4`` was reviewed before
it was built. The review recomputed the addressing at four slots, the
schedule, the macro's timing and energy, the area and the pin counts, and
found them right. Its three findings and two corrections, each with the
test or run that answers it:

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S4-1
     - A die near 2,320 um square puts the core's notch edge at
       1,357.28 um, between the ``VPWR`` strap at 1,305 um and the
       ``VGND`` strap at 1,395 um, the arrangement that added a strap off
       the pitch on a 2,690 um base die.
     - medium
     - The core's north edge and its notch edge each lie above a
       ``VGND`` strap and below the next ``VPWR`` strap, which holds for
       die heights of about 2,179 to 2,213 or 2,359 to 2,393 um. The die
       is 2,375 um tall and 2,250 um wide.
     - The floorplan check's ``core_north``, ``core_notch`` and
       ``met5_straps`` rules on the placed and final DEF (68.68 and
       16.68 um above ``VGND``, 26 straps, none off the pitch); sign-off's
       ``ir`` check on both rails; ``runs/s4-floorplan.rst``
   * - S4-2
     - The power recovery revision's tree left 40 of 152 gate clock pins
       over 150 ps at tt, and a buffer for each slow gate cost 1,198 hold
       buffers and 0.32 ns of spread there.
     - low
     - Register clock pins stay at sign-off's 150 ps. Gate and SRAM clock
       pins are measured at tt, and each gate over 150 ps is listed with
       its net length and enable slack. Gates moved beside their net's
       driver (trial G) met the aim in 2 of 15 cases, so the step is off.
     - ``make s4-clock-pin-slew`` on the sign-off run's extraction at tt;
       trial G in ``runs/s4-layout.rst``
   * - S4-3
     - 105 islands of 101.35 um2 in the power recovery revision are 2.0%
       of its cell area, so about 1% can't keep every logic cell within
       150 um of an island.
     - low
     - The island count follows the logic area and the macro edges, and
       the spares are counted in the outline (about 1.9%).
     - The floorplan check's spare rules on the final DEF (79 islands,
       52 on the grid and 27 for reach, 1.81% of the final cell area,
       farthest logic cell 147.9 um)
   * - S4-C1
     - The host's sum read takes ``hr_addr[8:0]``, so at four slots
       ``SUM_RE[256 + j]`` would read word ``j`` and wait on its write.
     - correction
     - The index is decoded before the collision compare, and indices
       of 256 and up read 0 with no memory access
       (``s4/30_sum_index.patch``).
     - The bench's ``sum_index`` run: 16 reads at 256 and up, each in
       the cycle of the aliased word's write, read 0 after 28 wait states
       (``runs/s4-testbench.rst``)
   * - S4-C2
     - In the 1 kbyte macro ``addr0[1]`` is on the west edge and
       ``addr1[1]`` on the east, so only ``addr1[0]`` lies on the north
       edge.
     - correction
     - The plan and the floorplan guide give the macro's pin edges so.
     - The macro's LEF read by ``runs/s4-floorplan.rst``; sign-off's
       ``routing`` check

The revision as built (layout of run F1, commit 7a9c8d5 with the
bench, cases and documents then in the working tree) was then reviewed by
a reviewer who had no part in it, on sign-off's own layout and extraction
of runs F1 and F2, with concrete cases: the half-cycle read on the new
macro at ss, each SRAM gate's enable at ss and hold at ff, a sum read at
index 256 and up, the first access after each reset, IR drop on both
rails, power by group and clock pin slew at tt.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 26 24

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S4-4
     - Commit 7a9c8d5's sign-off configuration names ``s4/design.json``,
       which was not committed, nor were the cases, the bench's revision
       define or the ``sum_index`` run: ``--only design`` on that commit
       stops with "there is no file s4/design.json", and its bench reads
       ``ID`` 0x4850_0200 against 0x4850_0100.
     - high
     - The bench, cases, checks and documents were committed (7c33423,
       ba37d82).
     - Release run S19 on a clean clone of 2ff382e (S18 on 3b60805 was
       cut off by a machine shutdown before its end)
   * - S4-5
     - Gate clock pins over 150 ps at tt: 12 of 108, the ring gate at
       198.9 ps on a 1,231 um net, the eight tone-table gates at 177.7 to
       179.6 ps on one 803 um net, two word gates at 170.6 ps on 482 um and
       one input FIFO gate at 166.5 ps on 822 um, for LP-6's cause (gates
       on long branch nets). None is near the 0.75 ns limit.
     - low
     - Open. Moving the slow gates beside their net's driver (trial G)
       met the aim for 2 of 15, since the slow edge is the net's; hanging
       them on local leaves, or one shared buffer for the tone-table
       gates, was not tried. The list with net length and enable slack
       is in the layout record.
     - ``make s4-clock-pin-slew``; trial G in ``runs/s4-layout.rst``
   * - S4-6
     - The SRAM pin exception's reason said the drivers stand beside the
       pins, but at ss 116 of the 128 address pins are driven from more
       than 100 um, the farthest ``u_zoom_3`` ``addr0[3]`` from 941 um,
       the worst slew 0.619 ns at ``addr1[6]`` (limit 1.0 ns), as in the
       compact derivative (CR-1).
     - low
     - The reason gives the distance (commit 3b60805). The input
       buffers of the compact derivative's trial C6 were not tried.
     - Sign-off's ``electrical`` and ``exceptions`` checks
   * - S4-7
     - The interface said a sample-domain access ends with ERROR until
       the fabric half sees the sample domain's release, but after both
       resets that half's copy of the sample reset starts out released,
       and a ``CONFIG`` read in the first cycle ended OKAY with 0x4 in all
       40 release phases tried. The bench read only ``ID`` after both
       resets.
     - low
     - The interface states the outcome; no transfer is taken while the
       slave is in reset, so the RTL stays.
     - The bench's ``resets`` run reads ``CONFIG`` (every other step)
       and writes the tone table right after both resets (commit 3b60805)

The cases without a fault: the worst half-cycle read, ``u_phist_1`` port
1, has 4.367 ns of setup at ss recomputed by hand (the project's report
4.346 ns), every port 4.367 to 4.823 ns, the farthest read register
40.8 um from its pin; every SRAM gate's enable meets setup at ss by
4.980 ns at worst (``u_zoom_1`` port 0) and hold at ff by 0.360 ns
(``u_xspec_0`` port 0), each gate within 41 um of its macro pin; a sum
read at index 256 and up never reaches the macro nor waits and returns 0
in the cycles of a normal read; ``samp_rst_n`` alone gives ERROR, ERROR,
OKAY, OKAY on fabric edges 2 to 5, as stated; IR drop 1.20% and 1.21%;
power by group sums to sign-off's 55.827 mW; register clock pins 131.5 ps
and SRAM clock pins 73.2 ps at tt; the strap rule, 26 straps none off the
pitch, a 2,320 um copy failing ``core_notch``; 79 islands, 1.81%, 147.9 um;
both corrections as built. The reviewer did not simulate the macro, nor
review the mutant survivors.
