Release sign-off of the seven revisions, run S19
================================================

``make signoff`` was run on a clean clone of commit 2ff382e (08:19 to 11:40 on 15 cores, 200 minutes, exit 0). It
rebuilt the base, the second stepping, the speed grade, the compact
derivative's production layout, the metal stepping's layout, the power
recovery revision and the four-slot derivative from the committed files,
the views and clock reports of all seven, ran the project's own checks on
each and the comparison of the released revisions, then the seven sign-off
runs with ``--record``, two at a time, and the power by group and clock
pin slew of the base, the power recovery revision and the four-slot
derivative.

::

    SIGNOFF PASS hampi_pna_s4: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_eco: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_fast: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
    SIGNOFF PASS hampi_pna_compact_m1: 30 passed; not applicable: lock, levels, faults, record
    SIGNOFF PASS hampi_pna_lp: 30 passed; not applicable: lock, levels, faults, record

The lock check has nothing to compare in a clone that lies away from the
locked files, and says so; ``signoff lock`` in the working tree of the
same commit gave LOCK PASS. Every ``[[rebuilt]]`` item passed, so the
committed LEF and Liberty views of all seven equal the rebuilt ones.

An earlier run on commit ba37d82 (S17) was stopped during its builds,
because the review of the derivative as built (S4-6, S4-7) changed its
bench and its sign-off configuration. The next, S18 on commit 3b60805
(from 05:53), was cut off at about 08:00 when the machine shut down: its
builds, its project checks and ``make released-unchanged`` had passed,
with the derivative's digests of run F1, and it had given SIGNOFF PASS for
the four-slot derivative (29 checks), the base (29) and the second
stepping (30); the other four sign-off runs had not ended. The commits
from 3b60805 to 2ff382e change only documents and records, so S19 builds
from the same flow, settings, bench and sign-off configurations.

Project checks
--------------

Every project check of the run passed, among them for the four-slot
derivative the floorplan check on its placed and final DEF with the
spare, synchronizer, strap and pin rules, the outline faults (each of the
three new rules seen to fail), the proof of its placed netlist against
its RTL and of its final netlist against the placed one, the four-state
run, the hold share, the scan shift through its final netlist's eight
chains, the synchronizer hold at ff in both modes, the read paths, the
scan enable slack, the SRAM clock gate check with its four planted faults
and the zoom select check with its planted fault::

    check_outline_faults: PASSED
    hold_share: PASS 2.63% is under 8.0%
    farthest read register 40.8 um, limit 100.0 um
    sram_gate_tb: PASS, 1315 and 1670 edges passed, as selected and one after
    zoom_select: PASS, clean run passed, fault seen: 201167 selects without an access
    scan_shift_tb: PASS, 8 chains
    worst func ff_n40C_1v95 hold 0.184 ns
    worst shift ff_n40C_1v95 hold 0.184 ns

No line of the run's log reads FAIL. The derivative's synthesized
netlist, final DEF and final netlist have the digests of run F1
(``8a445a3430a82673``, ``48e88d3466f8eb4a``, ``8a7c8e3515d02aa2``).

Released revisions
------------------

``make released-unchanged`` passed before the sign-off runs::

    released: PASS, 17 netlists and DEFs, 18 views and the sign-off rows of 6 revisions as in 213ba4d

The synthesized netlists, final DEFs and final netlists of the six
released revisions have the digests of runs S11 (the five of release 1.3)
and S16 (the power recovery revision) in ``runs/released-digests.txt``,
and ``git diff 213ba4d`` is empty on their committed views and their rows
of ``runs/signoff.csv``. The flow's changes for the four-slot derivative
(the SRAM macro by revision, the notch by size, the pin script by
setting, the scan enable tree's inverted loads and the gate placement
step) take effect only where its settings ask for them, and the SRAM
derate's pattern matches the same macro in the released revisions.

Four-slot derivative
--------------------

The derivative's sign-off run wrote its 16 figures to
``runs/signoff.csv``, the run's only change to a committed file; its
figures equal run F2's:

::

    PASS  slack        48 of 48 items passed, 595 s
    PASS  clocks       16 of 16 items passed, 923 s
    PASS  ir           2 of 2 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  drc          3 of 3 items passed, 2093 s
    figures: bench_block_cycles=8192 bench_samples_dropped=0 bench_transform_window_cycles=3936
      synth_cells=31130 die_area_um2=5.3438e+06 core_area_um2=5.2458e+06 cell_area_um2=4.4355e+05
      wire_length_um=2.1327e+06 power_mw=55.827 period_ns=12.207 setup_slack_ns=1.1712
      hold_slack_ns=0.056102 timed_endpoints=41485 exceptions=9 excepted_endpoints=19072
      max_delays_ns=68.311

Setup WNS at ss is +1.171 ns in func and +23.265 ns in shift, at ff
+4.429 and +23.923 ns; hold WNS at ff is +0.056 ns and at ss +0.324 ns in
both modes (60 ps uncertainty). The worst data transition is 0.618 ns at
``u_zoom_3.u_macro/addr1[6]`` (limit 1.0 ns). Static IR drop is 1.20% on
``VPWR`` and 1.21% on ``VGND``. Coverage is 99.57% of lines and 99.24% of
branches; 27 of 30 mutants were caught (one more proved equivalent) and
19 of 20 control mutants. Sign-off's clocks check gives a sample clock
arrival of 4.481 ns at ss, 0.495 ns of skew, 0.267 ns of port skew and a
register clock pin slew of 131.5 ps at tt.

The run ended with the power by group and the clock pin slew of the base,
the power recovery revision and the derivative, the first two as in
release 1.4::

    group SRAMs, counted: 32.000 mW, 8 instances
    group SRAM clock pins: 1.428 mW, 8 instances
    group flip-flops: 10.031 mW, 7,744 instances
    group clock buffers: 8.241 mW, 1,139 instances
    group clock gates: 0.250 mW, 108 instances
    group other logic: 3.876 mW, 308,969 instances
    power_groups: PASS 317969 table lines, 151718 activity lines, 192127 netlist lines read; total 55.827 mW, -0.0000% from power_mw 55.827
    clock_pin_slew: measured at tt, clock gate clock pins: 12 of 108 over 0.150 ns, worst 0.1989 ns at
      u_mixdec.u_ncos.u_ring_gate.u_cell/CLK; SRAM clock pins: 0 of 16 over 0.150 ns, worst 0.0732 ns at u_zoom_0.u_macro/clk1

The base's gate clock pins: 13 of 136 over 150 ps, worst 180.5 ps; the
power recovery revision's: 40 of 152, worst 239.8 ps, as in release 1.4.

With all seven revisions at SIGNOFF PASS and every project check passing,
release 1.5 is made from commit 2ff382e. Its ``runs/signoff.csv`` is that
commit's with the derivative's 16 rows added by this run; the rows of
the six released revisions are unchanged.

Not run
-------

The lock check was not applicable in the clone (see above). Trial G and
the other trials of ``runs/s4-layout.rst`` are not part of the release.

Density (run D2)
----------------

Sign-off's configurations leave the kit's density rules off. Run D2 ran
sign-off's ``drc`` alone on the four-slot derivative's final GDS from
S19's build (the digests of run F1), from a copy of its configuration
outside the repository with ``[decks] density = true`` (``signoff run
--only drc -j 2``, 1,812 s, beside S19's sign-off runs)::

    PASS  drc          3 of 3 items passed, 1812 s
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8 (the kit's)
            note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The deck ran 236 rules with density and left no marker. The five
revisions of release 1.3 have still not been run with density on; the
power recovery revision was (run D1).
