Layout sign-off of the routed base
==================================

``make signoff-layout`` ran the layout checks, with the crossings check
added, on the routed base built by ``make final`` from the current RTL
(35,643 cells from synthesis, clock slew aim 0.21 ns). The configuration
was a copy whose files point at that build. Every check that was run
passed::

    PASS  crossings    11 of 11 items passed, 53 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  corners      12 of 12 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 98 s
    PASS  slack        48 of 48 items passed, 98 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  grid         7 of 7 items passed, 110 s
    PASS  antenna      1 of 1 items passed, 124 s
    PASS  macros       7 of 7 items passed, 144 s
    PASS  exceptions   3 of 3 items passed, 224 s
    PASS  constrained  19 of 19 items passed, 225 s
    PASS  clocks       16 of 16 items passed, 225 s
    PASS  sdc          23 of 23 items passed, 226 s
    PASS  routing      6 of 6 items passed, 272 s
    PASS  power        4 of 4 items passed, 400 s
    PASS  ir           2 of 2 items passed, 459 s
    PASS  lvs          10 of 10 items passed, 604 s
    PASS  drc          3 of 3 items passed, 1178 s
    SIGNOFF PARTIAL hampi_pna (not signed off): 18 passed

The function, logic and project groups were not run here, so the block is
not signed off by this run. The base one RTL change earlier (run 9) passed
the same 17 layout checks, with 1.025 ns of setup slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss
     - +0.851 ns
   * - Hold slack, func and shift, ff
     - +0.029 ns
   * - Setup slack, shift, ss
     - +21.884 ns
   * - Clock latency, mean
     - 4.344 ns
   * - Clock skew
     - 0.356 ns
   * - Port skew
     - 0.188 ns
   * - Clock pin slew, typical
     - 130.8 ps
   * - Power, workload at 12.207 ns
     - 101.61 mW, 68.36 mW of it in the SRAMs
   * - Static IR drop
     - 2.30% (41.4 mV)
   * - Placed cells
     - 43,613
   * - Cell area
     - 521,236 um2
   * - Utilization
     - 39.5%
   * - Signal wire
     - 2,577,555 um, 381,343 vias
   * - Router markers at sign-off, DRC markers
     - 0, 0

The SRAM has a typical timing view only, so every path through it is an
estimate. The IR drop is fed at one point on each met5 strap, at its west
end, and counts 4 mW in each SRAM beside the macros' own Liberty power.
The power check ran the testbench's workload on the final netlist as the
working tree held it at the time of the run.
