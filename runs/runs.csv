run,commit,level,stage reached,setup WNS (ns),setup TNS (ns),hold WNS (ns),overflow,DRC,area,record
place-1,before 2457213 (RTL not yet committed),mvr_link,detailed placement,core_clk +4.077 / rx_clk +8.925,0,-0.31 (link inputs; no hold repair),0.099 placement; 118.8 estimated routing,-,960 x 884.52 um; 13958 cells,
place-2,50cb6ca (flow uncommitted until then),mvr_link,detailed placement,core_clk +3.330 / rx_clk +7.363,0,+0.069,94.9 estimated routing,-,960 x 884.52 um; 16225 cells (499 tie; 195 delay),
place-2,50cb6ca,mvr_top,detailed placement,core_clk -0.598 / pix_clk +19.342 / rx_clk_N +5.30,-1.390,+0.051,137.4 estimated routing,-,4240 x 2826.67 um; 18282 cells,place-top-config.rst
place-3,2a34866,mvr_link,detailed placement,core_clk +3.330 / rx_clk +7.363,0,+0.069,0.193 placement,-,960 x 884.52 um; 16225 cells (499 tie; 195 delay),
place-3,2a34866,mvr_top,detailed placement,core_clk +1.200 / pix_clk +19.454 / rx_clk_N +5.287,0,+0.049,0.192 placement,-,4240 x 2826.67 um; 18279 cells (788 tie; 824 delay),place-top-config.rst
mutants-1,db71a19 (working tree),mvr_top,mutants,-,-,-,-,-,baseline failed on the Yosys-read RTL,mutants-part-select.rst
mutants-2,db71a19,mvr_link,mutants,-,-,-,-,-,24 of 30; control not reported,mutants-part-select.rst
mutants-3,f62032e,mvr_link,mutants,-,-,-,-,-,28 of 30; 20 of 20 control,
mutants-4,919dc44 (bench before its last checks),mvr_top,mutants,-,-,-,-,-,24 of 30; 10 of 20 control,
mutants-5,df2432b,mvr_link,mutants,-,-,-,-,-,25 of 30; control passes,
model-1,11d5eb8,buffer handshake,Murphi,-,-,-,-,-,7512 and 79024 states; no error; 7 seeded faults caught,
place-4,b041fda,mvr_link,detailed placement,core_clk +3.333 / rx_clk +7.432,0,+0.050,0.193 placement,-,960 x 884.52 um; 16139 cells (516 tie; 178 delay),
place-4,b041fda,mvr_top,detailed placement,core_clk +1.271 / pix_clk +19.284 / rx_clk_N +5.373,0,+0.050,0.193 placement,-,4240 x 2826.67 um; 18364 cells (789 tie; 844 delay),
mutants-6,b041fda,mvr_link,mutants,-,-,-,-,-,27 of 30; 20 of 20 control,
ci-1,e834867 (+ crossbar build-folder fix b041fda),both,CI from a clean clone,-,-,-,-,-,all targets pass or OPEN; 17.7 + 2.3 min,
mutants-7,b48b57a (working tree before the commit),mvr_top,mutants,-,-,-,-,-,27 of 30; 15 of 20 control,
ci-2,a57fe4c,both,CI from a clean clone,-,-,-,-,-,every target passes (both mutant bars met); 16.8 min,
cts-1,e796a62 (scripts before the commit),mvr_link,clock tree,core_clk +3.262 / rx_clk +6.042,0,+0.047,-,-,"trees: core_clk 1.12-1.38 ns, rx_clk 1.48-2.03 ns (placement estimate)",
route-1,e796a62 (scripts before the commit),mvr_link,global route (stopped),-,-,-,342 after 100 iterations (all but 38 at zero capacity over the lower SRAM),-,-,link-route-congestion.rst
route-2,e796a62 (scripts before the commit),mvr_link,global route (stopped),-,-,-,947 after 10 iterations with placement regions; legalisation failed after the tree,-,-,link-route-congestion.rst
route-3,e796a62 + grt iteration and antenna settings,mvr_link,global route,core_clk +1.761 / rx_clk +6.708,0,+0.054,704 congested gcells (allowed),-,2 antenna diodes,link-route-congestion.rst
top-trial-1,e796a62 (scripts before the commit),mvr_top,global route on the placed partition views (3 iterations),-,-,-,"28,891 after 3 iterations, mostly link port nets round the partitions",-,-,top-trial.rst
top-trial-2,e796a62 + 60 um port-buffer strip,mvr_top,global route on the placed partition views,core_clk +0.441 (before repair),0,-0.359 (before repair),698 after 3 iterations: writer buses over bank row A on TopMetal1,-,-,top-trial.rst
cts-2,8b76809,mvr_link,clock tree (of route-3),core_clk +2.307 / rx_clk +6.629,0,+0.051,-,-,"trees: core_clk 0.99-1.10 ns skew 0.11 ns, rx_clk 1.41-1.77 ns skew 0.37 ns (clock check, estimate)",
route-4,c5d037e (scripts as committed there),mvr_link,detailed route and stream,core_clk +4.294 / rx_clk +7.043 (flow extraction),0,-0.222 (rx_clk),704 congested gcells,1001 router violations after 8 passes; 7 antenna nets,18796 cells; 1.197 m of wire,link-route-congestion.rst
signoff-link-1,layout of route-4 (c5d037e scripts); crossing entries of 23aa691,mvr_link,whole sign-off,+1.129 (func slow),-,-0.047 func slow / -0.028 func fast / -0.100 shift fast,-,"10,900 router violations; 23,098 DRC faults; 1 LVS short",SIGNOFF FAIL; equiv structure crossings placement macros grid corners parasitics pass,
top-trial-3,f0a303c (route stage of 8b76809),mvr_top,detailed route and stream on the placed partition views,core_clk +1.256 / pix_clk +20.871 / rx_clk_N +7.29 (flow extraction),0,-0.556 (core_clk) / -0.409 (rx_clk_1),427 congested gcells,124 router violations after the antenna rounds; 0 antenna nets,-,top-trial.rst
ci-3,8b76809,both,CI from a clean clone,-,-,-,-,-,every target passes with coverage in CI; about 19 min,
check-link-gatesim,a15b53f,mvr_link,gate-level simulation only,-,-,-,-,-,every run passes on the synthesised and the final netlist,
ci-4,bfdc0e3,both,CI from a clean clone,-,-,-,-,-,every target passes (coverage included); about 19 min,
signoff-top-1,bfdc0e3 (files of top-trial-3),mvr_top,whole sign-off on the trial files,met in func,-,-0.073 (shift slow),-,"7 shorts; 9,876 minimum-area faults; LVS 69 faults at the partition edge and 3 shorts; DRC not finished at the stop",SIGNOFF not reached; structure equiv antenna placement grid corners power ir gatesim pass,
checks-1,8ee63fa,both,project scripts on the final layouts,-,-,-,-,-,scan-sim PASS (link and trial top netlists); tm2-spacing PASS (both GDS); clock-check FAIL partition rx_clk skew 0.58 ns (nominal extraction); flat-timing FAIL (one partly annotated boundary driver),
route-5,3fff57f with the clock fanout split of 44f9dbd,mvr_link,detailed route and ECO,core_clk +2.405 / rx_clk +5.010 (flow extraction),0,+0.080 (flow extraction),0 after repair,0 router violations; 2 antenna nets,18870 cells,link-route-5.rst
signoff-link-2,layout of route-5,mvr_link,whole sign-off,+2.458 (func slow),-,met in func; -0.157 shift fast,-,"routing, DRC and LVS pass",SIGNOFF FAIL on stale pending rows; open antenna (2 nets) slack (shift hold) clocks (1 pin 331 ps) electrical,link-route-5.rst
route-6,44f9dbd (cts stage) in a scratch build folder,mvr_link,stopped in the ECO stage,core_clk +1.528 / rx_clk +4.317 (flow extraction),0,-0.003,-,0 router violations before the ECO,-,link-route-5.rst
balance-trial,"a draft of the 44f9dbd balancing (0.3 ns window), on the 7_cts.odb of top-trial-3 (scratch)",mvr_top,clock tree balancing only,-,-,-,-,-,"region spreads 0.10 to 0.56 ns (before 0.46 to 1.12 ns), 204 delay cells (estimate)",
ci-top-s7,053aacf,mvr_top,"bench, coverage and mutants",-,-,-,-,-,all pass (bench 21 of 21; mutants 2 of 2),
route-7,"11f62de (ties paired across the SRAMs, stopped at global route), then e83c795; ECO of 11f62de and an uncommitted two-session variant",mvr_link,global route; after the tie fix detailed route and a crashed ECO,-,-,-,"4,185 after 3 passes (first try); 0 after the tie fix",0 router violations before the ECO,-,link-route-5.rst
route-8,8f62de6,mvr_link,detailed route from the shift hold stage; stopped,-,-,shift +0.085 (flow estimate at global route),-,396 router violations after 16 passes,-,link-route-5.rst
route-9,630b80a,mvr_link,detailed route from the shift hold stage; stopped,-,-,shift -0.084 (flow estimate),-,175 router violations after 6 passes,-,link-route-5.rst
route-10,78befb6,mvr_link,detailed route from the shift hold stage; stopped,-,-,shift -0.084 (flow estimate),-,the same counts as route-9,-,link-route-5.rst
route-11,"299bfd5; ECO variants of 4187c0c, 8a50f53 and f3db275",mvr_link,detailed route (0 violations) and three ECO variants,-,-,-,0,"ECO left 267 (slew margin), 580 (no margin) and 366 (hold only) router violations",-,link-route-5.rst
signoff-link-3,layout of route-11 with the final files of a83ff27 (no ECO),mvr_link,whole sign-off with --record,-3.926 (func slow: an 8.8 ns slew net into a clock gate enable),-,-0.032 func fast / -0.125 shift fast,-,"routing, DRC and LVS pass",SIGNOFF OPEN; 25 checks pass; open antenna (7 nets) slack clocks (1 pin 251 ps) electrical (78 slew pins),
top-1,"route of 299bfd5, ECO of f3db275; partition views of route-5 to global route and of route-11 from the ECO",mvr_top,detailed route and ECO,core_clk +0.236 / pix_clk +18.638 / rx_clk_N +5.26 (flow extraction),0,+0.080 (flow extraction),0 after repair,4 router violations after the ECO,20162 cells placed,top-1.rst
signoff-top-2,"layout of top-1 (f3db275 ECO), partition files of route-11 (a83ff27)",mvr_top,whole sign-off with --record,-0.586 (func slow),-,-0.101 func fast / -0.257 shift slow,-,"23 open clock trunk nets; 2 TopMetal1 shorts; 77 antenna nets","SIGNOFF FAIL; 20 checks pass (equiv rtl structure placement grid crossings corners power ir gatesim mutants among them); failed macros antenna lvs parasitics; open routing drc (32 M5.d) slack clocks electrical levels",top-1.rst
checks-2,"018eebc (final files of route-11 and top-1)",both,project scripts on the final layouts,-,-,-,-,-,"reset-sim PASS; tm2-spacing PASS (both GDS); link-clock-check PASS (rx_clk skew 0.46 ns); top-clock-check FAIL (block skew 1.25 ns, 7 taps, 19 trunk nets without parasitics); scan-sim FAIL at the top's chain trace (one lockup latch), shift simulations pass; flat-timing FAIL (23 partly annotated trunk nets); idle-power FAIL (same 23 trunk nets; the workload on the final netlists passes)",top-1.rst
ci-5,018eebc,both,CI from a clean clone,-,-,-,-,-,every target passes; about 20 min,
route-13,4381f57 (grt stage before its edge diodes),mvr_link,detailed route and ECO,core_clk +2.266 / rx_clk +6.346 (flow),0,+0.024 (flow),0 after repair,0 router violations after the route and the ECO,19183 cells,link-route-13.rst
signoff-link-4,layout of route-13,mvr_link,whole sign-off,+2.227 (func slow),-,met,-,"routing, DRC and LVS pass","SIGNOFF FAIL on stale pending rows; one SRAM output pin at 69.13 fF against 64 fF",link-route-13.rst
route-14,"4381f57, with the ECO's SRAM output buffering of adca5b5",mvr_link,detailed route and ECO,core_clk +2.500 / rx_clk +6.411 (flow),0,+0.030 (flow),0 after repair,0 router violations after the route and the ECO,19243 cells,link-route-13.rst
signoff-link-5,layout of route-14,mvr_link,whole sign-off,+2.446 (func slow),-,met,-,"routing, DRC and LVS pass",SIGNOFF FAIL on stale pending rows only,link-route-13.rst
signoff-link-6,layout of route-14 (77c5e19 pending),mvr_link,whole sign-off with --record,+2.446 (func slow),-,+0.035 func fast / +0.044 shift fast,-,"routing, DRC and LVS pass",SIGNOFF PASS (29 checks),link-route-13.rst
top-2,77c5e19 on the views of route-14,mvr_top,detailed route and ECO,core_clk +0.094 (flow),0,-0.048 (flow),"164, then 0 after repair",2 router violations after the ECO,-,top-2.rst
top-3,317ff9d to 73cc7b8 from synthesis,mvr_top,crashed in the route stage (GRT addDirtyNet),-,-,-,-,-,-,top-3.rst
release-1,135f9ed from a clean clone (make signoff),both,partition signed off; top crashed in its route stage,partition +2.2 (func slow),-,met,-,-,"partition SIGNOFF FAIL on one antenna net (ratio 209.47)",top-3.rst
top-3b,73cc7b8 from the route stage of top-3,mvr_top,detailed route and ECO,core_clk +0.158 (flow),0,-0.047 (flow),0 after repair,40 router violations after the ECO,-,top-3.rst
signoff-link-7,"73cc7b8, release-1's partition with its route and ECO redone",mvr_link,whole sign-off,met,-,met,-,"routing, DRC and LVS pass",SIGNOFF FAIL on the same antenna net (ratio 209.47),top-3.rst
signoff-top-3,layout of top-3b,mvr_top,whole sign-off with --record,met in every mode and corner,-,-0.047 func fast / -0.050 shift fast,-,"35 open clock trunk nets; 1 short of VSS with cfg_data[40]","no verdict: its DRC had not finished at landing; clocks, macros, crossings, corners, power, equivalence, rtl, gatesim and mutants pass; open routing, parasitics, LVS, antenna (1 net), slack (hold), electrical",top-3.rst
checks-3,"route-14 and top-3b, scripts of 73cc7b8",both,project scripts on the final layouts,-,-,-,-,-,"partition: clock check, gate-enable timing, scan trace and shift simulations with routed delays pass; top: every script stops on the 35 partly annotated trunk nets; trunk taps 16 of 16 within 0.3 ns (estimate)",top-3.rst
ci-6,60faacf,both,CI from a clean clone,-,-,-,-,-,every target passes; 19 min 48 s,
signoff-link-8,layout of route-14b (route and ECO of route-14 redone at 13:03 with adca5b5's ECO; views of route-14),mvr_link,whole sign-off,met,-,met,-,"routing, DRC and LVS pass","SIGNOFF OPEN; 29 checks pass, antenna open (net2816, ratio 209.47)",top-3.rst
top-grt-trial-4,"e30e313's global-route stage before commit, on top-3b's tree database with the trunk rule moved to Metal5 (scratch)",mvr_top,global route and repair,-,-,-,"0 after 30 iterations (was 972 with 3, rule on Metal5 and TopMetal1); 2 trunk nets demoted with 3 iterations, 0 with 30",-,-,top-4.rst
link-route-15,e30e313 from the global-route stage (tree of route-13),mvr_link,global route to GDS and views,core_clk +2.480 (flow),0,+0.035 (flow),0,0 router violations; antenna rounds 14 / 4 / 1 / 1 / 0 nets,-,top-4.rst
signoff-link-9,layout of link-route-15,mvr_link,whole sign-off,+2.446,-,+0.035,-,"routing, DRC, LVS and antenna pass","SIGNOFF FAIL only on the pending row of the closed antenna item",top-4.rst
signoff-link-10,"layout of link-route-15, bf50e77",mvr_link,whole sign-off with --record,+2.446,-,+0.035,-,"routing, DRC, LVS and antenna pass",SIGNOFF PASS (29 checks),top-4.rst
top-4,e30e313 from the floorplan (views of link-route-15; 8 threads),mvr_top,GDS,core_clk +0.083 (flow),0,+0.045 (flow),0 after 30 iterations; no trunk net demoted,0 router violations after the route (330 s) and the ECO; antenna rounds 101 / 10 / 2 / 0,-,top-4.rst
signoff-top-4-dev,"layout of top-4, --only without drc, bench, coverage, gatesim, rtl and mutants",mvr_top,partial sign-off,+0.136,-,+0.045,-,"21 trunk nets open (routing, LVS, parasitics), 23 Metal5 minimum-area faults on them; cfg_data[40] shorts gone",slack and antenna pass (their pending rows stale); electrical 76 slew and 14 capacitance pins,top-4.rst
checks-4-clock,"link-route-15 and top-4, scripts of e30e313",both,clock check,-,-,-,-,-,"partition passes; top: 16 of 16 taps within 0.3 ns, every region within 0.6 ns (S3 0.411), block 0.832 ns against 0.8, 11 clock pins over 150 ps at typical (partition core_clk and rx_clk pins, worst 374 ps), 21 partly annotated trunk nets",top-4.rst
top-eco-trial-5,"680be2a's ECO before commit on top-4's route database (scratch), trunk nets routed afresh",mvr_top,ECO to final files,core_clk +0.052 (flow),0,+0.078 (flow),-,0 nets in pieces in the final extraction (22 after top-4's ECO route),-,top-4.rst
link-route-16,680be2a from synthesis (partition outputs through sg13g2_buf_8),mvr_link,GDS and views,core_clk +0.560 (flow),0,+0.031 (flow),0,0 router violations; antenna rounds 19 / 0,-,top-4.rst
signoff-link-11,"layout of link-route-16, 680be2a",mvr_link,whole sign-off with --record,met,-,met,-,"routing, DRC, LVS and antenna pass",SIGNOFF PASS (29 checks),top-4.rst
top-eco-trial-6,"a second repair pass on top-eco-trial-5's own extraction (scratch, not adopted)",mvr_top,electrical pass to final files,core_clk +0.324 (flow),0,+0.078 (flow),-,0 nets in pieces; 12 drivers over 300 fF and the partition-output slews left,-,top-4.rst
ci-7,0fa34f6,both,CI from a clean clone,-,-,-,-,-,every target passes,
release-2,bf50e77 from a clean clone (make signoff),both,both levels to sign-off and the project's checks,partition met; top +0.136,-,"top met, +0.045 (slack fails only on its stale pending row)",-,"top: the trunk opens of top-4, 23 Metal5 minimum-area DRC faults on them","partition SIGNOFF PASS (same route as link-route-15); top SIGNOFF FAIL",top-4.rst
top-5,680be2a from the floorplan (views of link-route-16; 8 threads),mvr_top,GDS,core_clk +0.161 (flow),0,+0.078 (flow),0; no trunk net demoted,0 router violations after the route (351 s) and the ECO; 0 nets in pieces,-,top-4.rst
top-6,"scratch copy of top-5 from its route stage, shift pad margin 0.15 and driver upsizing in the ECO (not kept)",mvr_top,stopped in the detailed route,-,-,+0.045 (estimate),-,-,"2,286 delay cells padded for no change at the worst endpoint",top-4.rst
signoff-top-5,"layout of top-5, 680be2a, with --record",mvr_top,whole sign-off,+0.161,-,-0.015 shift fast (3 endpoints),-,"routing, DRC and LVS pass; 0 open nets","SIGNOFF FAIL only on the stale rows of the items it closes; open: slack (shift hold), electrical (22 capacitance pins)",top-4.rst
checks-5,"link-route-16 and top-5, scripts of 680be2a and f645760",both,project scripts on the final layouts,-,-,-,-,-,"partition: clock check, gate-enable timing, scan pass; top: gate-enable timing, scan trace and shifts with routed delays, TopMetal2 spacing pass; clock check fails (P1 tap +0.373 ns, S3 0.812 ns, block 0.901 ns, 7 clock pins over 150 ps); flat timing fails in shift mode inside the partitions (-0.303 ns); idle ratio 19.65% against 18%",top-4.rst
signoff-top-5-confirm,"layout of top-5 with the pending list of ffd3440, --only routing, antenna, lvs, parasitics, levels, slack, electrical",mvr_top,partial sign-off,+0.161,-,-0.015 shift fast,-,"routing and LVS pass",SIGNOFF PARTIAL: routing antenna lvs parasitics levels pass; slack and electrical open,top-4.rst
ci-8,ffd3440,both,CI from a clean clone,-,-,-,-,-,every target passes; 20 min 9 s beside other runs,
strict-antenna-5,"top-5 final GDS, the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"10 gates marked; 2 over 220: u_link2 cfg_take input buffer 904.9 on Metal4, bank 0 SRAM input 239.5 on Metal2",13 min,top-4.rst
top-eco-probe-4,"top-4 ECO replayed in scratch, its database written after each step and extracted in sessions of its own",mvr_top,ECO (probe),-,-,-,-,"0 nets in pieces before the first ECO route, 22 after it; an extraction inside the session broke the next route (DRT-1010)",found the cause of the trunk opens,top-4.rst
ci-9,5486630,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 17 min 11 s,
top-finish-1,"8307fa2, the finishing ECO on top-5's ECO database (8 threads)",mvr_top,GDS,- (shift mode only in the session),0,"+0.073 shift fast (flow; was -0.015)",-,"0 router violations, 0 antenna nets; 102 drivers resized, 5 hold buffers, 26 diodes",-,top-5.rst
signoff-top-6,"layout of top-finish-1, 8307fa2, with --record",mvr_top,whole sign-off,+0.300,-,+0.060 func fast; +0.073 shift fast,-,"routing, DRC, LVS and antenna pass; worst capacitance 292.8 fF against 300",SIGNOFF PASS (30 checks),top-5.rst
ci-10,8307fa2,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 18 min 40 s,
release-3,8307fa2 from a clean clone (make signoff; 8 threads),both,both levels to GDS and the project's checks,partition +0.560 (sign-off); top +0.285 (sign-off),-,partition +0.031; top +0.074 (sign-off),"0 (top global route)","top route stage 3 markers (Metal4 shorts of scan_out[35]), 0 after the finishing ECO","partition 19,253 cells (views equal link-route-16's); top 26,814 cells",top-5.rst
signoff-link-release-3,"release-3's partition files, signoff run --release (clone at 8307fa2)",mvr_link,release sign-off,+0.560,-,+0.031,-,"routing, DRC, LVS and antenna pass",SIGNOFF PASS (30 checks; record 16 of 16),top-5.rst
signoff-top-release-3,"release-3's top files, signoff run --release (clone fast-forwarded to 7d64774, which adds only the record)",mvr_top,release sign-off,+0.285,-,+0.074 func and shift fast,-,"routing, DRC, LVS and antenna pass; worst load 274.2 fF against 300",SIGNOFF PASS (31 checks; record 20 of 20),top-5.rst
strict-antenna-release-3,"release-3's top GDS, the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"the same 106 marked shapes and ratios as strict-antenna-5; 2 gates over 220",11 min,top-5.rst
handoff-release-3,"release-3's files, make handoff HANDOFF_RUN=release-3 at d0f3efb (clean tree)",both,hand-off views and manifest,"read back +0.2855 (sign-off +0.2855)",-,"read back +0.0737 top, +0.0314 partition (equal to sign-off)",-,-,"25 of 25 read-backs pass, every slack within 1.2 ps of sign-off; the first attempt at 7d64774 failed the pin read-back on the integration notes' stale tables",top-5.rst
release-1.0,"the commit whose message begins 'Release 1.0' (flow, constraints, RTL and checks of 8307fa2)",both,release,partition +0.560; top +0.285,-,partition +0.031; top +0.074,-,"both levels SIGNOFF PASS with the release bars (release-3)","open in the project's checks: flat timing (shift), top clock check, idle ratio 19.66%, stricter antenna deck",top-5.rst
ci-11,d0f3efb,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 17 min 35 s,
link-route-redo,"8307fa2's scripts before commit, the partition's route stage alone on link-route-16's global route (8 threads)",mvr_link,detailed route,-,-,"+0.025 shift (flow)",-,0 router violations (638 s),"rerun after a make had deleted the stage's database; the partition's later stages kept link-route-16's files",top-5.rst
checks-6,"top-finish-1's layout, scan-sim, link-clock-check and top-clock-check",both,project checks,-,-,-,-,-,"scan-sim and the partition's clock check pass; the top's fails as on top-5 (S3 0.822 ns)",
ci-12,8ab719d,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 17 min 19 s,
link-cts-trials,"dbb4f8b's partition tree scripts before commit, five runs of make link-cts on one placement (6 threads)",mvr_link,clock tree,-,-,-,-,-,"delay runs replaced: 76 balancing cells, rx_clk span 0.46 ns (estimate); every tree buffer ahead of the gates downsized: 514 cells, span 0.55 ns; leaf buffers only: 42 of 43 to size 4, 259 cells, span 0.48 ns (taken)",top-7.rst
link-route-17,"dbb4f8b's scripts before commit, shift-mode lead of 0.8 ns",mvr_link,detailed route (stopped),-,-,-,-,"13553, 6207, 6235 and 4199 router violations after four iterations","378 hold delay cells, 1056 cells moved by up to 441 um (HPWL +12%); stopped, lead cut to 0.5 ns",top-7.rst
link-route-18,"dbb4f8b's scripts before commit (dev build), shift-mode lead of 0.5 ns",mvr_link,ECO antenna round 1 (machine lost),-,-,"-0.037 shift (flow estimate before the detailed route)",-,0 router violations after the route stage (2842 s),"76 hold delay cells, HPWL +6%; the machine was replaced during the ECO's first antenna round (55 nets, 69 diodes), so no final files",top-7.rst
top-trial-s14,"dbb4f8b's top tree scripts before the max_span limit, on release-3's partition views (4 threads)",mvr_top,detailed route and clock check,+0.821 (global route),-,+0.013 fast (global route),0,0 router violations,"clock check at slow: taps within +0.16 ns (P1 -0.001), S3 0.450 ns, block 0.567 ns, rx_clk pins 65 to 68 ps; 7 clock pins over 150 ps at typical (u_link3/core_clk 244 ps, u_link0 171, u_link2 153, four clock gates 152 to 155 ps on one buf_4 leaf of 570 um)",top-7.rst
power-probe-release-3,"release-3's final netlists and idle activity, a probe session",both,probe,-,-,-,-,-,"partition rx_clk tree 1.14 mW a partition ahead of the gates, 43 delaybuf cells 0.351 mW, always-on leaves 0.465 mW (estimate, slow corner)",top-7.rst
flat-whatif-release-3,"release-3's final files, flat timing in shift mode with the rx multiplexers' delay raised by derates",both,probe,-,-,"fast: 114 endpoints (-0.300) at D=0, 6 (-0.020) plus 4 at 0.3",-,-,"rx_clk leads core_clk at the partition pins by 0.29 to 0.45 ns fast and 0.20 to 0.51 ns slow",top-7.rst
latency-crpr-check,"release-3's partition alone, shift mode, fast",mvr_link,probe,-,-,-,-,-,"a 0 to 1.0 ns source latency on core_clk came back as 1.04 ns of clock reconvergence pessimism on a register's path to itself",top-7.rst
rc-calibration-release-3,"release-3's top database and slow extraction",mvr_top,probe,-,-,-,-,-,"trunk nets 1.27 ohm/um and 0.140 fF/um (114 nets); other clock nets of 400 um and more 0.90 ohm/um and 0.173 fF/um (117 nets)",top-7.rst
legs-release-3,"release-3's top database",mvr_top,probe,-,-,-,-,-,"P0 and P2 legs 678 and 660 um on Metal2 down a bank gap, P3 684 um on TopMetal1, P1 1467 um on Metal3 and Metal4",top-7.rst
s3-path-release-3,"release-3's top database and slow extraction",mvr_top,probe,-,-,-,-,-,"S3's latest sink behind clk_balance_S3_294: 0.54 ns in the delay cell at 0.44 ns of slew, its buffer moved away by the slew repair",top-7.rst
ci-13,dbb4f8b,both,CI from a clean clone with an empty HOME,-,-,-,-,-,"failed at the partition's early sign-off: sdc refuses a source latency on the rx_clk port (16 min 54 s); every earlier target passed",top-7.rst
sdc-probes,"link-final-s15's first global routes (at dbb4f8b's constraints), shift mode in probe sessions",mvr_link,probe,-,-,"one-sided lead -0.475 ns (total -22.97); range on scan_clk -0.641 ns (225 endpoints, total -87.9)",-,-,"a second shift-mode clock on rx_clk fails sign-off's sdc check (no period or uncertainty limit); the route stage's repair left scan_out[2] -0.037 ns after the global route",top-7.rst
link-final-s15,8b0e2cd (12 threads),mvr_link,GDS and views,"+0.262 core_clk after the ECO (flow)",0,"+0.013 shift fast after the detailed route; +0.048 func fast after the ECO (flow)",0,"0 router violations after the route (975 s) and after the ECO (2 antenna rounds, 30 diodes)","the route stage's hold rounds found +0.100 ns after the first repair, so none ran; clock tree as link-route-18 (259 balancing cells)",top-7.rst
signoff-link-13,link-final-s15's files at 16c4c8e,mvr_link,sign-off,+0.262,-,+0.043 func fast; +0.057 shift fast,-,"routing, DRC, LVS and antenna pass",SIGNOFF FAIL on record only: power 10.808 mW against the recorded 11.205 (the clock-tree power steps) and 432 excepted endpoints against 430,top-7.rst
signoff-link-14,link-final-s15's files at 16c4c8e,mvr_link,"sign-off with --record",+0.262,-,+0.043 func fast; +0.057 shift fast,-,"routing, DRC, LVS and antenna pass",SIGNOFF PASS (29 checks; record written); clock-pin slew 66 ps,top-7.rst
checks-8a,"16c4c8e, reset-sim, reset-sweep RESET_SWEEP=long and link-clock-check on link-final-s15",both,project checks,-,-,-,-,-,"all three pass; the partition's core_clk skew 0.283 ns, rx_clk 0.369 ns at slow",
route-probe-8,"top-8's route stage copied and stopped after eight detailed-route iterations (7 threads)",mvr_top,detailed route (probe),-,-,+0.054 shift fast (global routes),0,96 markers,"all between x 2162 and 2205 um and y 2152 and 2758 um, the top's scan ports side by side on TopMetal1 in one bank gap of row B (84 TopMetal1, 6 Metal4, 6 Metal5); the same counts as top-8 after each iteration",top-7.rst
top-8,"the flow of 8b0e2cd to 11_finish (make started at 16c4c8e), 12_close at 0ea16fe (8 threads)",mvr_top,GDS,"+0.200 core_clk after the closing ECO (flow); -0.046 after the ECO",0,"+0.068 func fast (closing ECO); +0.073 shift fast (finishing ECO)",0,"2 router markers after the route stage (4630 s), 0 after the ECO, the finishing ECO and the closing ECO","every tap within 0.10 ns of plan at the tree stage; 115 shift-mode hold cells; the closing ECO buffered both ends of a 1068 um clock leaf and touched 40 nets",top-7.rst
signoff-top-8,"top-8's files before the closing ECO",mvr_top,sign-off (stopped),-0.067,-,-,-,-,"stopped after slack and electrical: setup -0.067 ns at slow (1 endpoint, link 1 queue read pointer to pair 4 gate enable), 1 SRAM data input at 0.642 ns of slew against 0.595",top-7.rst
signoff-top-9,"top-8's files with the first closing ECO (26fa34e)",mvr_top,sign-off (stopped),+0.198 (flow),-,-,-,"LVS and IR pass","stopped after LVS and IR: setup, hold and electrical pass; clocks fail on 2 crossbar registers at 168 ps at typical",top-7.rst
strict-antenna-8,"top-8's final GDS (0ea16fe), the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"6 gates marked: 5 at 200.5 to 209.7, one over 220 (u_link3 input27, crop_y0[9], 656.8)",15 min; the same marks on the GDS before the clock-pin buffers,top-7.rst
signoff-top-10,top-8's files at 0ea16fe,mvr_top,sign-off,+0.200,-,+0.068 func and shift fast,-,"routing, DRC, LVS and antenna pass; IR 0.057%; clock-pin slew 94 ps","SIGNOFF FAIL on record only: power 50.717 mW against the recorded 52.262, excepted endpoints 698 against 714",top-7.rst
signoff-top-11,top-8's files at 0ea16fe,mvr_top,"sign-off with --record",+0.200,-,+0.068 func and shift fast,-,"routing, DRC, LVS and antenna pass",SIGNOFF PASS (30 checks; record written),top-7.rst
checks-8,"link-final-s15 and top-8 (0ea16fe): checks-8a (reset-sim, reset-sweep long, link-clock-check) and checks-8d (scan-sim, top-clock-check, gate-enable-timing, flat-timing, idle-power, tm2-spacing and its self-test)",both,project checks,"flat: func met at both corners",-,"flat shift: fast met; slow -0.312 ns on 41 endpoints",-,-,"pass but top-clock-check (u_link3/core_clk 210 ps and u_link0/core_clk 162 ps at typical; taps, regions and block pass) and flat-timing; idle ratio 17.79% (8.583 over 48.242 mW)",top-7.rst
ci-14,c558d7f,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 21 min 17 s,
ci-15,8b5fc46,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 21 min 47 s,
close-trial,"0ea16fe's closing ECO before commit, on a copy of top-8's 11_finish.odb in a scratch folder (4 threads)",mvr_top,closing ECO (trial),+0.200 (flow),-,+0.068 func fast (flow),-,0 router violations,"2 clock-pin groups buffered (estimates 155 and 191 ps), 40 nets touched, 0 antenna nets; the same figures as top-8's closing ECO that followed",top-7.rst
release-4,e474375 from a clean clone (make signoff; 6 threads),both,stopped in the partition's ECO stage,-,-,-,-,-,"stopped when the top's scan feed and partition legs changed (ff1d38d), so that a clean run would follow the new scripts",top-11.rst
probe-top-8,"top-8's final files, probe sessions with one corner loaded",mvr_top,probe,-,-,-,-,-,"scan_clk reaches the link multiplexers through wire3161 (buf_8), place9554 (buf_2), place9553 (buf_1, 2 mm) and place9551/place9552 (buf_2); shift mode: rx_clk pins 0.30 to 0.54 ns after core_clk at slow, -0.06 to +0.03 ns at fast; flat fast: core-to-link first stages +0.020 to +0.06 ns; legs of links 0, 2 and 3 on Metal2 in the bank gaps",top-11.rst
cts-probe-1,"ff1d38d's scan feed before commit, clock tree stage alone on a copy of top-8's placement (8 threads)",mvr_top,clock tree,-,-,-,-,-,"feed padded at slow met at slow (-0.022 to +0.035 ns) and came +0.065 to +0.111 ns at fast; with both corners weighed, -0.137 to -0.058 slow and +0.043 to +0.054 fast; with the drop estimated on TopMetal1, -0.098 to -0.036 slow and -0.090 to -0.070 fast",top-11.rst
pdn-probe,"rows above the core_clk pins before commit, top floorplan to grid stage (4 threads)",mvr_top,power grid,-,-,-,-,-,grid check failed (PSM-0069): 78 VDD shapes of the new rows unconnected; with TopMetal2 pairs starting with VDD 4 um apart at offset 60 the check passes,top-11.rst
cts-probe-2,"ff1d38d before commit, floorplan to clock tree on a copy of top-8's synthesis (8 threads)",mvr_top,clock tree,+0.056 (tree stage),-,+0.048 fast (tree stage),-,-,"each partition leg ends on a buffer 12 um from its pin (pins at 0.042 ns typical by estimate); taps P0 to P3 within +0.061 ns of plan; feed -0.055 to -0.001 ns slow, -0.047 to -0.008 ns fast (estimate); stages 2 to 7 of top-9",top-11.rst
top-9,ff1d38d (stages 2 to 7 from cts-probe-2),mvr_top,GDS,-0.139 (flow; _14848_/GATE after the closing ECO),-,+0.081 fast (flow),0 congested gcells after repair,"detailed route 458 s, 0 violations (top-8: 4,630 s)","feed on global routes +0.079 to +0.158 ns slow, +0.031 to +0.106 ns fast (composed functional figures read it 0.07 ns early); not signed off",top-11.rst
flat-top-9,"top-9's final files with link-final-s15, scripts/flat_timing.sh --modes shift",both,flat timing (shift),-,-,slow +0.027; fast -0.144 on 67 endpoints,-,-,"43 partition registers that take the crop settings (no hold check in the views), 23 core-to-link first stages of links 0 and 2, 1 more",top-11.rst
cts-probe-3,"6c9b8b4 before commit, clock tree stage alone on cts-probe-2's placement (4 threads)",mvr_top,clock tree,+0.056 (tree stage),-,+0.048 fast (tree stage),-,-,"feed padded on shift-mode arrivals measured in place: -0.060 to -0.034 ns slow, -0.035 to -0.002 ns fast (estimate); stage 7 of top-10 and the same as top-11's",top-11.rst
top-10,6c9b8b4 (stage 7 from cts-probe-3),mvr_top,stopped at global route,-,-,-,-,-,stopped when flat-top-9 showed the views' missing hold checks,top-11.rst
release-5,"ff1d38d from a clean clone (make signoff; 6 threads), fast-forwarded to 820f745 during the partition's ECO stage (the two differ only in flow/mvr_top/scan_feed.tcl and the specification)",both,"both levels to GDS, sign-off and the project's checks",partition +0.262; top +0.173 (sign-off),-,partition +0.043; top +0.081 (sign-off),0 (top global route),"partition and top routing, DRC and LVS pass; top detailed route 541 s","partition SIGNOFF PASS (29 checks, record 16 of 16, figures equal to link-final-s15's); top SIGNOFF FAIL (electrical: 3 u_config reset pins at 3.312 ns, 2 hold cells at 315.6 fF; record: wire length, excepted endpoints); checks: top-clock-check passes (taps +0.025 to +0.261 ns, block 0.654 ns, clock pins at most 113 ps at typical), flat timing fails shift fast (-0.128 ns, 57 endpoints, crop settings)",top-11.rst
ci-16,0e355ab,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 19 min 2 s,
strict-antenna-r5,"release-5's top GDS (820f745), the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"8 gates marked: 840.5 (inside u_link1 near 3,824, 951 um), 262.2 (bank row A near 425, 1,600 um), 227.8, 226.5 and four at 205.6 or under",15 min; top-8 had one gate over 220 (656.8),top-11.rst
top-11,0e355ab (partition views written again; top from its floorplan; 8 threads),mvr_top,GDS,-0.067 (flow),-,-0.431 fast (flow; u_config.word[18] behind a closing-ECO clock buffer),0 congested gcells after repair,"detailed route 691 s, 16 markers; 2 Metal5 shorts left after the closing ECO","shift hold repair at route 697 s, 215 delay cells (the crop paths that the views now show)",top-11.rst
flat-top-11,"top-11's final files with link-final-s15, scripts/flat_timing.sh (4 jobs)",both,flat timing,func slow -0.067,-,func fast -0.431; shift slow -0.824 (1 endpoint); shift fast -0.431 on 24 endpoints,-,-,"no crop-setting register short; u_config.word[18]/[19] behind the closing ECO's clock buffer, and 21 core-to-link first stages at fast up to -0.050 (rx_clk pins +0.055 to +0.070 ns after core_clk at fast on links 0 to 2)",top-11.rst
close-trial-2,"top-11's 11_finish.odb copied to a scratch folder, close.tcl with estimate_parasitics -placement ahead of read_spef (4 threads)",mvr_top,closing ECO (trial),-,-,-,-,-,stopped at the first repair with EST-0104 (inconsistent parasitics state); not kept,top-11.rst
signoff-top-12,top-11's files at 0e355ab,mvr_top,"sign-off, stopped after 24 checks (drc, gatesim, rtl, mutants and record not reached) so that top-12 could write its files",-0.067 (u_config.link[0] to word[14]),-,"-0.824 slow, -0.431 fast (u_config.word[18], behind the closing ECO's clock buffer)",-,"routing: 9 TopMetal1 spacing markers over bank 3 (x about 2,778 um); LVS passes","FAIL in antenna (cfg_data[59] at 896.3 on Metal5), electrical (21 pins over slew, worst _13536_/B 5.19 ns; 5 over capacitance, worst fanout14395/X 410.6 fF), slack, clocks (u_config.word[18]/CLK 442 ps at typical) and routing",top-11.rst
checks-9,"top-11 (0e355ab) with link-final-s15: reset-sim, reset-sweep long, link-clock-check, scan-sim, gate-enable-timing, tm2-spacing and its self-test; the top's clock check and flat timing in runs of their own (clock-top-11, flat-top-11)",both,project checks,-,-,see flat-top-11,-,-,"pass but scan-sim (chain 38: 42 and 70 bad bits in the shift simulations with delays, the u_config hold miss), top-clock-check (u_config.word[18]/CLK 442 ps at typical, block insertion 5.324 ns, skew 1.435 ns; 16 taps pass, +0.032 to +0.249 ns) and flat-timing; idle-power stopped when top-12 rewrote the final files, not counted",top-11.rst
top-12,d04abbe (partition views of 0e355ab; top from its floorplan; 8 threads),mvr_top,GDS,+0.289 (flow),-,+0.080 fast (flow),0 congested gcells after repair,"detailed route 419 s, 0 violations; 0 after the ECO, the finishing and the closing ECO","shift hold repair at route 73 s; feed by the tree stage's estimate -0.183 to -0.102 ns slow, -0.072 to -0.046 ns fast; on the extracted wires rx_clk less core_clk -0.253 to -0.093 ns slow, -0.080 to -0.005 ns fast",top-11.rst
flat-top-12,"top-12's final files with link-final-s15, scripts/flat_timing.sh (4 jobs)",both,flat timing,met,-,met in both modes at both corners,-,-,"FLAT PASS: no negative slack in any session (func and shift, slow and fast)",top-11.rst
clock-top-12,"top-12's final files, make top-clock-check",mvr_top,clock check,-,-,-,-,-,"FAIL: tap P1 +0.305 ns against 0.3 (the other 15 +0.108 to +0.237), one clock pin over at typical (_14839_/CLK 153 ps); block skew 0.627 ns, insertion 3.942 to 4.569 ns, rx_clk pins 58 to 60 ps at slow",top-11.rst
strict-antenna-12,"top-12's top GDS (d04abbe), the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"7 gates marked: one over 220, at 879.2 inside u_link1 near its north edge (about 3,824, 951 um, the gate that release-5 showed at 840.5); the other six at 200.5 to 208.6",13 min,top-11.rst
ci-17,15a4db6,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 19 min 42 s,
signoff-top-13,top-12's files at d04abbe,mvr_top,sign-off,+0.289,-,+0.039,-,"routing, DRC, LVS, antenna, IR drop and clocks pass","SIGNOFF FAIL (29 passed): electrical, two sg13g2_buf_1 fanout buffers over the 300 fF limit at slow (fanout14084/X 356.1 fF, nine loads over 1.4 mm; fanout14088/X 310.5 fF); record, excepted endpoints 694 against 698 (power 50.869 mW)",top-11.rst
checks-10,"top-12 (d04abbe) with link-final-s15: idle-power, then scan-sim and gate-enable-timing",both,project checks,-,-,-,-,-,"idle-power passes: 17.93% (8.674 mW idle over 48.370 mW at full load, slow corner); scan-sim and gate-enable-timing had not finished at this stop",top-11.rst
ci-18,843da2c,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 17 min 38 s,
trunk-probe-1,"top-12's final.odb (d04abbe), trunk arrivals at slow with the flow's extraction and with the clock tree stage's estimate, each in a session of its own",mvr_top,probe,-,-,-,-,-,"taps 0.113 to 0.280 ns later extracted than estimated; 0.124 ns of it before the root buffer (port net routed 1.7 mm via the gap west of bank pair 2, 0.94 mm half perimeter); legs add 0.03 to 0.14 ns (P1's global route 0.88 mm of Metal5 through the gap east of pair 4)",top-13.rst
trunk-grt-probe,"top-12's 7_cts.odb global-routed again in five variants (3 threads each), guides of the port net and the four legs",mvr_top,probe,-,-,-,-,-,"detours stay with the rule taken off, TopMetal1 unadjusted or the nets made signal nets; routed with every other net left out, all five run straight on TopMetal1",top-13.rst
trunk-grt-est,"top-12's 8_grt.odb, estimate_parasitics -global_routing",mvr_top,probe,-,-,-,-,-,"taps 0.132 to 0.326 ns early against the extraction, further off than the placement estimate; not used",top-13.rst
close-trial-3,"7b0be2d's close.tcl before commit on a copy of top-12's 11_finish.odb (4 threads)",mvr_top,closing ECO (trial),+0.262 (flow),-,+0.081 fast (flow),-,0 violations,"11 nets held out of design repair for diode fanout, no fanout buffer; largest loads 285.8 fF (hold delay cell) and 254 fF (buf_1), none over a limit",top-13.rst
top-13,"f80b9b5's tap offset and 7b0be2d's closing ECO before commit, from the clock tree stage in main's build folder (link-final-s15's partition; 8 threads); its closing ECO stopped on sta::find_liberty_port and ran again (top-13b) with the committed procedure",mvr_top,GDS,+0.228 (flow),-,+0.080 fast (flow),0 congested gcells after repair,"detailed route 336 s, 0 violations; 0 after the ECO, the finishing and the closing ECO","taps by the estimate -0.080 to +0.040 ns from their targets (plan less 0.18 ns); closing ECO held 12 nets, upsized 3 drivers, checked 4 new drivers",top-13.rst
clock-top-13,"top-13's final files, make top-clock-check",mvr_top,clock check,-,-,-,-,-,"FAIL: every tap within -0.141 to +0.064 ns of plan (pass); one clock-gate clock pin at 192 ps at typical (_14839_/CLK, 717 um from its leaf driver); block skew 0.643 ns, insertion 3.685 to 4.328 ns",top-13.rst
flat-top-13,"top-13's final files with link-final-s15, scripts/flat_timing.sh (3 jobs)",both,flat timing,met,-,met in both modes at both corners,-,-,"FLAT PASS: no negative slack in any session (func core_clk setup +0.228 ns at slow)",top-13.rst
strict-antenna-13,"top-13's top GDS, the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"no gate over 220; the largest 217.9 at about 2,966, 1,598 um; top-12's gate at 879.2 no longer shows",13 min,top-13.rst
signoff-top-14,"top-13's files (f80b9b5 without the clock-gate step), --record",mvr_top,sign-off,+0.228,-,+0.072,-,"routing, DRC, LVS, antenna, IR drop and clocks pass","SIGNOFF PASS (30 passed; record not applicable with --record): electrical passes; power 50.840 mW, excepted endpoints 694, figures recorded in runs/signoff.csv",top-13.rst
close-trial-4,"the closing ECO with a clock-gate pin step (not kept) on a copy of top-13's 11_finish.odb (3 threads)",mvr_top,closing ECO (trial),+0.229 (flow),-,+0.015 fast (flow),-,0 violations,"4 gate pins in 3 groups buffered; a scan path into u_config.staged_crop[1][14] lost 0.065 ns of hold to the new clock buffer, judged by wire-load models in the stage's hold repair; not kept",top-13.rst
cts-probe-4,"f80b9b5's clock tree stage on top-13's 6_place.odb in a scratch folder (4 threads)",mvr_top,clock tree,-,-,-,-,-,"7 clock-gate pins over the limit by the estimate (0.157 to 0.235 ns) get a buffer each ahead of balancing; 346 balancing cells; taps -0.080 to +0.040 ns from their targets",top-13.rst
checks-11,"top-13's files (link-final-s15's partition): scan-sim, gate-enable-timing, idle-power, tm2-spacing",both,project checks,-,-,-,-,-,"all pass: scan shift simulation, gate-enable timing at both corners, idle ratio 17.93% (8.665 mW idle over 48.341 mW at full load, slow corner), no TopMetal2 line over 5 um wide",top-13.rst
top-14,"f80b9b5 from the clock tree stage in a second build folder, then moved to main's (link-final-s15's partition; 8 threads, beside release-6)",mvr_top,GDS,+0.167 (flow),-,+0.080 fast (flow),0 congested gcells after repair,"detailed route 1,523 s (beside release-6), 27 violations left; 0 after the ECO, the finishing and the closing ECO","7 clock-gate pins buffered at the tree stage, as cts-probe-4; the finishing ECO found three shift-mode hold delay cells at the spine's foot at 274.4 to 374.9 fF with no larger size",top-13.rst
clock-top-14,"top-14's final files, make top-clock-check",mvr_top,clock check,-,-,-,-,-,"CLOCK CHECK PASS: every tap within -0.139 to +0.046 ns of plan, clock pins at most 106 ps at typical, block skew 0.624 ns (insertion 3.686 to 4.310 ns), regions 0.123 to 0.436 ns, pix_clk skew 0.467 ns, rx_clk_0 0.369 ns",top-13.rst
flat-top-14,"top-14's final files with link-final-s15, scripts/flat_timing.sh (3 jobs)",both,flat timing,met,-,met in both modes at both corners,-,-,"FLAT PASS: func setup +0.167 ns at slow, hold +0.057 ns at fast; shift hold +0.014 ns at fast",top-13.rst
strict-antenna-14,"top-14's top GDS, the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"one gate over 220, at 232.7 (Metal2, about 437, 1,616 um, in bank row A's pair 0); the next 209.1",13 min,top-13.rst
signoff-top-15,top-14's files (f80b9b5),mvr_top,sign-off (stopped),-,-,-,-,"routing, LVS, antenna, IR drop, slack and clocks pass","stopped after 23 checks once the electrical miss was read: hold13826/X (sg13g2_dlygate4sd3_1, a shift-mode hold cell at the spine's foot driving u_link2's scan_in[6] across bank row A) 322 fF against 300 fF; DRC, mutants and gatesim not reached",top-13.rst
checks-12,"top-14's files: scan-sim, gate-enable-timing, idle-power (stopped)",both,project checks,-,-,-,-,-,"scan-sim and gate-enable-timing pass; idle-power stopped with the sign-off when the closing ECO changed",top-13.rst
drive-trial-1,"953a1c4's buffer_overloaded_drivers before commit on top-14's 11_finish.odb with its extraction (2 threads, nothing written)",mvr_top,closing ECO (trial),-,-,-,-,-,"the three delay cells (374.9, 322.0 and 274.4 fF) each get an sg13g2_buf_8 beside them that takes their one load",top-13.rst
top-15,"953a1c4's closing ECO on top-14's 11_finish.odb in main's build folder (8 threads)",mvr_top,GDS,+0.167 (flow),-,+0.076 fast (flow),-,"0 violations after the closing ECO","the closing ECO held 13 nets, gave two shift-mode hold delay cells (hold13826 at 322.0 fF, hold13828 at 274.4 fF) an sg13g2_buf_8 each, checked 6 new drivers; 26,633 cells",top-13.rst
clock-top-15,"top-15's final files, make top-clock-check",mvr_top,clock check,-,-,-,-,-,"CLOCK CHECK PASS: every tap within -0.139 to +0.045 ns of plan, clock pins at most 106 ps at typical, block skew 0.623 ns (insertion 3.686 to 4.309 ns), regions 0.123 to 0.436 ns, pix_clk 1.449 to 1.916 ns (skew 0.467 ns), rx_clk 1.734 to 2.126 ns (skew 0.369 ns)",top-13.rst
flat-top-15,"top-15's final files with link-final-s15, scripts/flat_timing.sh (3 jobs)",both,flat timing,met,-,met in both modes at both corners,-,-,"FLAT PASS: func setup +0.167 ns at slow, hold +0.057 ns at fast; shift hold +0.014 ns at fast",top-13.rst
strict-antenna-15,"top-15's top GDS, the kit antenna deck with diodes not counted (copy made at run time, not committed)",mvr_top,stricter antenna deck,-,-,-,-,"one gate over 220, at 232.7 (Metal2), the A_CLK input of bank 0's SRAM on the clock net clk_slew_1_0_net11657 (no diode); the next 209.1",13 min,top-13.rst
signoff-top-16,"top-15's files (953a1c4), --record",mvr_top,sign-off,+0.167,-,+0.014 (shift at fast),-,"routing, DRC, LVS, antenna, IR drop (0.059%) and clocks (106 ps) pass","SIGNOFF PASS (30 passed; record not applicable with --record): electrical passes (largest load 254.9 fF); power 50.858 mW; figures recorded in runs/signoff.csv",top-13.rst
checks-13,"top-15's files (link-final-s15's partition): scan-sim, gate-enable-timing, idle-power, tm2-spacing",both,project checks,-,-,-,-,-,"all pass: scan shift simulation, gate-enable timing at both corners, idle ratio 17.94% (8.677 mW idle over 48.359 mW at full load, slow corner), no TopMetal2 line over 5 um wide",top-13.rst
release-6,"f80b9b5 from a clean clone (make signoff; 6 threads), fast-forwarded to 6ec30c6 during the partition's route stage and to 953a1c4 ahead of the top's closing ECO (the commits between change only run records and flow/common/close.tcl)",both,"both levels to GDS, sign-off and the project's checks",partition +0.262; top +0.201 (sign-off),-,partition +0.043; top +0.013 shift at fast (sign-off),0 (top global route),"partition detailed route 1,361 s, 0 violations; top 1,921 s, 27 left, 0 after the ECO","both levels SIGNOFF PASS (partition 29, top 30 checks; top record 20 of 20 against top-13's figures); partition 10.808 mW, top 50.865 mW, 26,632 top cells; project checks: see the next rows",top-13.rst
ci-19,0a5cb71,both,CI from a clean clone with an empty HOME,-,-,-,-,-,every target passes; 21 min 6 s,
release-6-checks,"release-6's files, make signoff's own list of project checks",both,project checks,-,-,-,-,-,"every check passes: reset-sim, reset-sweep (long), scan-sim, link-clock-check, top-clock-check, gate-enable-timing, flat-timing, idle-power (17.95%: 8.683 mW idle over 48.366 mW at full load), tm2-spacing and its self-test; make signoff ended with no failure",top-13.rst
