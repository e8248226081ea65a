run,commit,stage,lanes,cells,cell_area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
r01,d4fb237,synthesis,32,66729,9223,,,,,,r01_trial_synthesis.rst
r02,a94e9d7,synthesis,24,65821,9109,,,,,,r01_trial_synthesis.rst
