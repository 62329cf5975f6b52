run,design,cells,flops,stage_reached,wns_ns,tns_ns,hold_ns,overflow_gcells,overflow_tracks,drc,cell_area_um2,utilization_pct,record
grid_first,RTL with placeholder units (ports only),27495,3356,power grid (failed),,,,,,,,,grid_rails.rst
lanes2_first,RTL at its first full compile (NUM_LANES 2),72739,11140,detailed placement,0.30,0.00,-0.69,,,,1377901,70.9,first_synthesis.rst
lanes2_platform_lef,RTL of the next compile on the platform's LEF views,,,detailed placement,0.32,0.00,-0.71,3553,11160,,,71,platform_lef.rst
lanes2_fence,RTL with the smaller calibration (NUM_LANES 2),59321,9668,detailed placement,0.16,0.00,-0.69,,,,1177408,66.3,first_placement.rst
lanes1_tree_spread,RTL at NUM_LANES 1 with the scan_en tree grouped too widely,53490,9343,detailed placement,0.29,0.00,-0.69,6097,15540,,1092006,64.4,scan_enable_tree.rst
lanes1_tree_spread_gaps60,as lanes1_tree_spread with gaps of 60 um and CS of 120 um,53490,9343,detailed placement,0.53,0.00,-0.69,5096,13041,,1092497,64.4,scan_enable_tree.rst
lanes1_plan_channels,RTL at NUM_LANES 1 with the plan's channels (gaps 40 um and CS 90 um),53490,9343,detailed placement,0.25,0.00,-0.70,1227,5248,,1091019,64.4,first_placement.rst
lanes1_gaps60,gaps of 60 um and CS of 120 um,53490,9343,detailed placement,0.51,0.00,-0.69,1100,2525,,1090574,64.4,first_placement.rst
lanes1_gaps90,gaps of 90 um and CS of 120 um (the flow since),53490,9343,detailed placement,0.58,0.00,-0.69,52,55,,1091245,64.4,first_placement.rst
outline_trial_a,RTL of lanes1_gaps90 in the trial outline with margin 130 gaps 120 CS 120 table 80 um,53490,9343,detailed placement,0.57,0.00,-0.70,84,127,,1094992,54.5,outline_trial.rst
outline_trial_b,as outline_trial_a with margin 160 and gaps 135 um,53490,9343,detailed placement,0.65,0.00,-0.69,70,115,,1093455,54.5,outline_trial.rst
outline_trial_c,as outline_trial_a with margin 100 and gaps 150 um,53490,9343,detailed placement,0.49,0.00,-0.70,177,351,,1094606,54.5,outline_trial.rst
outline_trial_d,as outline_trial_a with CS 150 and table 100 um (the flow since),53490,9343,detailed placement,0.59,0.00,-0.70,17,19,,1093372,54.5,outline_trial.rst
outline_trial_e,as outline_trial_a with margin 160 gaps 135 CS 150 and table 120 um,53490,9343,detailed placement,0.64,0.00,-0.70,106,143,,1093940,54.5,outline_trial.rst
outline_trial_f,as outline_trial_a with CS 150 and table 120 um,53490,9343,detailed placement,0.73,0.00,-0.70,25,26,,1091360,54.5,outline_trial.rst
outline_trial,RTL with the Jacobi step decoded a cycle ahead in the trial outline (the flow),52619,9402,detailed placement,0.67,0.00,-0.70,2,3,,1082355,54.3,outline_trial.rst
first_route,landing RTL through clock tree and routing to GDS then the full sign-off,52566,9402,GDS and full sign-off,0.99,0.00,0.07,64,92,0,1133247,55.3,first_route.rst
second_full_pass,landing RTL with port buffers and a tie cell per load and a sized scan_en tree and the LEF's via resistances then the full sign-off,52566,9402,GDS and full sign-off,1.05,0.00,0.10,23,26,0,1173472,56.1,second_full_pass.rst
rtl_freeze,frozen RTL in the final outline of 6072 sites then the full sign-off with record,52566,9402,GDS and full sign-off,0.66,0.00,0.11,25,26,0,1173456,55.5,rtl_freeze.rst
base_closure,frozen RTL with shared tie cells and looped scan chains in the re-derived outline of 6010 sites and S3 one row above S2 then the full sign-off with record,52566,9402,GDS and full sign-off,0.92,0.00,0.11,38,45,0,1130467,55.6,base_closure.rst
eco,production-stepping ECO on the final base then the full sign-off with record,52566,9402,GDS and full sign-off,0.92,0.00,0.07,,,0,1130936,55.6,eco.rst
release_1_0,clean clone of 284d99c: make signoff of both revisions; release runs of both configurations; the kit decks outside sign-off,52566,9402,GDS and full sign-off of both revisions,0.92,0.00,0.07,38,45,0,1130936,55.6,release.rst
area_recovery,same RTL synthesized and laid out with sign-off's cell views; area recovered by class in an outline of 5961 sites by 473 rows then the full sign-off of both revisions with record,52265,9402,GDS and full sign-off of both revisions,0.24,0.00,0.08,18,21,0,1081012,55.4,area_recovery.rst
release_1_1,clean clone of 71a25e3: make signoff of both revisions; views and views-check and the release runs on the recorded layouts of 0dec9ed,52265,9402,GDS and full sign-off of both revisions,0.24,0.00,0.06,18,21,0,1081261,55.4,area_recovery.rst
spare_trial_7,46 spare islands covered at 280 um; the layout checks of sign-off without bench and record; spare report failed at 490.9 um,52265,9448,GDS and layout sign-off checks,0.28,0.00,0.07,11,11,0,1086211,55.5,release_1_2.rst
spare_cells,63 spare islands covered at 260 um with the south band and corridor; full sign-off of both revisions with record,52265,9465,GDS and full sign-off of both revisions,0.32,0.00,0.06,22,23,0,1091382,55.6,release_1_2.rst
release_1_2,clean clone of b486757: make signoff of both revisions; views and views-check and the release runs on the recorded layouts; the kit decks outside sign-off,52265,9465,GDS and full sign-off of both revisions,0.32,0.00,0.04,22,23,0,1091382,55.6,release_1_2.rst
power_window,release 1.2 layout unchanged; power taken in the sustained window; bench with the fourth draw's tests; full sign-off of both revisions with record,52265,9465,GDS and full sign-off of both revisions,0.32,0.00,0.06,22,23,0,1091382,55.6,power_window.rst
gating_trial_1,all 34 clock gates of the plan on release 1.2's flow and floorplan; sign-off's power and timing checks and the power ledger,51996,9463,GDS with sign-off's power and timing checks,0.38,0.00,0.08,134,243,0,1098831,55.7,release_1_3.rst
gating_trial_2,bank port gates taken out (25 gates); spare report failed at 462.5 um,51972,9465,GDS and the spare report,,,,5,5,0,1095257,55.6,release_1_3.rst
release_1_3,25 clock gates; spare sites kept inside their rows; snapshot delay cells sized on the global routes; full sign-off of both revisions with record,51972,9465,GDS and full sign-off of both revisions,0.74,0.00,0.09,7,7,0,1095308,55.6,release_1_3.rst
release_1_3_rebuild,clean clones of 93e215b and 9838b52: make signoff of both revisions; views and views-check and the release runs on the recorded layouts; the kit decks outside sign-off,51972,9465,GDS and full sign-off of both revisions,0.74,0.00,0.09,7,7,0,1095308,55.6,release_1_3.rst
calhold_trial_1,CTRL.cal_hold on release 1.3's base with island 3's AND-OR-invert and inverter; two outputs under unchanged Metal2 wires,52200,9465,routing of the changed nets (2 violations),,,,,,2,1095308,55.6,release_1_4.rst
calhold_trial_2,read-back by NAND and NOR spares; one flop driving both long legs (1.08 ns at slow); sign-off without the function group on the base,52200,9465,GDS with sign-off's logic timing and layout checks,0.74,0.00,0.09,,,0,1095308,55.6,release_1_4.rst
release_1_4,CTRL.cal_hold in the metal and via layers of both release 1.3 revisions (two spare flops); full sign-off of both with record,52200,9465,GDS and full sign-off of both revisions,0.74,0.00,0.09,,,0,1095308,55.6,release_1_4.rst
study_153m6,release 1.4's RTL synthesized and laid out at 6.510 ns with release 1.4's flow (router's estimate of setup and hold),54711,9404,detailed route,0.01,0.00,0.09,89,171,0,1114593,56.0,release_1_5.rst
base_153m6_first,release 1.5 RTL with A_REN tied high; full sign-off of the base without record,52850,9287,GDS and full sign-off (power 63.39 mW),0.106,0.00,0.074,311,350,0,1098019,55.7,release_1_5.rst
base_153m6,release 1.5 base with the macros' read enables from registers; full sign-off with record,53056,9287,GDS and full sign-off (power 45.26 mW over 43.0),0.034,0.00,0.099,161,240,0,1097919,55.7,release_1_5.rst
power_trial_153m6,release 1.5 RTL with the isolated low adders and the four new gates (0d8baf9); trial layout with power slack and electrical only,52168,9317,GDS (power 40.63 mW),0.153,0.00,0.038,,,,1087648,55.5,release_1_5.rst
base_153m6_power,release 1.5 base on 53b6f07 (power change, store lead 1.1 ns, center band's empty places in the spare cover); full sign-off with record,52168,9317,GDS and full sign-off (SIGNOFF PASS; power 40.72 mW),0.150,0.00,0.067,86,119,0,1089257,55.5,release_1_5.rst
production_153m6_power,production ECO on base_153m6_power (41 cells; 18 pins over 0.9 ns before); full sign-off with record,52168,9317,ECO and full sign-off (SIGNOFF PASS; power 40.73 mW; hold at 60 ps),0.146,0.00,0.047,,,0,1089555,55.5,release_1_5.rst
first_m1k,release 1.6 RTL (645ec6c) on the derivative floorplan of 0052b24 (450 rows; store at the foot of S2; CS 172 um); sign-off without record of placement grid macros routing antenna parasitics slack clocks electrical and power,48689,8638,GDS (power 37.16 mW over 34.0),0.737,0.00,0.083,0,0,,1016360,55.5,study_1_6.rst
rows451_m1k,release 1.6 RTL on 451 rows (table channel 100 um); router's estimates,48689,8638,GDS,0.81,0.00,0.07,2,2,0,,55.3,release_1_6.rst
rows452_m1k,release 1.6 RTL on 452 rows (table channel 100 um); router's estimates,48689,8638,GDS,0.66,0.00,-0.01,1,1,0,,55.2,release_1_6.rst
rows451_table120_m1k,451 rows with a table channel of 120 um; router's estimates,48689,8638,GDS,0.37,0.00,0.07,5,6,0,,,release_1_6.rst
rows452_table120_m1k,452 rows with a table channel of 120 um; router's estimates,48689,8638,GDS,0.82,0.00,0.08,1,1,0,,,release_1_6.rst
rows451_table110_m1k,451 rows with a table channel of 110 um (kept); router's estimates,48689,8638,GDS,0.65,0.00,0.07,0,0,0,1012241,55.3,release_1_6.rst
recovery045_m1k,450 rows with power recovery down to 0.45 ns; router's estimates and sign-off's power,48689,8638,GDS (power 37.19 mW against 37.16),0.52,0.00,0.07,1,1,0,,,release_1_6.rst
skew05_m1k,450 rows with a clock skew bound of 0.5 ns; the layout came out identical to first_m1k,48689,8638,GDS (identical DEF),0.76,0.00,0.08,0,0,0,1016360,55.5,release_1_6.rst
density070_m1k,451 rows with placement density 0.70 (kept); router's estimates and sign-off's power,48689,8638,GDS (power 36.61 mW against 36.99),0.75,0.00,0.07,0,0,0,1014297,55.3,release_1_6.rst
smallclock_m1k,451 rows with the register tree of sg13g2_buf_2 and sg13g2_buf_4 (root sg13g2_buf_8); router's estimates and sign-off's power,48689,8638,GDS (power 36.27 mW against 36.99),0.72,0.00,0.08,2,2,0,1019862,55.5,release_1_6.rst
density070_smallclock_m1k,both changes above; sign-off's power slack clocks and electrical,48689,8638,GDS (power 36.43 mW; setup fails),-0.021,,0.049,0,0,0,1034830,55.8,release_1_6.rst
density070_clock48_m1k,density 0.70 with the register tree of sg13g2_buf_4 and sg13g2_buf_8; router's estimates and sign-off's power,48689,8638,GDS (power 36.55 mW),0.32,0.00,0.07,0,0,0,1015605,55.4,release_1_6.rst
base_m1k,release 1.6 base on affc0f7 (451 rows; table channel 110 um; density 0.70); full sign-off with record,48689,8638,GDS and full sign-off (SIGNOFF OPEN: power 36.606 mW over 34.0),0.691,0.00,0.047,0,0,0,1014297,55.3,release_1_6.rst
production_m1k,production ECO on base_m1k (52 cells: 22 added and 30 resized; 24 pins over 0.9 ns before, worst 1.023 ns); full sign-off with record,48689,8638,ECO and full sign-off (SIGNOFF OPEN: power 36.611 mW; hold at 60 ps),0.692,0.00,0.027,,,0,1014550,55.4,release_1_6.rst
base_m1k_161,release 1.6.1 base on 503cbce (the repaired RTL; release 1.6's flow and floorplan); full sign-off with record,48630,8647,GDS and full sign-off (SIGNOFF OPEN: power 36.387 mW over 34.0),0.362,0.00,0.053,0,0,0,1014221,55.3,release_1_6_1.rst
production_m1k_161,production ECO on base_m1k_161 (30 cells: 16 added and 14 resized; 17 pins over 0.9 ns before, worst 1.013 ns); full sign-off with record,48630,8647,ECO and full sign-off (SIGNOFF OPEN: power 36.385 mW; hold at 60 ps),0.362,0.00,0.033,,,0,1014377,55.3,release_1_6_1.rst
