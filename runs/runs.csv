run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
synth-1,2026-12-21,a7de272,synthesis,-3.68,-3470.2,,,,115210,2037625,first full synthesis at 12 lanes; ideal clocks; 12 SRAMs (1032784 um2) aside; see synthesis.rst
synth-2,2026-12-21,e7f9b77,synthesis,-1.82,-1719.7,,,,118712,2079984,after the first path fixes; ideal clocks; 12 SRAMs aside
