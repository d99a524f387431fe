run,change,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cells,cell_area_um2,utilization_pct,note
P1,NUM_ENTRIES 16 and the stock synthesis margin,placement,-123.7,-4036,,,,44140,,,adders built as full-adder ripple chains
P2,NUM_ENTRIES 24 and a 120 ps synthesis setup margin,placement,-89.2,-1142,,,,47922,,,still partly ripple chains
P3,no FAx1 cells in synthesis,placement,-23.4,-124,,,,50316,,,within 5% of the period at placement
r1,NUM_ENTRIES 24 with datapath region,cts,1.7,,17.9,,,57088,,60.9,global route stopped at pin access: 267 pins of the accumulator RAM off the M4 tracks (DRT-0073)
r2,accumulator foot snapped by its pin centres,global route,-48.0,-522.6,0.4,9814,,,,61.6,congestion too high (GRT-0232) between the banks and the twiddle RAM
expB,datapath region 20 um taller,placement,-68.8,,-7.4,,,50276,,58.2,stopped after placement: slack far worse than r2
expA,no datapath region,global route,16.2,0.0,9.9,0,,56279,,60.8,1988 before repair; after repair every edge within free tracks
r3,no datapath region (as expA),detailed route,11.0,,20.9,0,62,57285,,,58 VDD to VSS spacing markers on M8 and M9 and 4 on M4 at the bank seams
r4,M8 and M9 straps 1.0 um apart and banks 0.192 um apart,finish,35.6,0.0,3.5,0,0,56857,8604.9,60.5,sign-off FAIL: SE slew 0.91 ns; clock slew 100 ps at TT; structure allow entries; record
r5,slice scan-enable buffers and an own clock buffer for each SRAM,finish,32.1,0.0,8.3,0,0,57383,8657.8,60.7,sign-off PASS: setup 38.8 ps at SS and hold 6.0 ps at FF extracted; IR drop 1.72%
