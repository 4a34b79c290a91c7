run,record,num_cand,scan_chains,stage_reached,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,instances
num_cand_3,num_cand_trials.rst,3,20,detailed placement,16.2,0.0,-5.1,0.0991,not routed,22156,52242
num_cand_4,num_cand_trials.rst,4,20,detailed placement,-0.7,-0.7,-6.4,0.0988,not routed,23128,59109
equivalence_first,equivalence_setup.rst,3,18,scan stitch,,,,,,,
first_placement,first_placement.rst,3,18,detailed placement,15.4,0.0,-5.3,0.0991,not routed,22232,52874
power_grid_stacks,power_grid_stacks.rst,,,power grid,,,,,,,
abstract_reserved_tracks,abstract_reserved_tracks.rst,3,18,detailed placement (abstract),,,,,,,
ci_placement,first_placement.rst,3,18,detailed placement,18.6,0.0,-6.4,0.0993,not routed,22207,52450
mutants_nc3,mutants.rst,3,18,rtl,,,,,,,
cts_first,clock_tree_first.rst,3,18,clock tree,-141.5,-127251,11.3,,not routed,,53728
cts_timed_taps,clock_tree_first.rst,3,18,clock tree,25.4,0.0,10.8,,not routed,,
route_first,first_route.rst,3,18,detailed route,23.1,0.0,16.8,0,5130,,
route_stack_pads,first_route.rst,3,18,detailed route,23.1,0.0,16.8,0,0,,
hold_ss_only,hold_fast_corner.rst,3,18,final,28.6,0.0,-1.8,0,0,,
hold_two_corners_20,hold_fast_corner.rst,3,18,final,31.2,0.0,6.9,0,0,,
hold_two_corners_10,hold_fast_corner.rst,3,18,final,31.1,0.0,-0.8,0,0,,
hold_extracted,hold_fast_corner.rst,3,18,final,31.1,0.0,12.7,0,0,22474,55136
routed_signoff,routed_signoff.rst,3,18,final (GDS),37.9,0.0,13.0,0,0,22488,55245
routed_decks,routed_signoff.rst,3,18,final (GDS),37.9,0.0,13.0,0,296,22488,55245
signoff_full,signoff_full.rst,3,18,final (GDS),37.9,0.0,13.0,0,296,22312,55245
reset_crossing,reset_crossing.rst,3,18,final (GDS),28.5,0.0,13.1,0,,,
signoff_frozen_first,signoff_frozen.rst,3,18,final (GDS),39.5,0.0,12.9,0,0,,
clock_stacks_centre,clock_via_stacks.rst,3,18,final,28.4,0.0,13.1,0,,,
clock_stacks_ignore_latency,clock_via_stacks.rst,3,18,final,-71.4,,12.6,0,,,
clock_stacks_clearance,clock_via_stacks.rst,3,18,final,24.6,0.0,13.9,0,,,
clock_stacks_eco,clock_via_stacks.rst,3,18,final (GDS),24.6,0.0,13.9,0,,,
signoff_frozen,signoff_frozen.rst,3,18,final (GDS),32.7,0.0,13.7,0,0,22467,54893
release_1_0,release_1_0.rst,3,18,final (GDS),32.7,0.0,13.7,0,0,22467,54893
release_1_1,release_1_1.rst,3,18,final (GDS) by ECO,20.1,0.0,8.5,0,0,22531,55318
timing_baseline_1g2,timing_baseline_1g2.rst,3,18,final of release 1.1 timed at 0.833 ns,-151.7,-49683.5,,,,22531,55318
grade_place_lvt,release_2_0.rst,3,18,detailed placement (LVT only),-47.5,-2048.6,,,not routed,,
grade_route_first,release_2_0.rst,3,18,final,-63.7,-63.7,12.5,,0,,
grade_route_reset_bound,release_2_0.rst,3,18,final,35.8,0.0,11.8,,0,24024,61306
grade_skew_bound_20,release_2_0.rst,3,18,final,7.2,0.0,12.1,,0,,
release_2_0_first_build,release_2_0.rst,3,18,final (GDS),35.8,0.0,11.8,,0,24024,61306
grade_skew_late_gate,clock_skew_1g2.rst,3,18,final,38.2,0.0,12.0,,0,24050,61675
grade_skew_leaf_upsize,clock_skew_1g2.rst,3,18,final,40.9,0.0,12.0,,0,,
release_2_0,release_2_0.rst,3,18,final (GDS),38.2,0.0,12.0,,0,24050,61675
release_2_1_first_run,release_2_1.rst,3,18,final (GDS),40.3,0.0,12.0,,0,24050,61675
release_2_1,release_2_1.rst,3,18,final (GDS),40.3,0.0,12.0,,0,24050,61675
release_1_1_1,release_mend.rst,3,18,final (GDS) by metal-only change,20.1,0.0,8.5,0,0,22531,55318
release_2_1_1,release_mend.rst,3,18,final (GDS) by metal-only change,40.3,0.0,12.0,,0,24050,61675
