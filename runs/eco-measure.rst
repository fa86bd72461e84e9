Base measured at the second stepping's limits
=============================================

Before any change, the routed base was timed under the second stepping's
constraints (``eco/func.sdc``, ``eco/shift.sdc``: hold uncertainty 60 ps
on both clocks, data transition limit 1.0 ns). Two measurements were
made, both on the base rebuilt by make at commit 5cb5ee5 from the same
flow as sign-off run S2 (the same figures: 44,403 instances, flow WNS
+0.856 ns):

* ``make eco-measure`` (``eco/measure.tcl``), each mode in its own session,
  on the flow's own extraction at both corners;
* sign-off on the base layout with the revision's own configuration,
  ``signoff run signoff/hampi_pna_eco.toml -D revision=hampi_pna --only
  lock,slack,electrical,sdc,frozen,goals`` (run M1, sign-off's own
  extraction).

Timing
------

Setup and hold hold at every corner in both modes. The 20 ps taken off by
the higher hold uncertainty leaves the closest endpoint at 18 ps.

.. list-table::
   :header-rows: 1

   * - Check
     - Flow extraction
     - Sign-off (M1)
   * - Setup, func, ss
     - +0.856 ns
     - +1.072 ns
   * - Setup, shift, ss
     - +21.879 ns
     - +21.781 ns
   * - Hold, func, ff
     - +0.029 ns
     - +0.018 ns
   * - Hold, shift, ff
     - +0.029 ns
     - +0.018 ns
   * - Hold, func and shift, ss
     - +0.263 / +0.221 ns
     - +0.228 ns

The closest hold endpoint is the same in both (sign-off's line)::

    pass hold/func/ff_n40C_1v95: 0.017929 ns (at least 0), hwdata[15] to u_hostif.u_bridge_fab.held_wdata[15]$_DFF_P_/D

No endpoint fails hold, so the change needs no hold buffer.

Transition
----------

Sign-off finds the only failures here::

    FAIL  electrical   17 of 19 items passed, 98 s
            fail slew/func/ss_100C_1v60: 86 pins over; worst _28267_/A2 1.272 ns (at most 1), _28404_/A2 1.272 ns (at most 1)
            fail slew/shift/ss_100C_1v60: 86 pins over; worst _28267_/A2 1.272 ns (at most 1), _28404_/A2 1.272 ns (at most 1)

The flow's extraction gives 16 data nets over 1.0 ns at ss, the slowest at
1.239 ns, which sign-off reads 2.7% slower (1.272 ns). By class:

.. list-table::
   :header-rows: 1

   * - Class
     - Nets
     - Drivers
     - Mode
   * - Scan enable tree
     - 3
     - ``buf_2``, ``inv_1``, ``inv_2`` into 15 to 17 ``SCE`` pins each
     - shift only
   * - Repair buffers and inverters on long functional nets
     - 12
     - ``inv_2`` to ``inv_6``, ``buf_4``, ``buf_6``, ``clkbuf_4``
     - both
   * - Logic gate
     - 1
     - ``a22oi_1``
     - both

The forecast in the margin count (``eco-margin.rst``) was right on the
number, 16 nets, but not on their kind: most are functional nets driven
by the base's own repair cells, and three belong to the scan enable tree.
Every driver has a larger size of its own family, so each class is mended
by resizing first.

Other checks
------------

The frozen check did not run here (``ERROR frozen``): the checker reads
its start layout in OpenROAD, which refuses the layout tool's
database, so the revision's configuration starts from the base's DEF
instead. The goals check reported no bench figures, since this run left
the bench out (``ERROR goals``). Neither bears on the base's timing.
