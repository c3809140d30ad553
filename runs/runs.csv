run,level,stage,rtl,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_wns_ns,overflow,drc,note
rx_synth_order2,drx_rx,synth,20:15 working tree,34098,421577,,,,,,,CIC_ORDER 2 by -G; Booth multipliers
rx_synth_order3,drx_rx,synth,20:15 working tree,37198,477074,,,,,,,CIC_ORDER 3 by -G; Booth multipliers
rx_synth_order4,drx_rx,synth,20:15 working tree,41012,545550,,,,,,,CIC_ORDER 4 by -G; Booth multipliers
rx_synth_order3_plain,drx_rx,synth,20:15 working tree,48395,567741,,,,,,,CIC_ORDER 3 without Booth; rejected
rx_place_1,drx_rx,place,20:15 working tree (order 3),42692,566107,49.0,0.733,0.000,-0.258,0.194,not run,one tie cell for each flop without reset; scan_en unbuffered (SCE slew 115 ns)
rx_place_2,drx_rx,place,f57b2f9 era (order 3),45226,596254,51.6,0.661,0.000,-0.261,,not run,scan_en buffered; supplies of repair cells unconnected until global_connect
rx_place_3,drx_rx,place,80c1202 (order 2),40517,516542,,0.311,0.000,-0.262,,not run,one tie cell for eight loads
rx_place_4,drx_rx,place,2b20d74 (order 2),31881,426731,39.8,0.336,0.000,-0.261,,not run,mixer on four multipliers; outline 900 x 1607 now too large
top_place_1,drx_top,place,fe7ad7d,,,,-1.898,-6.223,-0.889,,not run,clk_h misses on scan_in through the partition model
rx_place_5,drx_rx,place,2b20d74 (order 2),32213,428587,49.6,0.996,0.000,-0.257,,not run,outline cut to 900 x 1297 um
top_place_2,drx_top,place,41c0cff,64553,816173,,-11.429,-2249.869,-1.015,,not run,test_mode released for the whole placement: clk_core through every test mux
top_place_3,drx_top,place,41c0cff,63948,804436,,-0.357,-0.902,-1.033,,not run,clk_q and clk_h misses are core_rst_n into the far partitions
rx_place_6,drx_rx,place,9e29815 (order 2),31835,424903,49.3,0.953,0.000,-0.264,,not run,make ci-place and ci-floorplan-check from synthesis in 1 min 40 s at 8 threads
top_place_4,drx_top,place,9e29815,63999,804792,,-0.279,-1.002,-1.026,,not run,core inside the die; check fails only on the partitions' supply connection (PSM-0069)
top_place_5,drx_top,place,e7a7084,51769,732785,,0.062,0.000,-1.018,,not run,cell grid TopMetal2 straps run across the partitions; top check passes
top_place_6,drx_top,place,eb5d8c0,48906,710080,,0.044,0.000,-1.027,,not run,reworked tracker and covariance at 39233 logic cells; every clock meets setup and hold is not yet repaired
rx_cts_1,drx_rx,cts,21:48 tree (order 2),30265,448400,,0.426,0.000,0.080,,not run,fanout 8 a leaf; insertion 1.42/1.86/1.98 ns and spread under 0.38 ns (estimated); 738 hold buffers at 2.7% of cell area
rx_route_1,drx_rx,route,21:48 tree (order 2),30319,448912,,0.450,0.000,-0.134,0,router clean; decks not run,global route +0.040/+0.049 ns estimated; extracted: 25 SRAM inputs miss hold
rx_route_2,drx_rx,route,21:48 tree (order 2),30390,449929,51,0.450,0.000,0.007,0,router clean; decks not run,SRAM clock pins 0.2 ns more hold uncertainty in repair; sign-off fails SRAM output capacitance (81 fF) and 108 unbuffered ports
rx_route_3,drx_rx,route,21:48 tree (order 2),30586,452248,51,0.977,0.000,0.017,0,router clean; decks not run,port and SRAM output buffers; sign-off fails slew on two long wires (2.53 ns) and scan_out[0] setup at +0.012 ns
rx_route_4,drx_rx,route,21:48 tree (order 2),30655,452633,51,0.977,0.000,0.017,0,router clean; decks not run,slew repaired with a 40% margin; sign-off timing and layout pass: setup +0.241 ns (recovery) and hold +0.081 ns
rx_route_5,drx_rx,route,9e29815 (order 2),30655,452633,51.7,0.977,0.000,0.017,0,router clean; drc and lvs clean,rows cut 0.5 um short of the SRAMs; first full sign-off fails structure/equiv/rtl/crossings on configuration only; crossing skew clk_core to clk_q 0.636 ns
rx_route_6,drx_rx,route,9e29815 (order 2),30623,452243,51.6,1.101,0.000,0.017,0,router clean; drc and lvs clean,5 root buffers on clk_core and 1 on clk_h; crossing skew 0.158 ns; full sign-off passes (setup +0.558 ns recovery; hold +0.066 ns)
top_place_7,drx_top,place,7c3888e,48511,705544,,-2.412,-2.412,-0.304,,not run,routed partition views; clock generator and core reset registers packed at the root; channels blocked; clk_h +1.292 and clk_q +1.369 ns
top_cts_1,drx_top,cts,7c3888e,50458,770249,,-5.001,-34.194,-3.826,,not run,partition pins fed by own chains (3.37 to 3.69 ns); clk_q registers 3.35 to 6.29 ns; hold repair wanted 3813 buffers and 480 found no place
top_cts_2,drx_top,cts,7c3888e,50473,770919,,-4.208,-30.099,-3.826,,not run,hold left unrepaired; clk_core setup misses are the 8 scan outputs (-2.23 to -4.21) and 3 shift inputs of root registers (-1.14); hold misses are the ADC inputs (-1.38) and shift paths in clk_q (-3.83)
top_grt_1,drx_top,grt,7c3888e,50473,770919,,,,,30722,not run,GRT-0116 after 30 congestion iterations; overflow under and over u_rx1 and u_rx0 where the west pair's ports meet the tracker SRAM in the band
top_place_8,drx_top,place,4bde4a4 (earlier working tree),48451,704521,,1.800,0.000,-0.287,,not run,band 360 um; 30 um channel under the partitions; tracker SRAMs out of the port columns; four rows above the partitions; clk_core +2.158 clk_h +1.800 clk_q +1.877
top_cts_3,drx_top,cts,4bde4a4 (earlier working tree),53919,814475,,-3.895,-40.623,0.062,,not run,99 clock gate clones; clk_q spread 1.93 ns and clk_h 0.91; 2538 hold buffers (5.1%); hold repair allowed to break setup delayed the core reset into the clock generator (-3.9 ns)
top_grt_2,drx_top,grt,4bde4a4 (earlier working tree),53919,814475,,,,,1377,not run,diodes of the partitions' ADC inputs placed at the south edge drew the ADC nets across the partitions
top_cts_4,drx_top,cts,4bde4a4 (earlier working tree),,807921,,-0.732,-2.383,-0.062,,not run,reset controller on the clk_core trunk; SRAM clock chains; hold repair keeping setup; 2291 hold buffers (4.6%); clk_q spread 1.58 ns; reset recovery -0.56 ns
top_grt_3,drx_top,grt,4bde4a4 (earlier working tree),,807921,,,,,733,not run,overflow in the four rows above the partitions (ADC hold chains of nine cells a net) and 12 edges at the link pins under the link SRAM
top_place_9,drx_top,place,4bde4a4,48279,703305,,2.011,0.000,-0.303,,not run,eight rows above the partitions; link pins between the tracker's east SRAM and the link SRAM
top_cts_5,drx_top,cts,4bde4a4,53471,808088,,0.217,0.000,-2.186,,not run,56 clock gate clones; reset controller clocked 1.6 ns before the earliest partition pin; 2351 hold buffers (4.8%); clk_q spread 1.51 ns and clk_h 1.05; reset removal up to -1.00 ns and shift paths left by hold repair that keeps setup
top_grt_4,drx_top,grt,4bde4a4,54196,819042,,-4.425,-60.396,0.050,0,not run,no overflow; hold repair at global route with two corners loaded added 551 hold buffers on the core reset and took recovery to -5.0 ns and the stop request to -4.4 ns; 2901 hold buffers (5.8%)
top_route_1,drx_top,route,4bde4a4,54196,819042,,-3.016,-23.667,-0.461,0,0 router markers,routed clean in 13 min with one antenna round; full sign-off run found the rows above u_rx0 and u_rx1 off the VDD grid and those above u_rx2 and u_rx3 off VSS; flow extraction clk_core -1.933 clk_h -1.664 clk_q -3.016
top_grt_5,drx_top,grt,4bde4a4 (hold repair off at global route),53644,810039,,0.396,0.000,-2.765,0,not run,same tree stage as top_grt_4 without the global route stage's hold repair; clk_core +0.396 clk_h +1.490 clk_q +0.525
top_route_2,drx_top,route,4bde4a4 (hold repair off at global route),53644,810039,,2.049,0.000,-0.626,0,0 router markers,flow extraction clk_core +2.049 clk_h +2.271 clk_q +2.308; hold clk_core -0.098 clk_h -0.534 clk_q -0.626; 2350 hold buffers (4.7%)
top_place_10,drx_top,place,b37efb6,48279,703305,,2.011,0.000,-0.303,,not run,same placement as top_place_9; grid with a strap of the missing net in each channel beside the notch
top_cts_6,drx_top,cts,b37efb6,53471,808088,,0.217,0.000,-2.186,,not run,as top_cts_5
top_grt_6,drx_top,grt,b37efb6,53625,809870,,0.046,0.000,-2.898,0,not run,no hold repair at global route; no overflow
top_route_3,drx_top,route,b37efb6,53625,810039,,1.991,0.000,-0.626,0,0 router markers,the signed-off top of this pass; flow extraction clk_core +1.991 clk_h +2.272 clk_q +2.252; 2350 hold buffers (4.75%); full sign-off run in runs/signoff.csv and runs/top_route.rst
rx_route_7,drx_rx,route,787ed41,,452240,51.6,0.558,0.000,0.066,0,0 markers,the partition rebuilt at eight threads; full sign-off SIGNOFF PASS with the same figures as rx_route_6 (runs/signoff.csv unchanged)
top_place_11,drx_top,place,b07cc0c (third floorplan),48591,706605,,0.037,0.000,-0.305,,not run,tracker SRAMs side by side under the pocket; rows 4.8 um from macro sides; clk_core +0.751 clk_h +1.625 clk_q +0.037
top_place_12,drx_top,place,b07cc0c (third floorplan),,,,,,,,not run,a region for the tracker over the band centre; GPL-0302 density fallback to -0.1 and RSZ-2008 in timing-driven repair; dropped
top_cts_7,drx_top,cts,b07cc0c (clock plan),,,,,,,,not run,partitions as tree sinks with their insertion: top registers 2 ns after the partitions' registers (clk_q up to 5.98 ns); stopped
top_cts_8,drx_top,cts,b07cc0c (clock plan),,,,,,,,not run,partition feeds and -no_insertion_delay: clk_q spread 2.31 ns (column file gate tree at 5.59 ns) and clk_h 1.27 ns; stopped before repair
top_cts_9,drx_top,cts,b07cc0c (clock plan),,,,,,,,not run,94 gate clones and the tree builder's latency balancing: common latency 4.73 ns; clk_q spread 1.29 ns and clk_h 0.86 ns; stopped before repair
top_cts_10,drx_top,cts,b07cc0c (clock plan),,,,,,,,not run,first leaf trim on whole leaf nets overshot (clk_q latest 6.10 ns); stopped
top_cts_11,drx_top,cts,b07cc0c (clock plan),53840,819530,,-1.578,-4.856,-2.091,,not run,leaf trim at leaf driver inputs and lift of the latest 1%: clk_q 1% to 95% within 4.87 to 5.11 ns but latest 6.02 ns; hold repair left 2042 endpoints
top_grt_7,drx_top,grt,b07cc0c (clock plan),,,,,,,306,not run,overflow around the tracker SRAMs (Metal5 236); SRAM keep-out raised to 30 um
top_cts_12,drx_top,cts,b07cc0c (clock plan),,,,,,,,not run,buffer beside each test mux: divided registers at 5.2 ns before balance and a tail 2.3 ns later; buffer removed; stopped
top_place_13,drx_top,place,b07cc0c (clock plan),48948,709806,,-0.178,-0.178,-0.301,,not run,tracker SRAM keep-out 30 um
top_cts_13,drx_top,cts,b07cc0c (clock plan),53665,814352,,-0.717,-0.746,-1.919,,not run,late leaves re-parented; common latency 4.40 ns; clk_q spread 0.75 ns and clk_h 1.13 ns (one leaf at 5.37 ns); hold repair keeping setup left clk_q at -1.92 ns
top_grt_8,drx_top,grt,b07cc0c (clock plan),,,,,,,586,not run,overflow at the pocket's floor under the low covariance SRAM (x 2000 to 2600 um) and west of the tracker SRAMs; covariance SRAMs raised 60 um and tracker SRAM keep-out 20 um
top_place_14,drx_top,place,b07cc0c (clock plan),48948,709806,,-0.178,-0.178,-0.301,,not run,covariance SRAMs 73 um above the partitions' south edges; tracker SRAM keep-out 20 um
top_cts_14,drx_top,cts,b07cc0c (clock plan),54309,826759,,-1.683,-4.436,-2.080,,not run,common latency 4.81 ns; clk_q spread 0.85 ns and clk_h 1.22 ns; setup misses into the dividers and hold left by repair that keeps setup
top_grt_9,drx_top,grt,b07cc0c (clock plan),,,,,,,299,not run,pocket floor cleared; overflow left in the column x 1600 to 2000 um west of the tracker SRAMs (Metal5 164); SRAMs moved 40 um east
top_place_15,drx_top,place,45f4eac (tracker SRAMs 40 um east),48439,705321,,-0.160,-0.160,-0.308,,not run,tracker registers middle 80% x 756 to 3363 um; first run with the partitions' insertion read right (1.25 to 1.26 ns)
top_cts_15,drx_top,cts,cbfdaef,54237,830505,,-1.480,-11.564,-1.095,,not run,partitions' insertion read right; common latency 4.99 ns; clk_q latest 5.85 ns after re-parenting; setup misses into the dividers
top_grt_10,drx_top,grt,cbfdaef,,,,,,,107,not run,overflow down from 299 to 107 (Metal5 76 and Metal3 31) in the same column x 1800 to 2200 um beside the tracker's low SRAM
top_place_16,drx_top,place,9130f4d,48439,705321,,-0.160,-0.160,-0.308,,not run,top_place_15 rebuilt from an empty build folder: the same figures
top_cts_16,drx_top,cts,9130f4d,55115,836986,,-1.480,-11.564,-1.095,,not run,top_cts_15 rebuilt: the same figures; common latency 4.93 ns with 68 delay cells
top_grt_11,drx_top,grt,9130f4d,,,,,,,139,not run,top_cts_16 routed globally with congestion allowed: Metal5 107 and Metal3 32 edges in x 1900 to 2100 um and y 100 to 500 um beside and over the tracker's low SRAM; the nets are the tracker's (1171 of the edges' sources) then partial-sum adder and covariance; wire 5.41 m
top_grt_12,drx_top,grt,9130f4d (Metal5 adjustment 0.05),55242,837997,,-1.020,-3.470,-1.189,0,not run,top_cts_16 with 0.05 of Metal5 reserved instead of 0.15: no overflow and wire 5.03 m; 0.45 on Metal3 as well also cleared it and was not needed
top_place_17,drx_top,place,de40319,48533,706301,,0.006,0.000,-0.303,,not run,placed with 0.05 of Metal5 reserved: setup met at placement
top_cts_17,drx_top,cts,de40319,53528,817293,,-1.506,-7.649,-2.289,,not run,common latency 4.99 ns; misses at estimate: recovery of the core reset at tracker and bank writer registers (-0.98 ns at clk_q) and scan_in into the partitions (-0.87 ns)
top_grt_13,drx_top,grt,de40319,,,,,,,3,not run,30 congestion rounds left 3 edges (Metal5 2 and Metal3 1) at x 1900 um beside the tracker's low SRAM: GRT-0116
top_grt_14,drx_top,grt,de40319 (100 congestion rounds),54636,826936,,-1.171,-6.266,-2.448,0,not run,100 rounds: no overflow; wire 5.12 m
top_eco_1,drx_top,eco,de40319 (scratch),,,,-1.151,-18.247,-1.207,,not run,repair on the routed top_grt_12 layout with the sign-off extraction: worst setup the scan inputs into the partitions (-1.15 ns at clk_q from scan_in through 1 mm of wire to u_rx3); its detailed route stopped with DRT-1010 on an untouched tie net at the link queue SRAM whose stored wire is orthogonal
top_eco_2,drx_top,eco,de40319 (scratch),,,,,,,,0 router markers,same repair with every wire routed again from the guides: the router converged to 0 markers before the antenna round
top_route_4,drx_top,route,de40319 (scratch),,,,-1.645,-22.488,-1.259,0,0 router markers,scratch: top_grt_12 routed and repaired at seven threads (top_eco_2); a sign-off run without the function and deck checks read func setup -0.492 ns (the dividers only) and recovery -0.664 ns (core reset at 153 endpoints) at slow and shift hold -1.718 ns; routing with no short and antennas clean
top_route_5,drx_top,route,3c6a41e,55995,847584,75,-3.843,-91.460,-1.630,0,0 router markers,layout of record of this floorplan: top_grt_14 routed then repaired on the routed database (top_eco_3); flow figures with the scan enable free; 3751 hold buffers (7.2% of cell area)
top_eco_3,drx_top,eco,3c6a41e,,,,-4.058,-105.438,-2.709,,0 router markers,before repair at the sign-off extraction: clk_q -4.06 ns in the covariance (max_diag from product_1 over about 30 weak gates); resizing took it to -1.78 ns on the old wires and 1182 hold buffers went in; after every wire was routed again the flow read -3.84 ns
top_cts_18,drx_top,cts,3c6a41e (lift kept below its own clock gate),,,,,,,,not run,"common latency 4.99 ns; 5 leaves lifted, each below its own clock gate; sign-off's equivalence check passes on the tree stage's database (it failed on top_cts_17's with the same 11 bank writer registers as top_route_5)"
top_grt_15,drx_top,grt,a5743e0,54634,826466,,-1.136,-5.697,-2.108,0,not run,tree stage of top_cts_18; no overflow at 100 congestion rounds
top_eco_4,drx_top,eco,a5743e0,,,,-2.640,-70.875,-2.522,,0 router markers,"before repair at the sign-off extraction clk_q -2.64 ns; resizing on 15 cells, 63 buffers for slew and capacitance, 1018 hold buffers, 95 antenna diodes; every wire routed again to 0 markers"
top_route_6,drx_top,route,a5743e0,55836,844353,75,-2.080,-47.184,-1.434,0,0 router markers,layout of record: the corrected lift (top_cts_18) routed and repaired; flow figures with the scan enable free; 3546 hold buffers (6.9% of cell area)
signoff_top_route_5,drx_top,signoff,3c6a41e,,,,-2.323,,-2.049,,decks run separately,"every check but the decks: equivalence, RTL match and gate-level bench fail (11 bank writer registers under the tracker's file clock gate after a lift across gates); power and IR not run"
signoff_top_route_6,drx_top,signoff,a5743e0,,844353,,-1.413,,-1.774,,not run,"every check but the decks: SIGNOFF FAIL only on pending rows that the run made stale (equiv, rtl, gatesim, power, ir now pass), with slack, clocks, electrical and record open; 121.6 mW, IR 0.12%"
top_place_18,drx_top,place,4b675e8 (its wire estimate),49050,712863,74,-0.260,-0.419,-0.305,,not run,layer capacitance scaled to the sign-off extraction per corner (1.4 at slow) and 20 ohm vias: setup -0.260 ns at the estimate (top_place_17 +0.006 ns on the platform's values)
top_cts_19,drx_top,cts,4b675e8 (without its chain removal and wire bound),54237,826646,,-3.005,-14.554,-2.327,,not run,tree buffers moved to the centre of their loads and a buffer at each test mux: clk_q insertion 6.64 ns and setup -1.41 ns at the scaled estimate (top_cts_17 read at the same values: 7.14 ns and -3.25 ns); clk_core -3.005 ns from a chain of 44 rebuffer cells between sync_delayed and restart_count
top_grt_16,drx_top,grt,4b675e8 (without its chain removal and wire bound),,,,,,,,not run,stopped: its script was edited while the stage ran (invalid command name at line 51); no figures
top_cts_20,drx_top,cts,4b675e8,54465,832966,,-1.402,-7.338,-2.292,,not run,59 rebuffer cells in 2 chains taken out after the setup repair: clk_core -0.965 ns (top_cts_19 -3.005 ns)
top_grt_17,drx_top,grt,4b675e8,,,,,,,,not run,stopped with GRT-0228 in repair_timing under incremental global route (edge usage 65535 against 3400)
top_cts_21,drx_top,cts,2d1ae79,54471,832868,,-1.628,-6.640,-2.292,,not run,a partition pin's delay cells ahead of its feed's last buffer (review case C1): clk_h -0.672 ns and clk_q -1.628 ns at the estimate
top_grt_18,drx_top,grt,f3f3029,55414,840154,,-1.791,-22.807,-1.813,0,not run,tree stage of top_cts_21; repair on the scaled placement estimate and the top routed globally again after it: no overflow and 4.86 m of wire
top_route_7,drx_top,route,f3f3029,55602,842725,,-0.769,,-0.756,0,0 router markers,layout of record: top_grt_18 routed to 0 markers; routed repair one corner a session (setup at slow: 10 cells; hold at fast: 85 cells; shift: 8 delay cells at the test taps and 51 hold buffers) each routed again to 0 markers with no antenna violation; WNS and hold from sign-off; 2692 hold buffers (5.22%)
signoff_top_route_7,drx_top,signoff,f3f3029,,842725,,-0.769,,-0.756,,not run,"every check but the decks: 25 pass; setup -0.769 ns at 4 endpoints (dividers C4); functional hold -0.756 ns at 62 endpoints (60 ADC inputs into the partitions up to -0.539 ns, one scan step into the tracker); shift hold and output hold pass; clock slew 383 ps at typ on 25 pins; 27 slew misses; crossings fail on two chain ends; 121.3 mW"
drc_top_route_6,drx_top,signoff,a5743e0,,,,,,,,0 markers,"deck run of top_route_6 (--only drc): 862 rules pass in 3 h 10 min, outside the partitions and SRAMs, which are checked in their own runs; density not checked"
top_route_8,drx_top,route,015571a,55683,844061,,-0.748,,0.046,0,0 router markers,layout of record: top_route_7's routed database with hold repaired at slow in the slow session too (165 hold buffers) before the fast and shift sessions; each routed again to 0 markers with no antenna violation; WNS and hold from sign-off; 2775 hold buffers (5.37%)
signoff_top_route_8,drx_top,signoff,015571a,,844061,,-0.748,,0.046,,not run,"every check but the decks: 25 pass; hold passes in both modes at every corner; setup -0.748 ns at 4 endpoints (dividers C4); clock slew 397 ps at typ on 25 pins; 27 slew misses; crossings fail on two chain ends; 121.5 mW; FAIL only on the stale hold pending row, now removed"
drc_top_route_7,drx_top,signoff,f3f3029,,,,,,,,0 markers,"deck run of top_route_7 (--only drc at four cores): 862 rules pass in 2 h 53 min outside the partitions and SRAMs; density not checked"
drc_top_route_8,drx_top,signoff,015571a,,,,,,,,0 markers,"deck run of top_route_8 (--only drc at five cores): 862 rules pass in 3 h 01 min outside the partitions and SRAMs; density not checked"
top_place_19,drx_top,place,97febb1,49050,712863,74,-0.260,-0.419,-0.305,,not run,"scan chains kept off the named crossing sources at their ends; placement figures as top_place_18"
top_cts_22,drx_top,cts,97febb1,54472,832891,,-1.628,-6.640,-2.292,,not run,"tree stage on top_place_19: its 30 longest clock nets have the same drivers and bounding boxes as top_route_8's"
top_grt_19,drx_top,grt,97febb1,55425,840243,,-1.861,-22.971,-1.743,0,not run,"no overflow and 4.87 m of wire after the repair and the second global route"
top_route_9,drx_top,route,47db02e,55728,844583,75,-0.776,,0.042,0,0 router markers,"layout of record: top_grt_19 routed in 17 min to 0 markers; routed repair with clock leaves and long wires repaired from the extracted slews (1 register moved to a leaf, 3 covariance leaves split, 13 buffers and 10 upsized buffers on long nets), 177 hold buffers at slow, 6 cells at fast, 26 in the shift session"
signoff_top_route_9,drx_top,signoff,47db02e,,844583,,-0.776,,0.042,,not run,"slack clocks electrical crossings record equiv placement antenna routing lvs levels only (lvs and levels pass once the partition's signed-off GDS was put back): clocks pass (clock slew 397 ps on top_route_8) and every slew miss is gone; setup -0.776 ns at the 4 divider endpoints (C4); one fanout miss (9 against 8) at the leaf that took the far register; chain 1 ends on u_ahb_slave/phase_offset[3] (clk_ahb) on scan_out[1]"
top_place_20,drx_top,place,2f06d2f,49050,712863,74,-0.260,-0.419,-0.305,,not run,"scan chain ends kept off every clk_ahb and clk_link register (97 and 196 of them); placement figures as top_place_19"
top_cts_23,drx_top,cts,2f06d2f,54472,832891,,-1.628,-6.640,-2.292,,not run,"tree stage on top_place_20: common latency 5.356 ns before the balance, set by the top's clk_q registers"
top_cts_24,drx_top,cts,2f06d2f (macro clusters 4 / 300 um; not committed),,,,,,,,not run,"stopped after the balance: common latency 5.322 ns before it, against 5.356 (no gain)"
top_cts_25,drx_top,cts,2f06d2f (-delay_buffer_derate 0; not committed),,,,,,,,not run,"stopped after the balance: 5.356 ns and 77 delay buffers as before; gate clock pins at 3.52 to 5.37 ns on placement estimates"
top_grt_20,drx_top,grt,2f06d2f,55427,840232,,-1.731,-22.752,-2.015,0,not run,"tree stage of top_cts_23 repaired and routed globally again: 4.86 m of wire"
top_route_10,drx_top,route,2f06d2f,,844540,75,-0.805,,-0.002,0,0 router markers,"layout of record: routed repair with the leaf's load count; the far bank writer register went to a leaf 991 um away; 2758 hold buffers (5.33%); figures are sign-off's"
top_route_11,drx_top,route,5763bc3 (branch run11; not merged),,844852,75,-0.828,,-0.014,0,0 router markers,"top_route_10's routed database repaired again: a copy of the full leaf beside the far register (clk_q insertion 5.595 ns) and hold margin 0.05 ns (2773 hold buffers); hold and setup at sign-off worse, not kept"
signoff_top_route_10,drx_top,signoff,2f06d2f,,844540,,-0.805,,-0.002,,0 markers,"every check at nine jobs in 2 h 58 min (decks 0 markers, density not checked): slack fails (C4 setup and one scan hop's hold at fast); crossings, electrical and the decks now pass and their pending rows went stale; clocks, equivalence, LVS 13 of 13, gate-level bench, power, IR drop (VDD 0.11%, VSS 0.10%) pass"
signoff_top_route_11,drx_top,signoff,5763bc3,,844852,,-0.828,,-0.014,,not run,"every check but the decks, bench, coverage and mutants: 23 pass, slack fails, record open"
top_cts_26,drx_top,cts,working tree (core_reset_n on the clock root; not committed),,,,,,,,not run,"stopped at the tree stage: a delay chain at the core reset net's root could not meet removal at fast (-3.47 ns with none, -2.15 ns with four cells) before recovery at slow fell to 0.78 ns"
top_place_21,drx_top,place,f0e5dad,49139,713830,,0.362,0.000,-0.302,,not run,"clock root registers as plain flops; chain segments for clk_link (195 flops) and clk_ahb (97) between partner flops"
top_cts_27,drx_top,cts,f0e5dad,54599,834869,,-0.709,-2.925,-1.709,,not run,"clock root on two leaf buffers; common latency 5.69 ns before the balance, set by the top's clk_q registers; clk_core setup +0.83 ns"
top_grt_21,drx_top,grt,f0e5dad,55569,842622,,-2.315,-93.238,-0.889,0,not run,"4.91 m of wire, both corners in one session"
top_route_12a,drx_top,route,f0e5dad,,849125,75,0.767,,0.046,0,0 router markers,"routed repair through the shift mode; sign-off --only: slack passes, 3 outputs over 300 fF, one clock pin at 181 ps at typ, two root registers off the shift mean, scan inputs unlisted as crossings"
top_route_12,drx_top,route,5689961,,849181,75,0.738,,0.048,0,0 router markers,"layout of record: top_route_12a with the last electrical stage (3 drivers sized up, 1 clock pin buffered); figures are sign-off's"
signoff_top_route_12a,drx_top,signoff,f0e5dad,,849125,,0.767,,0.046,,not run,"slack, clocks, electrical, crossings, constrained, exceptions, sdc: slack, constrained, exceptions and sdc pass"
signoff_top_route_12,drx_top,signoff,5689961,,849181,,0.738,,0.048,,0 markers,"every check at ten jobs with --record in 3 h 19 min: 29 pass; levels fails on the partition's report, older than the top's RTL change; power 121.6 mW, IR drop VDD 0.09% and VSS 0.13%"
signoff_rx_route_7a,drx_rx,signoff,b4ec569,30623,452243,51.6,0.558,,0.066,,0 markers,"full run on the clock root's RTL, for the top's levels check: SIGNOFF PASS, 30 passed, figures as recorded"
signoff_rx_route_7b,drx_rx,signoff,1e26203,30623,452243,51.6,0.558,,0.066,,0 markers,"full run on the link queue fix's RTL: SIGNOFF PASS, 30 passed, figures as recorded"
top_place_22,drx_top,place,a921cfa,49966,721531,,0.105,0.000,-0.313,,not run,"the link queue fix, the rest as top_place_21"
top_cts_28,drx_top,cts,a921cfa,55865,851062,,-0.044,-0.045,-2.108,,not run,"as top_cts_27; setup after the tree stage -0.044 ns against -0.709"
top_grt_22,drx_top,grt,a921cfa,56826,858130,,-1.465,-61.854,-1.271,0,not run,"5.15 m of wire, both corners in one session"
top_route_13a,drx_top,route,a921cfa,,,,0.839,,0.044,0,0 router markers,"sign-off --only: slack, clocks and crossings pass; one register output at 305.1 fF against 300 after the last stage's incremental route"
top_route_13,drx_top,route,8c48d60,57315,865812,75.5,0.841,,0.044,0,0 router markers,"layout of record: top_route_13a's routed repair with a 5% capacitance margin in the last stage (3 cells sized up); figures are sign-off's"
signoff_top_route_12b,drx_top,signoff,b4ec569,,849181,,0.738,,0.048,,0 markers,"every check at four jobs with --record in 2 h 44 min, on the partition's new report: 29 pass; levels fails only on the stale pending row drx_top:levels:drx_rx, which the partition's pass made stale; figures as signoff_top_route_12"
signoff_top_route_13a,drx_top,signoff,a921cfa,,,,0.839,,0.044,,not run,"slack, clocks, electrical, crossings: one register output at 305.1 fF against 300 at slow"
signoff_top_route_13_quick,drx_top,signoff,8c48d60,57315,865812,75.5,0.841,,0.044,,not run,"placement, crossings, antenna, electrical, parasitics, slack, routing, clocks: all pass"
rx_route_8,drx_rx,route,c9eb894 (SDC changed),32168,476331,53.7,-2.029,,-0.123,0,not run,"not kept: hold uncertainty between the partition's clocks for review case C1; flat hold inside the partitions passes, but recovery, setup and fast hold fail (runs/c1_partition_margin.rst)"
signoff_top_route_13,drx_top,signoff,8c48d60,57315,865812,75.5,0.841,,0.044,,0 markers,"every check at ten jobs with --record in 2 h 58 min: 29 pass, decks 0 markers, power 122.6 mW; levels fails only on the stale pending row that the run read at its start"
top_cts_29,drx_top,cts,local-gates (before 7123d1e),,900075,,-1.343,-1.343,-1.629,,not run,"not kept, stopped in detailed routing: review case C1, each partition's three clocks from gates on one feed; one enable net for all five gates of a clock took the partitions' hold delay onto the root's gates (setup -1.343 ns at u_clock_gen/u_clk_q_gate), and the root gates' first tree buffers were moved as branches; hold buffers 9.21% (runs/c1_local_gates.rst)"
top_cts_30,drx_top,cts,7123d1e (branch local-gates),,877056,,-1.139,-3.929,-1.447,,not run,"review case C1, second attempt: the root gates take the enable before the partitions' drive buffer and their first tree buffers stay trunks; common latency 5.39 ns as top_cts_28; the misses left are the core reset release, as at top_cts_28; hold buffers 7.09%"
top_route_15,drx_top,route,7123d1e (branch local-gates),,891530,76,0.130,,0.040,0,0 router markers,"review case C1, second attempt, through the last repair stage; figures are sign-off's (--only slack and the layout and timing checks): electrical fails one fanout (9 against 8) and clocks one clock slew (151.19 ps at typ against 150); flat hold inside the partitions passes in both modes at both corners, one ADC input misses -0.050 ns at slow; skew clk_h 0.531 and clk_q 0.732 ns, crossing skew 0.457 ns, insertion clk_core 5.363 ns; not on the main line (runs/c1_local_gates.rst)"
top_route_14,drx_top,route,179dad1,,865850,76,0.835,,0.052,0,0 router markers,"release build: make signoff on a clean clone at 179dad1; equal to top_route_13 through placement, another database from the tree stage on with the same inputs; figures are sign-off's (runs/release.rst)"
signoff_rx_route_7c,drx_rx,signoff,179dad1,23976,452243,51.6,0.558,,0.066,,0 markers,"release run (make signoff on a clean clone), four jobs beside the top's build, 46 min: SIGNOFF PASS, 30 passed; the rebuilt partition has rx_route_7's DEF"
signoff_top_route_14,drx_top,signoff,179dad1,39178,865850,76,0.835,,0.052,,0 markers,"release run (make signoff on a clean clone), eight jobs, 2 h 41 min with the kit's full deck: SIGNOFF PASS, 31 passed; power 122.62 mW, IR drop 0.11%; own scripts: make targets fails (insertion, skew clk_q, crossing skew, flat timing C1), scan-sim and xcheck pass"
release_rx_route_7,drx_rx,signoff,179dad1,23976,452243,51.6,0.558,,0.066,,0 markers,"signoff run --release on the release build, three jobs, 33 min: SIGNOFF PASS, 30 passed"
release_top_route_14,drx_top,signoff,179dad1,39178,865850,76,0.835,,0.052,,0 markers,"signoff run --release on the release build, four jobs, 43 min: SIGNOFF PASS, 31 passed; the kit's extra deck rules are left out for a release of over 10,000 cells (590 of 862 rules)"
release_top_route_13,drx_top,signoff,179dad1,39178,865812,75.5,0.841,,0.044,,0 markers,"signoff run --release on top_route_13 and rx_route_7 (built at 8c48d60), six and three jobs: SIGNOFF PASS at both levels, 31 and 30 passed"
signoff_rx_route_7d,drx_rx,signoff,8d81e83,23976,452243,51.6,0.558,,0.066,,0 markers,"full run on the RTL with the divided clocks' gates (two partition assertions read a clk_q toggle), four jobs beside the top's routed repair, 36 min: SIGNOFF PASS, 30 passed; power 25.45 mW, IR drop 0.05%, LVS 11 of 11"
top_route_16,drx_top,route,b0fa052,,892490,76,0.299,,0.030,0,0 router markers,"top_route_15 built again from its first routed repair stage with the routed repair's fixes (a split keeps its input net within 8 pins, dummy loads no longer stop a split, a leaf on a full net has its buffer moved to its registers, ADC hold at slow with 0.35 ns); signoff --only of the layout and timing checks: 12 of 12 pass; own scripts on sign-off's extraction: insertion 5.389, 5.715, 5.616 ns (misses), skew clk_q 0.794, crossing 0.335 ns; flat hold passes except one top shift path at fast (-0.013 ns); hold buffers 7.81%"
signoff_top_route_16,drx_top,signoff,b0fa052,38981,892494,76,0.299,,0.030,,0 markers,"full run on top_route_16 with rx_route_7, eight jobs, 2 h 17 min with the kit's full deck: SIGNOFF PASS, 31 passed; recovery +0.278 ns, power 123.7 mW, IR drop 0.17%; figures recorded by a --record run of the figure checks beside it; own scripts on sign-off's extraction: make targets fails (insertion of clk_core, clk_h, clk_q; flat timing), scan-sim and xcheck pass"
rx_route_8,drx_rx,route,ee912bd,23976,448897,51.3,0.560,,0.077,0,0 router markers,"make signoff on a clean clone of ee912bd at eight threads, the partition from synthesis with the cells' Liberty that sign-off reads and views on sign-off's extraction; 18 min; own scripts: every partition target passes (insertion 1.615, 1.612, 1.616 ns; skew 0.162, 0.207, 0.257 ns; hold buffers 2.24%)"
signoff_rx_route_8,drx_rx,signoff,ee912bd,23976,448897,51.3,0.560,,0.077,,0 markers,"full run within make signoff, four jobs beside the top's build, 1 h 14 min: SIGNOFF PASS, 29 passed (lock not applicable in the clone); record 18 of 18 within 2%; power 25.38 mW, IR drop 0.07%, LVS 11 of 11"
top_route_17,drx_top,route,ee912bd,38976,,,0.757,,0.015,0,0 router markers,"make signoff on a clean clone of ee912bd, every stage in order at eight threads, 3 h 02 min; own scripts on sign-off's extraction: insertion 4.497, 5.281, 4.982 ns (pass), skew clk_h 1.035 and clk_q 0.939 ns (misses), crossing 0.246 ns, hold buffers 5.69%; flat timing: every setup and hold passes, flat skew clk_h 1.079 and clk_q 0.939 ns miss; flow against sign-off 30 of 30 within 0.001 ns"
signoff_top_route_17,drx_top,signoff,ee912bd,38976,,,0.757,,0.015,,not read,"full run within make signoff, eight jobs from 02:20: clocks fails (clock slew 313.85 ps against 150 ps at the typical corner, two registers on one net), so SIGNOFF FAIL; every other check that had ended by 04:50 passes; DRC, IR drop, gate-level bench and macro views had not ended then"
signoff_rx_route_8b,drx_rx,signoff,7134fde,23976,448897,51.3,0.560,,0.077,,0 markers,"rx_route_8 signed off again in the working tree (four jobs, beside the top's routed repair), with the locked copy beside it: SIGNOFF PASS, 30 passed (lock included); record 18 of 18"
top_route_18,drx_top,route,7134fde,38967,864935,75.5,0.136,,0.022,0,1 sign-off routing marker,"top_route_17 made again from its first routed repair stage with the routed skew trim, the new buffer for a register on a full trunk net and the hold leftover repair at fast (05:14 to 08:26 from the first repair to the hand-off views, the fast hold stage restarted once with its leftover repair); own scripts on sign-off's extraction: skew clk_h 0.552 and clk_q 0.599 ns (flat 0.575, 0.687), insertion 4.497, 4.775, 4.765 ns, crossing 0.234 ns, hold buffers 5.58%; make targets, flat-timing, scan-sim and xcheck pass; flow 0 router markers, sign-off's routing check 1 (TopMetal1 spacing)"
top_route_19,drx_top,route,af6fee1,38967,864935,75.5,0.136,,0.022,0,0 markers,"top_route_18 with the routing check stage after its last repair (drt::check_drc over the die: 1 marker before, 0 after, 9 min); make targets and flat-timing pass (clk_h insertion 4.776 ns, every other figure as on top_route_18); make correlation 30 of 30 within the bound against the top_route_19 sign-off run"
rx_route_8c,drx_rx,route,9d9090b,23976,448897,51.3,0.560,,0.077,,0 markers,"make handoff-drx_rx on a clean clone of 9d9090b (11:06 to 11:26, eight threads): final database, DEF, netlist and views byte for byte rx_route_8's, GDS equal under KLayout's comparison; its sign-off there (four jobs, beside the top's build): SIGNOFF PASS, 29 passed (lock not applicable outside this tree); its tree stage and global route, run again at b4355ee, gave the same global-route database, so its routing did not run again"
signoff_top_route_19,drx_top,signoff,9d9090b,38967,864935,75.5,0.136,,0.022,,0 counted (9 M4.d inside the partition's black box),"full signoff run on top_route_19 with rx_route_8 (seven jobs, from 11:06, 5 h 11 min): SIGNOFF FAIL, 30 passed; failed: drc, only on the stale pending row drx_top:drc (nothing fails under it), now removed; clocks 13 of 13, slack 42 of 42, electrical 19 of 19, LVS 13 of 13, gate-level bench 22 of 22, routing 6 of 6, power 122.37 mW; the decks' nine M4.d markers lie on partition Metal4 stubs that sign-off's black box reads without their vias' Metal4 and are not counted"
top_cts_det,drx_top,cts,b4355ee,38967,,,,,,,,"two runs of the top's tree stage, shift clock stage and global route from one placement and one partition (clean clone and a copy of its build, eight threads each): cts_built.odb, clock.odb, cts.odb and grt.odb byte for byte the same; at 9d9090b the tree stage had written another cts_built.odb than top_route_17's from the same placement (clock pins in address order)"
top_route_20,drx_top,route,b4355ee,38967,863970,,0.097,,0.006,0,not run,"top built from its tree stage on the clean clone at b4355ee (12:04 to 15:35, eight threads); the routing check stage rerouted one Metal2 min-width marker; make targets with flat timing pass (skew clk_h 0.575, clk_q 0.640 ns, flat 0.608, 0.744 ns; insertion 4.470, 4.811, 4.826 ns; crossing 0.285 ns; hold buffers 5.53%); make scan-sim and make xcheck pass; signoff run --only of eleven checks: 10 passed, clocks failed (typical clock slew 153.77 ps against 150 ps at the two divider registers on the clock root's net, which runs 1.4 and 1.8 mm to the test clock taps of the clk_ahb and clk_link muxes)"
rx_route_9,drx_rx,route,2d0e2e4,23713,442839,50.8,0.559,,0.045,,0 markers,"the repaired RTL of 484562e from synthesis (eight threads, 01:27 to 01:43); own targets pass (insertion 1.689, 1.752, 1.688 ns; skew 0.100, 0.262, 0.284 ns; crossing 0.146 ns; hold buffers 1.41%)"
signoff_rx_route_9,drx_rx,signoff,2d0e2e4,23713,442839,50.8,0.559,,0.045,,0 markers,"full signoff run with --record (four jobs, beside the top's build): SIGNOFF FAIL, 28 passed; failed: clocks (175.4 ps of clock slew at typical against 150 at two mixer registers 0.9 mm down the clk_h trunk net clknet_5_31_0_clk_h_regs); power 25.12 mW, LVS 11 of 11, DRC clean with the extra rules"
rx_route_10,drx_rx,route,100bfee,23713,442790,50.8,0.599,,0.039,,0 markers,"rx_route_9's placement with the tree stage's trunk-register step (nine registers moved to leaves), in a clone of 100bfee; own targets pass (insertion 1.691, 1.745, 1.669 ns; skew 0.101, 0.266, 0.253 ns; crossing 0.137 ns; hold buffers 1.40%)"
signoff_rx_route_10,drx_rx,signoff,100bfee,23713,442790,50.8,0.599,,0.039,,0 markers,"full signoff run in the clone (four jobs, 05:16 to 06:27): SIGNOFF PASS drx_rx, 29 passed (lock not applicable outside this tree); DRC with the extra rules, LVS 11 of 11, gate-level bench 22 of 22, power 25.13 mW"
top_route_21,drx_top,route,2d0e2e4,38893,850890,,0.099,,0.035,0,0 markers,"the repaired RTL from synthesis on rx_route_9 (floorplan to final 01:46 to 04:18, eight threads); own clock script counting the root registers: skew clk_core 4.229 ns and crossing clk_q 3.935 ns missed (0.000 and 0.248 ns without them), insertion 4.496, 5.001, 4.786 ns, skew clk_h 0.471, clk_q 0.702 ns; hold buffers 6.12%; flat timing met in func at slow and fast and shift at slow"
signoff_top_route_21,drx_top,signoff,2d0e2e4,38893,850890,,0.099,,0.035,,0 markers (main rules),"full signoff run (eight jobs, 04:25 to 05:14) not a record: a make of the pictures rebuilt the partition as rx_route_10 in the same tree from 04:27, and the timing sessions (04:33 to 04:42) read its views; SIGNOFF FAIL, 29 passed; failed: electrical (A_MEN slew of the two R memories 0.621 ns against 0.595 at slow), levels (rx_route_9's FAIL); LVS 13 of 13, DRC main rules clean, gate-level bench 24 of 24, clocks 13 of 13, power 120.7 mW"
top_route_22,drx_top,route,1c932c3,38893,,,,,,0,,"the repaired RTL on rx_route_10 in the clone (floorplan 03:46 to views 06:41, eight threads); own scripts: skew clk_core 4.457 ns, clk_q 1.063 ns (flat 1.161), crossing 4.736 ns missed; insertion 4.723, 5.156, 5.573 ns; flat recovery -0.232 ns at slow and removal -0.019 ns in shift at fast; hold buffers 6.61%"
signoff_top_route_22,drx_top,signoff,1c932c3,38893,,,-0.232,-1.950,,,0 markers (main rules),"full signoff run in the clone (twelve jobs, 06:42 to 07:14): SIGNOFF FAIL, 28 passed; failed: slack (recovery at slow -0.232 ns, core_reset_n into 18 covariance registers), record (that setup figure); DRC, LVS 13 of 13, electrical, clocks, gate-level bench 24 of 24, mutants, levels pass"
top_route_23,drx_top,eco,47b70aa,38893,,,,,,0,,"top_route_22 with the routed reset repair (eco_reset) in the clone of rx_route_10 (eco_reset 07:52 to 08:26, views by 08:50, eight threads): eight delay cells on the core reset's paths made sg13g2_buf_2 (about 0.50 to 0.64 ns gained each at slow), one sg13g2_dlygate4sd2_1 at each link reset synchronizer stage"
signoff_top_route_23,drx_top,signoff,47b70aa,38893,,,,,,,,"signoff run (six jobs, about 08:51 to 09:19) stopped by hand in DRC to give its cores to top_route_24's run: slack 42 of 42, and structure, equiv, placement, antenna, grid, crossings, bench, electrical, parasitics, corners, coverage, routing, clocks, sdc, exceptions and power passed; DRC, LVS, IR, gatesim, mutants and levels have no verdict"
top_route_24,drx_top,eco,60e8458,38893,868443,,0.169,0.000,0.032,0,0 markers,"top_route_23's reset stage with the skew trim (eco_skew) in a clone of 60e8458 (eco_skew 08:42 to views 09:12, eight threads): u_covariance/leaf_trim104721567 to a buffer, a delay cell at u_regs/nco_step[9]; own scripts: skew clk_q 0.733 ns (flat 1.004), clk_h 0.437 ns, insertion 4.722, 5.175, 5.414 ns; flat timing met in both modes at both corners (recovery +0.169 ns, removal in shift at fast +0.042 ns); hold buffers 6.60%; skew clk_core 4.457 ns and crossing 4.754 ns missed"
signoff_top_route_24,drx_top,signoff,60e8458,38893,868443,,0.169,,0.032,,0 markers (main rules),"full signoff run --record in the clone (eight jobs, 09:16 to 09:57): SIGNOFF PASS drx_top, 29 passed (lock, frozen, rebuilt, faults, record not applicable); LVS 13 of 13, gate-level bench 24 of 24, clocks 13 of 13, electrical 19 of 19, IR drop 0.12%, power 121.47 mW; levels read rx_route_10's earlier PASS report"
signoff_rx_route_10_b,drx_rx,signoff,60e8458,23713,442788,50.8,0.599,,0.039,,0 markers,"full signoff run --record in the clone of top_route_24 (four jobs, 09:17 to 10:28, beside the top's run): SIGNOFF PASS drx_rx, 28 passed (lock, frozen, rebuilt, levels, faults, record not applicable); DRC with the extra rules, LVS 11 of 11, gate-level bench 22 of 22, IR 0.056%, power 25.12 mW"
top_route_25,drx_top,eco,c40f898,38893,868483,,0.142,0.000,0.019,0,0 markers,"top_route_24's skew stage with the balance of the partitions' clock feeds (eco_balance) in a clone of bfeaa83 with the flow of c40f898 (eco_balance's repair and route 13:14 to 13:37, views 13:49, eight threads): feed chains delayed u_rx0 +0.237, u_rx1 +0.282, u_rx2 +0.186, u_rx3 +0.095 ns at slow; own scripts: flat skew clk_q 0.735 ns (was 1.004), clk_h 0.426, top alone 0.694 and 0.426 ns, insertion 4.723, 5.169, 5.421 ns (flat clk_core 5.051); flat timing met in every group (worst setup +0.142 ns, hold +0.017 ns at slow on u_rx0's ADC inputs, +0.019 ns at fast on u_rx2's clk_q gate enable); misses the root-register skew targets only (runs/clock_feed_balance.rst)"
signoff_rx_route_10_c,drx_rx,signoff,e9b9ebe,23713,442788,50.8,0.599,,0.039,,0 markers,"full signoff run --record in the clone of top_route_25 (four jobs, 14:15 to 15:09, beside top_route_25's first run), on the RTL with the assertion repair and the bench run scan_return: SIGNOFF PASS drx_rx, 28 passed (lock, frozen, rebuilt, levels, faults, record not applicable); DRC with the extra rules, LVS 11 of 11, gate-level bench 24 of 24, power 25.12 mW"
signoff_top_route_25,drx_top,signoff,e9b9ebe,38893,868483,,0.142,,0.019,,0 markers (main rules),"full signoff run --record in the clone (eight jobs, 15:11 to 15:46, after the partition's run): SIGNOFF PASS drx_top, 29 passed (lock, frozen, rebuilt, faults, record not applicable); LVS 13 of 13, gate-level bench 24 of 24, clocks 13 of 13, electrical 19 of 19, IR drop 0.12%, power 121.47 mW. A first run beside the partition's (eight jobs, 14:15 to 14:50) passed 28 checks and failed levels only, since the partition's report predated the assertion repair"
top_route_26,drx_top,eco,203c8d5,38893,868404,,0.134,0.000,0.024,0,0 markers,"top_route_24's skew stage with the second form of eco_balance in a clone of b97651c with the flow of 203c8d5 (hold steps, repair and route 18:50 to 19:04, views 19:08, eight threads): the top's late clk_q sinks taken earlier (leaf_trim99421514 out of the bank writer's clock path with its other branches kept at or before their arrival, the R memories' and u_vectors_high's trim cells to buf_2) and the partitions' feeds moved u_rx0 +0.083, u_rx1 +0.151, u_rx3 -0.053 ns under the latest flat clk_core sink before the stage; own scripts: flat skew clk_core 4.654 ns (0.199 without the root registers; top_route_25 4.785, top_route_24 4.683), clk_q 0.750, clk_h 0.547, top alone 0.557 and 0.441 ns, crossing 4.674 ns, insertion 4.722, 5.175, 5.278 ns (flat clk_core 4.920); flat timing met in every group (worst setup +0.134 ns, hold +0.034 ns at fast); misses the root-register skew targets only (runs/clock_feed_balance.rst). Two earlier routes of the same form were dropped: a new net named like its cell, and a branch 0.037 ns later that took the crossing skew to 4.829 ns"
signoff_rx_route_10_d,drx_rx,signoff,b97651c,23713,442788,50.8,0.599,,0.039,,0 markers,"full signoff run --record in the clone that built top_route_26 (four jobs, 16:52 to 17:42): SIGNOFF PASS drx_rx, 28 passed (lock, frozen, rebuilt, levels, faults, record not applicable); DRC with the extra rules, LVS 11 of 11, gate-level bench 24 of 24, power 25.12 mW"
signoff_top_route_26,drx_top,signoff,203c8d5,38893,868404,,0.134,,0.024,,0 markers (main rules),"full signoff run --record in the clone (eight jobs, 19:16 to 19:46, after the partition's run, flow of 203c8d5): SIGNOFF PASS drx_top, 29 passed (lock, frozen, rebuilt, faults, record not applicable); LVS 13 of 13, gate-level bench 24 of 24, clocks 13 of 13, electrical 19 of 19, IR drop 0.11%, power 121.46 mW"
rx_route_11,drx_rx,route,working tree before d4373c4,23713,,,,,,,,"the partition from its tree stage with the first form of the port and SRAM diodes and the clock repeaters (eight threads, 04:37 to 04:50): 10 repeaters, 95 port and 459 SRAM diodes; make electrical: no clock pin over 0.2 ns, but an SRAM data pin behind a hold delay cell at 0.61 ns against 0.6 at slow and one net at 12 loads against 8 (nine diodes of the router's antenna repair); make antenna-strict: no marker; not kept"
rx_route_12,drx_rx,route,73b92d3,23713,446542,51.1,0.497,,0.042,,0 markers,"rx_route_11's flow with slew repaired again after the diodes, the router's surplus diodes pruned and the repeaters in groups of far pins (eight threads, from the tree stage at about 05:18 to the views at 05:30, in the main line's build folder): 11 repeaters in two rounds; make electrical passes in both modes at slow, typ and fast (no pin over any limit, clock paths included); make antenna-strict: no marker above 220, net4422 at 200.7; own targets pass (insertion 1.790, 1.869, 1.767 ns; skew 0.151, 0.351, 0.264 ns; crossing 0.146 ns; hold buffers 1.50%; utilization 51.1%)"
signoff_rx_route_12,drx_rx,signoff,73b92d3,23713,446542,51.1,0.497,,0.042,,0 markers,"full signoff run --record in the build folder (four jobs, 05:33 to 06:42): SIGNOFF PASS drx_rx, 29 passed (frozen, rebuilt, levels, faults, record not applicable); DRC with the extra rules (862 rules), LVS 11 of 11, gate-level bench 24 of 24, electrical 19 of 19, IR 0.054%, power 25.24 mW"
top_route_27,drx_top,route,503a449,38893,,,0.712,,0.006,,0 markers,"the top on rx_route_12 with the diodes and clock repeaters, from placement (06:14) in the main line's build folder; route stage 08:05 to 08:38 with 0 markers after three runs stopped in the router's antenna repair (diode names after pruning); routed repair stages to 15:34; eco_limits (fourth run 18:07 to 18:36): 4 router diodes off, 9 nets split for fanout, 15 clock repeaters, 203 partition-output diodes, no clock pin over 0.2 ns after; make electrical passes (top, both modes, slow, typ, fast); sign-off antenna fails on psum_re[56] at 244.88 on Metal3; own clock targets: insertion clk_h 5.781, clk_q 5.827 ns, skew clk_h 0.815, clk_q 1.216 ns (flat 1.247, 1.314), flat clk_core insertion 5.163 ns; flat setup and hold met in every group (worst setup +0.712 ns, hold +0.006 ns); hold buffers 6.15%, channels 20.64 um"
signoff_top_route_27,drx_top,signoff,503a449,38893,864266,,0.712,,0.006,,0 markers (main rules),"full signoff run --record in the main line's build folder (eight jobs, 19:15 to about 19:56): SIGNOFF FAIL drx_top (not signed off), 29 passed, failed: antenna (psum_re[56] at u_psum_add/hold23613/A, 244.88 on Metal3 against 200); LVS 13 of 13, gate-level bench 24 of 24, clocks 13 of 13, electrical 19 of 19, IR drop passed, power 122.12 mW"
