run,record,outline_um,stage,samp_wns_ns,tns_ns,hold_ns,global_route,drc,std_cell_area_um2,design_area_um2
1,outline.rst,2630 x 2630,place,0.56,0.00,0.31,not run,not run,518168 (floorplan),2847055 (floorplan)
2,scan-order.rst,2710 x 2710,place,0.62,0.00,0.30,24% of the die over capacity; WNS -2.80,not run,581376,2916048
3,scan-order.rst,2710 x 2710,place,0.40,0.00,0.28,no congestion; WNS -0.12,not run,540987,2875659
4,place-repair.rst,2710 x 2710,place,1.28,0.00,0.29,no congestion; WNS 0.86,not run,542749,2877421
5,cts-sram-clocks.rst,2710 x 2710,cts,0.53,0.00,0.03,not run,not run,not measured,not measured
6,cts-sram-clocks.rst,2710 x 2710,cts,1.11,0.00,0.03,not run,not run,not measured,2908579
7,route-notch-pins.rst,2710 x 2710,final,0.73,0.00,-0.60,no overflow,router 68 on the notch line; sign-off routing 0,not measured,2851050
8,shift-removal.rst,2710 x 2710,final,0.97,0.00,0.04,no overflow,router 68 on the notch line; sign-off routing 0,514475,not measured
9,clock-slew.rst,2710 x 2710,final,1.03,0.00,0.03,no overflow,0 (sign-off drc 3 of 3); router 68 on the notch line,521994,2856666
10,signoff-layout.rst,2710 x 2710,final,0.85,0.00,0.03,no overflow,0 (sign-off drc 3 of 3); router 68 on the notch line,521236,2855907
11,outline-freeze.rst,2660 x 2720,final,0.856,0.00,0.049,no overflow,router 68 on the notch line,not measured,not measured
12,signoff-full.rst,2660 x 2720,signoff,1.072,0.00,0.038,no overflow,0,519617,7235200
13,eco-measure.rst,2660 x 2720,base at the second stepping's limits,1.072,0.00,0.018 (60 ps),not run,not run,519617,7235200
14,eco-trials.rst,2660 x 2720,ECO trial T1: stopped in detailed route,not measured,not measured,not measured,incremental,not measured,not measured,not measured
15,eco-trials.rst,2660 x 2720,ECO trial T2: routed; 27 unresized cells moved,not measured,not measured,not measured,incremental,router 68 on the notch line,not measured,not measured
16,eco.rst,2660 x 2720,ECO E1 sign-off; all but the record check passed (runs/signoff.csv had no row for the revision yet),1.086,0.00,0.018 (60 ps),incremental; 25 edges one track over with free tracks,0 (sign-off drc 3 of 3); router 68 on the notch line,519782,7235200
17,signoff-release.rst,2660 x 2720,signoff of base and ECO,1.072 / 1.086,0.00,0.038 / 0.018 (60 ps),no overflow / incremental,0 / 0,519617 / 519782,7235200
18,fast-first-timing.rst,2660 x 2720,base layout timed at 10.172 ns (flow extraction),-1.179,-493.52,not measured,not run,not run,not measured,7235200
19,fast-first-timing.rst,2660 x 2720,grade G1 with the base's tree: signoff,0.809,0.00,0.047 (60 ps),no overflow,0 (sign-off drc 3 of 3),543531,7235200
20,fast-clock-tree.rst,2660 x 2720,grade G2 with split clock gates: final,0.486 (flow),0.00,0.069 (flow),no overflow,router 68 on the notch line,not measured,7235200
21,fast-clock-tree.rst,2660 x 2720,grade G3 split every 40 registers: final,0.517 (flow),0.00,0.058 (flow),no overflow,router 68 on the notch line,not measured,7235200
22,fast-clock-tree.rst,2660 x 2720,grade G4 split and no trunk: signoff,0.808,0.00,0.054 (60 ps),no overflow,0 (sign-off drc 3 of 3),551989,7235200
23,fast-clock-tree.rst,2660 x 2720,grade G5 split on samp_clk only and no trunk: final,0.554 (flow),0.00,0.055 (flow),no overflow,router 68 on the notch line,not measured,7235200
24,signoff-release-1.1.rst,2660 x 2720,signoff of base / ECO / grade (run S6),1.072 / 1.086 / 0.748,0.00,0.038 / 0.018 / 0.050 (60 ps),no overflow / incremental / no overflow,0 / 0 / 0,519617 / 519782 / 552734,7235200
25,clock-spread.rst,2660 x 2720,clock spread trace of base and grade (S6 layouts; no layout change),not run,not run,not run,not run,not run,519617 / 552734,7235200
26,signoff-release-1.1.rst,2660 x 2720,signoff of base / ECO / grade on b6a406d (run S7),1.072 / 1.086 / 0.748,0.00,0.038 / 0.018 / 0.050 (60 ps),no overflow / incremental / no overflow,0 / 0 / 0,519617 / 519782 / 552734,7235200
27,compact-floorplan.rst,"2,400 x 1,960 / 1,960 x 2,390",compact plans: C1 ring / C2 tall with rows beside the core edge (off-pitch met5 straps),0.97 / 0.84,0.00,0.27 / 0.26,"1,066 / 31 tracks over at the route's cuts; WNS +0.667 / +0.774",not run,not measured,not measured
28,compact-floorplan.rst,"2,195 x 2,140 rectangle",compact plan C3 (square columns): rejected by the floorplan script,not run,not run,not run,not run,not run,not run,not run
29,compact-floorplan.rst,"2,400 x 1,960 / 1,960 x 2,390",compact plans C4 ring / C5 tall with rows cut (C5 taken),1.19 / 1.52,0.00,0.27 / 0.26,"453 / 10 tracks over at the route's cuts; WNS +0.897 / +0.883",not run,not measured,2799478 / 2799288 (placed)
30,compact-layout.rst,"1,960 x 2,390",compact clock trees K1 trunk / K2 gate copies (K2 taken),1.310 / 1.383,0.00,0.030 / 0.031,not run,not run,not measured,not measured
31,compact-layout.rst,"1,960 x 2,390",compact L1 (repair-built scan enable tree) final,0.885,0.00,0.030,no overflow,router 0,not measured,not measured
32,compact-layout.rst,"1,960 x 2,390",compact L3 (planned scan enable tree) final,0.669,0.00,0.053,no overflow,router 0,not measured,not measured
33,compact-layout.rst,"1,960 x 2,390",compact L4 (read registers beside their pins) final,0.404,0.00,0.041,no overflow,router 0,540242 (cell area),2842660
34,signoff-release-1.2.rst,"2,660 x 2,720 L / 1,960 x 2,390",signoff of base / ECO / grade / compact on c1e6f81 (run S8),1.072 / 1.086 / 0.748 / 0.673,0.00,0.038 / 0.018 / 0.050 / 0.031 (60 ps),no overflow / incremental / no overflow / no overflow,0 / 0 / 0 / 0,519617 / 519782 / 552734 / 540242,7235200 / 7235200 / 7235200 / 4684400
35,compact-cr1.rst,"1,960 x 2,390",compact trial C6 (rows beside the side edges and held SRAM input buffers; not taken) against T1: place,1.00 / 1.53,0.00,0.26 / 0.26,4 / 23 tracks over at the route's cuts,not run,not measured,not measured
36,compact-production.rst,"1,960 x 2,390",compact production layout P1 (65 spare islands and synchronizer pairs): signoff,0.895,0.00,0.035 (60 ps),no overflow,0 (sign-off drc 3 of 3),541519 (cell area),2843937
37,compact-m1-eco.rst,"1,960 x 2,390",metal stepping E1 select / E2 folded / E3 band (E3 taken) on P1: final,-8.013 / -6.671 / -6.215 (flow),-8.013 / -6.671 / -6.215,0.054 / 0.054 / 0.054 (flow),changed nets only,0 / 0 / 0,541519,2843937
38,signoff-release-1.3.rst,"2,660 x 2,720 L / 1,960 x 2,390",signoff of base / ECO / grade / compact / stepping on 09249d5 (run S10),1.072 / 1.086 / 0.748 / 0.895 / -5.596,0.00 / 0.00 / 0.00 / 0.00 / -5.596,0.038 / 0.018 / 0.050 / 0.035 / 0.035 (60 ps),no overflow / incremental / no overflow / no overflow / changed nets only,0 / 0 / 0 / 0 / 0,519617 / 519782 / 552734 / 541519 / 541519,7235200 / 7235200 / 7235200 / 4684400 / 4684400
39,compact-m1-eco.rst,"1,960 x 2,390",metal stepping E4 rewire (taken) on P1: final,0.253 (flow),0.00,0.054 (flow),changed nets only,0,541519,2843937
40,signoff-release-1.3.rst,"2,660 x 2,720 L / 1,960 x 2,390",signoff of base / ECO / grade / compact / stepping on bedf4e4 (run S11),1.072 / 1.086 / 0.748 / 0.895 / 0.585,0.00 / 0.00 / 0.00 / 0.00 / 0.00,0.038 / 0.018 / 0.050 / 0.035 / 0.035 (60 ps),no overflow / incremental / no overflow / no overflow / changed nets only,0 / 0 / 0 / 0 / 0,519617 / 519782 / 552734 / 541519 / 541519,7235200 / 7235200 / 7235200 / 4684400 / 4684400
41,lp-trials.rst,"2,660 x 2,720 L",power recovery trials LP1 / K150 / K100j (none taken as final): final,0.679 / 0.763 / 0.869,0.00,0.032 / 0.026 / 0.039 (60 ps),no overflow,68 notch-edge markers as the base (LP1),not measured,7235200
42,lp-trials.rst,"2,660 x 2,720 L",power recovery trial M (taken as the revision's settings): power/clocks/slack sign-off only,0.869,0.00,0.048 (60 ps),no overflow,not measured,not measured,7235200
43,lp-trials.rst,"2,660 x 2,720 L",power recovery L1 / L2 (whole sign-off runs) and trial R (taken): final,0.888 / 0.888 / 0.649,0.00,0.051 / 0.051 / 0.038 (60 ps),no overflow,0 / 0 / not run (68 notch-edge router markers as the base),532088 / 532109 / 532134,7235200
44,signoff-release-1.4.rst,"2,660 x 2,720 L / 1,960 x 2,390",signoff of base / ECO / grade / compact / stepping / power recovery on 42bf215 (run S13; power recovery 69.570 mW),1.072 / 1.086 / 0.748 / 0.895 / 0.585 / 0.649,0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00,0.038 / 0.018 / 0.050 / 0.035 / 0.035 / 0.038 (60 ps),no overflow / incremental / no overflow / no overflow / changed nets only / no overflow,0 / 0 / 0 / 0 / 0 / 0,519617 / 519782 / 552734 / 541519 / 541519 / 532134,7235200 / 7235200 / 7235200 / 4684400 / 4684400 / 7235200
45,lp-trials.rst,"2,660 x 2,720 L","power recovery trials GP / GW / GX, a buffer for each slow gate clock pin (none taken): power/clocks/slack sign-off only",0.526 / 0.711 / 0.869,0.00,0.037 / 0.038 / 0.036 (60 ps),no overflow,not run,not measured,7235200
46,signoff-release-1.4.rst,"2,660 x 2,720 L","run D1: sign-off drc with the kit's density rules on the power recovery revision's final GDS of S13",not run,not run,not run,not run,0,not measured,7235200
47,signoff-release-1.4.rst,"2,660 x 2,720 L / 1,960 x 2,390",signoff of base / ECO / grade / compact / stepping / power recovery on 2ad91d1 (run S16; as S13),1.072 / 1.086 / 0.748 / 0.895 / 0.585 / 0.649,0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00,0.038 / 0.018 / 0.050 / 0.035 / 0.035 / 0.038 (60 ps),no overflow / incremental / no overflow / no overflow / changed nets only / no overflow,0 / 0 / 0 / 0 / 0 / 0,519617 / 519782 / 552734 / 541519 / 541519 / 532134,7235200 / 7235200 / 7235200 / 4684400 / 4684400 / 7235200
48,s4-floorplan.rst,"2,250 x 2,375 L",four-slot plans A (taken) / B / C: place and trial global route,0.999 / 0.956 / 0.536,0.00,0.259 / 0.257 / 0.259,68 / 26 / 18 gcells over,not run,not measured,5343750
49,s4-layout.rst,"2,250 x 2,375 L",four-slot run F1 (final) and its whole sign-off run F2 (55.827 mW; record failed for want of a row),1.171,0.00,0.056 (60 ps),no overflow,0,443548,5343750
50,s4-layout.rst,"2,250 x 2,375 L",four-slot trial G: slow gates moved beside their clock drivers (not taken): final,0.875,0.00,0.066 (60 ps),no overflow,not run,not measured,5343750
51,signoff-release-1.5.rst,"2,660 x 2,720 L / 1,960 x 2,390 / 2,250 x 2,375 L",release 1.5: signoff of four-slot / base / ECO / grade / compact / stepping / power recovery on 2ff382e (run S19),1.171 / 1.072 / 1.086 / 0.748 / 0.895 / 0.585 / 0.649,0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00,"0.056 / 0.038 / 0.018 / 0.050 / 0.035 / 0.035 / 0.038 (base 40 ps, the others 60 ps)",no overflow,0,not measured,5343750 / 7235200 / 4684400
52,signoff-release-1.5.rst,"2,250 x 2,375 L","run D2: sign-off drc with the kit's density rules on the four-slot derivative's final GDS of S19",not run,not run,not run,not run,0,not measured,5343750
53,layouts-1.6.rst,"1,960 x 2,390",metal stepping trials E5 to E13 on the new production layout (E13 taken): final,E6 -1.339 / E7 -0.451 / E8 -0.156 / E9 -0.122 / E10 -0.323 / E11 +0.861 / E12 +1.030 / E13 +1.005 (flow),0.00 (E11 to E13),0.032,changed nets only,E13 0,not measured,4684400
54,signoff-release-1.6.rst,"2,660 x 2,720 L","power recovery first S20 layout (spare flops within 100 um joined): signoff, power 70.402 mW against 70.0 (failed goals)",1.120,0.00,0.048 (60 ps),no overflow,0,538820,7235200
55,signoff-release-1.6.rst,"2,660 x 2,720 L / 1,960 x 2,390 / 2,250 x 2,375 L",release 1.6: signoff of base / ECO / grade / compact / stepping / power recovery / four-slot (run S20),0.949 / 0.955 / 0.519 / 1.272 / 1.270 / 0.119 / 0.803,0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00,"0.022 / 0.002 / 0.062 / 0.034 / 0.034 / 0.044 / 0.045 (base 40 ps, the others 60 ps)",no overflow,0,not measured,7235200 / 4684400 / 5343750
56,signoff-release-1.6.rst,"2,660 x 2,720 L / 1,960 x 2,390 / 2,250 x 2,375 L","runs D3 / D4 / D5: sign-off drc with the kit's density rules on the four-slot, base and compact final GDS of S20",not run,not run,not run,not run,0,not measured,5343750 / 7235200 / 4684400
57,layouts-1.7.rst,"1,960 x 2,390",metal stepping trials E14 to E19 on the new production layout (E19 taken): final,E14 stopped / E15 -2.492 / E16 -0.030 / E17 +0.018 / E18 +0.013 / E19 +0.019 (flow),0.00 (E17 to E19),0.040,changed nets only,E19 0,not measured,4684400
58,layouts-1.7.rst,"2,250 x 2,375 L","four-slot first new layout: signoff electrical and slack only, 18 pins of one scan enable leaf over 1.0 ns (failed electrical)",1.463,0.00,0.042 (60 ps),no overflow,not run,not measured,5343750
59,signoff-release-1.7.rst,"2,660 x 2,720 L / 1,960 x 2,390 / 2,250 x 2,375 L",release 1.7: signoff of base / ECO / grade / compact / stepping / power recovery / four-slot (run S21),1.216 / 1.226 / 0.565 / 0.940 / 0.274 / 1.343 / 0.879,0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00 / 0.00,"0.029 / 0.009 / 0.042 / 0.037 / 0.037 / 0.049 / 0.042 (base 40 ps, the others 60 ps)",no overflow,0,not measured,7235200 / 4684400 / 5343750
