run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_mm2,cells
synthesis_lanes 10 units,synthesis,,,,,,2.740,177824
synthesis_lanes 6 units,synthesis,,,,,,2.529,163835
synthesis_lanes 6 flat A,synthesis,-4.813,-5479.5,,,,2.518,162314
layout_lanes6 A,placement,-4.742,-1002.8,-0.574,,,3.065,185644
layout_lanes6 A,clock tree,-2.688,-361.8,0.058,,,3.250,199964
layout_lanes6 A,global route,-2.826,-330.5,0.060,167,not run,3.321,202944
synthesis_lanes 6 flat B,synthesis,-5.128,-5436.4,,,,2.514,161979
layout_lanes6 B,placement,-3.370,-1300.4,-0.548,,,3.032,185478
layout_lanes6 B,clock tree,-2.324,-244.1,0.072,,,3.254,199347
layout_lanes6 B,global route,-2.445,-240.9,0.046,180,not run,3.279,201384
layout_lanes6 C,synthesis,,,,,,2.521,150943
layout_lanes6 C,placement,-1.113,-151.5,-0.574,,,2.962,171429
layout_lanes6 C,clock tree,-0.023,-0.086,0.098,,,3.116,181894
layout_lanes6 C,global route,-0.147,-2.139,0.078,644,not run,3.162,185959
layout_lanes6 D,global route,-0.032,-0.044,0.074,144,not run,3.173,186525
layout_lanes6_routed E,detailed route,-0.612,-6.879,0.061,327,0,3.206,188607
layout_lanes6_routed H,detailed route,0.020,0.000,0.099,122,0,,190172
layout_lanes6_routed J,detailed route,-0.027,-0.077,0.100,110,0,3.233,190049
layout_lanes6_closing K,detailed route,0.170,0.000,0.100,98,0,3.212,190048
layout_lanes6_closing L,detailed route,0.247,0.000,0.099,105,0,3.251,190689
layout_lanes6_closing M,detailed route,0.240,0.000,0.098,116,0,3.251,190695
layout_lanes6_closing N,detailed route,0.339,0.000,0.100,221,0,3.220,190094
layout_lanes6_channels O,global route,0.085,0.000,0.083,94,,3.205,188817
layout_lanes6_channels P,global route,0.202,0.000,0.080,68,,3.203,188572
layout_lanes6_channels Q,global route,0.161,,0.068,142,,,
layout_lanes6_channels R,global route (stopped),,,,17490,,,
layout_lanes6_channels S,global route,0.272,0.000,0.064,52,,3.213,189085
layout_lanes6_channels T,detailed route,0.329,0.000,0.100,12,0,3.194,188152
layout_lanes6_channels U,detailed route,0.328,0.000,0.100,12,0,,188155
layout_lanes6_channels V,detailed route,0.338,0.000,0.101,12,0,3.194,188149
layout_lanes6_channels W,detailed route,0.328,0.000,0.100,12,0,3.194,188155
layout_lanes6_metal5 X1,placement (stopped),,,,,,,
layout_lanes6_metal5 X2,global route,0.241,0.000,0.077,6,,,
layout_lanes6_metal5 X3,global route,0.155,0.000,,18,,,
layout_lanes6_metal5 X4,global route,0.176,0.000,0.085,17,,,
layout_lanes6_metal5 X5,global route,0.208,0.000,,17,,,
layout_lanes6_metal5 X6,global route (stopped),,,,,,,
layout_lanes6_metal5 X7,global route,0.172,0.000,,13,,,
layout_lanes6_metal5 X8,global route,0.315,0.000,0.062,14,,,
layout_lanes6_metal5 X9,global route,0.245,0.000,0.071,7,,,
layout_lanes6_metal5 X10,global route,-0.100,,0.082,8,,,
layout_lanes6_metal5 X12 on X2,global route,0.352,0.000,0.065,9,,,
layout_lanes6_metal5 X12 on W,global route,0.321,0.000,,14,,,
layout_lanes6_metal5 X13 on X2,global route,0.264,0.000,0.077,1,,,
layout_lanes6_metal5 X13 on W,global route,0.360,0.000,0.073,4,,,
layout_lanes6_metal5 X14 40 um,global route,0.224,0.000,0.087,3,,,
layout_lanes6_metal5 X15,global route,0.289,0.000,0.091,3,,,
layout_lanes6_metal5 X16 150 um,global route,0.306,0.000,0.078,2,,3.194,187044
layout_lanes6_metal5 X16 160 um,global route,0.283,0.000,0.039,3,,3.195,187364
layout_lanes6_metal5 Y,detailed route,0.336,0.000,0.100,4,0,3.194,186862
layout_lanes6_sums Z1,placement,-2.231,-916.4,-0.225,,,3.040,174722
layout_lanes6_sums T1,global route,0.317,0.000,0.066,5,,3.308,197719
layout_lanes6_sums T2,placement,-2.539,-10198.0,-0.239,,,3.167,191109
layout_lanes6_sums T3,global route,0.074,0.000,0.078,2,,3.262,189908
layout_lanes6_sums T4,global route,0.331,0.000,0.065,3,,3.274,191630
layout_lanes6_sums Z,detailed route,0.325,0.000,0.100,5,0,3.310,197919
layout_lanes6_stacks S1,global route,0.092,0.000,0.062,2,,3.266,191803
layout_lanes6_stacks S2,global route,0.387,0.000,0.083,4,,3.259,189562
layout_lanes6_stacks S3,global route,0.213,0.000,0.063,3,,3.268,191051
layout_lanes6_stacks S4,global route,0.304,0.000,0.071,0,,3.284,192931
layout_lanes6_stacks AA,detailed route,0.288,0.000,0.100,0,0,3.287,193232
rebuild_ab AB,detailed route,0.288,0.000,0.100,0,0,3.287,193232
census_ab AB,synthesis,-1.637,-800.5,,,,2.478,151578
census_ab AB units,synthesis,,,,,,2.478,151571
census_ab AB,placement,-1.047,-350.9,-0.561,,,3.042,175018
census_ab AB,clock tree,0.239,0.000,0.100,,,3.259,191394
census_ab AB,global route,0.304,0.000,0.071,0,,3.284,192931
clock_sram_lead K1,detailed route,0.407,0.000,0.100,2,0,3.265,189675
clock_sram_lead K3,global route,0.293,0.000,0.065,3,,3.269,191541
clock_sram_lead K2,detailed route,0.338,0.000,0.100,2,0,3.341,195716
area_microarchitecture U1,synthesis,-1.887,-864.4,,,,2.334,145238
area_microarchitecture U2,detailed route,0.318,0.000,0.100,3,0,3.111,187692
layout_outline F1,global route,0.006,0.000,0.080,5,,3.235,188392
layout_outline F2,placement,-2.387,-2735.565,-0.559,,,3.043,175918
layout_outline F3,global route,0.294,0.000,0.073,1,,3.262,191461
layout_outline F4,placement,-3.959,-2302.843,-0.471,,,3.056,176705
layout_outline F5,global route,-12.124,-1414.929,-0.689,59993,,3.368,200812
layout_outline F3,detailed route,0.209,0.000,0.100,1,0,3.264,191722
area_implementation I1,global route,0.253,0.000,0.049,4,,3.210,185762
area_implementation I2,global route,0.202,0.000,0.041,5,,3.177,184226
area_implementation I3,global route,0.154,0.000,0.007,1,,3.220,189811
area_implementation I4,global route,0.214,0.000,0.077,2,,3.159,182822
area_implementation I5,global route,0.290,0.000,0.045,5,,3.220,187287
area_implementation I6,global route,0.184,0.000,0.052,0,,3.212,186119
flow_modes_eco X1 placement,placement,-0.470,-5.580,-0.562,,,3.016,173622
flow_modes_eco X1,detailed route and eco,0.491,0.000,0.101,0,0,3.255,190468
flow_modes_eco X2,eco,0.287,0.000,0.100,,0,3.295,194347
flow_modes_eco X3,placement,-1.047,-350.884,-0.561,,,3.042,175018
flow_modes_eco X4,sign-off slack,0.363,,0.070,,,,
closure_ad AD2,global route,0.140,0.000,0.065,6,,,
closure_ad AD1,global route,0.382,0.000,0.064,8,,2.965,172993
closure_ad AD1,detailed route,0.239,0.000,0.069,8,0,2.968,173440
release_ae AE,global route,0.316,0.000,0.081,1,,3.030,179389
release_ae AE,detailed route,0.254,0.000,0.100,1,0,3.031,179503
release_ae AF,detailed route,0.218,0.000,0.100,1,0,3.031,179505
closure_place Q2,global route,0.430,0.000,0.067,0,,2.969,175177
closure_place Q2,detailed route,0.236,0.000,0.100,0,0,2.970,175336
closure_place Q3,global route,-0.171,-0.171,0.076,0,,2.967,174375
closure_place Q4,detailed route,0.215,0.000,0.100,0,0,2.970,175386
closure_place Q5,global route,0.360,0.000,0.062,0,,2.941,171787
closure_place Q5,detailed route,0.230,0.000,0.100,0,0,2.943,171959
release_ai AI,detailed route,0.230,0.000,0.100,0,0,2.943,171959
closure_62 G1,global route,0.275,0.000,0.064,4,,3.020,177694
closure_62 G1,detailed route,0.256,0.000,0.104,0,0,3.056,182310
closure_62 G2,global route,0.351,0.000,0.064,4,,2.961,172489
closure_62 G2,detailed route,0.281,0.000,0.120,0,0,2.994,176971
closure_62 G3,global route,0.318,0.000,0.058,2,,2.972,174348
closure_62 G3,detailed route,0.159,0.000,0.125,0,0,3.006,178823
closure_62 G4,global route,0.217,0.000,0.048,2,,2.972,173950
closure_62 G5,global route,0.254,0.000,0.054,5,,2.972,172734
release_aj AJ,detailed route,0.159,0.000,0.126,0,0,3.006,178823
release_ak SK1,global route,0.254,0.000,0.083,2,,2.961,173271
release_ak SK1,detailed route,0.148,0.000,0.104,0,0,2.995,177815
release_ak AK,global route,0.411,0.000,0.088,1,,2.977,174714
release_ak AK,detailed route,0.176,0.000,0.069,0,0,2.979,174954
release_al AL,global route,0.411,0.000,0.088,1,,2.977,174714
release_al AL,detailed route,0.176,0.000,0.069,0,0,2.979,174954
