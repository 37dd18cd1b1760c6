Size
----

The size of the block was settled by its first full synthesis at two lanes,
run synth_01 in the run records. The netlist holds 29,168 cells, 13 of them
SRAM macros, in 2.18 mm2, of which the macros take 1.64 mm2. You can repeat
the count with ``make synth``, which writes it by kind to
``build/synth/cells.tsv``.

=====================  ======  ============
kind                   cells   area (um2)
=====================  ======  ============
flops                   6,728     329,597
clock gates                 3          93
tie cells                  10          73
buffers and inverters   4,497      28,562
other logic            17,917     178,867
SRAM macros                13   1,644,292
total                  29,168   2,181,483
=====================  ======  ============

By unit
~~~~~~~

The counts by unit come from a second build of the same RTL in which every
module keeps its borders. It has 29,804 cells, 2% more than the flat netlist,
because no logic is shared across the borders.

=====================  ==========  ===========
unit                   estimated   synthesized
=====================  ==========  ===========
input_unit                    900          562
chip_bank (x9)              1,600        1,818
finger_unit (x3)            7,200        9,939
channel_estimator           1,200        1,823
combiner                      600          347
hadamard_transform          4,000        3,331
demapper                    2,500        2,971
siso_decoder                6,000        6,082
symbol_encoder                600          726
frame_sequencer             1,500          786
register_port                 700          465
output_unit                   500          274
memory wrappers                            281
clocks and resets                           12
top level                                  387
total                      27,300       29,804
=====================  ==========  ===========

The finger units are 38% over their estimate, because each holds four
multipliers of 8 by 8 bits and the registers of two readers. The sequencer,
the register port and the small control units came out well under theirs.

Placed cells
~~~~~~~~~~~~

Layout adds cells that synthesis leaves out. Each figure below is a lower
bound set by the fan-out limit of 8, on clock nets too.

- Tie cells. The constant inputs have 7,838 loads: 2,461 SRAM pins (bit masks,
  A_DLY, B_DLY and the BIST inputs) and the reset pins of 5,282 flops without
  a reset, since every flop of the kit has one. At eight loads a cell that is
  at least 980 tie cells, and 7,838 if every load gets its own.
- Clock tree. 6,728 flops and 13 SRAMs in leaves of at most seven sinks need
  at least 962 leaf buffers, and about 1,060 with the levels above them.
- Scan enable and core reset. scan_en reaches every flop after the scan swap,
  and the core reset reaches 1,363 flops, so their trees take about 1,150
  buffers.
- Hold and repair. The SRAM inputs (about 1,000 pins) need hold repair at the
  fast corner, and setup repair adds buffers on the late paths. About 1,000 is
  assumed for both.

That gives about 33,400 placed cells when tie cells are shared by place, as
many as the unit estimates gave, against the planned 31,000. The scan swap
also adds 14.5 um2 to each flop, about 98,000 um2, so the standard cells take
about 0.64 mm2 once placed.

Lane count
~~~~~~~~~~

The design review (finding DR-7) allows four lanes only where they come
nearer 31,000 placed cells with the latency still met. The same RTL built at
four lanes has 36,118 cells and 7,295 flops, 24% more than at two, so four
lanes move away from the target. The block therefore stays at two lanes, and
its planned size is corrected to the count above: 29,168 synthesized cells
and about 33,400 placed. The frame latency and interval at two lanes are
given in the section on frame timing and measured by the testbench.

Size at sign-off
~~~~~~~~~~~~~~~~

The block of release 1.0 (run signoff_05) was synthesized from the frozen
RTL, with the register port's change of run bench_01, into 31,277 cells,
7,211 of them flops, and 29,968 logic cells as sign-off counts them. The flop
count grew from the first synthesis with the decoder's held parity and tail
decisions and with the reset of every control register. Placed, it has 40,020
cells in 0.76 mm2 of standard cells, at 54.2% of the core with the macros. The
clock tree alone has 1,176 leaves of at most seven sinks, and tie cells, the
scan enable and reset trees and the hold and setup repair make up most of the
rest. The planned size is therefore corrected to about 40,000 placed cells,
with the function unchanged.

Release 1.1 (run signoff_06) adds 35 clock gates and 13 read flags and packs
the transform's lane registers. It synthesizes into 31,267 cells, 7,224 of
them flops and 38 of them clock gates, and 29,894 logic cells as sign-off
counts them. Placed, it has 39,522 cells at 54.1% of the core.

Release 1.2 (run signoff_08) keeps that netlist and adds 2,479 spare and tie
cells in the layout (section Spare cells). Placed, it has 42,016 cells at
54.8% of the core.

Release 1.9 (run signoff_19) synthesizes the mended RTL into 31,171 cells,
7,224 of them flops, and 29,932 logic cells as sign-off counts them. Placed,
it has 44,749 cells in 0.82 mm2 of standard cells, at 55.5% of the core with
the macros.
