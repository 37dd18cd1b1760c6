Extrinsic scale revision
------------------------

The extrinsic scale revision lets you choose the fraction of E that the
decoder passes on. It is built on the finger-lock revision and changes only
the sequencer, the decoder and the CONTROL register. With the field at its
reset value of 0, every output is that of the finger-lock revision, bit for
bit.

Scale
~~~~~

CONTROL.extrinsic_scale (bits 2 to 1) selects k, in eighths, and the decoder
passes on e = sat((k E) >>> 3, 8) in place of the released e:

=====  =====  ==============================  =========================
value  scale  e                               e saturates for
=====  =====  ==============================  =========================
0      3/4    sat((3 E) >>> 2, 8), released   E >= 171 or E <= -170
1      5/8    sat((5 E) >>> 3, 8)             E >= 205 or E <= -204
2      7/8    sat((7 E) >>> 3, 8)             E >= 147 or E <= -146
3      1      sat(E, 8)                       E >= 128 or E <= -128
=====  =====  ==============================  =========================

Value 0 is the released function, because (6 E) >>> 3 equals (3 E) >>> 2 for
every E. The decoder forms 8 E, less 2 E for values 0 and 1 and less E for
values 1 and 2, so two subtracters serve all four scales, and takes bits 14 to
3 of the 15-bit result. The tail steps pass on no e and are not scaled.

Range of E
~~~~~~~~~~

E lies in -382 to 382, so every scale saturates at the ends of the range. The
bound follows from section Decoder. Let s be a state with a(s) = 0. Its branch
with u = 0 ends in a state whose b is at least -255, so the maximum over u = 0
is at least -255 + min(0, Lp). The maximum over u = 1 is at most max(0, Lp),
because a and b are at most 0. E is therefore at least -255 - abs(Lp), which
is -382 with abs(Lp) at most 127, and at most 382 in the same way. The model's
tests reach both ends with a noiseless codeword at full LLRs. The 15-bit
product holds 8 E for every 12-bit E, so no E can wrap.

When the value is taken
~~~~~~~~~~~~~~~~~~~~~~~

The sequencer holds scale_setting, which takes bits 2 to 1 of every CONTROL
write, is read back, and goes to the decoder. The decoder loads its own
extrinsic_scale register from scale_setting as it starts a frame's first
decoder pass (decoder_start with first_iteration), and uses that value in all
six iterations of the frame. A write that the core carries out in that cycle
applies from the next frame, because the register loads the old setting on
that edge.

The first decoder pass follows iteration 1's front pass, 3,213 clk cycles
after the frame's decoding starts (start_frame). Decoding starts once the
frame is loaded and the previous frame's last word has left the east port. In
clk rising edges, a frame therefore takes the value on the later of

- the 3,216th edge after the edge that transfers its last west beat,
- the 3,215th edge after the edge that transfers the previous frame's last
  east word,

and on the 3,185th and the 3,184th at four lanes. The two-lane counts were
measured on the revision's RTL in the simulator. The four-lane counts are 31
edges earlier, because the four-lane front pass is 31 cycles shorter (plan,
section Front pass, Lane counts). A write during iteration 1's front pass, or while the frame is loaded
and waits for the previous frame's words, applies to the frame.

Budget
~~~~~~

The change adds four flops (scale_setting and extrinsic_scale), two 15-bit
subtracters in place of the 14-bit adder, and the read-back of two bits. The
two flops of scale_setting have a reset and are clocked by the status
registers' gated clock. The two flops of extrinsic_scale have a reset and
stand in the decoder beside the subtracters that they steer, so only the
setting crosses from the sequencer to the decoder. The revision is built as
an all-layer change of the routed finger-lock revision, with new cells at the
middle of their pins, because neither product's spare pool holds enough cells
of the subtracters' kinds near the decoder (design review DR-72 and DR-73).
Its cell count, disturbance and timing come from its layout runs and are not
given here.

Decoder performance by scale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run record model_scale_01 gives the frame error rate of each value at
4.25 dB and 4.75 dB, with 60,000 frames a point and Wilson intervals.
