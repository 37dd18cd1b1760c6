run,date,commit,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_01,2026-12-21,e636622-dirty,synthesis,29168,2181482.9,-1.353,-366.45,,,,first full synthesis at LANES 2 on the working tree of 13:31 UTC; layout estimate +0.05 ns; proved equal to the RTL
