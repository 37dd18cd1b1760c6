lanes_01: frame latency and interval at two and four lanes
==========================================================

The block's bench ran its workload test (``+test=workload``, four frames back
to back at full rate) in the simulator with ``--seed 1``, on the RTL of commit
aba61b1 at LANES = 2, and on a copy of ``rtl/driftwood_demod.sv`` outside the
repository with LANES = 4 as its default, all else the same. Both runs pass,
and every frame is decoded bit-exact:

=====  ============================  ====================  ============
LANES  frame latency, first beat to  frame interval at     LAST_LATENCY
       last word, cycles             full rate, cycles
=====  ============================  ====================  ============
2      30,902                        29,756                30,902
4      30,716                        29,570                30,716
=====  ============================  ====================  ============

The frame at four lanes is 186 cycles shorter, 31 cycles in each of its six
front passes, because the combiner reader and the transform take the last
symbol in half the cycles (plan, section Front pass, Lane counts). The
two-lane figures are those of every sign-off run of the block.
