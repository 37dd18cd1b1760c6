eco_06: the ECO stage timed as sign-off times it
=================================================

The finger-lock revision of release 1.3 met 144 MHz by 2.5 ps at sign-off,
while the ECO stage's own report gave it +0.322 ns (run eco_05). This run
finds where the two parted, makes the stage time the revision on the same
parasitics as sign-off, and builds the revision again on release 1.3's
unchanged base with the stage's mend working on that timing.

Cause
-----

Sign-off extracts the routed layout afresh with the open extractor and the
kit's rules. The rules hold the nominal model only, so sign-off takes max RC
at the slow corner and min RC at the fast corner as the nominal capacitance
times 1.12 and 0.88 (its note in the corners check). The stage's report read
the final stage's single SPEF, which the router extracts at nominal
capacitance, for both corners. Derate, libraries and clock propagation were
already the same: the stage's timer, given sign-off's own SPEF of each
corner, reproduced sign-off's slack within 2 ps on every path compared.

The difference on the 20 worst setup paths through the changed nets of
release 1.3's revision (run ecot_01, sign-off timing alone) splits as
follows.

=====================================================  ================  ================
part of the difference                                 mean              range
=====================================================  ================  ================
max RC factor left out (nominal against 1.12)          +0.283 ns         +0.208 to +0.359
the router's extractor against sign-off's, nominal     -0.033 ns         -0.059 to +0.031
the stage's report against sign-off, in all            +0.246 ns         +0.155 to +0.319
derate, libraries, propagated clock                    0                 within 2 ps
=====================================================  ================  ================

The estimate that the edit used for its decisions was no better. On the same
revision, the placement estimate of the changed nets with the platform's wire
values read the worst path 0.75 ns worse than sign-off, and moved by about
0.35 ns for each 10% of wire capacitance, because most patch cells are of
drive 1 and drive long wires. The mend's aim of 0.6 ns "by placement
estimate" therefore had no fixed relation to sign-off.

Fix
---

- The base and the revision are extracted by the open extractor that
  sign-off runs (flow/eco_extract.tcl), with the kit's rules, and each
  corner is written with its capacitance factor (``ECO_RC_CORNERS``, by
  default ``slow:1.12 fast:0.88``). The router's own extraction with the
  same factor reads the changed paths up to 0.069 ns worse than sign-off, so
  it does not serve.
- The report reads each corner's SPEF for that corner and writes the worst
  path into each endpoint through the changed nets
  (``paths_eco_MODE.tsv``).
- The edit times every net that it has not touched on the base's
  extraction of each corner, and estimates only the touched and new nets
  from placement. Their wire capacitance is the platform's times the
  corner's factor and ``ECO_ESTIMATE_CAP`` (0.9). That value was fitted on
  release 1.3's revision before routing against its routed extraction: at
  0.9 the 20 worst paths read on average 0.019 ns worse than routed, within
  -0.126 to +0.093 ns, against 0.262 ns worse at 1.0.
- The mend now aims at 0.45 ns of setup on that timing
  (``ECO_MEND_SLACK``). A trial at 0.3 ns gave +0.262 ns at sign-off
  (run ecot_02), and one with a detour reach of 80 um gave +0.231 ns.
- The layout folder, the checks' folders and every reach and mend setting
  can be set on make's command line (``ECO_LAYOUT``, ``ECO_CHECK_DIR``,
  ``LAYOUT_DIR``), so that the same patch can be taken onto another routed
  base. The two trials above ran so, in build/eco/trial_*.

``scripts/eco_agreement.py`` sets the stage's path table beside sign-off's
slack at the same endpoints, and fails where a path differs by more than
0.05 ns or where sign-off's worst path into the endpoint starts elsewhere.
Its self-test moves one slack by 0.1 ns and sees it fail. Against run ecot_02,
whose layout was replaced before the comparison, it reported five paths
apart, as it must.

Agreement
---------

The table sets the stage's report of this run beside the full sign-off run
ecot_full144 of the same layout at 144 MHz: the 20 worst setup paths through
the changed nets at the slow corner and the 5 worst hold paths through them at
the fast corner, each the worst path into its endpoint. Sign-off's worst path
into every one of these endpoints starts at the same register.

