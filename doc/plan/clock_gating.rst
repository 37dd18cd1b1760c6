Clock gating
~~~~~~~~~~~~

Most of the block's power is clock power. On the workload of release 1.0 the
7,211 flops took 26.9 mW and the clock tree 9.9 mW of 46.3 mW, and a flop
whose clock runs costs about 4.5 uW at the typical corner even when its value
holds (run power_01). Most registers hold in most cycles. The pass clocks of
section Pass clocks stop whole units between their passes. Release 1.1 adds
group clock gates on the free clock and below the front pass clock, each in
front of one group of registers that loads in few cycles, so that those registers and their leaves see an edge only
when one of them can change.

Gate groups
^^^^^^^^^^^

Each gate is a clock_gate wrapper. Its enable is sampled in the cycle before
the edge that it lets through, so a gate that is open in cycle t passes the
edge that ends cycle t. A register behind a gate keeps its own load condition,
so the enable is a set of cycles that contains every cycle in which a register
of the group can change. Where the table says "same values", the registers
hold exactly the values that they would hold without the gate, in every
cycle. The one exception is the bank write data.

=====================  =====  =========  =============================================================  ========  ===========
gate                   count  fed by     open in cycle t when                                           flops     same values
=====================  =====  =========  =============================================================  ========  ===========
bank write data        9      clk        the input unit's write enable for the bank is high             64 each   no
macro read data        13     clk        the macro was read at the edge that began cycle t, outside     16 to 64  yes
                                         test mode
input write            1      clk        a chip or estimate beat is written at the edge ending t, or    145       yes
                                         a write register holds a write from the edge that began t
spare word             1      clk        the output unit takes a word into the spare register           33        yes
sequencer status       1      clk        a register access is due, a frame starts, loads, errs, or      114       yes
                                         its last word leaves the east port
estimator symbol       1      front_clk  a correlation arrives, is written or was written in t - 1, or  about     yes
                                         the gather, take or weight slots of the estimator's window     300
finger combiner word   3      front_clk  a combiner read's data arrives from the finger's banks         64 each   yes
finger estimator word  3      front_clk  an estimator read's data arrives from the finger's banks       68 each   yes
finger symbol          3      front_clk  the finger takes a decided symbol or a weight, or the first    46 each   yes
                                         chips of a symbol or burst start
=====================  =====  =========  =============================================================  ========  ===========

The signals behind each enable are these.

- Bank write data (chip bank request_write_data): write_enable of the bank.
  The write data is used only when the bank is written, so the register keeps
  the last written word instead of the zeros that the input unit sends
  between writes. No port sees the difference.
- Macro read data (read_data in sram_512x64, sram_256x64, sram_256x32 and
  both ports of sram_2p_256x16): a one-bit register in the wrapper,
  read_issued, takes the macro's read enable (A_REN, in the two-port wrapper
  that of either port) at every edge, and the gate opens while it is set and
  test_mode is low. The macro's output changes only at an edge at which it is
  read (a write with A_REN low leaves it), so the registers load in the cycle
  after each read and hold otherwise. The wrappers add 13 flops.
- Input write (bank_write_address, bank_write_data, estimate_load_address,
  estimate_load_write_data): write_chip or write_estimate of the input unit,
  or any bit of bank_write_enable, or estimate_load_enable. The last two let
  the registers return to zero after a write, which the estimates memory needs,
  because its two writers are merged by OR.
- Spare word (spare_data, spare_last): word_taken of the output unit.
- Sequencer status (access_read_data, frame_count, error_count, last_latency,
  loading_stamp, decoding_stamp, control_enable, west_error): access_due,
  frame_started, start_frame, beat_error or last_word_sent.
- Estimator symbol (estimate_write_data, estimate_previous, estimate_middle,
  weight_i, weight_q, held_i, held_q, decided_bits, decided_index,
  decided_sign): write_correlation, estimate_write (the write of the cycle
  before, after which the write data returns to zero), any
  correlation_valid, slots GATHER_FIRST_DATA to DECIDED_SEND of a gather
  window, or slots TAKE_PREVIOUS, TAKE_MIDDLE and WEIGHT_SEND of a weight
  window. The enable names the schedule's slots, not numbers. In the base
  the estimator's slot counter (front_slot) reads 3 to 10, 24, 25 and 28 in
  those slots, with the write at 24 (the schedule of section Front pass
  counts a request at the macro pins, one slot later). The finger-lock
  revision moves the write to 26 and the weight to 30. The enable's
  expression stays, but its logic changes with the slot numbers, so the
  revision patches it like a register input.
- Finger combiner word (combiner_word): a combiner tag in the third tag stage.
- Finger estimator word (estimator_word, estimator_flip): an estimator tag in
  the third tag stage.
