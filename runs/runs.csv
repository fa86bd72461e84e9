run,record,outline_um,stage,samp_wns_ns,tns_ns,hold_ns,global_route,drc,std_cell_area_um2,design_area_um2
1,outline.rst,2630 x 2630,place,0.56,0.00,0.31,not run,not run,518168 (floorplan),2847055 (floorplan)
2,scan-order.rst,2710 x 2710,place,0.62,0.00,0.30,24% of the die over capacity; WNS -2.80,not run,581376,2916048
3,scan-order.rst,2710 x 2710,place,0.40,0.00,0.28,no congestion; WNS -0.12,not run,540987,2875659
4,place-repair.rst,2710 x 2710,place,1.28,0.00,0.29,no congestion; WNS 0.86,not run,542749,2877421
