driftwood-demod interface guide
===============================

This guide tells you what driftwood_demod shows at its ports and registers.
It is written so that you can verify the block from it. The arithmetic that
turns a frame of chips into decided bits is given in the plan.

Ports
-----

=================  ====  =====  ========  ==============================================
port               dir   width  clock     function
=================  ====  =====  ========  ==============================================
clk                in    1                core clock, 144 or 115 MHz by speed grade
rst_n              in    1      async     core reset, active low
west_valid         in    1      clk       west beat offered
west_ready         out   1      clk       west beat accepted when both are high
west_data          in    64     clk       chip or estimate beat
west_kind          in    2      clk       beat kind
west_first         in    1      clk       first beat of a frame
east_valid         out   1      clk       east word offered
east_ready         in    1      clk       east word accepted when both are high
east_data          out   32     clk       decided bits
east_last          out   1      clk       last word of a frame
reg_clk            in    1                register-port clock, 50 MHz
reg_rst_n          in    1      async     register-port reset, active low
reg_req            in    1      reg_clk   access request
reg_ack            out   1      reg_clk   access acknowledge
reg_write          in    1      reg_clk   1 for a write, 0 for a read
reg_addr           in    8      reg_clk   register address
reg_wdata          in    32     reg_clk   write data
reg_rdata          out   32     reg_clk   read data, valid while reg_ack is high
test_mode          in    1      static    0 in operation, 1 in scan shift
scan_en            in    1      clk       scan shift enable, 0 in operation
scan_in            in    8      clk       scan chain inputs
scan_out           out   8      clk       scan chain outputs
=================  ====  =====  ========  ==============================================

Chain 7 of the scan ports is clocked by reg_clk, the other seven by clk. The
block comes in two speed grades, which differ only in the period of clk,
6.944 ns at 144 MHz and 8.695 ns at 115 MHz.

West stream
-----------

A beat is transferred on a rising edge of clk where west_valid and west_ready
are both high. The source must hold west_valid, west_data, west_kind and
west_first stable until the beat is transferred. It may leave gaps between
beats at any point, also in the middle of a symbol, and the block may hold
west_ready low at any point.

=========  ======================================================
west_kind  beat
=========  ======================================================
0          estimate beat
1          chip beat of finger 0
2          chip beat of finger 1
3          chip beat of finger 2
=========  ======================================================

A chip beat carries chips 4b to 4b + 3 of a symbol in its beat b (0 to 15).
Chip i of the four has its I sample in bits 16i + 7 to 16i and its Q sample in
bits 16i + 15 to 16i + 8. An estimate beat carries finger f's coarse estimate,
I in bits 16f + 7 to 16f and Q in bits 16f + 15 to 16f + 8, and finger f's
lock bit in bit 48 + f. Bits 63 to 51 are ignored. The base revision ignores
the lock bits. In the finger-lock revision (driftwood_demod_eco), a clear lock
bit sets that finger's weight to zero for the symbol and holds its estimate, as
the plan's section Finger-lock revision gives it. Both revisions have the same
ports and registers, and with every lock bit set they give the same output.

Each of the 96 symbols of a frame is one estimate beat followed by 16 chip
beats of finger 0, 16 of finger 1 and 16 of finger 2. west_first is high on
the first beat of the frame and low on every other beat.

Beat order errors
~~~~~~~~~~~~~~~~~

The block checks every beat against the order above. A beat is an error when

- it has west_first high and is not an estimate beat,
- it has west_first low while no frame is in progress,
- it has west_first low and a kind other than the one expected next.

A beat with west_first high while a frame is in progress is an estimate beat
that starts a new frame. The unfinished frame is abandoned, which also counts
as one error.

Every beat is accepted, errors included. An erroneous beat is dropped, the
frame in progress is abandoned, and the block waits for the next beat with
west_first high. Each erroneous beat counts one error, also when it abandons a
frame. Each error increments ERROR_COUNT and sets STATUS.west_error. An
abandoned frame produces no output.

When the west side opens
~~~~~~~~~~~~~~~~~~~~~~~~

