Outline from the first synthesis
================================

The first synthesis of the full RTL gave 38,679 cells and 12,061 registers,
442,703 um2 of standard cells. The first estimate had been 0.41 mm2 of
cells, scan and taps included, and a die of about 2.63 mm square before the
notch.

On a 2,630 um die the floorplan reported::

    Design area 2847055 um^2 42% utilization.
    [INFO TAP-0005] Inserted 42023 tapcells.

Over the L-shaped core (5,843,734 um2) that is 48.7%, not 46%. The scan
swap alone adds 75,465 um2 to the synthesized cells. With the tap count
scaled by the row area, 46% needs a core of about 6.2 mm2, which a square
die of 2,710 um gives.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - L core (um2)
     - Cells, taps and macros (um2)
     - Utilization
   * - 2,630 x 2,630
     - 5,843,734
     - 2,847,055
     - 48.7%
   * - 2,710 x 2,710
     - 6,207,926
     - 2,852,839
     - 45.95%

The placed samp_clk slack on the 2,630 um die was +0.56 ns at ss with
ideal clocks. That run still had the scan order fault of the next record,
so its slack and area are not compared with later runs. The outline stays
open until RTL freeze.
