power_01: where release 1.0's power goes
========================================

The power check of the release run signoff_05 (commit 9b17ec2) gives 46.3 mW
on the workload at the typical corner. This run breaks that figure down by
unit and by register group, to find the registers whose clocks run while
their values hold.

Method
------

``scripts/power_breakdown.py`` reads three files of that run's build: the
power check's table of every instance's power (power/instances.tsv), the
activity that the power check was given (activity/activity.tcl, the toggle
rate of every pin from the workload simulation of the final netlist), and
the final netlist::

    python3 scripts/power_breakdown.py --netlist build/layout/final/driftwood_demod.v \
      --instances build/signoff/driftwood_demod/power/instances.tsv \
      --activity build/signoff/driftwood_demod/activity/activity.tcl \
      --groups runs/power_01/groups.csv --units runs/power_01/units.csv

It traces every flop's and macro's clock pin back through the clock buffers
and gates, shares each clock cell's power equally among the sinks below it,
and groups the flops by register name (the name without its bit and lane
indices). A least-squares fit of the 7,211 flops' power against their clock,
output and input toggle rates splits a flop's power into its clock pin and
its data::

    power_breakdown: 40029 instances, 177622 with power, 144235 nets with activity
    power_breakdown: 7211 flops, 4.538 uW a flop with its clock running, 1.333 uW per output change and 6.231 uW per input change a cycle
    power_breakdown: total 46.304 mW, clock tree and gates 9.942 mW

A flop therefore costs 4.54 uW whenever its clock runs, even if its value
holds. The share of cycles in which a register group loads a new value is
given as the largest change rate of any of its bits, which is a lower bound,
because the bits of a word need not all change together. The combinational
cells carry no unit in their names after flat synthesis, so their 4.4 mW is
given as one figure.

By kind of cell
---------------

============================  ======  ========
cells                         count   mW
============================  ======  ========
flops                         7,211   26.9
  of which clock pins                 20.4
clock tree (buffers, gates)   1,445   9.9
SRAM macros                   13      5.0
other cells                           4.4
total                                 46.3
============================  ======  ========

By unit
-------

The clock column is the share of cycles in which the unit's clock runs.
Release 1.0 gates only the three pass clocks.

=========================  =====  ======  ===========  ==========  ============
unit                       flops  clock   flops mW     clock pins  tree mW
=========================  =====  ======  ===========  ==========  ============
transform                  1,221  64%     6.12         3.55        1.35
chip banks (9)             1,251  100%    6.66         5.68        3.29
finger units (3)           1,374  64%     5.65         3.99        1.75
demapper                   557    64%     1.96         1.62        0.63
decoder                    1,491  18%     1.96         1.25        0.60
input unit                 253    100%    1.29         1.15        0.56
channel estimator          357    64%     1.00         1.04        0.42
sequencer                  162    100%    0.76         0.74        0.42
memory wrappers (4)        155    100%    0.72         0.70        0.54
output unit                69     100%    0.29         0.31        0.16
register port (reg_clk)    119    43%     0.26         0.24        0.14
combiner, re-encoder       196    64, 5%  0.20         0.11        0.07
=========================  =====  ======  ===========  ==========  ============

Register groups
---------------

The largest groups by clock pin and tree power, summed over the nine banks or
three fingers where a group repeats:

===============================================  =====  ======  =======  ==========  =======
group                                            flops  clock   changes  clock pins  tree mW
===============================================  =====  ======  =======  ==========  =======
chip bank request_write_data                     576    100%    7.9%     2.61        1.40
chip bank read_data (macro pins)                 576    100%    9.8%     2.61        1.32
transform delay lines                            920    64%     31.1%    2.67        1.01
demapper best                                    216    64%     4.4%     0.63        0.24
finger estimator_word                            192    64%     13.2%    0.56        0.24
finger combiner_word                             192    64%     15.8%    0.56        0.24
transform out_value                              160    64%     31.1%    0.47        0.18
chip bank request_address                        81     100%    20.4%    0.37        0.19
input estimate_load_write_data                   64     100%    0.6%     0.29        0.16
forward metrics read_data                        64     100%    4.1%     0.29        0.15
input bank_write_data                            64     100%    7.9%     0.29        0.14
input beat_data (port register)                  64     100%    7.9%     0.29        0.12
estimates read_data                              48     100%    2.8%     0.22        0.13
decoder held_parity_1, held_parity_2             446    18%     4.5%     0.37        0.18
estimator estimate_write_data                    64     64%     2.1%     0.19        0.07
sequencer access_read_data                       32     100%    0.0%     0.15        0.10
output spare_data                                32     100%    0.0%     0.15        0.08
output east_data (port register)                 32     100%    0.0%     0.15        0.07
===============================================  =====  ======  =======  ==========  =======

runs/power_01/groups.csv holds every group and runs/power_01/units.csv every
unit, both written by the script above.

Findings
--------

Clock pins and the tree take 30.3 mW of the 46.3. About 2,000 flops on the
free clock load in a small share of cycles: the chip banks' write data (a
bank is written in 1.7% of the cycles, but its register loads every cycle),
the macros' read-data registers (a bank is accessed in 22% of the cycles),
the input unit's write registers, the sequencer's status registers and the
output's spare word. Under the front pass clock, the finger units' word
registers load in half of its cycles, and the estimator's and fingers'
symbol registers in a few slots of each 32-cycle window. The transform's
delay lines and products change in about 31% of the cycles bit by bit, which
is as much as random data loaded in every front-pass cycle, so a gate there
would save little. The decoder is already stopped outside its pass.

These groups became the gate groups of the plan section Clock gating, with
an expected saving of 11.8 mW. Not measured here: the power of each
combinational cell by unit (flat names), and the load share of a group as a
whole, which the clock-gate monitor of the bench counts once the gates exist.
