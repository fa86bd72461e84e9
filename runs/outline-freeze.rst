Outline at RTL freeze
=====================

The RTL was frozen after the first full pass. Synthesis of the frozen RTL
gives 35,643 cells, 3,036 fewer than the first synthesis, because the NCO
words shrank to the 10 bits that the mixer uses. On the 2,710 um square die
the placed design then filled 45.00% of the L-shaped core, and the floorplan
check failed on utilization (target 46% within one point).

Square dies of 2,680, 2,690 and 2,700 um gave 45.99%, 45.65% and 45.32%,
but each failed the strap check::

    check_floorplan: FAIL met5_straps    31 met5 straps, 1 off the pitch or width

The grid generator had added a met5 strap below the notch, at y = 1,677.9 um
on the 2,690 um die, from the notch's inner corner to the east edge. On
these dies the core's notch edge lies between the VPWR strap at 1,665 um and
the VGND strap at 1,755 um, so the VGND strap of that pair stops at the
notch corner and the generator fills the region below the notch with a
strap of its own. A die of 2,660 by 2,720 um puts the core's notch edge at
1,758 um, above both straps of the pair.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Utilization
     - met5 straps
     - Setup WNS, ss (ns)
     - Hold WNS, ff (ns)
   * - 2,710 x 2,710
     - 45.00%
     - 30, on pitch
     - 0.85
     - 0.029
   * - 2,700 x 2,700
     - 45.32%
     - 31, one off pitch
     - not routed
     - not routed
   * - 2,660 x 2,720
     - 45.66%
     - 30, on pitch
     - 0.856
     - 0.049

The frozen outline is 2,660 by 2,720 um (7,235,200 um2 bounding box), with
the notch corner at (1,596, 1,768) um, resting on 458,901 um2 of standard
cells after the scan swap, 56,933 um2 of taps and 2,276,308 um2 of SRAMs.
The timing figures are the flow's own reports after routing.
