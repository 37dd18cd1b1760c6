place_04: the base placed at 144 MHz
=====================================

This is the first placement of the base with the 144 MHz grade's constraints,
before any change for that grade: release 1.2's RTL, floorplan and spare pool,
synthesized and placed with clk at 6.944 ns (commit b6069a7, scan flops, clock
gates, 5% OCV and 0.26 ns of setup uncertainty in). Synthesis put the worst
path at the SRAM read of a chip bank, which with ideal clocks needs 7.203 ns.

``make classes`` times the placed design in the functional mode by the
placement estimate, with ideal clocks, and puts the worst path of every
endpoint into the first class that fits it. The full tables are in
runs/place_04/classes_failing.txt (slack below 0) and classes_1ns.txt (slack
below 1 ns, ``CLASS_LIMIT=1.0``)::

    class                                         paths  worst ns  total ns  worst end point
    macro_access                                    725    -0.449  -238.320  g_finger[1].g_bank[0].u_chip_bank.u_sram.read_data[63]$_DFF_P_/D
    wire_length                                      35     0.337     0.000  u_decoder.branch_sum_negated[9]$_DFF_P_/D
    port_budget                                      34     0.545     0.000  scan_out[1]
    logic_depth                                      13     0.603     0.000  u_decoder.pair_distance[0][7]$_DFF_P_/D
    reset_release                                    13     0.874     0.000  u_encoder.packed_bits[2]$_DFFE_PP0P_/RESET_B

=================  =========  ==========  ===============================================
class              below 0    below 1 ns  cause
=================  =========  ==========  ===============================================
macro access       576        725         the SRAM read takes most of the cycle, and the
                                          ideal clock gives no credit for the SRAM branch
wire length        0          35          decoder branch registers 745 um from the
                                          channel LLR memory's read data, combiner inputs
                                          463 um from finger 0
port budget        0          34          east_ready into the east port registers
logic depth        0          13          decoder normalization, demapper, multiplier
reset release      0          13          core reset tree to the encoder and east port
clock-gate enable  0          0
=================  =========  ==========  ===============================================

The 576 failing endpoints are the read-data registers of the nine chip banks,
64 in each, all between -0.427 and -0.449 ns. They are the class that the
clock tree mends: its SRAM branch reaches the macros about 1.4 ns ahead of the
registers, and after the tree and its repair the stage's report gives +0.383
ns. No other class fails at placement. The flow's own report, which leaves
scan_en free so that the shift paths get hold repair, gives -1.048 ns on the
scan enable's paths, which sign-off times in the shift mode at 40 ns.

The layout of this commit went on to GDS without a change (worst setup +0.631
ns by the final stage's report) and was signed off at both grades in run
signoff_10. The plan's section Speed grade gives each class with its cause and
fix. The finger-lock revision's paths through spare cells are a class of their
own, measured on the revision (run eco_05).

Not run here: the class report on the final stage with extracted parasitics.
