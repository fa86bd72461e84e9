Floorplan check on a bad layout
===============================

``scripts/check_floorplan.tcl`` passes on the placed design. To see it fail,
a copy of the placed DEF was changed in two places: ``u_zoom_1.u_macro``
turned to R90 (DEF ``W``) and ``hsel`` moved onto the outer north edge on
met2::

    sed -e 's/\(u_zoom_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1976620 1178160 )\) FN ;/\1 W ;/' \
        -e '/- hsel + NET hsel/,/FIXED/ s/LAYER met3 ( -500 -150 ) ( 500 150 )/LAYER met2 ( -140 -500 ) ( 140 500 )/' \
        -e '/- hsel + NET hsel/,/FIXED/ s/FIXED ( 500 571540 ) N/FIXED ( 800050 2709500 ) N/' \
        build/hampi_pna/place.def > bad_place.def
    CHECK_PLACED_DEF=bad_place.def make check-floorplan

The check failed with exit status 1::

    check_floorplan: FAIL orientation    u_zoom_1.u_macro R90
    check_floorplan: FAIL core_edge      u_zoom_1.u_macro -777.2 um from the core edge
    check_floorplan: FAIL region         u_zoom_1 under the notch
    check_floorplan: FAIL keep_out       1183 cells within 20.0 um of a macro
    check_floorplan: FAIL pin_side       hsel on north (met2), expected west
    check_floorplan: FAILED, 5 items

The scan chain checks were seen to fail on the real layout while the check
was written: inverting buffers (``bufinv``) that the repair put on a chain
were not yet followed, and chain 3 seemed to start at ``rebuffer4209``. The
check now follows every buffer and inverter kind.
