Router markers at the notch pins
================================

The first detailed route of the block ends with 68 markers, all of one
kind, and the router calls the route unclosed::

    [WARNING DRT-9950] 68 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: s_axis_tdata[0]). No wire mends them.
    [WARNING DRT-9910] 68 violations are left after 5 rounds; this layout does not close.

    violation type: Short
        srcs: net:s_axis_tdata[0] obstruction:
        bbox = (1675.4100, 1761.4990) - (1675.6900, 1761.5010) on Layer met2

Each marker is 2 nm tall on the notch's north-facing edge at y = 1,761.5 um
and sits on one of the 68 pins there (64 ``s_axis_tdata`` bits,
``s_axis_tvalid``, ``s_axis_tready``, ``samp_clk``, ``samp_rst_n``). The
pins end exactly on the die's edge, as they must for the acquisition block
to abut, and the router treats the notch as an obstruction that they
touch. No other marker is left.

Sign-off's routing check reruns the router's checker with the technology
LEF's rules and then traces every wire, via and pin. On the same layout it
passes::

    PASS  routing      6 of 6 items passed, 164 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF

The pins therefore stay on the edge. The routing stage checks the marker
file itself and fails on any marker that is not such a short on the notch
line. Fed a copy of the marker file with one marker moved to y = 1,500 um,
the check failed::

    route: 68 router markers, 1 not on the notch edge
    Error: route: router markers off the notch edge, first Short net:s_axis_tdata[0] obstruction: at y 1500.0000 on met2

Global routing had no overflow with the capacity cut by 45%, 35%, 10% and
10% on met1 to met4, and detailed routing took about 8 seconds of wall
time on 4 threads. The figures below are from the current layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router markers
     - 68, all on the notch line
   * - Sign-off routing items
     - 6 of 6
   * - Signal wire
     - 2,577,554 um (met1 768,794, met2 891,451, met3 528,666, met4 388,642)
   * - Vias
     - 381,343
