First runs of the project checks
================================

The three project checks were run on the placed design built in a build
folder of their own (``make place`` with ``BUILD`` set), at 35,484
synthesized cells and eight chains of 1,453, 6 x 1,454 and 103 flops. Each
was also run once on a bad input to see it fail.

Scan shift: gated flops missed the first edge
---------------------------------------------

The first run of ``make scan-sim`` failed on five of the eight chains::

    scan_shift_tb: chain 0: length 1453 (report 1453), non-inverting (expected non-inverting), 258 bits compared, 0 wrong
    scan_shift_tb: chain 1: length 1455 (report 1454), non-inverting (expected non-inverting), 256 bits compared, 140 wrong
    scan_shift_tb: chain 3: length 1455 (report 1454), inverting (expected non-inverting), 256 bits compared, 131 wrong

Probing every flop of chains 1 and 3 after 1,700 shifts found each holding
the bit it should, so the chains were whole. The failing chains each begin
on a flop behind a clock gate (chain 1 on the phase stream FIFO's storage).
The clock started low, so the gate's latch had not loaded ``scan_en`` at
the first rising edge, the gated clock was unknown there, and the first
pattern bit was lost. The testbench then took the second bit for the
first, which gave a length one too long and a pattern that looked wrong in
half its bits. The clock now starts high, so a falling edge opens every
latch before the first rising edge, and all eight chains pass.

.. list-table::
   :header-rows: 1

   * - Chain
     - Report
     - Before
     - After
   * - 0, 2, 7
     - 1,453, 1,454, 103
     - pass
     - pass
   * - 1, 3, 4, 5, 6
     - 1,454
     - 1,455 measured, 124 to 140 bits wrong
     - 1,454, no bit wrong

Setting the flop delay to 1 ns alone did not change the result, but it is
kept, because it stops a flop behind a clock gate from seeing a value that
changed on the same edge.

Equivalence: x in the phase stream FIFO
---------------------------------------

The first runs of ``make equiv`` ended without an answer, and the
last proved the netlist equal to the RTL:

.. list-table::
   :header-rows: 1

   * - Job
     - Time
     - Result
   * - both clocks, ``scan_en`` at 0, no reset, no hints
     - 6 min
     - exit 2, no relation between the registers found
   * - as above, both resets named
     - 10 min
     - stopped after 10 min while still searching, in favour of hints
   * - as above, with the synthesis stages as hints
     - 20 min
     - exit 2, budget used up, 6,474 reference registers unpaired
   * - as above, an x of the RTL may take any value
     - 46 s, 25 s of it the proof
     - exit 0, equivalent

The third run's report names the ``u_phout.ph_data`` register's data
inputs as the points that differ, and the reference findings list an
x in ``u_phout.u_store.head_data``. The reference writer warns of
``rtl/phout_fifo.sv`` line 66, a read of a 30-entry array that can pass its
end, which simulates as x and which synthesis may give any value. The third
run lets such x take any value, which the check
now does by itself wherever the findings name an x, and lists the places.
The checker's own lines from these runs are kept in ``tools/check_logs.rst``.

The proof therefore says nothing of the values that the phase stream FIFO
reads past its last entry. That read should be made unreachable or sized
to a power of two in the RTL, after which the check would again hold the
netlist to every x of the RTL.

A first run against a netlist synthesized before a change of
``rtl/hostif_ahb.sv`` had found a real difference at ``hreadyout`` within
8 seconds, since the netlist set the register in reset where the new RTL
clears it. That run shows the check failing on a netlist that does not
match its RTL.

Seen to fail
------------

Each check was run once on a bad input made from the build's own files.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``make equiv``
     - ``EQUIV_NETLIST`` a copy of the placed netlist with one
       ``a21oi_1`` in the ``hresp`` logic changed to ``o21ai_0``
     - exit 1 after 73 s, a difference at ``hresp`` with the changed gate
       ``_52377_`` as the first suspect
   * - ``make scan-sim``
     - ``SCAN_NETLIST`` a copy with one flop of chain 3 bypassed (its
       follower's scan input moved to its own scan input's net)
     - exit 2, ``chain 3 is 1453 flops long, the report says 1454``, the
       other seven pass
   * - ``make four-state``
     - ``FOUR_STATE_RTL`` with a copy of ``rtl/hostif_ahb.sv`` whose
       reset branch no longer clears ``hresp``
     - exit 2, ``hresp=x`` from the first sample after reset,
       ``FAIL, 648 unknown samples``

Passing runs
------------

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Result
   * - ``make scan-sim``
     - 19 s with compilation
     - PASS, 8 chains, every length and polarity as reported, no bit wrong
   * - ``make four-state``
     - under 1 s
     - PASS, 825 samples, ``CONFIG`` read in 7 fabric cycles with OKAY
       and 0x0000_0004
   * - ``make equiv``
     - 46 s
     - PASS, exit 0

Not checked
-----------

The four-state run covers the RTL only. The synthesized netlist was not
run through it. The equivalence proof holds for the functional mode with
``scan_en`` at 0, lets the three x of the RTL take any value, and does not
judge glitches or clock-domain crossings. It was not needed unit by unit.
