place_02: read registers and chain order
========================================

On the same netlist as place_01 and with 50 um gaps, the read registers of
the chip banks had drifted far from their macros. Each finger multiplexes its
three banks, and the placer had pulled the registers of bank 0 of finger 1 up
to 930 um east toward that multiplexer (median 200 um from the pin edge).
The slow macro output (6.77 ns) then drove the long wire::

    6.767    6.767 ^ g_finger[1].g_bank[0].u_chip_bank.u_sram.u_macro/A_DOUT[7]
    0.318    7.085 ^ max_cap43295/X (sg13g2_buf_2)
    ...
                     0.334   slack (MET)

The flow now holds each register that takes read data just outside its
macro's pin edge, in two staggered rows, during the incremental placement,
and leaves it to the detailed placer afterward. The 747 registers are found
by their connection to a macro output, not by name.

That brought back 4,216 tracks of overflow in the gaps. The chains had been
cut from bands of flops sorted by height, and a band that spanned rows F1 and
F2 zigzagged across them once for each pair of flops, from the registers on
row F2's pin edge to those on row F1's. The chains are now cut from one snake
over strips 35 um high, which leaves the bank rows only through the corridor
and crosses them at most once a chain. The stitch also runs after the timing
repairs of the incremental placement, which had strung the scan enable tree's
buffers into chains again.

=======================================  =========  ========  =========  ========
run                                      WNS (ns)   TNS (ns)  hold (ns)  overflow
=======================================  =========  ========  =========  ========
before (place_01, 50 um gaps)            +0.334     0         -0.652     0
read registers held, chains by bands     +0.385     0         -0.645     4,216
chains cut from a snake                  +0.419     0         -0.662     0
=======================================  =========  ========  =========  ========

The worst setup path was then the scan enable of a bank register, which the
functional mode holds low. No detailed route or DRC was run.
