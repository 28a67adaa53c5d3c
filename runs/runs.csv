run,name,stage_reached,flow_setup_wns_ns,flow_setup_tns_ns,flow_hold_wns_ns,signoff_setup_wns_ns,signoff_hold_wns_ns,overflow_tracks,drc_markers,cell_area_um2,hold_cells
01,cts_balanced,cts,-0.267,-1.479,0.100,,,,,1056105,502
02,cts_useful_skew,cts,0.347,0.000,0.100,,,,,1050089,126
03,route_global_layers,route_global,-0.596,-0.632,0.034,,,1148,,1056218,
04,first_routed,final,0.002,0.000,0.141,-0.263,0.130,1325,0,,
05,port_buffers_eco_margin,final,0.119,0.000,0.117,-0.129,0.086,1495,0,,861
06,slew_target,route_global,,,,,,,,,
07,eco_area_price,final,0.189,0.000,0.115,-0.220,0.111,1285,0,1071869,1367
08,channel_regions,route_global,-0.400,-5.817,0.057,,,309,,,
09,extraction_as_signoff,final,-0.290,-4.100,0.113,-0.220,0.111,,,,
10,routed_aligned,final,-0.093,-1.040,0.092,-0.095,0.090,1285,0,1061193,352
11,preroute_margin,final,-0.029,-0.042,0.092,0.022,0.090,1279,0,1078443,663
12,limit_margins,final,0.031,0.000,0.089,0.093,0.088,1271,0,1079929,679
13,scan_controls_free,final,0.059,0.000,0.089,0.112,0.088,1242,0,1079555,598
14,channel_regions_flow,route_global,,,,,,,,,
15,wide_stack_channels,final,0.029,0.000,0.094,,,46,0,,172
16,full_signoff,signoff,0.029,0.000,0.094,0.041,0.090,46,0,640888,172
17,clean_signoff_record,signoff,0.029,0.000,0.094,0.041,0.090,46,0,640888,172
18,reset_sync_signoff,signoff,0.021,0.000,0.091,0.085,0.088,4858,0,644616,146
19,cts_repair_few_cells,route_global,-1.707,-146.148,0.050,,,6277,,,
20,place_density_056,route_global,-3.036,-1064.344,0.100,,,2926,,,
21,back_half_padding,route_global,-6.850,-5602.281,0.092,,,5739,,,
22,congestion_diagnosis,route_global,-0.632,-11.116,0.101,,,5471,,,
23,fifo_region_south_west,route_global,,,,,,,,,
24,fifo_region_pins_north_west,route_global,,,,,,,,,
25,fifo_region_centre,route_global,-2.858,-4.735,0.077,,,157,,,
26,fifo_region_centre_low,route_global,-1.079,-2.587,0.092,,,441,,,
27,fifo_region_channel_mouth,route_global,,,,,,,,,
28,fifo_and_engine_regions,route_global,,,,,,,,,
29,fifo_low_and_engine_regions,route_global,,,,,,,,,
30,pair_masks_over_south_macros,final,0.136,0.000,0.088,0.201,0.083,4,0,656149,209
31,clean_signoff,signoff,0.136,0.000,0.088,0.201,0.083,4,0,656149,209
32,release_signoff,signoff,0.136,0.000,0.088,0.201,0.083,4,0,656149,209
33,release_1_0_plain_signoff,signoff,0.136,0.000,0.088,0.201,0.083,4,0,656149,209
34,clock_power_measurement,power,,,,0.201,0.083,,,656149,209
35,release_1_1_first_start,scripts,,,,,,,,,
36,release_1_1_candidate,signoff,0.056,0.000,0.091,0.105,0.089,5,0,625184,360
37,release_1_1_plain_signoff,signoff,0.056,0.000,0.091,0.105,0.089,5,0,625184,360
38,release_1_1_clock_tree,report,0.056,0.000,0.091,,,5,0,625184,360
39,clock_plan,final,0.253,0.000,0.104,0.287,0.104,1,0,612568,50
40,release_1_2_candidate,signoff,0.253,0.000,0.104,0.266,0.104,1,0,612567,50
41,release_1_2_plain_signoff,signoff,0.253,0.000,0.104,0.266,0.104,1,0,612567,50
42,release_1_3_base_candidate,signoff,0.256,0.000,0.094,0.313,0.090,1,0,620839,33
43,release_1_3_base_plain_signoff,signoff,0.256,0.000,0.094,0.313,0.090,1,0,620839,33
44,metal_eco_trial,final,0.256,0.000,0.094,0.313,0.090,1,0,620839,33
45,port_skew_trials,final,0.251,0.000,0.093,0.302,0.0885,,,,147
46,port_skew_clock_branch,final,0.256,0.000,0.094,0.313,0.090,1,0,620839,33
47,release_1_3_candidate,signoff,0.256,0.000,0.094,0.313,0.090,1,0,620839,33
48,release_1_3_plain_signoff,signoff,0.256,0.000,0.094,0.313,0.090,1,0,620839,33
49,150mhz_measurement,final,0.260,0.000,0.097,0.294,0.100,2,0,631947,145
50,request_settle_layout,final,0.269,0.000,0.106,0.335,0.102,13,0,627625,80
51,release_1_4_candidate,signoff,0.269,0.000,0.106,0.335,0.102,13,0,627625,80
52,release_1_4_plain_signoff,signoff,0.269,0.000,0.106,0.335,0.102,13,0,627625,80
