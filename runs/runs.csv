run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,record
lane-place-1,8c3cca8,smj_lane,global route,73.2,0,-3.6,0,,1588,9350,lane_place_1.rst
engine-place-1,9c5fcc8,smj_engine,global route,-9.9,-14.6,10.7,0,,6776,45659,engine_place_1.rst
lane-route-1,b7eee37,smj_lane,sign-off,91.0,0,8.0,0,27,2145,13043,lane_route_1.rst
lane-route-2,5859129,smj_lane,sign-off,88.6,0,8.8,0,0,2075,12577,lane_route_2.rst
lane-full-3,d03028c,smj_lane,sign-off,88.6,0,8.8,0,0,2075,12577,lane_full_3.rst
engine-full-1,398cd37,smj_engine,sign-off,114.4,0,2.2,0,47014,7781,56154,engine_full_1.rst
lane-full-4,0922606,smj_lane,sign-off,86.9,0,7.9,0,1,2106,12794,lane_full_4.rst
lane-full-5,0cd9a5c,smj_lane,sign-off,95.2,0,9.0,0,0,2105,12708,lane_full_5.rst
lane-full-6,0cd9a5c,smj_lane,sign-off,95.2,0,9.0,0,0,2105,12708,lane_full_6.rst
lane-full-7,3220d5c,smj_lane,sign-off,95.4,0,9.0,0,0,2105,12708,lane_full_7.rst
engine-full-2,2ea489d,smj_engine,sign-off,71.0,0,5.6,0,0,8608,65912,engine_full_2.rst
engine-full-3,d18d98c,smj_engine,sign-off,71.0,0,5.6,0,0,8608,65912,engine_full_3.rst
engine-full-4,4dd8bb1,smj_engine,sign-off,29.8,0,7.4,0,0,7941,59299,engine_full_4.rst
engine-hold-1,322105c,smj_engine,sign-off slack,81.0,0,7.7,0,,7711,55029,engine_hold_share.rst
flow-cleanup-1,6bc2c8f,smj_lane,"final, unchanged",92.3,0,10.1,0,,,12708,flow_cleanup.rst
flow-cleanup-1,6bc2c8f,smj_engine,"final, unchanged",36.4,0,15.0,0,,,59299,flow_cleanup.rst
lane-route-3,3e3afc3,smj_lane,final,93.9,0,10.1,0,,,13019,a0_closure_1.rst
engine-route-1,3e3afc3,smj_engine,final,39.9,0,15.0,0,,7723,55745,a0_closure_1.rst
lane-full-8,b73d76f,smj_lane,sign-off,97.9,0,8.9,0,0,2124,13019,signoff_clean_1.rst
engine-full-5,b73d76f,smj_engine,sign-off,53.1,0,7.2,0,0,7723,55745,signoff_clean_1.rst
lane-b0-1,b73d76f,smj_lane,"B0 sign-off, open",97.9,0,3.9,0,0,2124,13019,lane_b0_1.rst
engine-b0-1,b73d76f,smj_engine,"B0 sign-off, open",53.1,0,2.2,0,0,7723,55745,engine_b0_1.rst
lane-release-1,e4d9a95,smj_lane,release,97.9,0,8.9,0,0,2124,13019,release_1.rst
engine-release-1,e4d9a95,smj_engine,release,53.1,0,7.2,0,0,7723,55745,release_1.rst
lane-b0-release-1,e4d9a95,smj_lane,"B0 release, failed",97.9,0,3.9,0,0,2124,13019,release_1.rst
engine-b0-release-1,e4d9a95,smj_engine,"B0 release, failed",53.1,0,2.2,0,0,7723,55745,release_1.rst
engine-extract-1,4fc8df0,smj_engine,"final, routed results unchanged",39.9,0,15.0,0,,7723,55745,release_1_1.rst
engine-area-1,4709d30,smj_engine,"global route, worktree trial",,,,0,,,,engine_area_1.rst
engine-area-3,4709d30,smj_engine,"final, worktree trial",102.6,0,13.9,0,,,50223,engine_area_1.rst
engine-area-6,4709d30,smj_engine,"final, worktree trial",75.8,0,14.8,0,,7621,48242,engine_area_1.rst
engine-area-6,4709d30,smj_engine,"sign-off slack and electrical only",77.9,0,8.5,0,,7621,48242,engine_area_1.rst
engine-area-7,4709d30,smj_engine,"final, worktree trial, taken back",85.0,0,14.0,0,,,48854,engine_area_1.rst
engine-area-8,044d4ee,smj_engine,"final, engine-area-6 byte for byte",75.8,0,14.8,0,,7621,48242,engine_area_1.rst
engine-default-1,044d4ee,smj_engine,"final, routed results unchanged",39.9,0,15.0,0,,7723,55745,engine_area_1.rst
engine-area-b0-2,af07f23,smj_engine,"B0 ECO on the sign-off's parasitics, 2 pins open",76.8,0,2.7,0,,7621,48242,engine_area_b0_1.rst
area-b0-eco-1,af07f23,smj_engine,"B0 sign-off, frozen electrical slack goals only, failed",77.9,0,3.4,0,,7621,48242,engine_area_b0_1.rst
extract-probe-1,84d6bd6,smj_engine,"extraction of engine-area-8 in the router and in OpenROAD, result_wire1110 37.0 against 18.6 fF",,,,,,,,engine_area_2.rst
engine-area-9,9a41e31,smj_engine,"final, landings 24 um further west, OpenROAD extraction",29.5,0,7.5,0,,7756,50800,engine_area_2.rst
area9-a0-1,9a41e31,smj_engine,"sign-off slack and electrical only, worst slew 107.2 ps",29.5,0,6.9,0,,7756,50800,engine_area_2.rst
engine-area-b0-3,9a41e31,smj_engine,"B0 ECO on engine-area-9, 0 cells changed",29.5,0,,0,,7756,50800,engine_area_2.rst
area9-b0-1,9a41e31,smj_engine,"B0 sign-off slack and electrical only, worst slew 107.2 ps",29.5,0,1.9,0,,7756,50800,engine_area_2.rst
signoff-clean-2,9a41e31,both,"make signoff from a clean checkout, flat timing failed",29.5,0,6.9,0,0,7756,50800,fabric_hold_1.rst
engine-lead-1,a91eb85,smj_engine,"final, fabric lead in every hold repair, hold buffers 8.27%",30.2,0,12.5,0,,,53693,fabric_hold_1.rst
engine-lead-2,a91eb85,smj_engine,"final, fabric lead in delay cells and last repair, flat hold +9.3 ps",30.2,0,14.2,0,,7892,52262,fabric_hold_1.rst
engine-lead2-b0-1,a91eb85,smj_engine,"B0 ECO on engine-lead-2, 4 moved wires left open",30.2,0,,0,,,52262,fabric_hold_1.rst
engine-lead2-b0-2,314a5f2,smj_engine,"B0 ECO on engine-lead-2, 5 moved wires laid again, 0 pins over",30.2,0,,0,,,52262,fabric_hold_1.rst
signoff-clean-4,314a5f2,both,"make signoff from a clean checkout, release 2.0 layouts, A0 PASS at both levels",29.9,0,14.3,0,0,7892,52262,signoff_clean_4.rst
ci-8,83a0dd8,both,"CI on a clean clone, 16 min 37 s",,,,,,,,ci.rst
ci-9,214f25c,both,"CI on a clean clone, 18 min 45 s",,,,,,,,ci.rst
handoff-4,214f25c,both,"make handoff on the layouts of signoff-clean-4, 43 files",30.3,0,14.3,,,,,handoff_4.rst
lane-release-2,214f25c,smj_lane,"signoff run --release, SIGNOFF PASS, 29 checks",97.9,0,8.9,0,0,2124,13019,release_2.rst
engine-release-2,214f25c,smj_engine,"signoff run --release, SIGNOFF PASS, 30 checks",29.9,0,14.3,0,0,7892,52262,release_2.rst
signoff-clean-5,91909c9,smj_lane,"make signoff, SIGNOFF PASS",97.9,0,8.9,0,0,2124,13019,signoff_clean_5.rst
signoff-clean-5,91909c9,smj_engine,"make signoff, SIGNOFF PASS, B0 open on tool rows",29.9,0,14.3,0,0,7892,52262,signoff_clean_5.rst
lane-grade-1,91909c9,smj_lane_1ghz,"final, first budgets",45.2,0,10.1,0,,,14292,grade_1.rst
lane-grade-2,91909c9,smj_lane_1ghz,"detailed route, stopped at fill",37.5,0,22.2,0,,,14283,grade_1.rst
lane-grade-3,ffc04b3,smj_lane_1ghz,"signoff run --record, SIGNOFF PASS, 28 checks",24.3,0,8.6,0,0,2256,14566,grade_1.rst
engine-grade-1,91909c9,smj_engine_1ghz,final,-1.1,-1.1,14.1,0,,,54995,grade_1.rst
engine-grade-2,91909c9,smj_engine_1ghz,"repaired global route, stopped",-310.2,-17354.6,33.4,0,,,52387,grade_1.rst
engine-grade-3,91909c9,smj_engine_1ghz,final,25.3,0,12.2,0,,,54804,grade_1.rst
engine-grade-4,ffc04b3,smj_engine_1ghz,"global route, detailed placement failed",,,,,,,,grade_1.rst
engine-grade-5,f52975c,smj_engine_1ghz,"detailed route, transition step stopped",-53.7,-53.7,31.6,0,,,,grade_1.rst
engine-grade-6,27259fe,smj_engine_1ghz,final,37.1,0,7.4,0,,,57418,grade_1.rst
engine-grade-7,8abe96b,smj_engine_1ghz,closing stage,50.0,0,14.0,0,0,8019,57832,grade_1.rst
engine-grade-8,5126317,smj_engine_1ghz,"final, closing stage failed",35.6,0,4.7,0,,7667,51007,grade_1.rst
signoff-grade-1,d6c51cc,smj_lane_1ghz,"make signoff-1ghz --record, SIGNOFF PASS",24.3,0,8.6,0,0,2256,14566,signoff_grade_1.rst
signoff-grade-1,d6c51cc,smj_engine_1ghz,"make signoff-1ghz --record, SIGNOFF PASS, own check hold buffers failed",52.9,0,14.0,0,0,8019,57832,signoff_grade_1.rst
lane-release-3,5126317,smj_lane_1ghz,"signoff run --release, SIGNOFF PASS, 29 checks",24.3,0,8.6,0,0,2256,14566,release_3.rst
ci-10,6c2df80,both,"CI on a clean clone, 23 min 50 s beside two top sign-offs",,,,,,,,ci.rst
handoff-grade-1,d6c51cc,both,"make handoff-1ghz, 23 files, 1,025 s",,,,,,,,release_3.rst
engine-release-3,2c1418c,smj_engine_1ghz,"signoff run --release, SIGNOFF PASS, 30 checks",52.9,0,14.0,0,0,8019,57832,release_3.rst
lane-grade-4,04748ef,smj_lane_1ghz,"final, trial budgets (flow uncommitted)",0.5,0,10.1,0,,2282,14754,grade_2.rst
lane-grade-5,04748ef,smj_lane_1ghz,"final, trial budgets (flow uncommitted)",35.0,0,10.1,0,,2259,14442,grade_2.rst
lane-grade-6,04748ef,smj_lane_1ghz,"final, budgets from engine-grade-12 (flow uncommitted)",49.6,0,10.1,0,,2233,14267,grade_2.rst
lane-grade-7,e40e2c8,smj_lane_1ghz,final,38.3,0,10.1,0,,2246,14602,grade_2.rst
lane-grade-8,e40e2c8,smj_lane_1ghz,"final, wider budgets, taken back",10.9,0,10.1,0,,2257,14629,grade_2.rst
engine-grade-9,04748ef,smj_engine_1ghz,"placement, stopped (flow uncommitted)",-261.4,-18295.9,12.0,,,7250,45639,grade_2.rst
engine-grade-10,04748ef,smj_engine_1ghz,"closing stage failed (flow uncommitted)",64.1,0,4.0,0,,7526,48504,grade_2.rst
engine-grade-11,04748ef,smj_engine_1ghz,"final (flow uncommitted)",-100.4,-389.4,18.6,0,,,49429,grade_2.rst
engine-grade-12,04748ef,smj_engine_1ghz,"closing stage (flow uncommitted)",45.9,0,3.5,0,,7294,47688,grade_2.rst
engine-grade-14,04748ef,smj_engine_1ghz,"closing stage failed (flow uncommitted)",67.8,0,4.7,0,,,48539,grade_2.rst
engine-grade-17,04748ef,smj_engine_1ghz,"closing stage (flow uncommitted)",44.4,0,2.4,0,,7431,48327,grade_2.rst
engine-grade-18,91a3ff0,smj_engine_1ghz,closing stage,55.0,0,3.8,0,,7467,48977,grade_2.rst
signoff-grade-2,91a3ff0,smj_lane_1ghz,"make signoff-1ghz --record from a clean checkout, SIGNOFF PASS, 28 checks",40.3,0,4.5,0,0,2246,14602,signoff_grade_2.rst
signoff-grade-2,91a3ff0,smj_engine_1ghz,"make signoff-1ghz --record from a clean checkout, SIGNOFF PASS, 29 checks, own checks pass",55.2,0,3.9,0,0,7467,48977,signoff_grade_2.rst
ci-11,91a3ff0,both,"CI on a clean clone, 25 min 2 s beside a clean sign-off and a rebuild",,,,,,,,ci.rst
rebuild-release-2,91a3ff0,both,"make lane-b0 engine-b0, four final DEFs as signoff-clean-5's",,,,,,,,release_3_1.rst
handoff-grade-2,f92f829,both,"make handoff-1ghz, 23 files, 16 min 29 s",,,,,,,,release_3_1.rst
lane-release-4,f92f829,smj_lane_1ghz,"signoff run --release, SIGNOFF PASS, 29 checks",40.3,0,4.5,0,0,2246,14602,release_3_1.rst
engine-release-4,f92f829,smj_engine_1ghz,"signoff run --release, SIGNOFF PASS, 30 checks",55.2,0,3.9,0,0,7467,48977,release_3_1.rst
ci-12,08ed5c2,both,"CI on a clean clone, 23 min 40 s",,,,,,,,ci.rst
mend-1,ea91289,smj_engine,"mended RTL, A0 and B0 and the grade to GDS with own checks (trial), top A0 figures; the grade's lane over the hold buffer limit",12.3,0,14.0,0,,,,mend_1.rst
mend-2,7f81eab,smj_lane,"both lanes with the chains stitched again after the tree (trial)",67.0,0,10.1,0,,2037.6,,mend_1.rst
mend-3,970b835,smj_engine,"A0, B0 and the grade (trial), top A0 figures; top clock slew 84.5 ps, B0 ECO left one clock net, grade lane budgets missed",74.0,0,13.5,0,,,,mend_1.rst
mend-4,25ab1ee,smj_engine,"A0, B0 and the grade (trial), top A0 figures; grade closing stage clean after its fourth round with six allowed (232671e); lane outline one row over",28.1,0,13.5,0,,7755.0,51568,mend_1.rst
mend-5,77c7d63,smj_engine,"A0, B0 and the grade on the frozen lane outline (trial), top A0 figures; every own check passes",61.8,0,14.4,0,,7815.5,50614,mend_1.rst
ci-13,d964882,both,"CI on a clean clone, stopped after ci-function (15 bench runs over 12) and ci-early (top 626.400 um wide) failed",,,,,,,,ci.rst
ci-14,d23b42b,both,"CI on a clean clone, 23 min 20 s",,,,,,,,ci.rst
signoff-clean-6,1bc2ebf,smj_lane,"make signoff --record from a clean checkout, SIGNOFF PASS, 28 checks",70.4,0,9.0,0,0,2048.1,11614,signoff_clean_6.rst
signoff-clean-6,1bc2ebf,smj_engine,"make signoff --record from a clean checkout, SIGNOFF PASS, 29 checks, own checks pass",61.6,0,14.4,0,0,7815.5,50614,signoff_clean_6.rst
signoff-clean-6,1bc2ebf,smj_lane_b0,"SIGNOFF OPEN on frozen and goals (tool rows)",70.4,0,4.0,0,0,2048.1,11614,signoff_clean_6.rst
signoff-clean-6,1bc2ebf,smj_engine_b0,"SIGNOFF OPEN on levels (tool row), 29 checks passed; own checks and equivalence pass",61.6,0,9.4,0,0,7815.7,50614,signoff_clean_6.rst
signoff-grade-3,1bc2ebf,smj_lane_1ghz,"make signoff-1ghz --record from a clean checkout, SIGNOFF PASS, 28 checks",32.0,0,4.9,0,0,2150.1,12449,signoff_clean_6.rst
signoff-grade-3,1bc2ebf,smj_engine_1ghz,"make signoff-1ghz --record from a clean checkout, SIGNOFF PASS, 29 checks, own checks pass",71.2,0,4.7,0,0,7364.8,48434,signoff_clean_6.rst
