Second-stepping change: failed trials
=====================================

Two trials of ``eco/eco.tcl`` on the routed base failed before run E1
(``eco.rst``). Both resized the same drivers as E1. Their layouts were not
kept.

Trial T1: router stopped
------------------------

The first trial ran the stage with the command of the placement and clock
tree stages. It resized the drivers and then stopped in the detailed
router, which refuses the technology LEF's current density and metal
density rules that none of its steps holds::

    [ERROR DRT-9890] No step holds DCCURRENTDENSITY (mcon met1 via met2 via2 met3 via3 met4 via4 met5). See report_lef_rules.

The base's routing stage lets that message through, for the same reason.
The change now runs with the routing stage's command (``PNR_ROUTE``).

Trial T2: start cells moved
---------------------------

The second trial routed clean, but its change count against the base
showed 27 moved cells that it had not resized, among them two flops of the
decimator and a hold buffer::

    moved u_mixdec.u_decimator.sum_imag\[235\]$_DFF_P_ 1259020 1651040 1259940 1651040
    moved u_mixdec.u_decimator.sum_imag\[483\]$_DFF_P_ 1193700 1626560 1194160 1626560
    moved hold10196 937480 723520 938400 723520

The cells had moved before legalization, which reported no displacement,
so the resizing itself had made room by pushing unlocked neighbours. A
moved flop is a clock-tree sink, which the revision holds frozen, and
every moved cell counts against the cap. The router also added three
antenna diodes on the nets it rerouted. The stage now locks every placed
cell before the first resize and unlocks only the cells that it resizes
or adds, and keeps the rest locked through detailed routing. In E1 the
moved cells are exactly resized ones, and the router mended the antenna
faults with jumpers alone.

The trial also ended on the layout tool's default end checks, because the
stage had no end hook of its own. The hook ``stage_end eco`` now checks
the placement, grid, clocks, wiring and antennas, and lets through only
the 68 notch-edge router markers, as after routing.