=====  ==========================================  ======================================================================  ==========  =============  ===============
check  startpoint                                  endpoint                                                                stage (ns)  sign-off (ns)  difference (ns)
=====  ==========================================  ======================================================================  ==========  =============  ===============
setup  u_estimator.window[2]/Q                     u_estimator.estimate_middle[47]/D                                       +0.2998     +0.3001        -0.0003
setup  u_estimator.window[2]/Q                     u_estimator.estimate_middle[44]/D                                       +0.3066     +0.3069        -0.0003
setup  u_estimator.window[2]/Q                     u_estimator.estimate_middle[45]/D                                       +0.3122     +0.3124        -0.0002
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[22]/D                                   +0.3217     +0.3229        -0.0012
setup  u_estimator.window[2]/Q                     u_estimator.estimate_middle[43]/D                                       +0.3247     +0.3249        -0.0002
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[28]/D                                   +0.3329     +0.3332        -0.0003
setup  u_estimator.window[2]/Q                     u_estimator.estimate_middle[38]/D                                       +0.3446     +0.3446        -0.0000
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[21]/D                                   +0.3480     +0.3491        -0.0011
setup  u_estimator.window[2]/Q                     spare_f83_sdfrbpq_1_0/D                                                 +0.3630     +0.3629        +0.0001
setup  u_estimator.window[2]/Q                     spare_f35_sdfrbpq_1_0/D                                                 +0.3752     +0.3751        +0.0001
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[4]/D                                    +0.4714     +0.4727        -0.0013
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[26]/D                                   +0.4728     +0.4739        -0.0011
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[29]/D                                   +0.4839     +0.4850        -0.0011
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[30]/D                                   +0.4937     +0.4948        -0.0011
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[16]/D                                   +0.5110     +0.5119        -0.0009
setup  u_core_reset_sync.second_stage$_DFF_PN0_/Q  g_finger[1].g_bank[2].u_chip_bank.u_sram.u_read_clock_gate.u_cell/GATE  +0.5157     +0.5151        +0.0006
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[25]/D                                   +0.5246     +0.5256        -0.0010
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[1]/D                                    +0.5408     +0.5422        -0.0014
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[24]/D                                   +0.5411     +0.5423        -0.0012
setup  u_estimator.window[1]/Q                     u_estimator.estimate_write_data[2]/D                                    +0.5418     +0.5431        -0.0013
hold   spare_f84_sdfrbpq_1_0/Q                     u_estimates.read_issued/SCD                                             +0.1513     +0.1513        -0.0000
hold   u_estimator.held_i[0][6]/Q                  g_finger[2].g_bank[0].u_chip_bank.request_write_data[26]/SCD            +0.1579     +0.1577        +0.0002
hold   u_estimator.held_i[1][8]/Q                  g_finger[2].g_bank[0].u_chip_bank.request_write_data[35]/SCD            +0.1581     +0.1579        +0.0002
hold   u_estimator.held_i[0][7]/Q                  g_finger[2].g_bank[0].u_chip_bank.request_write_data[24]/SCD            +0.1600     +0.1599        +0.0001
hold   u_estimator.held_i[1][7]/Q                  g_finger[2].g_bank[0].u_chip_bank.request_write_data[36]/SCD            +0.1611     +0.1609        +0.0002
=====  ==========================================  ======================================================================  ==========  =============  ===============

All 25 agree within 1.4 ps. The same comparison at 115 MHz (run ecot_full115)
also agrees within 1.4 ps, the worst setup path being the same at +2.051 ns.
The worst hold of the whole block, +0.072 ns, is the base's scan input of a
chip bank's request register, not a path through the change.

On release 1.3's revision the old report differed from sign-off by +0.155 to
+0.319 ns on the same 25 setup paths (run ecot_01), and the corrected report
by at most 2 ps.

Before and after
----------------

===========================================  ===================  ===================
figure                                       release 1.3,         this run
                                             eco_05, signoff_11
===========================================  ===================  ===================
stage's report, setup at 144 MHz             +0.322 ns            +0.300 ns
sign-off, setup at 144 MHz                   +0.0025 ns           +0.300 ns
sign-off, setup at 115 MHz                   +1.754 ns            +2.051 ns
sign-off, hold, fast corner                  +0.072 ns            +0.072 ns
worst setup path through the change          window[1] to         window[2] to
                                             estimate_write\_     estimate_middle
                                             data[21]             [47]
worst hold through the change                +0.155 ns            +0.151 ns
patch cells mapped by timing first           196                  174
dead cells reused, spares used               256, 213             258, 211
spare buffers, fanout and mend               12 and 19            12 and 19
changed nets                                 1,138                1,134
nets rerouted, sign-off's count              1,437                1,428
nets that lost a pin, routed anew            495                  492
Metal5 and Via4 changed on                   123 nets             125 nets
cells added, removed, moved                  0, 0, 0              0, 0, 0
===========================================  ===================  ===================

