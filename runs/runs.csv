run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
r00,0d8f860,hll_partition,synthesis L=1,,,,,,3576.5,9750,lane-count study (first synthesis)
r00,0d8f860,hll_partition,synthesis L=2,,,,,,4654.5,16428,lane-count study (first synthesis)
r00,0d8f860,hll_partition,synthesis L=3,,,,,,5737.1,23355,lane-count study (first synthesis)
r00,0d8f860,hll_slice,synthesis L=1,,,,,,1653.7,14074,lane-count study; partitions as black boxes
r00,0d8f860,hll_slice,synthesis L=2,,,,,,2005.8,16200,lane-count study; partitions as black boxes
r00,0d8f860,hll_slice,synthesis L=3,,,,,,2362.6,18300,lane-count study; partitions as black boxes
r01,0d8f860,hll_partition,synthesis,,,,,,4658.5,16414,3761 registers; banned-class share 4.0%
r01,0d8f860,hll_partition,placement,+21.8,0,not timed before the clock tree,3 (estimate),,5186,20298,"utilization 53%; 1,952 taps; SLVT 8.9%; ideal clock"
r01,0d8f860,hll_slice,synthesis,,,,,,,15167,3313 registers; partitions as black boxes
r01,0d8f860,hll_slice,placement,+42.0,0,+1.4 (ideal clock),,,,25986,"4,276 taps; 3,156 bus repeaters; ideal clock; partition views from r01 placement"
r02,1496b62,hll_partition,clock tree (before repair),-8.1,-13.4,-28.2,,,,,162 leaf buffers
r02,1496b62,hll_partition,global route,+0.3,0,+5.2,0,,,,after repair; 810 hold buffers in all
r02,1496b62,hll_partition,routed (sign-off),+6.1,0,+3.8 (FF),0,0,2988,19306,utilization 53.8%; sign-off FAIL on mutants (83.3%) and record only
r03,d67a6d5,hll_slice,clock tree (before repair),+27.3,0,-32.5,,,,,"1,085 key-input hold ends"
r03,d67a6d5,hll_slice,global route,+54.6,0,+8.7,0,,,,"after repair; 3,217 hold buffers at the tree stage"
r03,d67a6d5,hll_slice,routed (sign-off),+62.4,0,+7.9 (FF),0,0,,29053,"sign-off FAIL on structure (reserved reg_wdata bits, now allowed), levels, record"
r03,d67a6d5,hll_slice + 8 x hll_partition,flat timing,+28.8,0,+7.9 (FF),,,,,"both levels extracted; S0-S1 hold +22.2, S6-S7 hold +29.5 at FF"
r04,c94b418,hll_partition,sign-off,+6.1,0,+3.8 (FF),0,0,2988,19306,"SIGNOFF PASS; mutants 86.7%, lines and branches 100%"
r05,1a5eb47,hll_slice,sign-off,+62.4,0,+7.9 (FF),0,0,3712.5,29053,"sign-off FAIL on ir (6.62% VDD, 6.61% VSS at the partitions) and record; figures recorded"
r06,c690a5a,hll_partition,sign-off,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"SIGNOFF PASS with supply pads; IR 0.86%; utilization 53.9%; skew 25.5 ps"
r06,7e49cf1,hll_slice,sign-off,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"SIGNOFF PASS; IR 0.91%; skew 35.2 ps; figures recorded; 2,130 flops on delayed leaves"
r06,7e49cf1,hll_slice + 8 x hll_partition,flat timing,+33.2,0,+6.5 (FF),,,,,"both levels on sign-off parasitics; S0-S1 hold +31.2, S6-S7 hold +30.1 at FF; all own checks pass"
r07,f0bf8c5,hll_partition_eco,sign-off,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"SIGNOFF PASS with --record; 677 banned replaced, 0 left; 95.6% of frozen cells kept; IR 0.87%"
r07,2b66aa0,hll_slice_eco,sign-off,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"SIGNOFF PASS with --record; 9 banned replaced, 0 left; 99.7% of frozen cells kept; IR 0.92%; levels read the partition ECO's run"
r09,9f9ca71,hll_partition + hll_slice,hand-off views,,,,,,,,"frozen and ECO views of both levels; 48 slacks within 0.31 ps of sign-off with the delivered SDC and SPEF"
r10,9f9ca71,hll_slice,bump pitch estimate,,,,,,,,"flow's drop estimate from M9 bump arrays of 10 um; within 1% at 15 um pitch or less, scaled to sign-off"
r08,5517132,hll_partition,sign-off,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"make signoff from an empty build: SIGNOFF PASS with --record; mutants 96.7% and 100%; IR 0.85%; routed DEF equal to r06"
r08,5517132,hll_slice,sign-off,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"SIGNOFF PASS with --record; goals die area, ingest 1.0, latency 8 met; mutants 93.3% and 95%; IR 0.89%"
r08,5517132,hll_partition_eco,sign-off,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"SIGNOFF PASS with --record; 0 banned left; 95.6% of frozen cells kept; IR 0.86%"
r08,5517132,hll_slice_eco,sign-off,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"SIGNOFF PASS with --record; 0 banned left; 99.7% kept; IR 0.91%"
r08,5517132,hll_slice + 8 x hll_partition,flat timing,+33.2,0,+6.5 (FF),,,,,"all 12 own checks pass: SIGNED OFF; crossing sweep 150 of 150; rst_reg_n to reg_ack 226.2 ps"
r11,1a847e1,hll_partition,release,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"signoff --release: SIGNOFF PASS, record within 2% of r08"
r11,1a847e1,hll_slice,release,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"signoff --release: SIGNOFF PASS"
r11,1a847e1,hll_partition_eco,release,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"signoff --release: SIGNOFF PASS"
r11,1a847e1,hll_slice_eco,release,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"signoff --release: SIGNOFF PASS"
r12,1a847e1,hll_partition,timed at 0.870 ns (r08 exports),-64.8,,,,,,,"379 failing endpoints: mixer S2 -30.5, S4 -39.7, bank 3 loop -33.2, inputs -64.8, outputs -40.2 (kit's views, 760 ps budgets)"
r12,1a847e1,hll_partition_eco,timed at 0.870 ns (r08 exports),-67.7,,,,,,,"373 failing endpoints: mixer S2 to S5 -30.5 to -41.4, inputs -67.7, outputs -39.9; bank loop meets"
r12,1a847e1,hll_slice_eco,timed at 0.870 ns (r08 exports),-36.2,,,,,,,"202 failing endpoints: estimate divider -36.2, rest of the estimate -17.8, merge unit -22.8; buses and control meet"
r13,3d0ba0e,hll_partition_fast,global route (build 1),-19.2,,+10.1,,3,,,"release 1.0's 5 ps setup margin: 14 write mask ends of one macro fail after hold repair; M4 short at a macro pin, extraction stops"
r13,3d0ba0e,hll_partition_fast,global route (build 2),-34.1,,,,,,,"setup margin 20 ps: only rst_n into a bank clock gate enable fails (350 ps outside)"
r13,3d0ba0e,hll_partition_fast,global route (build 3),+25.0,0,+10.1,,,,,"rst_n and merge_start 250 ps outside; no failing endpoint"
r13,3d0ba0e,hll_partition_fast,routed (trial sign-off),+29.3,0,+8.3 (FF),0,0,3021.1,19818,"28 passed, record not yet written; SLVT 9.0%, utilization 54.1%, drop 0.74%, 38.7 mW; own checks pass"
r16,97b5669,hll_slice,merge pass timing,,,,,,,,"make pass-timing: 259 passes of 527 cycles at 0.943 and 0.870 ns (limit 528)"
r14,832eafa,hll_slice_fast,routed (build 1),+34.2,0,+8.2,,0,,,"release 1.0's settings; +30.6 at global route; own clock check FAIL: skew 62.3 ps over all flops (limit 60), partitions +21.4 ps"
r14,4d991eb,hll_slice_fast,routed (build 2),+38.4,0,+8.0,,0,,,"fast straps and a second leaf buffer at the top's flops: skew 70.0 ps"
r14,4d991eb,hll_slice_fast,routed (trial sign-off),+45.7,0,+8.4 (FF),0,0,3902.7,30222,"partition sink delay +20 ps: skew 41.8 ps, partitions +7.0 ps; drop 0.96% VDD; failed only levels and record; own checks pass"
r15,434f666,hll_slice_fast,supply and bump pitch (estimate),,,,,,,,"M8 and M9 2.0 um, M9 every 6.4 um; estimated drop 0.92% VDD; 10 um bumps every 20 um or less keep 1%"
r17,3cbc35c,hll_partition,sign-off (make signoff --record),+8.8,0,+8.8 (FF),0,0,2997.7,19334,"SIGNOFF PASS; DEF 297686c4a2e0 as r06 to r08"
r17,3cbc35c,hll_slice,sign-off (make signoff --record),+42.8,0,+6.4 (FF),0,0,3811.2,30113,"SIGNOFF PASS; DEF d175caddfd0b; drop 0.89%"
r17,3cbc35c,hll_partition_eco,sign-off (make signoff --record),+5.6,0,+9.1 (FF),0,0,3054.4,19710,"SIGNOFF PASS; DEF 9708d023eab5"
r17,3cbc35c,hll_slice_eco,sign-off (make signoff --record),+36.8,0,+8.5 (FF),0,0,3818.1,30170,"SIGNOFF PASS; DEF 357d36d36783"
r17,3cbc35c,hll_partition_fast,sign-off (make signoff --record),+29.3,0,+8.3 (FF),0,0,3021.1,19818,"SIGNOFF PASS; DEF 136ef0891803; SLVT 9.0%, drop 0.74%, 38.7 mW"
r17,3cbc35c,hll_slice_fast,sign-off (make signoff --record),+45.7,0,+8.4 (FF),0,0,3902.7,30222,"SIGNOFF PASS; DEF f5d4f159848b; SLVT 16.8%, drop 0.96%, 325.4 mW"
r17,3cbc35c,both grades,own checks,+39.4 (fast flat),0,+8.3 (FF),,,,,"all 28 own checks pass: SIGNED OFF; release 1.0 flat +33.2; clock slew 52.7 and 59.3 ps (limit 75); merge pass 527 cycles"
r19,7d5acfb,all three designs,hand-off views,,,,,,,,"make handoff: 72 slacks within 0.31 ps of sign-off, every view reads back, both fast abstracts drop in for release 1.0"
r18,7d5acfb,hll_partition,release,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"signoff --release: SIGNOFF PASS, record within 2% of r17"
r18,7d5acfb,hll_slice,release,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"signoff --release: SIGNOFF PASS"
r18,7d5acfb,hll_partition_eco,release,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"signoff --release: SIGNOFF PASS"
r18,7d5acfb,hll_slice_eco,release,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"signoff --release: SIGNOFF PASS"
r18,7d5acfb,hll_partition_fast,release,+29.3,0,+8.3 (FF),0,0,3021.1,19818,"signoff --release: SIGNOFF PASS"
r18,7d5acfb,hll_slice_fast,release,+45.7,0,+8.4 (FF),0,0,3902.7,30222,"signoff --release: SIGNOFF PASS"
r20,72c0641,hll_partition_fast,trial signoff,+32.9,0,+8.3 (FF),0,0,3105.5,20581,"B0 with 361 spares and 28 ties: all pass but record (release 1.1's figures)"
r20,72c0641,hll_slice_fast,trial signoff,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"B0 with 601 spares and 47 ties; power, ir and levels ran before the partition's report existed"
r22,d6e798c,hll_slice_fast_eco,trial signoff,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"B1: electrical failed 7 ports tapped without buffer, fixed by port taps; equiv, rtl, frozen, gatesim, lvs pass"
r25,37be2ba,hll_partition,signoff,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"signoff --record: SIGNOFF PASS hll_partition"
r25,37be2ba,hll_slice,signoff,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"signoff --record: SIGNOFF PASS hll_slice"
r25,37be2ba,hll_partition_eco,signoff,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"signoff --record: SIGNOFF PASS hll_partition_eco"
r25,37be2ba,hll_slice_eco,signoff,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"signoff --record: SIGNOFF PASS hll_slice_eco"
r25,37be2ba,hll_partition_fast,signoff,+32.9,0,+8.3 (FF),0,0,3105.5,20581,"signoff --record: SIGNOFF PASS hll_partition_fast"
r25,37be2ba,hll_slice_fast,signoff,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"signoff --record: SIGNOFF PASS hll_slice_fast"
r25,37be2ba,hll_slice_fast_eco,signoff,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"signoff --record: SIGNOFF PASS hll_slice_fast_eco"
r26,756bca9,hll_partition,release,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"signoff --release: SIGNOFF PASS, record within 2% of r25"
r26,756bca9,hll_slice,release,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"signoff --release: SIGNOFF PASS"
r26,756bca9,hll_partition_eco,release,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"signoff --release: SIGNOFF PASS"
r26,756bca9,hll_slice_eco,release,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"signoff --release: SIGNOFF PASS"
r26,756bca9,hll_partition_fast,release,+32.9,0,+8.3 (FF),0,0,3105.5,20581,"signoff --release: SIGNOFF PASS (B0)"
r26,756bca9,hll_slice_fast,release,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"signoff --release: SIGNOFF PASS (B0)"
r26,756bca9,hll_slice_fast_eco,release,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"signoff --release: SIGNOFF PASS (B1)"
r27,756bca9,all,handoff,,,,,,,,"make handoff: 84 slacks within 1.0 ps, every view reads back, B0 and B1 drop in, B1 change list written (658 s)"
r28,3c72973,hll_slice_narrow,place,-514.7,,,,,,,"channel groups kept through repair: buffers legalized up to 200 um off their nets"
r28,3c72973,hll_slice_narrow,place,+31.3,0,,,,,,"channel groups dropped before repair"
r28,3c72973,hll_slice_narrow,final,+20.4,0,+9.2,0,0,,,"flow extraction; spare islands scattered (195 um)"
r28,3c72973,hll_slice_narrow,trial signoff,+27.6,0,+8.7 (FF),0,0,3954.1,,"SIGNOFF FAIL: electrical (spare tie nets 0.79 ns), levels and record of the trial set-up"
r28,cd39071,hll_slice_narrow,final,+37.3,0,+9.2,0,0,,,"every box of a group tested; one island 27.3 um in the 4 um east strip"
r28,6c9aeaf,hll_slice_narrow,final,+24.2,0,+9.1,0,0,,,"5 um strips, 28 ps sink margin; partitions +1.6 and +7.0 ps after the top's flops"
r28,6c9aeaf,hll_slice_narrow,trial signoff,+38.4,0,+9.2 (FF),0,0,3972.2,31764,"28 of 30 pass; levels and record of the trial set-up fail; own checks pass"
r29,70ac308,hll_partition,signoff,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_slice,signoff,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_partition_eco,signoff,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_slice_eco,signoff,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_partition_fast,signoff,+32.9,0,+8.3 (FF),0,0,3105.5,20581,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_slice_fast,signoff,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_slice_fast_eco,signoff,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"make signoff --record: SIGNOFF PASS"
r29,70ac308,hll_slice_narrow,signoff,+38.4,0,+9.2 (FF),0,0,3972.2,31764,"make signoff --record: SIGNOFF PASS (narrow slice, first record)"
r29,70ac308,all,signoff,,,,,,,,"make signoff --record from a fresh clone: SIGNED OFF, 53 of 53 results pass (153.3 min)"
r30,2a39192,all,landing checks,,,,,,,,"29 of 29 steps pass in 757 s; the script expected 26 and failed, count raised to 29"
r31,70ac308,all,handoff,,,,,,,,"make handoff HANDOFF_RUN=r29: 96 slacks within 1.0 ps, every view reads back, narrow slice views added (11.1 min)"
r32,e02e858,hll_slice_narrow,release,+38.4,0,+9.2 (FF),0,0,3972.2,31764,"signoff --release: SIGNOFF PASS, record 19 of 19 (18.0 min); the other seven levels not yet"
r33,0ac22ea,hll_partition,release,+8.8,0,+8.8 (FF),0,0,2997.7,19334,"signoff --release: SIGNOFF PASS, record 17 of 17"
r33,0ac22ea,hll_slice,release,+42.8,0,+6.4 (FF),0,0,3811.2,30113,"signoff --release: SIGNOFF PASS (second start, the first stopped out of memory)"
r33,0ac22ea,hll_partition_eco,release,+5.6,0,+9.1 (FF),0,0,3054.4,19710,"signoff --release: SIGNOFF PASS"
r33,0ac22ea,hll_slice_eco,release,+36.8,0,+8.5 (FF),0,0,3818.1,30170,"signoff --release: SIGNOFF PASS"
r33,0ac22ea,hll_partition_fast,release,+32.9,0,+8.3 (FF),0,0,3105.5,20581,"signoff --release: SIGNOFF PASS (B0)"
r33,0ac22ea,hll_slice_fast,release,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"signoff --release: SIGNOFF PASS (B0)"
r33,0ac22ea,hll_slice_fast_eco,release,+45.3,0,+3.9 (FF),0,0,4135.2,32547,"signoff --release: SIGNOFF PASS (B1)"
