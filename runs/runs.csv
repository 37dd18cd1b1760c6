run,date,commit,stage,cells,area_um2,wns_ns,tns_ns,hold_ns,overflow,drc,note
synth_01,2026-12-21,e636622-dirty,synthesis,29168,2181482.9,-1.353,-366.45,,,,first full synthesis at LANES 2 on the working tree of 13:31 UTC; layout estimate +0.05 ns; proved equal to the RTL
place_01,2026-12-21,e636622-dirty,placement,36966,,-1.349,-292.955,-0.644,5368,,first placement of the 13:24 netlist with the scan enable in a chain and the finger units split across the bank rows
place_01b,2026-12-21,e636622-dirty,placement,,,0.334,0,-0.652,0,,scan enable tree and unit regions in a first pass before an incremental timing-driven pass with 50 um gaps
place_02,2026-12-21,e636622-dirty,placement,,,0.419,0,-0.662,0,,read registers held at the macro pins and chains cut from a snake
place_03,2026-12-21,e636622-dirty,placement,35540,,-0.137,-0.137,-0.675,714,,synth_01 netlist with 50 um gaps and overflow in the gaps
place_03b,2026-12-21,e636622-dirty,placement,35599,2329482,-0.014,-0.014,-0.678,6,,synth_01 netlist with 60 um gaps and functional WNS +0.963 (worst flow path a scan enable)
synth_02,2026-12-21,1c88b22,synthesis,31147,2219816.8,0.099,0,,,,decoder compare as a carry tree and pipelined demapper maxima; every unit positive before layout; proved equal to the RTL
place_04,2026-12-21,66c50f5,placement,37611,2344536,0.669,0,-0.681,0,,CI run in a clean clone; functional WNS +1.321; hold before the clock tree
cts_01,2026-12-21,84feb2f-dirty,clock tree,36789,2346096,1.141,0,0.100,,,synth_01 netlist on place_03b; trunks in the corridor and SRAM branch 1.44 ns ahead (slow) behind a delay cell on the register tree; 188 hold buffers
route_01,2026-12-21,84feb2f-dirty,GDS,36969,2348431,1.413,0,0.090,0,0,synth_01 netlist; Metal2 cut by 30% over the rows F2 and F1 band took the global route from 83 tracks of overflow to none; sign-off slack +1.977 / hold +0.096 on an earlier build
cts_02,2026-12-21,84feb2f-dirty,clock tree,39267,2397478,1.094,0,0.100,,,working tree with uncommitted resets; 1133 leaves of at most 7 sinks; SRAM branch 1.40 ns (slow) and 0.59 ns (fast) ahead behind sg13g2_dlygate4sd3_1
route_02,2026-12-21,84feb2f-dirty,GDS,39610,2401399,1.789,0,0.079,0,0,sign-off slack electrical clocks placement macros grid routing antenna pass; DRC stopped with M2.b and NW.b1 where rows F2 and F1 abut
cts_02b,2026-12-21,387b349-dirty,clock tree,38951,2396299,2.201,0,0.100,,,RTL of ff2f471 on its placement; 1061 leaves of at most 7 sinks; SRAM branch 1.36 ns (slow) and 0.57 ns (fast) ahead behind sg13g2_dlygate4sd3_1
route_02b,2026-12-21,387b349-dirty,GDS,39247,2398311,2.317,0,0.072,0,0,layout in build/layout/final; sign-off slack +2.317 / hold +0.072 (fast) with slack electrical clocks passing
signoff_01,2026-12-21,2f95426,signoff,39234,754019,2.317,0,0.072,0,0,whole sign-off on route_02b: 28 pass; rtl fails on register pairing in the transform; record has no row
route_03,2026-12-21,d5cf5ed,route,39947,758619,1.717,0,0.060,0,0,clean checkout; bank rows F2 and F1 one cell row apart; flow figures
signoff_02,2026-12-21,d5cf5ed,signoff,39934,758619,1.954,0,0.082,0,0,SIGNOFF PASS; scan shift and four-state checks pass
eco_synth_01,2026-12-21,2e409f2,synthesis,31211,2221179.8,0.145,0,,,,patched RTL of the finger-lock ECO with the base's script; 110 registers change and 6 are new; proved equal to the patched RTL
eco_01,2026-12-21,2e409f2-dirty,ECO route,40077,760098,1.993,0,0.060,0,0,ECO on the route_03 database: 238 cells added (264 dead cells rewired in place) and 108 removed; no base cell moved; 1290 nets rerouted; flow figures after extraction
eco_signoff_01,2026-12-21,2e409f2-dirty,signoff,40064,760098,1.953,0,0.082,0,0,whole sign-off of driftwood_demod_eco on eco_01: 30 pass; record fails for want of a recorded row; scan shift and equivalence pass
signoff_03a,2026-12-21,2e409f2,signoff,39934,758619,1.954,0,0.082,0,0,clean checkout; SIGNOFF PASS under the updated limits on the layout of signoff_02
bench_01,2026-12-21,aac0914,bench,,,,,,,,reset_window fails on the frozen register port (ID reads 00000001); the port is changed in 733778d
signoff_03b,2026-12-21,733778d,signoff,,757030,2.068,0,0.034,0,0,clean checkout after the register port change; goals fail on a die of 4530124 um2 and record on 4504 excepted endpoints
grt_04,2026-12-21,89260dc,global route,,,,,,2,,frozen outline; 2 tracks of overflow north of row F1's east gap; detailed route not started
signoff_03,2026-12-21,4a70ddb,signoff,40020,759257,1.470,0,0.078,0,0,clean checkout; gap mouths at 50% density; SIGNOFF PASS with --record; scan shift and four-state checks pass
eco_02,2026-12-21,4a70ddb,ECO route,40162,760807,1.613,0,0.090,0,0,ECO on signoff_03's database: 275 cells added (228 dead cells rewired in place) and 133 removed; no base cell moved; flow figures
eco_signoff_02,2026-12-21,4a70ddb,signoff,40162,760807,1.481,0,0.079,0,0,"SIGNOFF PASS for driftwood_demod_eco with --record; equivalence, scan shift and four-state checks pass"
signoff_04,2026-12-21,3fda879,signoff,40020,759257,1.470,0,0.078,0,0,first release run: fresh clone; make signoff of both levels; base SIGNOFF PASS with record; DEF equal to signoff_03's; extra DRC rules pass on that GDS
eco_signoff_04,2026-12-21,3fda879,signoff,40162,760807,1.481,0,0.079,0,0,first release run: driftwood_demod_eco SIGNOFF PASS with record and frozen; 275 cells added and 0 moved
signoff_05,2026-12-21,9b17ec2,signoff,40020,759257,1.470,0,0.078,0,0,release 1.0: fresh clone; make signoff of both levels with the revision's unit bench; base SIGNOFF PASS; DEF equal to signoff_04's
eco_signoff_05,2026-12-21,9b17ec2,signoff,40162,760807,1.481,0,0.079,0,0,release 1.0: driftwood_demod_eco SIGNOFF PASS; DEF equal to signoff_04's; unit bench passes
power_01,2026-12-21,9b17ec2,power breakdown,40020,,,,,,,release 1.0's 46.3 mW by unit and register group from run signoff_05's power and activity; clock pins and tree 30.3 mW
eco_03,2026-12-22,3a0fcd3,eco,39676,755398,1.523,0,0.091,0,0,ECO on the gated base; first try at 91e240a left the estimator gate's enable unpatched and failed gate-level runs; gates are now ECO end points; 275 cells added 0 moved
signoff_06,2026-12-22,3a0fcd3,signoff,39522,753595,1.523,0,0.089,0,0,release 1.1 build with --record from a clean checkout; both levels SIGNOFF PASS; power 34.40 and 34.53 mW
signoff_07,2026-12-22,e740d04,signoff,39522,753595,1.523,0,0.089,0,0,release 1.1: fresh clone; make signoff of both levels; base SIGNOFF PASS with the record check; DEF equal to signoff_06's; release bars pass
eco_signoff_07,2026-12-22,e740d04,signoff,39676,755398,1.523,0,0.091,0,0,release 1.1: driftwood_demod_eco SIGNOFF PASS with frozen and record; DEF equal to signoff_06's; 275 cells added and 0 moved
spares_01,2026-12-22,198657b,place,40198,,,,,,,release 1.2 base with the spare pool after global placement: 36 dense 33 grid 116 flop groups; 1730 spares and 749 ties; built again in signoff_08
eco_04a,2026-12-22,bceddf9-dirty,eco trial,,,,,,,,first pool of 25 dense groups of 23 at 130 um; reach 150 um: 79 patch cells found no spare
eco_04b,2026-12-22,bceddf9-dirty,eco trial,,,,,,,,first pool; reach 400 um: 2 patch cells (a221oi and nand4) found no spare
eco_04c,2026-12-22,79c9013-dirty,eco trial,,,,,,,,second pool of 36 dense groups of 28 at 115 um; reach 200 um: 12 found no spare (6 nand2 in one cluster)
eco_04d,2026-12-22,79c9013-dirty,eco trial,42299,,0.632,0,0.09,0,0,third pool and reach 250 um: every cell mapped; 80 to 84 nets changed Metal5; sign-off failed fanout on two nets of nine loads
route_04,2026-12-22,79c9013-dirty,grt trial,42299,,1.624,0,0.1,32,,signal wires kept off Metal5 over the dense spare groups: overflow 32 tracks on 29 gcell edges; stopped
route_05,2026-12-22,79c9013-dirty,grt trial,42368,,1.555,0,0.1,44,,signal wires kept off Metal5 over the estimator's registers: overflow 44 tracks on 44 gcell edges; stopped
eco_04e,2026-12-22,34e019e,eco trial,,,-0.543,-1.786,0.07,0,0,kinds the pool lacked barred in the revision's synthesis and one-pass mapping: 483 patch cells all mapped; setup -0.543 ns
eco_04f,2026-12-22,34e019e,eco trial,,,-0.099,-0.384,0.07,0,0,one-pass mapping without the barring: setup -0.099 ns
eco_04,2026-12-22,198657b,eco,42016,782449,0.271,0,0.080,0,0,metal-only ECO: 250 dead cells and 213 spares; 5 fanout splits; 6 spare flops; 0 added removed moved; Metal5 and Via4 changed on 80 nets
hold_01,2026-12-22,198657b-dirty,hold trial,42016,,1.517,0,0.085,0,,flow hold margin 0.12 ns: worst hold +0.085 ns on west_data[49]; setup -0.16 ns; not kept
signoff_08,2026-12-22,198657b,signoff,42016,782449,1.680,0,0.080,0,0,release 1.2 build with --record from a clean checkout; both levels SIGNOFF PASS; power 34.70 and 34.82 mW
signoff_09,2026-12-22,6090ae7,signoff,42016,782449,1.680,0,0.080,0,0,release 1.2: fresh clone of tag v1.2; make signoff of both levels; SIGNOFF PASS with the record check; DEFs equal to signoff_08's; extra DRC rules pass on both GDS
place_04,2026-12-22,b6069a7,place,40298,,-0.449,-238.315,-0.672,,,first base placed at 144 MHz with release 1.2's pool; functional WNS by class: 576 macro-access endpoints fail; nothing else within 0.3 ns
signoff_10,2026-12-22,b6069a7,signoff,42400,792713,0.597,0,0.062,0,0,first 144 MHz base at both grades; every check but record passes; power 43.98 and 35.21 mW; setup +0.597 and +2.348 ns
eco_05a,2026-12-22,b6069a7-dirty,eco trial,,,,,,,,release 1.2 pool and mapping on the 144 MHz base: 11 patch cells (a21o nand2b nor2b nor4 or3) found no cell; stopped
eco_05b,2026-12-22,b6069a7-dirty,eco trial,,,-1.877,,0.080,0,0,kinds barred in the revision's synthesis and reach 400 um: every cell mapped; setup -1.877 ns at 144 MHz and -0.126 ns at 115 MHz
spares_02,2026-12-22,b6069a7-dirty,place,,,,,,,,dense groups at 70 um with the 144 MHz kinds and drive 2 cells; 64 dense 36 grid 116 flop groups
eco_05c,2026-12-22,b6069a7-dirty,eco trial,,,-0.778,-9.359,0.080,0,0,spares_02 pool with release 1.2's mapping: setup -0.778 ns at 144 MHz
eco_05d,2026-12-22,b6069a7-dirty,eco trial,,,-0.036,-0.036,0.080,0,0,patch cells mapped by timing and ranked once: stage -0.036 ns; sign-off -0.455 ns
eco_05e,2026-12-22,b6069a7-dirty,eco trial,,,0.221,0,0.080,0,0,ranked again after each 16 and 35 spare buffers within 40 um of weak drivers: stage +0.221 ns; sign-off -0.171 ns
eco_05f,2026-12-22,b6069a7-dirty,place trial,,,,,,1,,two more buffers in each dense group: base global route overflowed by 1 track; not used
eco_05g,2026-12-22,b6069a7-dirty,eco trial,,,0.104,0,0.080,0,0,buffer reach 60 um and drive 2 preferred above two loads: stage +0.104 ns; with targets midway between drivers and loads -0.219 ns; not kept
eco_05h,2026-12-22,b6069a7-dirty,eco trial,,,0.337,0,0.080,0,0,mend buffers on the way to the loads with least detour (42 buffers): stage +0.337 ns; sign-off -0.014 ns
spares_03,2026-12-22,0ebec89,place,44028,,,,,,,release 1.3 base: dense groups keep 31 cells with four buffers in place of xor2 and an o21ai; 64 dense 36 grid 116 flop groups; 2604 spares and 1064 ties
eco_05i,2026-12-22,0ebec89-dirty,eco trial,,,,,,,,spares_03 pool: route stopped on 7 pins without an access point (old tie wire on pins of reused spares in group d37)
eco_05,2026-12-22,1cd0351,eco,44028,805427,0.0025,0,0.072,0,0,every net that lost a pin routed anew (495): 256 dead cells and 213 spares; 12 fanout and 19 mend buffers; 0 added removed moved; sign-off +0.0025 ns at 144 MHz
signoff_11,2026-12-22,d48cb69,signoff,44028,805427,0.493,0,0.072,0,0,release 1.3 build with --record from a clean checkout; all four configurations SIGNOFF PASS; revision +0.0025 ns at 144 MHz; power 43.48/43.63 and 34.80/34.92 mW
signoff_12,2026-12-22,cada929,signoff,44028,805427,0.493,0,0.072,0,0,release 1.3: fresh clone of tag v1.3; make signoff; all four configurations SIGNOFF PASS with the record check; DEFs equal to signoff_11
signoff_13,2026-12-22,3ca0e9c,signoff,44028,805427,0.493,0,0.072,0,0,release 1.3 rebuilt on a replaced machine from a fresh clone; all four configurations SIGNOFF PASS with the record check; figures equal to signoff_11
eco_06,2026-12-22,1f95443-dirty,eco,44028,805427,0.300,0,0.072,0,0,stage timed on the extraction of each corner as sign-off reads it (max RC 1.12 and min RC 0.88) and the edit on the base extraction with the touched nets estimated; mend to 0.45 ns: 258 dead cells and 211 spares; 12 fanout and 19 mend buffers; 0 added removed moved; sign-off +0.300 ns at 144 MHz and +2.051 ns at 115 MHz; record check fails until the recorded figures are renewed
compact_01,2026-12-22,fb3e4a2,placement and global route,43390,802095,0.754,0,0.050,0,0,compact arrangements: spine chosen over a west strip (13215 tracks of overflow); edge channels; taller channel B; columns on gcell lines and reserves 0.5/0.3 reached 0 overflow; final stage figures
eco_07,2026-12-22,a72a668,eco,43377,802095,-1.299,-19.3,0.058,0,0,compact revision: 42 dense groups; reach 250 left 6 cells unmapped; reach 400 maps all; -1.299 ns at 144 MHz; denser pools overflowed the base; open
drc_extra_01,2026-12-22,512d7fb,drc,,,,,,,0,the kit's extra DRC rules (862 rules) pass on the GDS of all four layouts of release 1.4
signoff_14,2026-12-22,9804943,signoff,43377,802095,0.755,0,0.059,0,0,release 1.4 from a clean checkout with --record: five configurations SIGNOFF PASS; compact revision FAIL (setup open; electrical); compact port clock check fails at the slow corner
compact_02,2026-12-22,653aee3,eco,45215,,0.294,0,0.060,0,0,compact trial map of the patch into planned spare groups; estimates memory at the south-west: 4 tracks of overflow routed with 0 violations and revision -1.343 ns; estimates under the spine: 0 overflow and revision +0.155 ns; edit estimate 1.1 and mend under 0.65 ns: +0.294 ns (stage)
pins_01,2026-12-22,84d8edf,route,43077,790870,0.568,0,0.020,2,0,compact base with release 1.3's pin order on every edge: 2 tracks of global route overflow at the bank rows' inner corners under an allowance of 5; 0 router violations; sign-off slack +0.512/+0.031 ns and layout checks pass; port clock check fails at the slow corner (+90.0 ps)
port_clock_02,2026-12-22,b650fd3,route and slack,43377,,0.720,0,0.064,0,0,port leaf rule applied again after detailed route with the extraction that sign-off reads: 102 late port register rows to 0 in two rounds (8 clock buffers resized; one leaf buffer added and one removed); latest +25.9 ps slow and +3.2 ps fast with sign-off parasitics of pc_trial (--only slack at 4 threads)
eco_08,2026-12-23,35b0b38,eco,45426,820760,0.388,0,0.075,2,0,compact revision on the release 1.5 base: 239 dead cells and 230 spares (176 planned) within 88 um; 60 mend and 8 fanout buffers; 0 added removed moved; sign-off +0.388 ns at 144 MHz; no electrical item; masks Metal1 to Metal5 and Via1 to Via4
compact_03,2026-12-23,d7935c1,route,45426,820760,0.466,0,0.077,2,0,ordered compact base: port leaves at +30 ps by the tree left 27 late after routing (east stream; stopped in round 2); tree aimed at 0 ps moved 105 and the routed check passed first time; 2 tracks of overflow at inner corners routed with 0 violations
signoff_15,2026-12-23,e8f10c9,signoff,45413,820762,0.466,0,0.077,2,0,release 1.5 from a clean checkout with --record: all six configurations SIGNOFF PASS; own checks pass (port clock both products both corners; pin order both products); exit 0; an earlier run at 35b0b38 lost the compact revision sign-off to the memory limit (exit 137)
drc_extra_02,2026-12-23,e8f10c9,drc,,,,,,,0,the kit extra DRC rules (862 rules) pass on the GDS of the compact base and the compact revision of release 1.5
eco_09,2026-12-23,9ae519a,eco,44028,,-16.657,-113.034,0.070,,0,main extrinsic scale revision on the finger-lock revision: trial map at 250 um left 132 of 205 patch cells without a cell; attempt 1 (172 cells at 1500 um) 4812 router violations; attempt 2 (205 cells at 2500 um and Metal5) routed clean with 178 spares up to 1543 um and missed by 16.019 ns at 144 MHz at the stage (3fb441a); with inputs from the nearest buffered copy 16.657 and 14.906 ns and no recovery miss; 0 added removed moved
eco_10,2026-12-23,9ae519a,eco,45413,,-3.084,-20.326,0.070,,0,compact extrinsic scale revision on the finger-lock revision: trial map at 250 um left 15 of 205 cells without a cell; three routed attempts at 400 um: -3.291 (area patch) -3.205 (path synthesized for 4 ns and mapped worst path first) -5.710 ns (no mend) at 144 MHz at the stage; the second kept with inputs from the nearest buffered copy -3.084 ns; 174 spares up to 368 um; 0 added removed moved
model_scale_01,2026-12-23,c0cc188,model,,,,,,,,frame error rate of the four extrinsic scale values at 4.25 and 4.75 dB: 60000 frames a point with 95% Wilson intervals; 5/8 lowest at 4.25 dB and overlapping 3/4 at 4.75 dB
signoff_16,2026-12-23,9ae519a,signoff,45413,,-3.083,,0.075,,0,release 1.6 from a clean checkout with --record: the six configurations of release 1.5 SIGNOFF PASS with its figures and DEFs; the three scale configurations SIGNOFF FAIL (main -16.657 and -14.906 ns with 45 electrical pins; compact -3.083 ns); views of both scale revisions fail the views check; the compact sign-offs and last checks run again after the disk filled
build_01,2026-12-23,2abbb4e,build,,,,,,,,make -j2 layouts from a clean clone on 576a605 (7 min 39 s) and 2abbb4e (6 min 20 s) against 14 min serial: all six final DEFs equal run signoff_17's; stage keys: a comment in the scale synthesis SDC reruns that synthesis alone and one in the common constraints the base synthesis; the edit report's counts agree with runs eco_11 and eco_12
build_02,2026-12-23,576a605,build,,,,,,,,dry runs fail on a031583 (no rule for the place stage's scan chains; make -n signoff runs nine sign-offs) and pass on 2abbb4e (168 of the README's targets); a stopped ECO stage left its GDS as up to date on a031583; on 576a605 a compact build stopped in its route stage and its ECO stage and run again gave run signoff_15's and signoff_17's compact DEFs
signoff_17,2026-12-23,2d47603,signoff,,,0.300,0,0.072,,0,release 1.7 from a clean checkout with --record: all nine configurations SIGNOFF PASS; release 1.3's and release 1.5's DEFs unchanged and the two all-layer scale DEFs recorded; 88 minutes; worst 144 MHz setup and hold of the main scale revision
signoff_18,2026-12-23,0d9d4ff,signoff,,,0.300,0,0.072,,0,release 1.8 from a clean checkout with --record and build as a link: all nine configurations SIGNOFF PASS with run signoff_17's figures (signoff.csv unchanged) and six final DEFs (make release-1.7-def); own checks pass; 105 minutes; worst 144 MHz setup and hold of the main scale revision
ports_01,2026-12-24,4a2a41e,bench,,,,,,,,input unit and register port unit benches on the units before and after the mends of aba61b1: 4 input cases and 12 register rounds fail before (2 errors counted for 3; a local read answered after 2176 reg_clk cycles and CONTROL 0 after a second core reset) and pass after (read in 7 cycles); make control-units exits 2 on the old units
lanes_01,2026-12-24,aba61b1,bench,,,,,,,,workload run of the block's bench at LANES 2 and 4 (a copy with LANES 4): frame latency 30902 and 30716 cycles and interval 29756 and 29570; LAST_LATENCY equal; all frames bit-exact
pins_02,2026-12-24,9efddd5,layout,44749,,0.606,0,0.080,1,0,main base from the mended RTL: the pin placer swapped two pin pairs on aba61b1 (check-pin-order fails); the pin script places every signal pin at release 1.3's position; all 201 pins equal release 1.3's; make -j2 layouts 7 min 29 s; stage figures of the final stage
eco_13,2026-12-24,8b0f7b8,eco,,,0.294,0,0.055,,0,finger-lock and scale revisions of both products on the new bases: first sign-off failed the main finger-lock revision on a new flop's fanout of 9 after its scan link and on the frozen exceptions (other spare flops); the split runs again after the scan links and the exceptions name the new spares; 0 cells added/removed/moved on the finger-lock revisions and 200 and 172 new cells on the scale revisions; worst sign-off setup and hold of the four revisions at 144 MHz
signoff_19,2026-12-24,8b0f7b8,signoff,44749,,0.294,0,0.055,,0,release 1.9 from a clean checkout with --record: six new layouts from the mended input unit and register port; all nine configurations SIGNOFF PASS and own checks pass (control group unit benches included); a first attempt ran out of memory beside two extra-rule DRC runs and was started again; 99 minutes; worst 144 MHz setup (main scale revision) and hold (compact scale revision)
drc_extra_03,2026-12-24,8b0f7b8,drc,,,,,,,0,the kit's extra DRC rules (862 rules) on the main and compact bases and finger-lock revisions of release 1.9: all four pass outside their sign-off runs