- Finger symbol (decided_next_index, decided_next_sign, weight_next_i,
  weight_next_q, weight_current_i, weight_current_q, decided_current_index,
  decided_current_sign): decided_valid, weight_valid, the first chips of a
  symbol at the combiner side (combiner_live and combiner_first), or an
  estimator request for beat 0.

The port registers (beat_data and the west, east and register-port flops),
the synchronizers, the sequencer's timers and the decoder's pipeline stay on
their clocks as before. The register port's held access and read data would
save about 0.2 mW on reg_clk, but they are port registers, so they are left
ungated to keep their clock arrival with the other port registers.

Reset and test
^^^^^^^^^^^^^^

Every enable also holds while the core reset is asserted (core_reset_n low),
as the pass clocks' do. A reset that is already low when a simulation starts
gives an asynchronous reset no edge, and the registers behind a gate would
otherwise keep their start state until the gate first opens. The read-data
registers have no reset and the rule costs nothing there.

scan_en drives the test enable of every gate, which opens it for the whole
shift. In capture scan_en is low and each gate follows its enable, which is
built from scanned flops, so the enable logic is tested like other logic. In
test mode the macros are held idle and the read-data gates are closed, even
where the shift left read_issued set, so the read-data registers keep their
shifted values through capture and never take the idle macros' unknown
outputs.

Clock tree
^^^^^^^^^^

A group gate is placed at the centre of its registers after placement,
before the tree is built, and the tree builder gives each gated net its own small tree of
leaves of at most seven sinks, so that every leaf below a gate also keeps one
free slot. The finger-lock revision's new flops therefore join free slots on
leaves below the gate of their own group (the estimator symbol gate for
estimate_middle and the estimates memory's read-data gate for its read data)
without a new clock cell. The gates in channel A hang on the channel A
trunks with the registers there. The group gates fed by front_clk sit below
the pass gate, so a finger's word registers see an edge only in the front pass
and only when a word arrives.

The 13 SRAM clock pins stay on their own branch with its lead over the
register tree. They are not gated. The macros' Liberty gives their clock pin
no internal power while the macro enable is low, and the enable is low in
every cycle without an access, so chip enable alone already stops an idle
macro's clock power, and a gate there would add its delay to the branch lead
that sets the macros' input hold.

Timing checks
^^^^^^^^^^^^^

Each gate is the kit's latch-based sg13g2_slgcp_1. Its enable must be stable
from before the rising clock edge at the gate (clock-gating setup) until after
it (clock-gating hold, met by the latch, which is closed while the clock is
high). Every enable comes from flops on the same clock or its pass clock
through at most a few gates, with a whole period to the gate's clock pin. The
gate's clock arrives earlier than its registers' by the depth of its own
subtree, which the setup check counts, so gating setup is expected near the
registers' own path slack and is judged at the slow corner, gating hold at
the fast one. Sign-off checks both in both modes.

Expected and measured saving
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The estimate of a group is its flop count times the 4.54 uW of a clocked idle
flop at the typical corner, times the share of workload cycles in which the
gate closes its clock, plus the same share of the clock tree power that run
power_01 assigns to its flops. That assignment shares every clock cell, the
root and trunks included, among the sinks below it, so the estimate takes the
whole tree as leaf power and is high (design review DR-17). A gate itself
costs about one flop's clock power. The open shares are those that the
clock-gate monitor counts on the workload, and the measured saving is the
change of the group's flop and tree power between runs power_01 and
signoff_06, as ``scripts/power_compare.py`` gives it.

=========================  =====  ===========  ===========  ==========  ==========
gate group                 flops  open before  open after   estimate    measured
                                                            mW          mW
=========================  =====  ===========  ===========  ==========  ==========
bank write data            576    100%         1.7%         4.0         3.91
macro read data, banks     576    100%         18.7%        3.2         2.67
macro read data, others    155    100%         5 to 29%     0.9         0.87
input write                145    100%         15.6%        0.8         0.85
spare word                 33     100%         0.04%        0.2         0.20
sequencer status           114    100%         0.03%        0.8         0.78
estimator symbol           294    64%          20.1%        0.9         0.75
finger words (6 gates)     396    64%          25.5, 30.6%  0.7         0.75
finger symbol (3 gates)    138    64%          7.0%         0.5         0.43
other flops and the tree                                    -0.2        -0.33
total of flops and tree                                     11.8        10.88
=========================  =====  ===========  ===========  ==========  ==========

The block's power on the workload fell from 46.3 to 34.4 mW (run
signoff_06), against the goal of 37.0 mW. Beside the 10.9 mW of flops and
tree, the chip banks' macros took 0.8 mW less, because their write data now
changes only with a write, and the other logic 0.3 mW less.
