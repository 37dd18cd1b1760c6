synth_02: timing fixes before layout
====================================

Run synth_01 left three units short of the clock when the netlist was timed as
it stands: the decoder by 1.35 ns, the demapper by 1.13 ns and the transform by
0.76 ns. A later synthesis also showed the decoder's add-compare-select loop
0.51 ns short, because synthesis had built the 12-bit modulo compare as a ripple
chain.

The demapper now registers the largest lane magnitude of each cycle, so no step
holds more than one 18-bit compare. The transform decodes its second-half select
a cycle ahead. The decoder's compare is written as one carry-save level and a
carry tree, the branch stage registers the negated sums the loop needs, and the
normalization compares its four pair maxima at once. The loop is still one add,
one compare and one select. Results stay bit-exact, and the testbench's frame
latency is unchanged at 30,902 cycles.

=====================  ===========  ===========
figure                 synth_01     synth_02
=====================  ===========  ===========
cells                  29,168       31,147
flops                  6,728        7,210
area (um2)             2,181,483    2,219,817
worst slack (ns)       -1.353       +0.099
failing endpoints      429          0
=====================  ===========  ===========

The flop count also grew with the decoder's held parity and tail decisions,
which came with the change of the decision rule. The netlist was proved equal
to the RTL. The slack is before layout, with ideal clocks and wires estimated
from fan-out. The finger units (+0.10 ns) and the channel estimator (+0.11 ns)
have the least, and placement reads them with +1.32 ns of functional slack
(run place_04).
