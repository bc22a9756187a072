run,date,commit,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,note
real-1,2026-12-21,before 755d810,2_2 macro placement,,,,,,6728 (synth),50778,macro query missed escaped bus brackets in instance names
real-2,2026-12-21,before 755d810,3_5 detailed placement (stopped),,,,,,,,partial blockages made the detailed placer treat the delay-line region as hard; stopped after 25 min
real-3,2026-12-21,before 755d810,3_place,-35.1,-212.2,-11.2 (ideal clocks),0.0996,,7335.9,50915,blockages made soft after global placement
real-4,2026-12-21,before 755d810,3_place,-64.5,-779.8,-15.0 (ideal clocks),0.0998,,7338.6,50973,narrower low-density strips and AXI pin spread; the IDFT twiddle path lost 30 ps
real-4 CTS,2026-12-21,before 755d810,4_cts,-2.1,-6.1,+9.6,,,8088.1,56677,SDC read again after the tree and repair in the hook; 4005 hold buffers
real-5,2026-12-21,before 755d810,3_place,-31.4,-637.1,-17.5 (ideal clocks),0.0992,,7336.4,50942,pins 0.5 um apart; clock wire RC from M5 in every stage
real-5 CTS,2026-12-21,before 755d810,4_cts,-1.3,-4.6,+7.4,,,8112.1,56878,4404 hold buffers (3.98% of cell area); SLVT 1.1%
real-6,2026-12-21,before 755d810,3_place,-35.2,-745.2,-10.7 (ideal clocks),0.0992,,7375.7,51263,test controls free in the flow so shift paths are repaired; scan_en buffered as a tree
real-6 CTS,2026-12-21,before 755d810,4_cts,-1.1,-2.4,+9.1,,,8098.4,56556,3767 hold buffers (3.39% of cell area); SLVT 1.4%; clk insertion 150 to 370 ps; s_axi_aclk 149 to 322 ps
real-7,2026-12-21,755d810,3_place,-16.9,-281.9,-7.3 (ideal clocks),0.098,,7370.7,51178,18 um gaps for the multiplier pairs between the bank columns
real-7 CTS,2026-12-21,755d810,4_cts,-2.1,-7.7,+9.5,,,,55923,3228 hold buffers (2.9% of cell area); SLVT 1.1%; clk insertion 156 to 372 ps; s_axi_aclk 152 to 329 ps
real-7 GRT,2026-12-21,bc50b66,5_1 global route,-2.1,-7.5,+10.0 (after repair),0,,,,no overflow on any layer (M2 31% and M3 29% used); repair added 205 buffers for setup and 232 for hold
real-7 DRT,2026-12-21,bc50b66,5_2 detailed route (pass 1 of many; ended by the session end),,,,,15867 after the first pass,,,most violations on M2 (end-of-line keep-out and shorts); no routed database
real-8 CTS,2026-12-21,08b3bcb,4_cts,+0.03,0.0,+10.0,,,,,AXI tree root buffer (s_axi_aclk mean -4.0 ps from clk at SS and -2.7 ps at FF); 2911 hold buffers (2.64%); shift-mode chain heads repaired (+10.1 ps)
real-8 GRT,2026-12-21,08b3bcb,5_1 global route,+0.015,0.0,+10.0 (after repair),0,,,,no overflow (M2 31.4% and M3 29.1% used); repair added 205 buffers for setup and 204 for hold
real-7 DRT,2026-12-21,bc50b66,5_2 detailed route,,,,,0 router violations after 5 passes,,,"15,867 / 2,249 / 465 / 75 / 0 violations by pass; about 90 min on 8 threads"
signoff-real7,2026-12-21,0252368,6_final (GDS) and whole sign-off,+12.1 (SS),0.0,-69.4 (shift SS); +4.5 (func FF),,99 M6.W.2 beyond stock,8098.1,56365,IR 3.69% VDD; clock pin slew 65 ps; 32 unbuffered scan ports; power 74.6 mW
real-8 DRT,2026-12-21,08b3bcb,5_2 detailed route,,,,,0 router violations after 6 passes,,,"15,777 / 2,131 / 1,647 / 105 / 3 / 0 violations by pass; 92 min on 8 threads"
real-8 ECO,2026-12-21,a6847ae,5_4 ECO on the routed database (stopped),+51.3 (ECO's own extraction),0.0,-26.4 (ECO's own extraction),,"726,697 at 60% of the first pass",,,248 hold and 16 port buffers; router lost the unchanged nets; stage removed in b0baa44
signoff-real8,2026-12-21,b0baa44,6_final (GDS) and whole sign-off,+13.1 (SS),0.0,-71.6 (shift SS); +2.6 (func FF),,99 M6.W.2 beyond stock,8073.7,56023,IR 3.70% VDD; 22 unbuffered scan ports; clock pin slew 41 ps; trees 5.5 ps apart; power 74.6 mW
signoff-make-b0baa44,2026-12-21,b0baa44,make signoff from a clean checkout (GDS and whole sign-off),+11.8 (SS),0.0,-37.3 (shift SS); -3.0 (func FF),0,0 beyond stock,8094.5,56427,IR 1.50% VDD and 1.41% VSS; all ports buffered; only slack open
base-route,2026-12-22,586ab80,6_final (GDS) of the routed flow,-1.2 (global route),-3.1 (global route),+8.3 (global route),0,0,8126.6,56854,shift session times gated registers (19 endpoints repaired); macro hold margin; 3532 + 23 hold buffers; detailed routing 89 min
eco trial on b0baa44,2026-12-22,063c19b,ECO stage on the b0baa44 layout (stopped),,,+5.4 (ECO session),,"512, 491 (second session)",,,7 func and 4 shift hold buffers; DRT-1231 on untouched scan pins twice; stopped in the third route session after 170 min
signoff-make-46577bf,2026-12-22,46577bf,make signoff from a clean checkout (ECO stage and whole sign-off),+10.1 (SS),0.0,+5.0 (shift FF),0,0 beyond stock,8126.6,56854,SIGNOFF PASS; one Vt swap for slew; hold buffers 3.45%; IR 1.51% VDD; power 74.6 mW
eco-route,2026-12-22,7888747,first production round on the base revision (repairs; every signal net routed again),+11.7 (SS; next round's extraction),0.0,+2.6 (FF at 10 ps; next round's extraction),,0 router violations after 6 passes,8134.6,56926,"46 slew and 6 hold flavour swaps, 4 clones, 3 sizes, 68 hold buffers; 52 pins over 120 ps left at SS; detailed routing 67.5 min at 12 threads"
eco,2026-12-22,16d859c,second production round (flavour steps only; no wire changed),+11.7 (SS),0.0,+2.6 (FF at 10 ps),,0 beyond stock,8134.6,56926,"11 flavour steps; 0 pins over 120 ps; sign-off PASS in a record run at ea0ee5a"
signoff-make-fa07183,2026-12-22,fa07183,make signoff from an empty build folder (both revisions; release bars),+10.1 base / +11.7 eco (SS),0.0,+5.0 base / +2.6 eco (FF),0,0 beyond stock,8126.6 / 8134.6,56854 / 56926,"SIGNOFF PASS --release for both; own scripts pass; 2 h 6 min; rehearsal of the release run"
release-1.0,2026-12-22,fa4545c,make signoff from an empty build folder in a fresh clone (both revisions; release bars),+10.1 base / +11.7 eco (SS),0.0,+5.0 base / +2.6 eco (FF),0,0 beyond stock,8126.6 / 8134.6,56854 / 56926,"SIGNOFF PASS --release for both; own scripts pass; 2 h 34 min on a slower machine; netlist and SPEF checksums as committed; 7 mutant survivors (6 in the rehearsal)"
mute-route-1,2026-12-23,f6e5bca,ECO route of revision mute: flow/eco_route.tcl (stopped),,,+5.0 (ECO session),,"1416, 587..554 (third session)",,,"347 nets open; DRT-1231 at untouched SI pins in sessions 1 and 2; stopped after 9 iterations of session 3"
mute-route-2,2026-12-23,7d74dcd,ECO route of revision mute: kept nets held as special wires (failed),,,+5.0 (ECO session),,"952, 124, 116, 35, 23, then 12 to 25; 10 left",,,"361 nets open, 56888 held; 10 M2 shorts between held and new nets; segmentation fault in the router's write-back"
mute-route-3,2026-12-23,7d74dcd,ECO route of revision mute: held nets over new cells' M2 tracks released (failed),,,+5.0 (ECO session),,"1539, 133, 104, 11, 5, then 1 to 8; 1 left",,,"575 nets open, 228 of them released held nets; one M2 short; the same segmentation fault in the router's write-back"
mute-route-4,2026-12-23,48281d9,ECO route of revision mute: held nets over new cells released and a second round around the last violation (failed sign-off),,,+5.0 (ECO session),,"1445, 161, 106, 25, 9, 9, then 1 to 5; round 2: 377, 58, 44, 1, 1, 0",,,"575 then 110 nets routed, 0 router violations; sign-off: 155 rule violations against held wires, 2 opens, 172 pins over 120 ps; 626 nets routed again"
mute-route,2026-12-23,7959cf6,ECO round 1 of revision mute: patch and repair on the production extraction; every signal net routed again,-3.28 (SS; extracted in round 2),,+2.78 (FF; extracted in round 2),,"16939, 2321, 1932, 126, 8, 0",,,"229 new cells and 34 hold buffers; detailed route 24.5 min at 12 threads"
mute,2026-12-23,7959cf6,ECO round 2 of revision mute: flavour swaps on the extraction of mute-route,+6.8 (sign-off SS),0,+2.8 (sign-off FF),,0,8165.75,57189,"6 drivers swapped for slew and 1 for setup, no wire changed; sign-off: nets_rerouted 22247 (listed miss), all else passes"
release-1.1-rehearsal,2026-12-23,4566964,make signoff from an empty build folder in a fresh clone (three revisions; release bars),+10.1 base / +11.7 eco / +6.8 mute (SS),0.0,+5.0 base / +2.6 eco / +2.8 mute (FF),0,0 beyond stock,8126.6 / 8134.6 / 8165.7,56854 / 56926 / 57189,"3 h 21 min; SIGNOFF PASS --release for base and eco; mute built, its sign-off stopped on the missing patched bench (22 passed); netlist, SPEF and views equal to the committed ones"
signoff-8224b49,2026-12-23,8224b49,make signoff on the rehearsal's build (no stage rebuilt; release bars),+10.1 base / +11.7 eco / +6.8 mute (SS),0.0,+5.0 base / +2.6 eco / +2.8 mute (FF),0,0 beyond stock,8126.6 / 8134.6 / 8165.7,56854 / 56926 / 57189,"28 min; SIGNOFF PASS --release for base (30) and eco (31); mute 30 passed, fails only goals on nets_rerouted 22247 (listed miss); record equal to runs/signoff.csv; own scripts pass on all three"
release-1.1,2026-12-23,b4f777f,make signoff from an empty build folder in a fresh clone (three revisions; release bars),+10.1 base / +11.7 eco / +6.8 mute (SS),0.0,+5.0 base / +2.6 eco / +2.8 mute (FF),0,0 beyond stock,8126.6 / 8134.6 / 8165.7,56854 / 56926 / 57189,"3 h 5 min on a machine set up anew (Debian 13.6, signoff 1.6d); SIGNOFF PASS --release for base (30) and eco (31); mute 30 passed, fails only goals on nets_rerouted 22247 (listed miss); netlist, SPEF and 42 views equal to the committed ones; record equal to runs/signoff.csv; own scripts pass on all three"
compact-place,2026-12-24,cea15ed,5_1 global route of the compact layout (production constraints),+0.0 (flow estimate after repair),0.0,+10.0 (flow margin),0,,8626 (design area less macros),,"180.036 x 99.9 um; west region 58.7% and delay-line zone 53.6% (cap 55.2%) at global placement; 6318 hold buffers; wire 356318 um; detailed routing started"
compact-route-signoff,2026-12-24,734be71,signoff of the routed compact layout before its ECO rounds (production targets),+2.5 (sign-off SS),0.0,+4.5 (sign-off FF),0,0 beyond stock,8509.5,61276,"27 checks pass with the spare cells in; electrical fails (43 pins over 120 ps at SS, worst 166.4 ps s_axi_rdata[26]) and clocks (one clock pin 68.6 ps at TT); rebuilt and record not made yet; report_clocks: s_axi_aclk tree 16.9 ps late at SS"
compact-eco-1,2026-12-24,734be71,ECO round on compact-route routing only the changed nets (stopped),,,,,502 router violations after 3 passes,,,"5 long-wire buffers, 1 clone, 7 swaps or sizes; 149 M1 and 345 M2 spacing violations did not fall; stopped"
compact-eco-2,2026-12-24,8a3fce0 before the buffer-order fix,ECO rounds compact-reroute (every net routed again) and compact (flavour swaps),-57.4 (ECO session SS),-57.4,+6.2 (ECO session),,0,,,"long-wire buffers inserted in the wrong order zigzagged the weight net over 216 um; 17 pins still over 120 ps after the swaps; stopped and rerun with the fix"
compact,2026-12-24,93e1d76,ECO rounds compact-reroute (every net routed again) and compact (flavour swaps) on compact-route,+0.9 (sign-off SS),0.0,+4.6 (sign-off FF),0,0,8510.9,61284,"partial sign-off: slack, placement, equiv, routing, ir, power pass; electrical 12 pins over 120 ps at SS (worst 150.1 ps); clock pin 60.9 ps at TT against 60; listed in signoff/pending; not closed"
compact-place-2,2026-12-24,afdfa96,global placement and global route of compact with the register block seeded,-120.1 before / +0.0 after GRT repair (estimate),,+10.0 (estimate),0,,12047 (design area at GRT),,"register block 280.7 um2 in the west region as in base; west region 58.0%, delay-line zone 55.6% (cap 55.2%); 117 nets repaired for slew at 20% margin; GR wire 344,943 um; AXI tree 3.8 ps before clk at CTS (estimate)"
compact-route-2,2026-12-24,a31a11f,detailed route of the seeded compact layout,+8.70 (ECO session on sign-off extraction),0.0,+4.30 (ECO session),0,0,,,"41 min 46 s at 8 threads, clean (17956 .. 0); 12 pins over 120 ps at SS, worst 150.65 ps, none in the register block or on AXI ports"
compact-eco-B,2026-12-24,a31a11f,ECO rounds on compact-route-2: one gate resized and every net routed again on a fresh global route,+0.71 (ECO session),0.0,+3.09 (ECO session),,0,,,"the reroute took setup to -18.0 ps and the worst transition to 191.2 ps; flavour swaps left 3 pins at 132.7 to 136.9 ps; kept as a record, not used"
compact-eco-C,2026-12-24,a8553ab,ECO rounds on compact-route-2 with the routed layout's guides kept for unchanged nets,+9.66 (ECO session),0.0,+5.45 (ECO session),,0,,,"no pin over 120 ps; sign-off with --record: 29 checks pass, clocks fails on 11 clock pins of one gated PPN leaf at up to 77.6 ps at TT (limit 60)"
compact-D,2026-12-24,921d742,ECO rounds on compact-route-2 with slow clock pins buffered and guides kept; sign-off with --record,+9.7 (sign-off SS),0.0,+5.4 (sign-off FF),0,0 beyond stock (38 of 190 windows),8527.2,61312,"SIGNOFF PASS mykonos_sfb_compact: 30 passed, no pending row; worst transition 115.9 ps at SS, clock pin slew 42.4 ps at TT; own scripts pass (SLVT 2.2%, hold buffers 5.39%, AXI tree 3.1 ps before clk, 814 shifts, four-state reset); handoff/compact committed"
production-rebuild,2026-12-24,afdfa96,base eco and mute built again from an empty build folder in a fresh clone (no sign-off),,,,,,,,"DR sequences as in the release runs; netlist and SPEF checksums equal handoff/*/built.txt and all 14 review views byte-identical for each revision"
release-1.2,2026-12-24,a305103,make signoff of all four revisions from an empty build folder in a fresh clone (release 1.2),+9.7 (compact sign-off SS),0.0,+5.4 (compact sign-off FF),0,0 beyond stock,8527.2 (compact),61312 (compact),"base eco and compact SIGNOFF PASS with --release and no pending row, mute fails only on its pending row; record passes in all four; netlist and SPEF checksums equal handoff/*/built.txt and all 56 views byte-identical; the eco-route route was stopped by the kernel for memory and rebuilt, and the eco sign-off run again in the same clone (release-1.2.rst)"
metal-trial,2026-12-24,ccde23a with changes,compact_metal first patch: rounds 1 and 2 on held wires,,,,,"16, then 4 routing violations",8527.2,61312,"first patch (21 spare cells, 48 nets): corner spacing M3 against held wires; round 2 frozen pass with 69 nets routed again, electrical failed with 21 pins over 120 ps (132.0 ps at the shadow D pins on one AO22)"
metal-1,2026-12-24,ccde23a with changes,compact_metal round 1: 50 nets routed beside held wires,,,,,"24 routing violations, 1 DRC marker",8527.2,61312,"final patch (23 spare cells, 56 nets lose wires); router 230, 20, 6, 5, 0; sign-off corner spacing M2 5 and M3 11, end of line M4 8"
metal-2,2026-12-24,ccde23a with changes,compact_metal round 2: 77 nets within 0.1 um of a violation released,,,,,"32 routing violations, 9 DRC markers",8527.2,61312,router 251 24 2 0; more nets beside held wires gave more violations
metal-3,2026-12-24,ccde23a with changes,compact_metal round 3: only clock nets and upper-layer nets held,,,,,"58 routing violations, 11 DRC markers",8527.2,61312,router stuck at 120 (end of line against held nets) for 5 passes; violations over the whole die; traced later: the router added 266 patch rectangles to 256 unheld nets and 51 of the 58 lie at them (compact-metal.rst)
metal-signoff,2026-12-25,ccde23a with changes,compact_metal (round 1) sign-off with --record,+9.4 (sign-off SS),0.0,+5.4 (sign-off FF),0,"24 routing violations, 1 DRC marker (38 of 190 windows)",8527.2,61312,"SIGNOFF OPEN mykonos_sfb_compact_metal: 28 passed, routing and drc open on their pending rows; frozen pass with 56 nets routed again and no cell added, removed, resized or moved; own scripts pass; 9 masks changed (M1 to M5, V1 to V4)"
signoff-6e82375,2026-12-25,6e82375,make signoff of all five revisions from an empty build folder in a fresh clone (not a release),+9.4 (compact_metal in the development build),0.0,+5.4 (compact_metal FF),0,1 M3.S.6 marker (compact_metal),8527.2 (compact and compact_metal),61312 (compact and compact_metal),"4 h 49 min, peak 29.6 GB, never two detailed routes at once; base eco and compact SIGNOFF PASS with --release, mute fails only on its pending row; compact_metal SIGNOFF FAIL: its patched synthesis was never built (size equiv gatesim error, record misses synth_cells) besides its two pending rows; all netlist and SPEF checksums equal handoff/*/built.txt and all 70 views byte-identical (release-1.3.rst)"
signoff-4b543ca-compact_metal,2026-12-25,4b543ca,compact_metal's mended sign-off step alone on the databases of the 6e82375 run (by hand),+9.4 (SS),0.0,+5.4 (FF),0,1 M3.S.6 marker,8527.2,61312,"SIGNOFF FAIL with 29 passed and only routing and drc failed on the two pending rows; size, equiv, gatesim and record pass; own scripts pass (release-1.3.rst)"
relayout-b73d956-base,2026-12-25,b73d956,base revision of the mended AXI reset: development build and sign-off with --record,+10.1 (sign-off SS),0.0,+6.2 (sign-off FF),0,0,8197.3,57696,"28 checks pass; crossings failed on its entry for the pin and passes alone with the entry of 9ce9cc5; IR 2.11% at SS; own scripts pass (relayout-b73d956.rst)"
relayout-b73d956-eco,2026-12-25,9ce9cc5,production revision on it with the clock nets' wires held (attempt 1 of 3),+9.2 (sign-off SS),0.0,+4.0 (sign-off FF),0,"115 routing violations, 32 DRC markers (40 of 200 windows)",8204.0,57751,"SIGNOFF FAIL: routing and drc at held clock wires, frozen clock_tree (one clock buffer to SLVT), electrical 129.5 ps; check-clock-frozen fails on 3 of 929 clock nets (relayout-b73d956.rst)"
relayout-b73d956-compact,2026-12-25,b73d956,compact derivative of the mended AXI reset,+9.5 (sign-off SS),0.0,+2.9 (sign-off FF),0,0,8609.2,62182,"SIGNOFF FAIL on electrical alone: 20 pins over 120 ps, worst 153.1 ps (relayout-b73d956.rst)"
relayout-b73d956-compact_metal,2026-12-25,e93dae9,metal-only fix on the compact layout of the mended AXI reset (routing round 1),+9.5 (sign-off SS),0.0,+2.9 (sign-off FF),0,"37 routing violations, 2 DRC markers (38 of 190 windows), 1 short",8609.2,62182,"SIGNOFF FAIL: lvs (one short) and electrical 153.1 ps fail, routing and drc open; frozen passes with 57 nets routed again and no cell changed (relayout-b73d956.rst)"
relayout-b73d956-mute,2026-12-25,e93dae9,muting revision on the production revision of the mended AXI reset with the clock nets held,+2.4 (sign-off SS),0.0,+3.9 (sign-off FF),0,"125 routing violations (6 shorts), 25 DRC markers (40 of 200 windows)",8232.8,57988,"SIGNOFF FAIL: routing, lvs (4 shorts at held clock wires), drc, electrical 131.1 ps, goals (98.2 um2 added, 20,139 nets routed again); check-clock-frozen passes (relayout-b73d956.rst)"
eco-9ff9c92-eco,2026-12-25,a1c479a,production revision on the base layout of relayout-b73d956 with the clock nets held as routed nets without guides (attempt 2 of 3),+11.1 (sign-off SS),0.0,+3.2 (sign-off FF),0,0,8203.8,57751,"SIGNOFF FAIL on electrical alone: 41 pins over 120 ps, worst 136.6 ps on scan enable nets; routing, drc, lvs and frozen pass; check-clock-frozen fails on 194 clock nets that lost only TAPER marks (eco-9ff9c92.rst)"
eco-9ff9c92-compact,2026-12-25,9ff9c92,compact derivative's ECO rounds again with the mended slew repair,+5.7 (sign-off SS),0.0,+4.5 (sign-off FF),0,0,8609.4,62183,"SIGNOFF OPEN on electrical alone: 6 pins over 120 ps, worst 121.5 ps at FF; report_clocks fails at 12.9 ps (eco-9ff9c92.rst)"
eco-9ff9c92-compact_metal,2026-12-25,9ff9c92,metal-only fix on it (routing round 1),+5.6 (sign-off SS),0.0,+4.5 (sign-off FF),0,"21 routing violations, 3 DRC markers (38 of 190 windows)",8609.4,62183,"SIGNOFF FAIL on a pending lvs row under which nothing fails any more; routing, drc and electrical (133.6 ps on a patched register net) open; 57 nets routed again (eco-9ff9c92.rst)"
rebuild-8efdff7-base,2026-12-26,8efdff7,base revision from an empty build folder on a new machine,+10.1 (sign-off SS),0.0,+6.2 (sign-off FF),0,0,8197.3,57696,"SIGNOFF PASS, 28 checks; netlist byte-identical to relayout-b73d956; own scripts pass (rebuild-8efdff7.rst)"
rebuild-8efdff7-eco,2026-12-26,7bd0ef1,production revision with the base layout's guides kept and the held clock nets' own wires attached again (attempt 3 of 3),+11.1 (sign-off SS),0.0,+1.1 (sign-off FF),0,0,8203.8,57751,"SIGNOFF PASS, 29 checks, worst transition 119.7 ps; check-clock-frozen passes on all 929 clock nets (rebuild-8efdff7.rst)"
rebuild-8efdff7-compact,2026-12-26,8efdff7,compact derivative with the RVT delay buffer at the AXI tree's root,+5.7 (sign-off SS),0.0,+4.5 (sign-off FF),0,0,8609.4,62183,"SIGNOFF OPEN on electrical alone: 6 pins at 121.5 ps at FF; report_clocks passes at 1.5 ps (rebuild-8efdff7.rst)"
rebuild-8efdff7-mute,2026-12-26,8efdff7,muting revision on that production revision with the clock nets held and its guides kept,+11.0 (sign-off SS),0.0,+3.2 (sign-off FF),0,0,8231.9,57982,"sign-off without the patched bench and hand-off views: routing, drc, lvs and frozen pass; electrical 2 pins at 123.1 ps; goals: 28,061 nets routed again, 97.4 um2 added (rebuild-8efdff7.rst)"
rebuild-8efdff7-compact_metal,2026-12-26,8efdff7,metal-only fix routing round 1 with the other nets held as routed nets without guides,,,,,,,,"stopped in the router's first pass at 477 violations so that mute could finish; not built (rebuild-8efdff7.rst)"
rebuild-8efdff7-eco-896217f,2026-12-26,896217f,production revision of that build signed off again with the base layout's cell area subtracted,+11.1 (sign-off SS),0.0,+1.1 (sign-off FF),0,0,8203.8,57751,"SIGNOFF PASS, 30 checks; 6.49 um2 added of 245.91 allowed (rebuild-8efdff7.rst)"
rebuild-8efdff7-mute-6434434,2026-12-26,896217f,muting revision built again (mute-route and mute) and signed off at 6434434 against the production revision's cell area as built,+11.0 (sign-off SS),0.0,+3.2 (sign-off FF),0,0,8231.9,57982,"SIGNOFF OPEN, 28 checks: electrical 2 pins at 123.1 ps; goals 28,061 nets routed again; 28.14 um2 added (0.34%) (rebuild-8efdff7.rst)"
rebuild-8efdff7-compact_metal-unguided,2026-12-26,896217f,metal-only fix routing round 1 with the other nets held as routed nets without guides,,,,,,,,"router 748 and 510 violations, then stopped in its third pass on DRT-1231 at two pins of held nets; round not built (rebuild-8efdff7.rst)"
rebuild-8efdff7-compact_metal,2026-12-26,6434434,metal-only fix routing round 1 with the other nets held as special wires,+5.6 (sign-off SS),0.0,+4.5 (sign-off FF),0,"21 routing violations, 3 DRC markers",8609.4,62183,"SIGNOFF OPEN, 27 checks: routing, drc, electrical (8 pins at 133.6 ps at SS); report_clocks passes at 1.9 ps (rebuild-8efdff7.rst)"
