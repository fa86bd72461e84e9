Slot count from the first synthesis
===================================

The first synthesis of the full RTL at ``TONE_SLOTS`` = 8 gave 38,679
cells (12,061 registers, 442,703 um2), next to the specification's
estimate of 38,000 cells. Eight slots therefore come nearest the estimate
within the allowed 4 to 8, and ``TONE_SLOTS`` stays at 8.

Two later RTL changes moved the count. The NCO words shrank to the 10 bits
that the mixer uses (5 kHz grid), and the phase FIFO's head read became a
mux over its entries. The frozen RTL synthesizes to 35,643 cells at 8 slots
and 30,678 at 4 slots (``make slots4``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Slots
     - Cells
   * - first synthesis
     - 8
     - 38,679
   * - frozen
     - 8
     - 35,643
   * - frozen
     - 4
     - 30,678