The stage's report::

    eco driftwood_demod_144.func: setup 0.300 ns, TNS 0.000 ns, hold 0.240 ns slow, 0.070 ns fast
    eco driftwood_demod.func: setup 2.051 ns, TNS 0.000 ns, hold 0.240 ns slow, 0.070 ns fast
    mend: 19 spare buffers, worst slack 0.131 ns by the base's extraction and the estimate of the changed nets

Spares
------

The 211 spare gates of the mapping stand a median 40.3 um from the middle of
their pins, 90% within 96.7 um and the farthest 152.5 um away. By kind:

========  ====  ========  ====  ========  ====
kind      used  kind      used  kind      used
========  ====  ========  ====  ========  ====
inv_1     34    nor2_2    9     a21o      6
a221oi    34    nand2_2   8     and2      6
inv_2     31    nand2_1   8     buf       8
a22oi     20    o21ai     8     others    14
nor3      13    nor2b     6     a21oi     6
========  ====  ========  ====  ========  ====

The mend took 19 buffers (10 of drive 2 and 9 of drive 4), 16.7 to 147.8 um
from the drivers, and the fanout splits 12 (4 and 8), 12.7 to 47.9 um from
their loads. The six new flops took the same spare flops as in release 1.3,
so the frozen exceptions of both sign-off configurations stand.

Masks
-----

All 1,134 changed nets were routed on Metal2 to Metal4 (the route report:
``layers: 1134 changed nets kept to Metal2 to Metal4, 0 with Metal5 wire in
the base``). The supply wiring is equal to the base's, and the router moved
one clock net that the change did not touch, ``clknet_leaf_29__00791_``
(``make eco-wiring``). A one-off comparison of the Metal5 and Via4 shapes of
every net in the base's and the revision's DEF finds them changed on 125
nets (123 in release 1.3). An order of the revision
therefore still names Metal1 to Metal5 and Via1 to Via4. TopVia1 to
TopMetal2 stay, as sign-off's frozen check shows.

Checks
------

``make eco-equiv eco-wiring eco-scan-sim eco-x-check`` passed on this
revision: both netlists equal to the patched RTL, the supply wiring, scan
shift through every chain in the ECO's order with both self-tests, and the
four-state check on the RTL, the synthesis and the final netlist. The base's
final DEF is unchanged (sha256 b6dee44a...f38cfb).

Comments in the edit script and in the ECO's make settings were reworded
after the sign-off runs, and ``make eco`` built the revision again from the
committed files: the DEF is byte for byte the one signed off, and the GDS
differs only in its dates.

The two full sign-off runs pass every check but one::

    SIGNOFF FAIL driftwood_demod_144_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.30009, recorded as 0.002492 (within 0.139)
    SIGNOFF FAIL driftwood_demod_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
            fail setup_slack_ns: 2.0511, recorded as 1.7535 (within 0.174)

The record check holds the figures to runs/signoff.csv, which still holds
release 1.3's. Setup moved up by 0.298 ns at both grades. The frozen check
passes with the six spare flops excepted, and the goals give 0 cells added,
removed and moved. Power is 43.63 mW at 144 MHz and 34.92 mW at 115 MHz, as
in release 1.3.

Open
----

- The mend found no free buffer within 40 um of detour on five stages:
  ``spare_d38_nor2b_1_0``, ``_43974_`` and ``_43148_`` on the paths from
  u_estimator.window[1] to estimate_write_data, and ``_43173_`` and ``_43081_``.
  These paths now stand at +0.33 to +0.35 ns. A larger detour reach took
  buffers farther away and lost 0.03 ns.
- The worst paths now run from u_estimator.window[2] to
  estimate_middle[38] to [47] (+0.300 to +0.345 ns), through seventeen cells
  that stand as in the base, none of them a spare or a reused dead cell. The
  patch rewired their nets, so these registers now take a path from
  window[2], where the base's worst path into estimate_middle[47] had
  +1.675 ns. The mend buffers only nets that a spare or a reused cell
  drives, so it leaves these paths alone. Letting it buffer nets of
  unchanged drive-1 cells on touched nets was not tried.
- The placement estimate of the touched nets still scatters by about 0.1 ns
  on a path against the routed extraction. The stage does not mend again
  after routing.
- The hand-off SPEF of the revision is still the router's nominal
  extraction. The per-corner files are in build/eco/layout/parasitics.
