run,commit,stage,lanes,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
r01,d4fb237,synthesis,32,66426,9297,,,,,,r01_trial_synthesis.rst
r02,d4fb237,synthesis,24,65821,,,,,,,r01_trial_synthesis.rst