west_ready is high while the block can take beats of a frame: after reset
while CONTROL.enable is 1, and for the next frame once the current frame's
last front pass has ended. Once a frame's last beat has been transferred,
west_ready stays low until the block can take the next frame. With CONTROL.enable
at 0 the block takes no new frame: west_ready stays low once the frame in
progress, if any, has been taken, and the frames already taken are completed.
With CONTROL.enable at 0, a beat with west_first high abandons the frame in
progress and starts none. After such a beat, or any other erroneous beat in a
frame while CONTROL.enable is 0, west_ready stays high for one more cycle,
unless that beat came where the frame's last beat was due, and the beat
transferred in that cycle is an error, whatever its kind.

East stream
-----------

A word is transferred on a rising edge of clk where east_valid and east_ready
are both high. Once east_valid is high, the block holds it and east_data and
east_last stable until the word is transferred. east_ready may be held low for
any time, and no word is lost or repeated.

A frame's 220 decided bits are sent as seven words. Word i carries bits 32i to
32i + 31 with bit 32i in bit 0. Word 6 carries bits 192 to 219 in bits 27 to 0,
and bits 31 to 28 are zero. east_last is high on word 6 only.

Frames come out in the order they came in. With the source sending without gaps
and east_ready held high, the last word of a frame is sent at most 40,000 cycles after its first beat was
transferred, and the block takes frames back to back at least every 48,000
cycles at 144 MHz (60 channels in 20 ms) and every 47,916 cycles at 115 MHz
(48 channels in 20 ms).

Register port
-------------

The register port is a four-phase handshake, sampled on reg_clk.

1. You set reg_write, reg_addr and, for a write, reg_wdata, and raise reg_req.
2. The block raises reg_ack when the access is done. For a read, reg_rdata is
   valid while reg_ack is high. For a write, reg_rdata is 0 while reg_ack is
   high, at every address.
3. You lower reg_req. reg_write, reg_addr and reg_wdata must stay stable until
   then.
4. The block lowers reg_ack on the reg_clk edge after the edge that first
   samples reg_req low. You may raise reg_req again after that.

The local registers are answered in the reg_clk domain within four reg_clk
cycles. A local access that follows a core access whose reg_ack a core reset
took back, and that you then dropped, is answered within nine reg_clk cycles,
or 13 if a core reset begins before it is answered, because the port first
takes or clears the sending of the dropped access. A core register is answered
through the clock-domain crossing, at most 12 reg_clk cycles after reg_req
rises. An access made during a core reset, or less than 40 clk cycles after
rst_n rises, is answered at most 13 reg_clk cycles after that 40th cycle.

================  ===========  ======  ==========================================
register          address      kind    function
================  ===========  ======  ==========================================
ID                0x00         local   read only, 0x4457_0100
SCRATCH           0x01         local   read and write, reset 0
CONTROL           0x10         core    read and write
STATUS            0x11         core    read, write 1 to clear
FRAME_COUNT       0x12         core    read only
ERROR_COUNT       0x13         core    read only
LAST_LATENCY      0x14         core    read only
================  ===========  ======  ==========================================

Addresses 0x00 to 0x0F are local and 0x10 to 0xFF are core registers. A read
of an unassigned address returns 0, and a write to one is acknowledged and has
no effect.

=======================  ======  =====  =======================================================
field                    bits    reset  function
=======================  ======  =====  =======================================================
CONTROL.enable           0       1      the block takes new frames while 1
CONTROL.extrinsic_scale  2:1     0      extrinsic scale revision only, the fraction of E that
                                        the decoder passes on: 0 for 3/4, 1 for 5/8, 2 for 7/8,
                                        3 for all of it
STATUS.busy              0       0      read only, a frame is taken or being decoded
STATUS.west_error        1       0      a beat order error has occurred, write 1 to clear
FRAME_COUNT              15:0    0      frames whose last word was transferred, wraps
ERROR_COUNT              15:0    0      beat order errors, stops at 65,535
LAST_LATENCY             15:0    0      of the last frame, the number of the edge that transfers
                                        its last word less that of the edge that transfers its
                                        first beat
=======================  ======  =====  =======================================================

Bits that the table does not name read as 0 and ignore writes. In the base and
finger-lock revisions, CONTROL bits 2 to 1 are not named, so they read as 0.
CONTROL bits 31 to 3 read as 0 and ignore writes in every revision.

