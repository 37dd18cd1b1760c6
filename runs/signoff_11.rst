signoff_11: release 1.3, both revisions at both grades
======================================================

A clean clone of commit 4263427 ran ``make signoff SIGNOFF_ARGS=--record``.
Its ``make views`` stopped on a fault of the new model check, which had let
the models' own periods overwrite the grade's period. The fix (commit d48cb69)
touches no input of a layout or ECO stage, so the same clone, brought to
d48cb69, ran ``make signoff SIGNOFF_ARGS=--record`` again: every stage
before the views was up to date by its input hashes, and the views of both
revisions, the project's own checks and the four sign-off configurations ran.
All four gave ``SIGNOFF PASS``, two at a time::

    SIGNOFF PASS driftwood_demod_144: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS driftwood_demod_144_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    SIGNOFF PASS driftwood_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS driftwood_demod_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record check is not applicable with ``--record``, which wrote
runs/signoff.csv. The lock check has no lock to compare in a clone outside
the project's folder. ``make record`` then wrote the tables in
runs/signoff_11/ from each grade's base output (timing, IR, clock
branches, congestion and utilization).

Before and after
----------------

Release 1.2 was signed off at 115 MHz only (run signoff_08). At 144 MHz its
flow and pool stand in as run signoff_10.

===================================  ===============  ===============  ===================  ===============
figure, base revision                1.2, 115 MHz     1.3, 115 MHz     signoff_10, 144 MHz  1.3, 144 MHz
===================================  ===============  ===============  ===================  ===============
setup, func, slow corner             +1.680 ns        +2.244 ns        +0.597 ns            +0.493 ns
setup, shift, slow corner            +23.959 ns       +24.671 ns       +24.889 ns           +24.671 ns
hold, func and shift, fast corner    +0.080 ns        +0.072 ns        +0.062 ns            +0.072 ns
clock skew, slow                     0.219 ns         0.308 ns         0.200 ns             0.308 ns
port skew, slow                      0.137 ns         0.189 ns         0.101 ns             0.189 ns
mean clock insertion, slow           2.428 ns         2.573 ns                              2.573 ns
mean clock insertion, fast           1.072 ns         1.129 ns                              1.129 ns
SRAM branch ahead, slow              1.445 ns         1.701 ns                              1.701 ns
IR drop, VDD and VSS                 0.090, 0.066%    0.096, 0.064%    0.129, 0.073%        0.120, 0.081%
power, workload, typical             34.70 mW         34.80 mW         43.98 mW             43.48 mW
  sequential                         19.47 mW         19.48 mW         24.34 mW             24.32 mW
  clock tree and gates               6.80 mW          6.83 mW          9.04 mW              8.53 mW
  SRAM macros                        4.28 mW          4.28 mW          5.36 mW              5.36 mW
  combinational                      4.15 mW          4.21 mW          5.24 mW              5.27 mW
placed cells                         42,016           44,028           42,400               44,028
spare and tie cells                  2,479            3,668            2,479                3,668
cell area                            782,449 um2      805,427 um2      792,713 um2          805,427 um2
latency, interval                    30,902, 29,756   30,902, 29,756   30,902, 29,756       30,902, 29,756
===================================  ===============  ===============  ===================  ===============

===================================  ================  ================  ================
figure, finger-lock revision         1.2, 115 MHz      1.3, 115 MHz      1.3, 144 MHz
===================================  ================  ================  ================
setup, func, slow corner             +0.271 ns         +1.754 ns         +0.0025 ns
hold, fast corner                    +0.080 ns         +0.072 ns         +0.072 ns
power, workload, typical             34.82 mW          34.92 mW          43.63 mW
IR drop, VDD and VSS                 0.090% on VDD     0.096, 0.064%     0.120, 0.081%
cells added, removed, moved          0, 0, 0           0, 0, 0           0, 0, 0
nets rerouted                        1,350             1,437             1,437
Metal5 and Via4 changed on           80 nets           123 nets          123 nets
masks changed                        Metal1-5, Via1-4  Metal1-5, Via1-4  Metal1-5, Via1-4
===================================  ================  ================  ================

The Metal5 count of release 1.3 comes from a run of the frozen check with
Metal5 and Via4 listed as well, on the layout of this run (run eco_05).

Timing
------

The base's worst setup path at 144 MHz now runs into an SRAM, from a chip
bank's request register to the macro's enable, at +0.493 ns; its worst
port path is east_ready at +0.580 ns::

    1. +0.493  setup     g_finger[2].g_bank[2].u_chip_bank.request_enable -> g_finger[2].g_bank[2].u_chip_bank.u_sram.u_macro, logic levels dominates
       logic levels 3.426 (3 levels), wire 0.419 (1 repeater), capture clock -1.861 from launch

The SRAM branch leads the registers by 1.701 ns at the slow corner (1.445 ns
in release 1.2), which the read paths gain and the paths into the macros pay.
The revision's worst path runs through the change, from
u_estimator.window[2] to estimate_write_data[19], at +0.0025 ns (run
eco_05).

The worst hold path of every configuration is a scan input,
g_finger[1].g_bank[1].u_chip_bank.u_sram.read_issued into
request_write_data[25] through SCD, at +0.072 ns. Release 1.2's worst was
west_data[50] into u_input.beat_data[50] at +0.080 ns. On this run's rebuilt
tree the worst west hold is +0.124 ns, on west_first. The west corridor's
free-running registers take the clock between 1.086 and 1.116 ns at the fast
corner, all before the mean of 1.129 ns over every register
(clocks_func.txt). The flow has no rule that keeps the port registers' clock
early, so this margin is the tree's result, and a later tree can lose it. A
rule and its check are planned for release 1.4.

Clock skew rose from 0.219 to 0.308 ns and port skew from 0.137 to 0.189 ns
at the slow corner. Sign-off holds the port registers within 0.5 ns of the
mean on clk, and the clocks check passes.

Power and IR
------------

At 144 MHz the base draws 43.48 mW against 46.3 mW, the revision 43.63 mW. At
115 MHz they draw 34.80 and 34.92 mW against 37.0 mW. The 144 MHz layout
draws 0.10 mW more at 115 MHz than release 1.2's. The static drop is at most
0.120% on VDD, at the clock root buffer, which leaves 2.880% of the supply to
the chip's grid at 144 MHz (ir_144.txt).

Checks
------

The own checks of ``make signoff`` passed before the sign-off runs: the
clock-gate monitor on every bench run of both revisions, scan shift through
every chain and the four-state check on both revisions, the revision's
equivalence to its patched RTL, the supply and clock wiring check, the
revision's front pass unit bench, and the views of both revisions, whose
timing models state a minimum clk period of 6.220, 3.997 and 2.685 ns (base)
and 6.622, 4.227 and 2.849 ns (revision) at the slow, typical and fast
corners, all under 6.944 ns. The model check was seen to fail on a
bad input: with the grade's period set to 6.0 ns it reported the slow model's
6.220 ns as above it. The mutant draws (29 of 30 and 20 of 20 in every
configuration) and coverage are in the verification plan, with the
``--seed 2`` draws.

Not run: the kit's extra DRC rules (left out of a release of this size, and
not run separately for release 1.3), the density rules, and a power estimate
with glitches.
