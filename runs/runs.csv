run,date,commit,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_01,2026-12-21,e636622-dirty,synthesis,29168,2181482.9,-1.353,-366.45,,,,first full synthesis at LANES 2 on the working tree of 13:31 UTC; layout estimate +0.05 ns; proved equal to the RTL
place_01,2026-12-21,e636622-dirty,placement,36966,,-1.349,-292.955,-0.644,5368,,first placement of the 13:24 netlist with the scan enable in a chain and the finger units split across the bank rows
place_01b,2026-12-21,e636622-dirty,placement,,,0.334,0,-0.652,0,,scan enable tree and unit regions in a first pass before an incremental timing-driven pass with 50 um gaps
place_02,2026-12-21,e636622-dirty,placement,,,0.419,0,-0.662,0,,read registers held at the macro pins and chains cut from a snake
place_03,2026-12-21,e636622-dirty,placement,35540,,-0.137,-0.137,-0.675,714,,synth_01 netlist with 50 um gaps and overflow in the gaps
place_03b,2026-12-21,e636622-dirty,placement,35599,2329482,-0.014,-0.014,-0.678,6,,synth_01 netlist with 60 um gaps and functional WNS +0.963 (worst flow path a scan enable)
synth_02,2026-12-21,1c88b22,synthesis,31147,2219816.8,0.099,0,,,,decoder compare as a carry tree and pipelined demapper maxima; every unit positive before layout; proved equal to the RTL
place_04,2026-12-21,66c50f5,placement,37611,2344536,0.669,0,-0.681,0,,CI run in a clean clone; functional WNS +1.321; hold before the clock tree