Extrinsic scale
~~~~~~~~~~~~~~~

In the extrinsic scale revision, CONTROL.extrinsic_scale reads back the value
last written, and 0 after a core reset. Every write to CONTROL sets both
fields, so a write of 0x0 and then 0x1 to stop and restart intake also sets
the scale to 3/4. To change one field, read CONTROL and write it back with
that field changed. A frame takes the value that the
field holds as its first decoder pass starts and keeps it for all six
iterations, whatever you write later. That is on the later of two clk rising
edges: the 3,216th after the edge that transfers the frame's last west beat,
and the 3,215th after the edge that transfers the previous frame's last east
word; the 3,185th and the 3,184th at four lanes.

- A write acknowledged before, or within 3,000 clk cycles after, the transfer
  of a frame's last west beat applies to that frame and to every later frame
  until the next write.
- A frame that is loaded and waits for the previous frame's east words takes
  the value that stands when its first decoder pass starts, so a write during
  the wait applies to it.
- A write whose reg_req rises after the frame has taken its value applies from
  the next frame on. A frame that is decoded across such a write uses the
  value that it took.
- A write that the core carries out in the cycle in which the frame takes its
  value applies from the next frame. A write that meets that edge may
  therefore apply to the frame or to the next one. To be sure which frame
  takes a value, see that reg_ack rises no later than 3,000 clk cycles after
  that frame's last beat is transferred.

With the field at 0, every east word is the finger-lock revision's, bit for
bit.

Requests that meet
~~~~~~~~~~~~~~~~~~

- A register write takes effect in the core cycle in which the crossing
  delivers it. CONTROL.enable at 0 stops the next frame from being taken, and
  never stops a frame that is already taken.
- A write of 1 to STATUS.west_error in the same core cycle as a new beat order
  error leaves the bit set.
- A read returns the register's value in the core cycle in which the crossing
  delivers it. A count that changes in that cycle is read with its old value.
- A stream event reaches the core registers within three clk cycles of the
  edge that transfers its beat or word, and a read returns the value of a core
  cycle between the rise of reg_req and the rise of reg_ack.
- Register accesses never stall or change the streams.

Resets
------

A reset of either domain alone leaves the other domain running.

================================  =====================================================================
event                             outcome
================================  =====================================================================
rst_n low                         west_ready and east_valid go low at once. Every core register returns
                                  to its reset value, and the frames taken so far are dropped. The local
                                  registers keep their values. A core access that has not been
                                  acknowledged waits, and is carried out and acknowledged after the core
                                  reset ends. reg_ack of a core access is taken back as given below.
rst_n released                    The core is ready 16 core cycles after its reset synchronizer
                                  releases. west_ready rises once it is ready and CONTROL.enable is 1,
                                  and the first beat taken must have west_first high.
reg_rst_n low                     reg_ack goes low at once, and SCRATCH returns to 0. The access in
                                  progress is abandoned. The core, its registers and both streams are
                                  not disturbed.
reg_rst_n released                The port first samples reg_req on the third reg_clk edge after reg_rst_n
                                  rises (the first with test_mode at 1).
================================  =====================================================================

An access abandoned by reg_rst_n takes effect in the core once or not at all,
never in part and never twice. A core access that rst_n interrupts is carried
out after the core reset ends, and only that result is acknowledged.

If rst_n falls while reg_ack is high for a core register, reg_ack falls at
once, with no edge of reg_clk. The register port takes rst_n through a reset
synchronizer of its own on reg_clk, which asserts as rst_n falls and clears the
acknowledge. reg_ack of a local register is not affected. What happens next
depends on reg_req:

- If reg_req is already low when rst_n falls, the access has ended and is not
  carried out again.
- If you lower reg_req while rst_n is still low, the access ends there and is
  not carried out again.
- If you hold reg_req high, the access is carried out a second time once the
  core is ready, and reg_ack rises again with that result. A write then takes
  effect again after the reset, and a read returns the value after the reset.
- If you lower reg_req after rst_n has risen and before reg_ack has risen
  again, the access ends there. It may still be carried out once more in the
  core, before your next access, and never after a later core reset. It is
  not acknowledged, reg_ack does not rise after reg_req has fallen, and your
  next access is carried out and answered on its own.
