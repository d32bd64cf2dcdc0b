run,commit,E,stage,wns_ps,tns_ps,worst_hold_ps,overflow,router_drc,std_cell_area_um2,instances,record
synth-e64,fb1decf,64,synthesis,,,,,,,54214,sizing.rst
synth-e96,c5e56ec,96,synthesis,,,,,,11787,70050,sizing.rst
place-e64-early,uncommitted RTL before fb1decf,64,placement,-212.1,-6818.9,,,,,,first_placement.rst
place-e64,fb1decf,64,placement,0,0,23.1,,,11282,66326,first_placement.rst
place-e96,c5e56ec,96,placement,0,0,15.9,,,14433,83584,first_placement.rst
