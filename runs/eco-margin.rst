Hold and slew margin for the late change
========================================

The late change re-signs the routed base at 60 ps of hold uncertainty and
a 1.0 ns data transition limit, and may touch at most 3% of the standard
cells. ``scripts/eco_margin_count.tcl`` (``make eco-margin``) counts, on
the routed base with both corners loaded and the extracted wires of the
flow, the timed endpoints under 20 ps of hold slack (which fail again at
60 ps) and the data nets whose slowest load is over 1.0 ns. It runs once
per mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - Standard cells
     - Timed endpoints
     - Hold under 20 ps
     - Data nets over 1.0 ns
     - Share of cells
   * - func
     - 43,613
     - 22,451
     - 0
     - 19
     - 0.04%
   * - shift
     - 43,613
     - 32,737
     - 0
     - 19
     - 0.04%

The hold repair already keeps a 30 ps margin, so no endpoint lies under
20 ps. The slow data nets are at 1.0 to 1.23 ns, and most of them are
nets of the scan enable's buffer tree (``rebuffer`` cells into ``SCE``
pins). Two earlier routed bases of the same outline gave 31 such nets of
43,362 cells and 40 of 44,887, again with no close hold endpoint.
Changing all 19 would take about 19 cells, far below 2% of the instances
(872), so the base repair keeps its own margins and takes none
toward the tighter limits. The count rests on the flow's own extraction
and the SRAM's typical view, so it is an estimate, and the late change
must count again on sign-off's parasitics. The same script gives the hold
buffers' share of the standard cell area, 0.96% against the limit of 8%.

On the frozen outline (2,660 by 2,720 um, ``make signoff`` on commit
779751c) the same count gave 44,403 instances, 0 endpoints under 20 ps in
either mode and 16 data nets over 1.0 ns (the slowest at 1.241 ns), again
0.04% of the instances. The hold buffers there take 1.35% of the cell area
(``make hold-share``).
