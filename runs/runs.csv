run,level,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,cell area um2,commit or note
pe_place_1,parse_engine,placed,0.0296,0.0,-0.0096,0,not routed,4510,1c3cae8 with uncommitted RTL; EXTRACTORS 6; WNS at 1.000 ns (0.0712 at 1.0416 ns); ideal clocks
early_1,mpp_top,synth,,,,,,,early run failed on netlist parameters and two SDC items; fixed
early_1,parse_engine,gplace_ci,,,,,,,early run failed on shift budgets and the configuration's shift driver and load
ci_1,parse_engine,gplace_ci,,,,,,,stage check failed on macros off the site grid and tie cells without supplies; fixed
ci_2,parse_engine,gplace_ci,,,,,,,all CI targets ran in 909 s; early-parse_engine fails until the configuration has the shift driver and load
top_place_1,mpp_top,placed,-0.0019,-0.0024,-0.0067,not measured,not routed,9310,on the placed partition's abstract; WNS at 1.000 ns (+0.0397 at 1.0416 ns); ideal clocks; legalized from a global placement steered by the scan_en bound since fixed
pe_cts_1,parse_engine,cts,,,-0.0514,,not routed,,hold repair stopped at RSZ-0060 after 6518 buffers; HB delay cells barred; test pins free in setup repair
pe_cts_2,parse_engine,cts,0.0026,0.0,0.0068,,not routed,5102,WNS at 1.000 ns slow (0.0442 at 1.0416 ns); hold at the fast corner; 3307 hold buffers
pe_cts_2,parse_engine,grouted,-0.0170,-0.0306,0.0043,0,not routed,5116,fresh global route in the report session; 0.0002 and 0.0100 in the routing session; 0.0246 at 1.0416 ns
top_place_2,mpp_top,placed,0.0005,0.0,-0.0067,not measured,not routed,9019,clean rebuild on the placed partition's abstract; WNS at 1.000 ns (+0.0305 at 1.0416 ns); ideal clocks; south pins at the column channel
top_band_cut_1,mpp_top,global route,,,,4288,not routed,9019,DR-14 cut 1584 of 6765 usable tracks (23.4%); overflow after 3 congestion iterations; 50-iteration run not finished
pe_route_1,parse_engine,droute pass 3 (unfinished),,,,0,2983 after pass 2,,session ended in the fourth pass; 16575 / 3336 / 2983 markers after passes 0 to 2, 14 of 3336 near the SRAM pin edges
pe_route_2,parse_engine,routed,-0.0097,-0.0335,0.0010,0,0,5061,M2 0.5 and M3 0.35 global-route derating; zero markers after 8 passes in 1 h 41 min; WNS at 1.000 ns slow (+0.0319 at 1.0416 ns); hold at the fast corner; stitched before 4632e75
pe_signoff_1,parse_engine,signoff,0.0319,0.0,0.0010,0,pass (3 of 3 judged),5061,SIGNOFF FAIL: gatesim power ir electrical from the old stitch; clocks (one clock pin 60.8 ps at TT); record; 22 checks passed
pe_gatesim_1,parse_engine,gate simulation,,,,,,,stitch left the port buffer driving a net with the port's name; fixed in 4632e75 and deacf00; 24 of 24 runs pass on the stitched netlist
pe_signoff_2,parse_engine,signoff,0.0228,0.0,-0.0006,0,pass (3 of 3 judged),5093,rebuilt with the stitch of deacf00 at 7 threads; SIGNOFF FAIL: parasitics power ir (bracketed gate names) slack (one hold endpoint at FF) clocks (one pin 60.37 ps at TT) record; 22 passed
top_cts_1,mpp_top,cts,-0.1839,-56.84,-0.0810,,not routed,,clock gates split 30 into 207; partitions fed ahead of the tree; 119 hold buffers and RSZ-0064; WNS at 1.000 ns
top_groute_1,mpp_top,global route (unfinished),,,,161,not routed,,15 congestion iterations (4288 after 3 in top_band_cut_1); repair_design inserted 1086 buffers; setup repair not finished when the pass ended
top_cts_2,mpp_top,cts,-0.1234,-64.73,-0.0032,,not routed,,clock gates split into 1124 copies of at most 16 registers and hung on the tree's leaves through placeholder registers; partition branches balanced (5 root buffers); 6077 hold buffers; WNS at 1.000 ns; misses are clock-gate enables (489) and registers (1299) and the partitions' scan_in (14)
pe_signoff_3,parse_engine,signoff,0.0228,0.0,0.0041,0,pass (3 of 3 judged),5093,threshold-voltage ECO of 47adeb0 on the routed partition of pe_signoff_2 (one clock driver and three hold cells); every check passes; 0.60% IR drop; 31.1 mW
pe_b0_probe,parse_engine,eco probe,0.0003,0.0,,,,,probe of the setup ECO of 806fd07 at 1.000 ns on the routed partition: 17 swaps took -18.8 ps to +0.3 ps at the slow corner; not signed off
top_groute_2,mpp_top,global route,,,,0,not routed,,strip cells moved to the column channel's foot (8): overflow 162 to 0 after 10 congestion iterations; repair_design 891 buffers; setup repair from -280.5 ps (SDC before the scan exception)
top_cts_probe_4,mpp_top,cts,-0.2285,-101.59,0.0019,,not routed,,four placeholders a gate copy (c6b4ba3) in a folder of its own: spread 149 against 166 ps before repair; 4939 hold buffers; setup worse than top_cts_2 so the flow keeps one placeholder; record in top_cts_2
top_groute_3,mpp_top,global route,-0.2225,-116.56,-0.0084,2,not routed,,RTL 928e96d from top_cts_2; flow 8e94655; setup repair on 10% of 2104 failing endpoints (-236.7 to -187.2 ps); hold repair 1560 endpoints in 55 min; WNS at 1.000 ns; overflow of the first route; taken to detailed route as top_route_1
top_cts_3,mpp_top,cts,-0.0398,-8.50,0.0038,,not routed,89583,RTL fafa3c8 (clock-gate enables and ring writes from registers); flow a3d78c9; setup repair reached +1.2 ps and hold repair took it to -39.8 ps; misses are the crypto return ports into their input register through two hold cells; WNS at 1.000 ns
top_groute_4,mpp_top,global route,-0.0368,-1.98,-0.0295,0,not routed,89920,RTL fafa3c8; flow a3d78c9; 6 threads; setup repair -77.7 to -16.2 ps; hold repair -44.7 to -0.9 ps before the incremental route; figures read from the log while it ran (machine replaced, log lost)
top_cts_4,mpp_top,cts,-0.1130,-4.22,-0.0089,,not routed,89732,rebuild on a new machine; RTL fafa3c8; flow d252703; partition mean insertion 435.2 ps; worst is scan_out[11] (-109.4 ps) through the partition's view, since made false in func mode with a proof; then the output queue's gates (-58.7) and the crypto return (-47.3)
pe_signoff_4,parse_engine,signoff,0.0289,0.0,-0.0002,0,pass (3 of 3 judged),5147,rebuild on a new machine (7 threads); SIGNOFF FAIL: slack only (one SI pin at FF; the ECO swaps had no cell to swap); 27 passed; mean clock arrival 413.7 ps at SS against 435.2 after the tree
top_groute_5,mpp_top,global route,-0.0363,-0.26,-0.0513,0,not routed,90260,rebuild; RTL fafa3c8; flow 163fc6f; 8 threads; stage end -79.2 / hold -13.0 with the SDC before the scan_out false path; figures from a probe with that exception (guides' parasitics); detailed route stopped in its third pass (29,147 then 4,730 markers)
pe_signoff_5,parse_engine,signoff,0.0289,0.0,0.0035,0,pass (3 of 3 judged),5147,rebuild on a new machine (7 threads); ECO of df05bd6 (one clock leaf driver R to L for one SI hold miss); SIGNOFF PASS: 28 passed; IR 0.62%; 31.2 mW
pe_b0_1,parse_engine,b0 eco and signoff,0.0007,0.0,0.0035,0,pass (3 of 3 judged),5147,B0 at 1.000 ns on a copy of pe_signoff_5's final database; 10 flavour swaps (0.03% of instances); SIGNOFF PASS parse_engine_b0: 29 passed; first run failed power (workload at 1.042 ns) and ir
pe_signoff_6,parse_engine,signoff,0.0289,0.0,0.0035,0,pass (3 of 3 judged),5147,stages from the ECO rerun by make after flow edits: final database byte-identical to pe_signoff_5; GDS rewritten; SIGNOFF PASS: 28 passed
top_route_1,mpp_top,signoff (first whole run),-0.0307,-0.0752,-0.0318,0,pass (3 of 3 judged),,RTL fafa3c8; route 1 marker; ECO clock root 72 swaps (hold -161.9 to -45.6 ps at SS); routing round stops with DRT-1231; final without it; SIGNOFF FAIL: size rtl crossings structure electrical slack clocks ir (routing levels record not finished); flat -143.2 setup / -93.7 hold (SS); slack at 1.0416 ns
pe_b0_2,parse_engine,b0 eco and signoff,0.0007,0.0,0.0035,0,pass (3 of 3 judged),5147,B0 ECO rerun by make after ECO script edits on the same A0 final database: 10 flavour swaps as in pe_b0_1; views rewritten with the SPEF read back; SIGNOFF PASS parse_engine_b0: 30 passed (record compared)
top_eco_2,mpp_top,signoff (second whole run),0.0,0.0,-0.0107,0,1 (M6 short),,routed database of top_route_1; views timed on their SPEF (dc7e4f5); ECO a5c4c25: 6 clock swaps (partition branches) 132 setup 52 hold 14 clock (228 changes); routing round stops with DRT-1231; final without it; SIGNOFF FAIL: 22 passed; failed routing slack (hold) record; open size rtl ir clocks electrical; flat -229.3 setup / -61.2 hold (SS); slack at 1.0416 ns
pe_signoff_7,parse_engine,rebuilt from synthesis and signoff,0.0289,0.0,0.0035,0,pass (3 of 3 judged),5147,flow 9730faa on 14 threads after the build cache was lost; ECO 1 clock swap; no delay cell; SIGNOFF PASS parse_engine: 28 passed (record compared)
pe_b0_3,parse_engine,b0 eco and signoff,0.0007,0.0,0.0035,0,pass (3 of 3 judged),5147,B0 ECO on the rebuilt A0 partition of pe_signoff_7: the same 10 flavour swaps; SIGNOFF PASS parse_engine_b0: 30 passed
top_rebuild_2,mpp_top,signoff in three parts,0.0220,0.0,-0.0084,0,0 (drc pass),10661,flow 9730faa + 62d1714 on 10 threads; ECO on early views 136 setup 199 hold 2 clock swaps; routing round 52 changes (second apply attempt clean); FAIL electrical clocks(slew); OPEN size rtl slack(hold -8.4 FF) ir(1.67%); routing drc lvs pass; bench coverage mutants not run; flat -187.2 setup / -48.1 hold (SS); slack at 1.0416 ns
views_fix_1,parse_engine,views rewritten,,,,,,5147,views from an SDC without output loads (SDC_VIEW) and with a 320 ps input slew limit; old slow views 9.1 to 92.3 ps late (median 67.1) on 706 clock-to-output tables; partition database and sign-off unchanged
top_rebuild_3,mpp_top,global route,-0.1047,,-0.0145,0,not routed,,flow e75d622+897a686 on 12 threads: views of views_fix_1; first global route -192.6 ps after its repair swapped 35 clock-tree buffers to SLVT (stopped in detailed route); second with the tree held -104.7 ps setup / -14.5 ps hold at 1.000 ns; detailed route not started
top_rebuild_4,mpp_top,signed off in parts,-0.1794,-0.9406,-0.0056,0,37 (sign-off routing),,RTL 765bd42 + flow ab1a680 on 12 threads: vec_out bank; global route -178.1 ps; routed -198.8 ps and ECO -189.3 ps at SS (1.000 ns); sign-off at 1.0416 ns setup -179.4 ps (28 endpoints) hold -5.6 ps; 250 slew pins; drc pass; lvs not run (killed for memory); IR 1.67%
top_rebuild_5,mpp_top,signed off in parts,-0.0800,-1.317,-0.0093,0,1 (sign-off routing),,top_rebuild_4 tree database + flow ad7accf (resistance-aware global route) on 12 threads: global route -48.4 ps; routed -121.2 ps and ECO -96.8 ps at SS (1.000 ns); sign-off at 1.0416 ns setup -80.0 ps (72 endpoints) hold -9.3 ps FF; 185 slew pins; drc and lvs pass; 1 M6 short; IR 1.66%
top_rebuild_6,mpp_top,signed off in parts,0.0034,0.0,-0.0104,0,1 (sign-off routing),10552,RTL 79da68a + flow 2d3eb0a + 462eb12 from synthesis on 12 then 14 threads: global route -8.2 ps; routed -39.1 ps and ECO -9.9 ps at SS (1.000 ns); routing round 280 changes (73 slew resizes and 24 slew splits) on its third apply attempt; sign-off at 1.0416 ns setup +3.4 ps hold -10.4 ps FF (57 endpoints); 21 slew pins; IR 1.14%; rtl lvs levels pass; 1 M6 short
pe_signoff_8,parse_engine,rebuilt from synthesis and signoff,0.0289,0.0,0.0035,0,pass (3 of 3 judged),5147,flow e9148d7 on 14 threads on a new machine; the figures of pe_signoff_7; SIGNOFF PASS parse_engine: 28 passed (record compared); B0 again: the same 10 swaps, SIGNOFF PASS parse_engine_b0: 30 passed (setup +0.7 ps at 1.000 ns)
top_rebuild_7,mpp_top,signed off in parts,0.0129,0.0,-0.0044,0,0 (sign-off routing),10550,RTL 79da68a + flow e9148d7 (M6 obstruction over the partitions; full reroute keeps clock wires; split chains) from synthesis on 12 then 14 threads on a new machine: global route -4.9 ps; routed -14.5 ps and ECO +0.1 ps at SS (1.000 ns); routing round 243 changes routed on its first apply attempt; sign-off at 1.0416 ns setup +12.9 ps hold -4.4 ps FF (9 endpoints); 18 slew pins; port skew 69.7 ps on 5; IR 1.14%; routing drc lvs rtl levels pass
pe_signoff_9,parse_engine,rebuilt from synthesis and signoff,0.0341,0.0,0.0049,0,pass (3 of 3 judged),5156,RTL 0549588 (commits wait for the passes; extraction only in the attempt kept) on 12 threads: routed -41.6 ps at SS at 1.000 ns; A0 ECO now with setup swaps (11; +0.6 ps); routing round now with the port-skew step (1 leaf driver; 50.9 to 18.8 ps); SIGNOFF PASS parse_engine: 27 passed (recorded); B0 with the clock tree frozen: 2 swaps; SIGNOFF PASS parse_engine_b0: 29 passed (setup +0.03 ps at 1.000 ns; recorded)
top_rebuild_8,mpp_top,clock tree (global route stopped),-0.1824,-11.5147,0.0083,0,not routed,,RTL 0549588 on 12 threads: after the tree -197.0 ps on the partition's first views and -182.4 ps on its signed-off views at 1.000 ns (u_crypto/check_tag to u_ring/release_tag; 965 ps of logic and 203 ps of clock between the ends); global route's repair started at -155.7 ps on 204 endpoints in the first start
top_rebuild_9,mpp_top,clock tree (global route stopped),-0.0222,-0.0797,0.0002,17,not routed,,RTL 1fbfea1 (tag check on the free clock) + flow 2526315 (enable nets of the clock-gate copies repaired in the tree stage) on 12 threads: after the tree -63.1 ps without and -22.2 ps with the enable repair at 1.000 ns; global route left 17 overflows at the column channel's north mouth; in its third start (with an uncommitted trial setting) the electrical repair took about 75 minutes and setup repair ended at -57.1 ps on 1 endpoint, and the hold repair did not end
top_rebuild_10,mpp_top,global route (repairs not ended),-0.0412,-0.0756,0.0074,0,not routed,,RTL 1fbfea1 + placement d0aadcb (soft blockage over the upper column channel; ring region east of the store for global placement) + route 6e08dc4 (50 congestion iterations): with the channel blockage alone the ring sat west and the tree ended at -176.5 ps; with the ring region -41.2 ps after the tree at 1.000 ns; first global route 78 overflows after 15 iterations and none after 38 (8 threads); the electrical repair reroutes after every repeater and had not ended after 90 minutes
top_rebuild_11,mpp_top,ECO (routing rounds running),-0.0688,-7.3180,-0.0007,0,0 (detailed route),90108,RTL 1fbfea1 + placement d0aadcb + route 93fa76e (M7 doubled for the global router; every other M7 track outside the partitions obstructed for the route only; M7 use check) on 7 threads (global route) and 14 (detailed route and ECO): first route 16 min with no overflow (52 min before); global route -4.0 ps hold -0.6 ps; routed -71.9 ps tns -11.7 ns at SS at 1.000 ns; ECO -68.8 ps (no setup swap with over 300 endpoints short) hold +4.2 SS -0.7 FF
top_rebuild_12,mpp_top,last ECO after routing round 2 (no sign-off run),-0.0270,-0.0562,0.0011,0,0 (detailed route and both round applies),90158,RTL 1fbfea1 + clock pins spaced (pins.tcl) + last ECO before the finish; placement/tree 12 threads; global route 7; detailed route and ECOs 14: tree -42.7 ps; global route +1.6 ps hold +10.0 ps; routed -67.3 ps tns -4.0 ns; ECO -13.7 ps hold -8.5 ps FF; after round 2 -29.9 ps hold -4.3 ps FF; last ECO -27.0 ps (+14.6 ps at 1.0416 ns) hold +1.1 ps FF; clock pin slew 91.9 ps at TT; all at SS at 1.000 ns unless named
top_rebuild_13,mpp_top,ECO (setup swaps not ended; no sign-off run),-0.0930,-4.5075,-0.0183,0,0 (detailed route),90134,RTL 1fbfea1 + spread gate-copy leaves split at the tree stage (gate_clock.tcl) + clock clone setup check in the routing round (eco_route.tcl); placement/tree/global route 10 threads; detailed route and ECO 14: tree -18.5 ps; global route +0.6 ps hold +9.9 ps; routed -93.0 ps tns -4.5 ns hold -18.3 ps SS -15.4 ps FF; ECO clock root steps to -82.6 ps; all at SS at 1.000 ns; partition rebuilt with SIGNOFF PASS at A0 and B0
