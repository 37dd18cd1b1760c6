synth_01: first full synthesis
==============================

This is the first synthesis of the whole block at LANES = 2, run once every
unit of ``rtl/rtl.f`` existed and elaborated. The RTL was still being edited
and was not committed (HEAD e636622), so the run was made on a copy of the
working tree taken on 2026-12-21 at 13:31 UTC. The netlist was built with
``make synth`` at the slow corner (1.08 V, 125 C) against the functional
constraints, and ``make equiv`` then proved it equal to the RTL. Two more
builds of the same copy, with the synthesis script changed in one setting
each, gave the LANES = 4 figures below and the counts by unit in the size
section of the plan (module borders kept). The log excerpts are in
``tools/logs/synth_01.log``.

Cells
-----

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

Every flop is a ``sg13g2_dfrbpq_1`` (or ``_2``), ready for the scan swap in
layout. The constant inputs share two tie nets. The tie-high net has 6,003
loads: the reset pins of 5,282 flops without a reset, and 718 SRAM mask and
delay pins. The tie-low net has 1,835 loads, of which 1,727 are SRAM test
inputs. Layout must split both to the fan-out limit of 8.

Timing
------

Synthesis expects the clock of 8.695 ns to be met with 0.05 ns to spare once
layout has buffered and sized the netlist. Timed as it stands, with ideal
clocks and wires from fan-out, the netlist misses by 1.353 ns, with 429
failing endpoints and a total of -366.45 ns. All of them lie in three units:

=============  ==========  =======  ======  ==========================================
unit           worst (ns)  failing  levels  worst path
=============  ==========  =======  ======  ==========================================
u_decoder      -1.353      240      35      pair_best[2][1] to half_below[4][0]
u_demapper     -1.126      180      40      magnitude[0][1] to best[1][0][2]
u_transform    -0.760      9        28      g_stage[0].out_valid to
                                            g_stage[1].out_value[0][13]
=============  ==========  =======  ======  ==========================================

The finger units follow with 0.12 to 0.46 ns to spare (weight_current to
product, 24 and 25 levels), the channel estimator with 0.37 ns and the
combiner with 0.61 ns. The SRAM read registers have 1.47 ns, and every other
unit has more than 1.4 ns.

- The decoder's path is one stage of the normalization behind the forward
  recursion: a 12-bit compare of two pair maxima, then a saturated difference
  and a saturated sum into ``half_below``. It lies outside the recursion, so
  it can take one more register stage.
- The demapper's path takes the largest of the lane magnitudes and compares it
  with the running best in the same cycle, two 18-bit compares in a row. A
  register on the lane maximum removes one of them.
- The transform's path starts at the previous stage's valid flag, which
  steers the butterfly's select (``second_half``) in the same cycle as its
  sum. A select decoded one cycle ahead mends it.

Lanes
-----

The LANES = 4 build was made only to decide the lane count (finding DR-7 of
the design review), on the same RTL:

========  ======  =====  =============
LANES     cells   flops  estimate (ns)
========  ======  =====  =============
2         29,168  6,728  +0.05
4         36,118  7,295  +0.02
========  ======  =====  =============

Four lanes take the count further from the planned 31,000 placed cells, so
the block stays at two lanes and the planned size is corrected to the count.
The size section of the plan gives the figures by unit.

Equivalence
-----------

The netlist was proved equal to the RTL in about 20 seconds, with scan_en
held at 0 and the scan outputs left out of both. The RTL leaves some values
open (a constant x, and the read of ``decision_fields`` in
``channel_estimator.sv`` line 238, which can pass the end of its range), so an
unknown value of the RTL was allowed to match either value.

Not checked
-----------

- Hold is not timed by synthesis, and no timing here includes a clock tree.
  OpenSTA on the unplaced netlist, with ideal clocks, shows a worst hold slack
  of -0.82 ns, at SRAM inputs whose hold is near 1 ns.
- In the same timing the core reset net, driven by one multiplexer into 1,363
  flops, misses recovery by 33.1 ns. It has no buffers yet and is left to
  layout, as are the tie nets.
- ``core_ack`` and ``sent_since_reset`` in ``register_port.sv`` are cleared by
  the AND of two resets that can change on the same reg_clk edge, so a glitch
  can reach their clear pins. This is for the RTL's owner.
- The functional and shift constraints were read by the sign-off command's
  early run on the synthesized netlist and passed its sdc, constrained and
  exceptions checks. The crossing structure is judged only on the final
  netlist, after layout.
