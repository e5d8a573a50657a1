run,tree,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
synth_1,uncommitted: first complete RTL,synthesis,,,,,,8327
place_1,uncommitted: first complete RTL and first constraints,detailed placement,-1.096,-6010.5,-0.009,,,8090
synth_2,uncommitted: RTL with the mode control edit,synthesis,,,,,,8289
place_2,uncommitted: RTL with the mode control edit and corrected constraints,detailed placement,0.078,0.0,-0.008,0,,8059
cts_1,uncommitted: as place_2,clock tree and repair,-0.064,,-0.123,,,9460
cts_2,uncommitted: as place_2 with the planned clock tree,clock tree and repair,0.014,0.0,0.005,,,9078
route_1,uncommitted: cts_2,detailed route pass 2 (stopped),0.001,0.0,0.017,0,43677,9120
route_2,uncommitted: route_1 global route before the reset hold fix,final (two router passes),0.021,0.0,0.0001,0,17566,9120
recover_1,uncommitted: recovery stage on route_2,leakage recovery and final report,0.0104,0.0,,0,17566,
cts_3,b1a23a4 (RTL of c96497b),global route,0.0008,0.0,0.020,0,,9145
signoff_1,b1a23a4 (ECO and recovery from a2d1f89),sign-off of the closed block,0.0155,0.0,0.0002,0,2,9028
signoff_1 recovered,b1a23a4 (ECO and recovery from a2d1f89),sign-off of the recovered block,0.0101,0.0,0.0106,0,2,9028
signoff_2,0df6981,detailed route (stopped by DRT-0255),,,,0,,
signoff_3,608df29 (recovery of 5610c7c),sign-off of the closed block,0.0315,0.0,0.0007,0,0,9008
signoff_3 recovered,608df29 (recovery of 5610c7c),sign-off of the recovered block,0.0101,0.0,0.0085,0,0,9008
signoff_4,3383e6a,sign-off of the closed block (one make signoff),0.0252,0.0,0.0004,0,0,9014
signoff_4 recovered,3383e6a,sign-off of the recovered block (one make signoff),0.0102,0.0,0.0095,0,0,9014
release_1,298abe6,sign-off of the closed block (one make signoff; release 1.0),0.0173,0.0,0.0157,0,0,9014
release_1 recovered,298abe6,sign-off of the recovered block (one make signoff; release 1.0),0.0102,0.0,0.0157,0,0,9014
eco_route_1,a220f3c,ECO on the base stages of release_1 (incremental route stopped with DRT-1231 in its third pass),,,,,,
release_2,380b53b,sign-off of the closed block (ECO onwards on the base stages of release_1; routing drc and lvs failed: patches dropped),0.0141,0.0,0.0153,0,,9016
release_2 recovered,380b53b,sign-off of the recovered block (as release_2),0.0103,0.0,0.0152,0,,9016
guard_probe,uncommitted: swap procedure of 380b53b,flavour swaps aimed at 25 and 30 ps on the routed base of release_1 (no route),,,,,,
release_3,ce42c36,sign-off of the closed block (ECO onwards on the base stages of release_1; release 1.1),0.0177,0.0,0.0159,0,0,9029
release_3 recovered,ce42c36,sign-off of the recovered block (ECO onwards on the base stages of release_1; release 1.1),0.0100,0.0,0.0159,0,0,9029
eco_probe_1,a382af5,ECO up to detailed route on the routed base of release_1 (extracted slack plus the repair's gain; no delay cell added),,,,,,
gr_probe,uncommitted: one endpoint's hold read on SPEF and on global-route parasitics (release_1's routed base),,,,,,,
eco_probe_2,8b5140f,ECO up to detailed route on the routed base of release_1 (repair on global-route parasitics: 171 buffers and 116 delay cells; setup -19.5 ps before the route),,,,,,
eco_probe_3,98fe161,ECO up to detailed route on the routed base of release_1 (25 delay cells where the repair left the path as it was; setup +17.2 ps and hold 25.0 ps before the route),,,,,,
release_4,98fe161,sign-off of the closed block (one make signoff from a clean checkout; release 1.2),0.0119,0.0,0.0218,0,0,9031
release_4 recovered,98fe161,sign-off of the recovered block (one make signoff from a clean checkout; release 1.2),0.0100,0.0,0.0215,0,0,9031
hold_survey,98fe161 (release_4's tree and routed base databases; uncommitted survey script),clock tree and routed base read only,,,,,,
cts_4a,uncommitted: 6ee7e76 without the delay cells (tree-order chains; hold margins 10 ps and 20 ps at SRAM inputs),global route on release_4's placement,0.0012,0.0,0.0043,0,,8581
cts_4b,6ee7e76,global route on release_4's placement,0.0010,0.0,0.0100,0,,8479
release_5,6ee7e76 (recovery onward 90c71e9),sign-off of the closed block (clean clone; recovery stopped on FLW-0962 and was completed by hand; FAIL: scan_in[7] port buffer and record),0.0200,0.0,0.0059,0,0,8379
release_5 recovered,6ee7e76 (recovery onward 90c71e9),sign-off of the recovered block (FAIL: scan_in[7] port buffer and record; SRAM address setup 0.8 ps),0.0008,0.0,0.0114,0,0,8379
release_6,90c71e9,stopped by hand in detailed route (port buffer fault found in release_5),,,,,,
release_7,429c91a,stopped by hand in synthesis (SRAM setup uncertainty fault found in release_5),,,,,,
release_8,9fc9d00,sign-off of the closed block (one make signoff from a clean checkout; --record and --release from the main checkout; release 1.3),0.0168,0.0,0.0083,0,0,8374
release_8 recovered,9fc9d00,sign-off of the recovered block (one make signoff from a clean checkout; --record and --release from the main checkout; release 1.3),0.0101,0.0,0.0103,0,0,8374
release_9,61c4f62,sign-off of the closed block (one make signoff from a clean checkout exited 0; --record on its databases; release 1.3),0.0168,0.0,0.0083,0,0,8374
release_9 recovered,61c4f62,sign-off of the recovered block (one make signoff from a clean checkout exited 0; --record on its databases; release 1.3),0.0101,0.0,0.0103,0,0,8374
eco_route_2,77613f2 with the ECO route of the working tree,ECO route of 18 nets (routing and drc fail on 2 M3 corner-spacing markers),0.0123,0.0,0.0100,,2,
eco_route_3,77613f2 with the ECO route of the working tree,ECO route of 18 nets and clean-up of 2 corner-spacing markers around obstructions (routing passes),,,,,0,
release_10,2474bff,sign-off of the closed block (one make signoff from a clean checkout exited 0; --record on its databases; release 1.4),0.0128,0.0,0.0048,0,0,8483
release_10 recovered,2474bff,sign-off of the recovered block (one make signoff from a clean checkout exited 0; --record on its databases; release 1.4),0.0100,0.0,0.0081,0,0,8483
spare_trial_1,121c0cb,metal-only trial on release_10's recovered block (one spare buffer; 3 nets on M2 to M4; SIGNOFF PASS with --record),0.0100,0.0,0.0081,0,0,8483
eco_route_4,77613f2 with the ECO route of the working tree,incremental route of the whole block on release 1.3's ECO change (stopped in the third pass with DRT-1231 on an untouched pin; 637 and 609 markers),,,,,637,
release_11,c472a5b,make signoff of the gated core outputs (stopped at the ECO: base route setup -114.6 ps from test_mode to the gated outputs in the flow mode; resizer crash in the ECO setup repair),-0.1146,,,,,
release_12,a1d3f4f,sign-off of the closed block (one make signoff from a clean checkout; only the record's exception coverage failed; --record then --release on its databases; release 1.5),0.0128,0.0,0.0061,0,0,8495
release_12 recovered,a1d3f4f,sign-off of the recovered block (one make signoff from a clean checkout; only the record's exception coverage failed; --record then --release on its databases; release 1.5),0.0099,0.0,0.0100,0,0,8495
