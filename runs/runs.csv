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
r6a,die 1.6:1 (206.064 x 128.790 um) at 53.07% starting utilization,finish,21.5,0.0,7.4,0,0,56484,8568.3,60.3,same scripts as r5 on the new outline
r6b,HB delay cells free for hold repair,finish,35.3,0.0,6.5,0,0,55702,,,hold cells 5076 (5901 in r6a); cell area not kept
r6c,scan stitch by clock branch,finish,49.1,0.0,8.5,0,0,53942,8330.2,59.3,hold cells 3304; scan-link hold cells 2697 in r5
r6d,input hold repaired with an ideal input transition,finish,19.6,0.0,9.3,0,0,54316,,,hold cells 3927; 572 of 612 SRAM inputs with hold cells
r6e,SRAM clock buffers moved up the tree to arrive no later than their writers,finish,38.0,0.0,9.3,0,0,54182,,,hold cells 3755; 578 hold cells on SRAM inputs
r6,SRAM clock buffers moved up the tree to lead their writers by 25 ps,finish,31.6,0.0,2.8,0,0,54135,8336.1,59.4,sign-off FAIL on record only (cell area moved); setup 40.5 ps at SS and hold 9.3 ps at FF extracted; port-register skew 21.6 ps
r6f,moved SRAM buffers stand beside the tree,finish,19.6,0.0,9.7,0,0,53991,,,rejected on the flow's timing: 131 ps of slew at an SRAM clock pin at TT (limit 60)
r7,a driver buffer beside the tree and the SRAM buffer at its pin,finish,49.1,0.0,9.2,0,0,53804,8312.0,59.3,sign-off PASS: setup 55.3 ps at SS and hold 9.1 ps at FF extracted; port-register skew 10.4 ps; IR drop 1.68%
g1200_t0,1.2 GHz grade trial: the 1.1 RTL at 833 ps through the present flow (eight threads),finish,9.1,0.0,26.7,0,0,53471,,,sign-off (slack and electrical) setup 31.1 ps at SS and hold 9.0 ps at FF; SLVT 5.8%
g1200_c1,1.2 GHz grade control: the netlist synthesized for 941 ps laid out at 833 ps with spares,finish,-4.5,,21.5,0,0,54724,,,sign-off (slack) setup 18.5 ps at SS and hold 8.6 ps at FF; not kept
g1200_a1,1.2 GHz grade: 540 spare cells in 36 clusters after global placement (the released layout of the grade),finish,38.8,0.0,26.3,0,0,54242,8389.3,,sign-off PASS (g1200_whole): setup 55.9 ps at SS and hold 9.0 ps at FF; SLVT 9.0%; IR drop 1.92%; 86.54 mW at TT
lp_t0,low-power layout trial: power patch (SRAM gates; twiddle read on index change; register gates); gates from 4 bits; spares with an AXI cluster,finish,8.4,0.0,28.9,2097,0,51039,8156.1,,sign-off (slack; power; frozen) setup 38.2 ps at SS and hold 7.0 ps at FF; 63.87 mW at TT
lp_t1,t0 with the scan chains walked again by clock arrival and port-register taps,finish,8.5,0.0,28.7,2140,0,51394,8171.2,,hold cells 3136 against 2745; not kept (links already within 5 ps; no port driver late)
lp_t2,t0 with the both-edge SRAM gate assertion,finish,8.4,0.0,28.9,2097,0,51039,8156.1,,routed DEF byte for byte that of t0
lp_t3,t0 with a 5 ps flow hold margin,finish,3.7,0.0,25.1,1967,0,51137,8148.8,,hold cells 2843 in 1464 chains; not kept
lp,context fields as registers of their own context (the released low-power layout),finish,54.6,0.0,28.2,1313,0,50879,8151.6,,see runs/lp.rst for sign-off (lp_whole and lp_release)
lp141_a1,low-power layout: SRAM gates sized to ICGx4; taps moved up until the SRAM inputs' worst hold on the placement estimate meets the 10 ps flow margin,finish,59.5,0.0,27.1,,0,51123,,,68 hold cells at SRAM inputs (62 on u_acc write data); 2929 in all; replaced before sign-off
lp141_a2,a1 with each SRAM gate held (FIRM) at a legal place beside its clock pin and the taps checked again after setup repair (the released layout of release 1.4.1),finish,35.9,0.0,25.8,1528,0,50978,8166.2,,8 hold cells at SRAM inputs; 2852 in all; see runs/lp.rst for sign-off (lp141_whole and lp141_release)
m64_a0,derivative trial: the low-power RTL with each 256x128 RAM as two fakeram_256x64 (eco/m64.patch) stacked where it stood; low-power settings and hooks unchanged,finish,12.9,0.0,,1802,0,50978,,,flow timer on the flow's extraction; 142 hold cells at SRAM inputs (taps stopped at the 10 ps margin); 2812 in all; replaced before sign-off (runs/m64.rst)
m64_a1,a0 with the SRAM taps moved until the SRAM inputs have 8 ps over the hold margin (flow/m64/post_cts.tcl),finish,56.7,0.0,7.9,1994,0,51202,8176,,0 hold cells at SRAM inputs; 2898 in all; sign-off m64_whole (SIGNOFF OPEN: power and ir tool items) and m151_whole (SIGNOFF PASS on the corrected limits); see runs/m64.rst
lp_eco3_r1,ECO 3: the intake patch on the low-power layout's copy; its flow and hooks unchanged,finish,45.9,0.0,27.6,2657,0,52074,8150.9,,flow timer on the flow's extraction +54.9 ps SS and +9.6 ps FF; first patch; its whole sign-off stopped at 25 checks passed when the review changed the RTL (runs/eco3.rst)
1200_eco3_r1,ECO 3: the intake patch on ECO 2's copy; the 1.2 GHz grade's flow and hooks unchanged,finish,13.6,0.0,26.2,1852,0,54472,,,chain 15 ended outside the northern third (floorplan check scan/ends); replaced before sign-off
1200_eco3_r2,r1 with each scan chain's tail the northernmost flop of its strip after the head (SCAN_TAIL_NORTHMOST),finish,22.0,0.0,16.1,1868,0,54002,8397.4,,flow timer on the flow's extraction +27.8 ps SS and +8.8 ps FF; floorplan check 60 of 60; first patch; its whole sign-off stopped at 25 checks passed (runs/eco3.rst)
m64_eco3_r1,ECO 3: the intake patch on the derivative's copy; its flow and hooks unchanged,finish,49.0,0.0,22.6,1802,0,52225,8189.0,,flow timer on the flow's extraction +60.0 ps SS and +8.4 ps FF; first patch; its whole sign-off stopped at 25 checks passed (runs/eco3.rst)
lp_eco3_r2,r1 on the mended patch (a FIRST beat abandons at once during an evaluation; the released layout of release 1.6),finish,68.9,0.0,28.1,1804,0,52743,8210.6,,flow timer on the flow's extraction +70.0 ps SS and +8.7 ps FF; sign-off lp_eco3_whole (runs/eco3.rst)
1200_eco3_r3,r2 on the mended patch (the released 1.2 GHz layout of release 1.6),finish,31.9,0.0,26.2,1782,0,54900,8466.2,,flow timer on the flow's extraction +37.8 ps SS and +8.7 ps FF; floorplan check 60 of 60; sign-off 1200_eco3_whole (runs/eco3.rst)
m64_eco3_r2,r1 on the mended patch (the derivative of release 1.6),finish,59.2,0.0,25.5,1905,0,51897,8213.3,,flow timer on the flow's extraction +61.6 ps SS and +9.8 ps FF; sign-off m64_eco3_whole (runs/eco3.rst)
lp_eco3_t1,lp_eco3_r2 with the derivative's SRAM tap hook and 8 ps tap headroom (ECO3_BUILD=build/lp_eco3_t),finish,,,,,0,52731,,,flow timer on the flow's extraction +63.3 ps SS and +8.7 ps FF; 0 hold cells at SRAM inputs (r2: 90) but 3122 in all (r2: 3021); not kept (runs/eco3.rst)
