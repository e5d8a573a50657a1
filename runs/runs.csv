run,tree,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
synth_1,uncommitted: first complete RTL,synthesis,,,,,,8327
place_1,uncommitted: first complete RTL and first constraints,detailed placement,-1.096,-6010.5,-0.009,,,8090
synth_2,uncommitted: RTL with the mode control edit,synthesis,,,,,,8289
place_2,uncommitted: RTL with the mode control edit and corrected constraints,detailed placement,0.078,0.0,-0.008,0,,8059
cts_1,uncommitted: as place_2,clock tree and repair,-0.064,,-0.123,,,9460
