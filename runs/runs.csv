run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,record
trial_slice_synthesis,fpi_slice,synthesis,3,0,,,,23913,14546,2026-12-24_first_synthesis.rst
trial_top_synthesis,fpi_top,synthesis,2,0,,,,55340,,2026-12-24_first_synthesis.rst
slice_place_1,fpi_slice,global route,-9.0,-9.0,,78,,33168,5160,2026-12-24_first_placement.rst
top_place_1,fpi_top,global route,-167.5,-512.5,,167,,88100,10883,2026-12-24_first_placement.rst
top_place_links_held,fpi_top,global route,-2019.4,-801487.0,,79529,,145512,15795,2026-12-24_first_placement.rst
top_place_final,fpi_top,global route,-23.8,-46.5,,304,,111774,12548,2026-12-24_first_placement.rst
slice_place_final,fpi_slice,global route,17.0,0.0,,112,,33183,5172,2026-12-24_first_placement.rst
slice_route_1,fpi_slice,routed (flow),-141.5,-11438.9,8.6,,0,38593,5634,2026-12-24_first_routing.rst
slice_signoff_1,fpi_slice,sign-off,-59.2,,18.1,,0,34451,5547,2026-12-24_first_signoff.rst
slice_route_2,fpi_slice,routed (flow),-135.7,-21555.8,5.2,,0,37560,5577,2026-12-24_first_routing.rst
top_route_1,fpi_top,detailed route,,,,,8546,,,2026-12-24_first_routing.rst
top_route_3,fpi_top,detailed route,,,,,11425,,,2026-12-24_first_routing.rst
top_route_4,fpi_top,detailed route,,,,,14,,,2026-12-24_first_routing.rst
top_route_5,fpi_top,routed (flow),-192.7,-34696.1,4.7,,0,105209,12217,2026-12-24_first_routing.rst
slice_route_3,fpi_slice,routed (flow),-53.8,-7035.7,6.0,,0,37423,5677,2026-12-24_first_routing.rst
slice_signoff_3,fpi_slice,sign-off,-33.1,,11.1,,0,34451,5482,2026-12-24_first_signoff.rst
top_route_6,fpi_top,routed (flow),-99.8,-19805.1,5.7,,0,109303,12488,2026-12-24_first_routing.rst
top_flat_6,fpi_top,flat timing SS,-100.8,-18322.7,-6.2,,,,,2026-12-24_first_signoff.rst
slice_route_4,fpi_slice,routed (flow),-49.0,-8430.3,4.8,,0,37635,5568,2026-12-24_second_pass.rst
slice_routed_4,fpi_slice,sign-off routed checks,-26.3,,,,0,37635,5568,2026-12-24_second_pass.rst
top_route_7,fpi_top,routed (flow),-129.6,-24519.5,5.7,,0,109467,12717,2026-12-24_second_pass.rst
slice_route_5,fpi_slice,routed (flow),-65.3,-3716.4,5.1,,0,37980,5620,2026-12-24_second_pass.rst
slice_routed_5,fpi_slice,sign-off routed checks,-6.7,,,,0,37980,5620,2026-12-24_second_pass.rst
top_route_8,fpi_top,routed (flow),-108.4,-39529.7,5.1,,0,112290,12535,2026-12-24_second_pass.rst
slice_route_6,fpi_slice,routed (flow),-56.3,-4398.7,5.1,,0,37912,5614,2026-12-24_second_pass.rst
slice_signoff_6,fpi_slice,sign-off,0.4,,10.9,,0,37912,5527,2026-12-24_second_pass.rst
top_route_9,fpi_top,routed (flow),-264.0,-123077.7,5.0,,0,113833,12794,2026-12-24_second_pass.rst
top_signoff_9,fpi_top,sign-off,-117.4,,10.5,,0,95428,12257,2026-12-24_second_pass.rst
top_flat_9,fpi_top,flat timing SS,-201.5,-18161.7,-12.6,,,,,2026-12-24_second_pass.rst
slice_signoff_6b,fpi_slice,sign-off,0.4,,10.9,,0,37912,5527,2026-12-25_third_pass.rst
top_grt_e1,fpi_top,global route trial,-215.4,-80659.1,,,,,,2026-12-25_third_pass.rst
top_grt_e2,fpi_top,global route trial,-215.4,-80659.1,,,,,,2026-12-25_third_pass.rst
top_grt_e3,fpi_top,global route trial,0.0,0.0,,,,,,2026-12-25_third_pass.rst
top_grt_e4,fpi_top,global route trial,-298.6,-88467.3,,,,,,2026-12-25_third_pass.rst
top_place_10,fpi_top,placed,-77.2,-3271.0,,331,,113114,12529,2026-12-25_third_pass.rst
top_cts_10,fpi_top,clock tree,0.0,0.0,,50880,,99751,10956,2026-12-25_third_pass.rst
top_place_11,fpi_top,placed,-54.7,-938.8,,306,,105839,12199,2026-12-25_third_pass.rst
top_route_11,fpi_top,routed (flow),0.0,0.0,7.1,,0,100998,12050,2026-12-25_third_pass.rst
top_signoff_11,fpi_top,sign-off,0.0,,6.9,,0,88233,11678,2026-12-25_third_pass.rst
top_place_12,fpi_top,placed,-183.7,-5469.6,,830,,106944,12226,2026-12-25_fourth_pass.rst
top_cts_12,fpi_top,clock tree,-86.3,-4574.3,,454,,,,2026-12-25_fourth_pass.rst
top_route_12,fpi_top,routed (flow),0.0,0.0,7.2,,0,104656,12246,2026-12-25_fourth_pass.rst
top_cts_13,fpi_top,clock tree,-89.8,-6891.1,,486,,96435,11034,2026-12-25_fourth_pass.rst
top_route_13,fpi_top,routed (flow),0.0,0.0,6.9,,0,105564,12365,2026-12-25_fourth_pass.rst
top_cts_14,fpi_top,clock tree,-72.5,-3751.3,,472,,97092,11098,2026-12-25_fourth_pass.rst
top_route_14,fpi_top,routed (flow),0.0,0.0,8.6,,0,105655,11900,2026-12-25_fourth_pass.rst
top_place_latency_trial,fpi_top,placement trial,-230.4,,,551,,,,2026-12-25_fourth_pass.rst
top_place_15,fpi_top,placed,-65.7,-811.8,,1736,,107319,12304,2026-12-25_fourth_pass.rst
top_cts_15,fpi_top,clock tree,-57.4,-212.7,,311,,96640,11230,2026-12-25_fourth_pass.rst
top_route_15,fpi_top,routed (flow),0.0,0.0,8.3,,0,102873,11866,2026-12-25_fourth_pass.rst
slice_signoff_6c,fpi_slice,sign-off,0.4,,10.9,,0,37912,5527,2026-12-25_fourth_pass.rst
top_signoff_14,fpi_top,sign-off (stopped),-9.2,-25.4,,,,,,2026-12-25_fourth_pass.rst
top_signoff_15,fpi_top,sign-off,-16.9,-30.0,8.1,,0,90108,11494,2026-12-25_fourth_pass.rst
top_eco_trial_1,fpi_top,ECO trial (slack check),-7.2,-9.7,8.1,,0,,,2026-12-25_fourth_pass.rst
top_eco_trial_2,fpi_top,ECO trial (slack check),0.0,,6.4,,0,,,2026-12-25_fourth_pass.rst
top_cg_trial,fpi_top,clock tree (trial with clock gates),-93.6,,,,,96541,11503,2026-12-25_fifth_pass.rst
slice_route_7,fpi_slice,routed (flow),-0.2,-0.2,10.3,,0,29181,5089,2026-12-25_fifth_pass.rst
slice_signoff_7,fpi_slice,sign-off,2.9,,10.3,,0,,5002,2026-12-25_fifth_pass.rst
top_place_16,fpi_top,placement,-229.8,-3002.7,,773,,107861,12226,2026-12-25_fifth_pass.rst
top_cts_16,fpi_top,clock tree,-62.2,-863.0,,189,,98179,,2026-12-25_fifth_pass.rst
top_route_16,fpi_top,routed (flow),0.0,0.0,8.2,,0,105495,,2026-12-25_fifth_pass.rst
slice_b_eco_trial_1,fpi_slice,B ECO trial,-913.8,,-27.7,,0,,,2026-12-25_fifth_pass.rst
slice_b_eco_trial_2,fpi_slice,B ECO trial,-403.4,,,,0,,,2026-12-25_fifth_pass.rst
slice_b_eco_trial_3,fpi_slice,B ECO trial,-106.9,-10442.5,3.0,,0,29470,5061,2026-12-25_fifth_pass.rst
slice_b_eco_trial_4,fpi_slice,B ECO trial,-446.2,-124288.8,-3.1,,0,,,2026-12-25_fifth_pass.rst
slice_b_eco_trial_5,fpi_slice,B ECO trial,-53.1,-133.8,9.0,,0,,,2026-12-25_fifth_pass.rst
slice_b_eco_trial_6,fpi_slice,B ECO trial,-0.4,-0.4,10.0,,0,29426,5074,2026-12-25_fifth_pass.rst
slice_b_eco_trial_7,fpi_slice,B ECO trial,-12.5,-22.5,8.5,,0,,,2026-12-25_fifth_pass.rst
slice_b_eco_1,fpi_slice,B ECO (flow),-21.8,-43.3,6.9,,0,,,2026-12-25_fifth_pass.rst
slice_b_eco_1_check,fpi_slice,B sign-off (slack/frozen/equiv),-15.7,-31.4,6.9,,,,,2026-12-25_fifth_pass.rst
slice_place_7,fpi_slice,placement,-0.8,-0.8,,111,,25344,4763,2026-12-25_fifth_pass.rst
slice_cts_7,fpi_slice,clock tree,-93.9,-1865.9,,182,,27310,4979,2026-12-25_fifth_pass.rst
top_signoff_16,fpi_top,sign-off,0.0,,8.2,,0,,11618,2026-12-25_fifth_pass.rst
slice_b_eco_2,fpi_slice,B ECO (flow),-15.7,-30.6,7.0,,0,,,2026-12-25_fifth_pass.rst
slice_b_signoff_2,fpi_slice,B sign-off without function checks,-9.0,-17.8,,,0,,5035,2026-12-25_fifth_pass.rst
top_route_17,fpi_top,routed (flow),-0.0,0.0,8.2,,0,105513,11990,2026-12-26_sixth_pass.rst
top_routed_17,fpi_top,sign-off routed checks,0.0,,8.2,,0,,,2026-12-26_sixth_pass.rst
slice_b_eco_3,fpi_slice,B ECO (flow),-0.1,-0.1,7.0,,0,29397,5119,2026-12-26_sixth_pass.rst
slice_signoff_7b,fpi_slice,sign-off,2.9,,10.3,,0,,5002,2026-12-26_sixth_pass.rst
slice_b_signoff_3,fpi_slice,B sign-off,2.6,,7.0,,0,,5033,2026-12-26_sixth_pass.rst
top_leg_wide,fpi_top,sign-off routed checks,-4.0,,,,0,,,2026-12-26_sixth_pass.rst
top_leg_plain,fpi_top,sign-off routed checks,0.0,,7.6,,0,,,2026-12-26_sixth_pass.rst
top_route_18,fpi_top,routed (flow),-0.0,0.0,9.7,,0,105480,11907,2026-12-26_sixth_pass.rst
top_routed_18,fpi_top,sign-off routed checks,0.0,,9.7,,0,,,2026-12-26_sixth_pass.rst
slice_skew_50s,fpi_slice,sign-off routed checks,3.0,,10.0,,0,30702,5216,2026-12-26_sixth_pass.rst
top_west_1,fpi_top,global route,-1272.2,-313321.9,,21411,,144023,,2026-12-26_sixth_pass.rst
top_west_2,fpi_top,global route,-218.8,-16967.3,,18345,,126210,,2026-12-26_sixth_pass.rst
top_west_3,fpi_top,global route,-142.7,-20094.9,,6162,,112100,,2026-12-26_sixth_pass.rst
top_west_4,fpi_top,global route,-150.2,-445.5,,293,,108294,,2026-12-26_sixth_pass.rst
top_west_5,fpi_top,global route,-23.1,-146.8,,323,,109814,,2026-12-26_sixth_pass.rst
top_west_5_routed,fpi_top,sign-off routed checks,-1.2,,6.9,,0,110893,12448,2026-12-26_sixth_pass.rst
top_place_m45,fpi_top,placement,-38.0,,,3561,,109723,,2026-12-26_sixth_pass.rst
top_place_m45_kept,fpi_top,placement,-70.9,-146.5,,3503,,108851,,2026-12-26_sixth_pass.rst
top_route_m45_kept,fpi_top,routed (flow),-0.0,,7.3,,0,105927,12104,2026-12-26_sixth_pass.rst
slice_route_skew50_kept,fpi_slice,routed (flow),-3.3,-3.5,10.3,,0,30715,5219.8,2026-12-26_seventh_pass.rst
top_place_skew50_both,fpi_top,placement,-49.5,-168.7,,,,106947,,2026-12-26_seventh_pass.rst
top_route_skew50_both,fpi_top,routed (flow),-0.0,0.0,7.6,,0,102573,12169.0,2026-12-26_seventh_pass.rst
slice_b_eco_skew50,fpi_slice_b,routed (flow),-6.8,-11.5,6.4,,0,30931,5250.3,2026-12-26_seventh_pass.rst
slice_place_narrow_17p68,fpi_slice,placement,1.9,,,92,,25530,,2026-12-26_seventh_pass.rst
slice_place_channel_c_13p04,fpi_slice,placement,14.0,,,157,,25353,,2026-12-26_seventh_pass.rst
slice_place_corridor_16p90,fpi_slice,placement,3.7,,,86,,25373,,2026-12-26_seventh_pass.rst
top_place_no_noise_repair,fpi_top,placement,-40.3,-80,,274,,85195,10402.1,2026-12-26_seventh_pass.rst
top_place_no_placed_repair,fpi_top,placement,-296.0,-6702,,1145,,89976,11150.9,2026-12-26_seventh_pass.rst
top_place_no_noise_no_kept,fpi_top,placement,-88.4,-900,,416,,81154,10438.5,2026-12-26_seventh_pass.rst
top_route_no_noise_repair,fpi_top,routed (flow),-0.0,,7.8,,0,74688,10899.3,2026-12-26_seventh_pass.rst
top_route_tree_skew0_trim2,fpi_top,routed (flow),-0.0,,7.2,,0,102527,,2026-12-26_seventh_pass.rst
slice_route_8,fpi_slice,routed (flow),-2.3,-2.3,10.0,,0,30702,5215.8,2026-12-26_seventh_pass.rst
top_route_19,fpi_top,routed (flow),-0.0,0.0,6.9,,0,86512,10777.2,2026-12-26_seventh_pass.rst
slice_b_eco_4,fpi_slice_b,routed (flow),-6.9,-13.8,6.4,,0,30920,5246.4,2026-12-26_seventh_pass.rst
top_place_20,fpi_top,global route,-1.0,-1.0,,735,,107865,12387.5,2026-12-26_eighth_pass.rst
top_route_20_first,fpi_top,routed (flow),-0.0,0.0,9.1,,0,103312,11930.1,2026-12-26_eighth_pass.rst
top_signoff_20_first,fpi_top,sign-off,0.0,,9.1,,2,,11558,2026-12-26_eighth_pass.rst
top_route_20_edge_m2m3,fpi_top,routed (flow),-0.0,0.0,9.1,,773,103312,,2026-12-26_eighth_pass.rst
top_route_20,fpi_top,routed (flow),-0.0,0.0,8.7,,0,103790,11976.5,2026-12-26_eighth_pass.rst
slice_b_eco_5,fpi_slice_b,routed (flow),-0.1,-0.1,7.0,,0,29397,5119.4,2026-12-26_eighth_pass.rst
slice_signoff_8,fpi_slice,sign-off,2.9,,10.3,,0,,5002,2026-12-26_eighth_pass.rst
slice_b_signoff_5,fpi_slice,B sign-off,2.6,,7.0,,0,,5033,2026-12-26_eighth_pass.rst
top_signoff_20,fpi_top,sign-off,0.0,,8.7,,0,91025,11558,2026-12-26_eighth_pass.rst
slice_signoff_9,fpi_slice,sign-off (release build),2.9,,10.3,,0,,5002,2026-12-27_ninth_pass.rst
top_signoff_20r,fpi_top,sign-off (release build),0.0,,8.7,,0,91025,11604,2026-12-27_ninth_pass.rst
slice_b_signoff_6,fpi_slice,B sign-off (release build),2.6,,7.0,,0,,5033,2026-12-27_ninth_pass.rst
top_b_signoff_20,fpi_top,B sign-off (release build),0.0,,8.7,,0,91025,11604,2026-12-27_ninth_pass.rst
