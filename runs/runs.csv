run,stage,engines,cells,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct
six_flat,1_synth,6,57517,n/a,n/a,n/a,n/a,n/a,7048.3,n/a
six_flat,2_1_floorplan,6,57517,n/a,n/a,n/a,n/a,n/a,7048.3,52.70
six_flat,3_1_global_place,6,n/a,-0.045,-0.230,n/a,n/a,n/a,n/a,n/a
six_flat,3_2_place,6,58192,-0.047,-0.248,0.011,n/a,n/a,7552.0,55.39
five_flat,1_synth,5,52247,n/a,n/a,n/a,n/a,n/a,6417.0,n/a
five_kept,1_synth,5,57457,n/a,n/a,n/a,n/a,n/a,7034.3,n/a
five_kept,2_1_floorplan,5,57457,n/a,n/a,n/a,n/a,n/a,7034.3,53.02
five_kept,3_1_global_place,5,n/a,0.166,0.000,n/a,n/a,n/a,n/a,n/a
five_kept,3_2_place,5,57043,0.164,0.000,0.011,n/a,n/a,7425.5,55.30
five_kept,3_3_scan_stitch,5,57059,n/a,n/a,n/a,n/a,n/a,7427.1,55.30
five_kept,4_1_cts,5,63549,0.099,0.000,0.014,n/a,n/a,8189.6,58.62
five_kept,5_1_global_route,5,63556,0.089,0.000,0.010,0,n/a,8190.3,58.62
five_kept,5_2_route,5,63556,n/a,n/a,n/a,0,0,8190.3,58.62
five_kept,6_final,5,63556,0.098,0.000,0.008,0,0,8190.3,58.62
timing_first,signoff_timing,5,63556,-3.358,n/a,0.008,n/a,n/a,8190.3,58.62
timing_second,signoff_timing,5,63556,0.101,n/a,-0.004,n/a,n/a,8190.3,58.62
five_clean,1_synth,5,57457,n/a,n/a,n/a,n/a,n/a,7034.3,n/a
five_clean,3_2_place,5,57044,0.197,0.000,0.011,n/a,n/a,7425.0,55.29
five_clean,4_1_cts,5,n/a,0.124,0.000,0.012,n/a,n/a,8193.2,n/a
five_clean,5_1_global_route,5,n/a,0.095,0.000,0.011,0,n/a,8193.2,n/a
five_clean,5_2_route,5,n/a,n/a,n/a,n/a,0,0,8193.2,n/a
five_clean,5_3_eco,5,n/a,0.159,0.000,0.007,n/a,0,8193.6,n/a
five_clean,6_final,5,63566,0.159,0.000,0.011,0,0,8193.6,n/a
whole_first,signoff,5,63566,0.159,n/a,0.011,n/a,0,8193.6,n/a
five_grid,1_synth,5,57245,n/a,n/a,n/a,n/a,n/a,7000.4,n/a
five_grid,2_1_floorplan,5,57245,n/a,n/a,n/a,n/a,n/a,7000.4,52.87
five_grid,3_1_global_place,5,n/a,0.206,0.000,n/a,n/a,n/a,n/a,n/a
five_grid,3_2_place,5,56811,0.206,0.000,0.011,n/a,n/a,7395.3,55.16
five_grid,4_1_cts,5,n/a,0.152,0.000,0.014,n/a,n/a,8167.3,n/a
five_grid,5_1_global_route,5,n/a,0.123,0.000,0.012,0,n/a,8167.3,n/a
five_grid,5_2_route,5,n/a,n/a,n/a,n/a,0,0,8167.3,n/a
five_grid,5_3_eco,5,n/a,0.163,0.000,0.004,n/a,0,8167.3,n/a
five_grid,6_final,5,63412,0.163,0.000,0.004,0,0,8167.3,58.52
whole_second,signoff,5,63412,0.163,n/a,0.004,n/a,0,8167.3,58.52
whole_third,signoff,5,63412,0.163,n/a,0.004,n/a,0,8167.3,58.52
five_margin,1_synth,5,57245,n/a,n/a,n/a,n/a,n/a,7000.4,n/a
five_margin,2_1_floorplan,5,57245,n/a,n/a,n/a,n/a,n/a,7000.4,52.87
five_margin,3_2_place,5,56811,0.206,0.000,0.011,n/a,n/a,7395.3,55.16
five_margin,4_1_cts,5,n/a,0.152,0.000,0.014,n/a,n/a,8167.3,n/a
five_margin,5_1_global_route,5,n/a,0.123,0.000,0.019,0,n/a,8401.4,n/a
five_margin,5_2_route,5,n/a,n/a,n/a,n/a,0,0,8401.4,n/a
five_margin,5_3_eco,5,n/a,0.158,0.000,0.012,n/a,0,8401.4,n/a
five_margin,6_final,5,65706,0.158,0.000,0.012,0,0,8401.4,59.54
whole_fourth,signoff,5,65706,0.158,n/a,0.012,n/a,0,8401.4,59.54
whole_seed2,signoff,5,65706,0.158,n/a,0.012,n/a,0,8401.4,59.54
release_one,signoff,5,65706,0.158,n/a,0.012,n/a,0,8401.4,59.54
eco_record,7_3_final,5,65757,0.158,0.000,0.012,0,0,8405.9,59.56
eco_hold15,7_3_final,5,65712,0.158,0.000,0.014,0,0,8402.1,n/a
eco_signoff,signoff,5,65757,0.158,n/a,0.012,n/a,0,8405.9,59.56
release_1_2,6_final,5,62814,0.137,0.000,0.014,0,0,8014.3,n/a
signoff_12,signoff,5,62814,0.137,n/a,0.0135,n/a,0,8014.3,57.86
leakage_swap,5_3_leakage,5,62814,0.139,0.000,0.015,n/a,n/a,8014.3,n/a
leakage_swap,6_final,5,62814,0.139,0.000,0.014,0,0,8014.3,n/a
signoff_13,signoff,5,62814,0.139,n/a,0.0140,n/a,0,8014.3,57.86
six_first,1_synth,6,63302,n/a,n/a,n/a,n/a,n/a,7702.6,n/a
six_first,2_1_floorplan,6,63302,n/a,n/a,n/a,n/a,n/a,7702.6,53.07
six_first,3_2_place,6,63104,0.162,0.000,0.011,n/a,n/a,8141.3,55.38
six_first,4_1_cts,6,n/a,0.116,0.000,0.014,n/a,n/a,8677.3,n/a
six_first,5_1_global_route,6,n/a,0.092,0.000,0.014,0,n/a,8698.9,n/a
six_first,5_2_route,6,n/a,n/a,n/a,n/a,0,0,8698.9,n/a
six_first,5_3_eco,6,n/a,0.105,0.000,0.008,n/a,0,8749.6,n/a
six_first,6_final,6,68902,0.106,0.000,0.013,0,0,8749.6,n/a
signoff_6_first,signoff,6,68902,0.106,n/a,0.0128,n/a,42,8749.6,n/a
six_second,4_1_cts,6,n/a,0.136,0.000,0.013,n/a,n/a,8681.2,n/a
six_second,5_1_global_route,6,n/a,0.135,0.000,0.015,0,n/a,8704.7,n/a
six_second,5_2_route,6,n/a,n/a,n/a,n/a,0,0,8704.7,n/a
six_second,5_3_eco,6,n/a,0.123,0.000,-0.001,n/a,0,8750.4,n/a
six_second,6_final,6,n/a,0.124,0.000,0.014,0,0,8750.4,n/a
six_third,5_3_eco,6,n/a,0.123,0.000,-0.001,n/a,0,8751.9,n/a
six_third,5_3_slew,6,n/a,n/a,n/a,n/a,n/a,n/a,8751.9,n/a
six_third,6_final,6,68815,0.124,0.000,0.014,0,0,8751.9,57.85
signoff_6,signoff,6,68815,0.124,n/a,0.0141,n/a,0,8751.9,57.85
trial_release_rtl,1_synth,5,57758,n/a,n/a,n/a,n/a,n/a,n/a,n/a
trial_release_rtl,3_2_place,5,n/a,0.066,0.000,n/a,n/a,n/a,n/a,n/a
trial_one_hot,3_2_place,5,n/a,0.045,0.000,n/a,n/a,n/a,n/a,n/a
trial_one_hot_kept,3_2_place,5,n/a,0.055,0.000,n/a,n/a,n/a,n/a,n/a
trial_binary_early,3_2_place,5,n/a,0.020,0.000,n/a,n/a,n/a,n/a,n/a
trial_two_level,3_2_place,5,n/a,0.046,0.000,n/a,n/a,n/a,n/a,n/a
trial_slices,3_2_place,5,n/a,0.103,0.000,n/a,n/a,n/a,7288.5,54.13
trial_levels,1_synth,5,57239,n/a,n/a,n/a,n/a,n/a,7029.2,53.00
trial_levels,3_2_place,5,n/a,0.092,0.000,n/a,n/a,n/a,n/a,n/a
grade_first,4_1_cts,5,n/a,0.037,0.000,0.013,n/a,n/a,8001.3,n/a
grade_first,5_1_global_route,5,n/a,0.032,0.000,0.015,0,n/a,8015.2,n/a
grade_first,5_2_route,5,n/a,n/a,n/a,n/a,0,0,8015.2,n/a
grade_first,5_3_eco,5,n/a,0.045,0.000,0.015,n/a,0,8056.5,n/a
grade_first,6_final,5,n/a,0.043,0.000,0.008,0,0,8056.5,n/a
grade_retimed,3_2_place,5,57586,0.083,0.000,0.011,n/a,n/a,7498.9,55.62
grade_retimed,4_1_cts,5,n/a,0.036,0.000,0.014,n/a,n/a,8050.3,n/a
grade_retimed,5_1_global_route,5,n/a,0.035,0.000,0.015,0,n/a,8068.1,n/a
grade_retimed,5_2_route,5,n/a,n/a,n/a,n/a,0,0,8068.1,n/a
grade_retimed,5_3_leakage,5,n/a,0.020,0.000,0.015,n/a,0,8103.6,n/a
grade_retimed,6_final,5,n/a,0.018,0.000,0.011,0,0,8103.6,n/a
retimed_1_2,3_2_place,5,58621,0.142,0.000,0.011,n/a,n/a,7599.9,56.05
retimed_1_2,4_1_cts,5,n/a,0.134,0.000,0.014,n/a,n/a,8153.2,n/a
retimed_1_2,5_1_global_route,5,n/a,0.131,0.000,0.014,0,n/a,8167.9,n/a
retimed_1_2,5_2_route,5,n/a,n/a,n/a,n/a,0,0,8167.9,n/a
retimed_1_2,5_3_leakage,5,n/a,0.138,0.000,0.015,n/a,0,8229.6,n/a
retimed_1_2,6_final,5,n/a,0.138,0.000,0.013,0,0,8229.6,n/a
six_retimed,3_2_place,6,63854,0.190,0.000,0.011,n/a,n/a,8263.3,55.87
six_retimed,4_1_cts,6,n/a,0.150,0.000,0.014,n/a,n/a,8825.0,n/a
six_retimed,5_1_global_route,6,n/a,0.130,0.000,0.014,0,n/a,8831.9,n/a
six_retimed,5_2_route,6,n/a,n/a,n/a,n/a,0,0,8831.9,n/a
six_retimed,5_3_leakage,6,n/a,0.152,0.000,0.015,n/a,0,8881.4,n/a
six_retimed,6_final,6,n/a,0.156,0.000,0.009,0,0,8881.4,n/a
