Release history
===============

Every release of driftwood_demod is one commit, built by a release run from a
fresh clone with ``make signoff``. Up to release 1.3 the release run
gives ``SIGNOFF PASS`` on every configuration of the release and reproduces
the figures of the run that recorded them for the sign-off command's record
check. Release 1.4's leaves the compact revision open on listed items,
release 1.5's signs all six configurations off again, release 1.6's
signs the same six and leaves the three of its new revision open, and
releases 1.7 to 1.9 sign nine configurations off.

=======  =======  ===========  ===========  ============================================
release  commit   release run  figures run  configurations signed off
=======  =======  ===========  ===========  ============================================
1.9      89fbc3e  signoff_19   signoff_19   as 1.8, from six new layouts with the input
                                            unit and register port mended
1.8      7225232  signoff_18   signoff_18   as 1.7, from the same six layouts
1.7      3fc81df  signoff_17   signoff_17   the six of release 1.5, and the all-layer
                                            extrinsic scale revision: main at 144 MHz
                                            and 115 MHz, compact at 144 MHz
1.6      e201b68  signoff_16   signoff_16   the six of release 1.5; the extrinsic scale
                                            revision not signed off on either product
1.5      3a51be9  signoff_15   signoff_15   main: base and finger-lock, at 144 MHz and
                                            115 MHz; compact: base and finger-lock at
                                            144 MHz
1.4      bf1b960  signoff_14   signoff_14   main: base and finger-lock, at 144 MHz and
                                            115 MHz; compact: base at 144 MHz
1.3      cada929  signoff_12   signoff_11   base and finger-lock, at 144 MHz and 115 MHz
1.2      6090ae7  signoff_09   signoff_08   base and finger-lock, at 115 MHz
1.1      e740d04  signoff_07   signoff_06   base and finger-lock, at 115 MHz
1.0      9b17ec2  signoff_05   signoff_05   base and finger-lock, at 115 MHz
=======  =======  ===========  ===========  ============================================

Building a release
------------------

Clone the repository, check out the release's commit (``git checkout
6090ae7`` for release 1.2, for example, or its tag v1.0 to v1.9 where your
copy holds the tags), and run ``make signoff`` with an empty build folder.
From release 1.8 you can run ``make -j2 layouts`` first, which builds the six
layouts with the two products side by side, and ``make signoff`` then takes
them as built. Either command picks up a build that was stopped. Release 1.7
builds both products' base, finger-lock and all-layer scale
revisions and signs nine configurations, and ``make scale-metal-only`` builds
and signs release 1.6's metal-only scale revisions. Release 1.6 builds both
products' three revisions and signs nine configurations. Releases 1.4 and 1.5 build the main layout and the compact
one and sign six configurations. Release 1.3 builds one layout at 144 MHz and signs off both
revisions at both grades. Releases 1.0 to 1.2 sign off the base and the revision at 115 MHz
only. Releases 1.0 and 1.1 build the revision with the all-layer ECO stage of
their commit, which adds and removes cells, and from release 1.2 the stage is
metal-only.

Release 1.9
-----------

Release 1.9 mends two faults at the ports, which every revision and both
products share, and builds every layout again. Its ``make signoff`` signs
the same nine configurations off (run signoff_19).

- The input unit counts a first beat that cannot start a frame, because the
  input was shut when it was offered, as a beat order error. Such a beat
  follows when west_ready closes a cycle late after a beat that ends a frame
  while CONTROL.enable is 0, and it was dropped without a count (design
  review DR-96).
- The register port goes idle when a core reset clears the sending of an
  access that the master withdrew after an earlier core reset. It took the
  next request for the withdrawn access, held every access, ID and SCRATCH
  included, until the core was ready, and then carried the dropped write out
  again (DR-97).
- Tests of both are in the input unit and register port unit benches, which
  fail on the units before the mends (run ports_01). ``make control-units``
  runs the control group's unit benches, in CI and in ``make signoff``.
- The flow built both bases again from the mended RTL, and the finger-lock
  and all-layer scale revisions again on them. The main block's pin script
  places every signal pin where release 1.3 placed it, since the pin placer
  chose another order for the new netlist (run pins_02). The ECO stage
  splits a new flop's output again after the scan links, which add a load,
  and the frozen check's exceptions name the spare flops that the new
  finger-lock revisions take (run eco_13).
- The interface guide and the plan give the four-lane frame timing (run
  lanes_01), the register port's bounds, the load rate, and the outcomes
  that they had left open.
- ``make signoff`` no longer checks the DEFs against release 1.7's.
  ``make release-1.3-def``, ``release-1.5-def``, ``release-1.7-def``,
  ``pin-order`` and ``scale-metal-only`` read release 1.8's layouts and run
  at its commit, 7225232.

Release 1.8
-----------

Release 1.8 changes only the flow, so that the block can be rebuilt with
``make -j``, after a stopped build and on another machine. Its six final DEFs
are release 1.7's by sha256, and its ``make signoff`` signs the same nine
configurations off with the same figures (run signoff_18).

- Every file that a stage writes and a later stage reads is a declared output
  of the stage's rule, and the scale revisions read the finger-lock
  revision's files from the one make call that builds it. A dry run of every
  target that the README lists passes in a clean clone, and ``make -j2
  layouts`` gives the serial build's six DEFs in about 6 minutes against 14
  (run build_01, design review DR-82 and DR-84).
- Each stage removes its outputs first and writes its main output last
  under a temporary name, and make removes the outputs of a recipe that
  fails. A compact build stopped in its route stage and in its finger-lock
  ECO stage, and then run again, gave the same DEFs (run build_02, DR-85).
- Each synthesis and ECO stage's key holds the constraint files that it
  reads, and no others (DR-79), keys are written under names of their own,
  and an unreadable input stops the build (DR-86).
- The all-layer edit report gives every count, and names new fanout buffers
  as new cells (DR-81).
- The sign-off command no longer runs under ``make -n`` (DR-83), the ECO copy
  stops where the RTL differs from the commit (DR-87), and ``make
  release-1.7-def``, ``make layouts`` and ``make clean`` are new.
- A fresh review of the flow, by reading and dry runs, added DR-83 to DR-95.

Release 1.7
-----------

Release 1.7 builds the extrinsic scale change again, as an all-layer
revision of each product's routed finger-lock revision
(``REVISION=scale_all_layer``), and signs it off: at 144 MHz and 115 MHz on
the main block and at 144 MHz on the compact derivative. The six
configurations of release 1.5 sign off as before, with release 1.3's base DEF
and release 1.5's three other final DEFs unchanged by sha256.

- The ECO stage's all-layer mode places each patch cell at the middle of its
  pins unless a dead cell or free spare of its function lies within 20 um,
  hangs each new flop on the free leaf of its clock gate nearest to its
  loads, repairs the new logic with every start cell held, and legalizes the
  new cells with every start cell locked. Fill gives way and fills the free
  sites again. No start cell moves or is removed, and the revisions add 201
  (main) and 194 (compact) cells (runs eco_11 and eco_12).
- The patch is synthesized with the base's script and library and no barred
  kind, with the 4 ns bound on the scaled extrinsic path, because the
  area-built path missed 144 MHz by 1.3 ns in the first routed attempt.
- The kit's extra DRC rules run in the sign-off of both scale layouts. They
  found NWell notches in a build that left the sites beside the new cells
  empty, and the stage now fills them (design review DR-78).
- ``make signoff`` no longer builds the metal-only scale revision of release
  1.6. ``make scale-metal-only`` builds it, runs its own checks and signs it,
  and its rows stay in ``signoff/pending``.
- The decoder unit bench tests the edge at which a frame takes the setting,
  with the setting changed on the load edge and one edge before and after it.
- A fresh review of the all-layer revision added DR-78 to DR-82.

Release 1.6
-----------

Release 1.6 adds a third revision, the extrinsic scale revision, on both
products. CONTROL.extrinsic_scale (bits 2 to 1) selects the fraction of E
that the decoder passes on, and its reset value gives the finger-lock
revision's function bit for bit (plan, section Extrinsic scale revision). Its
``make signoff`` builds the six layouts and signs nine configurations. The six
of release 1.5 sign off as before, with release 1.3's base DEF and release
1.5's three other final DEFs unchanged by sha256 (``make release-1.3-def`` and
``make release-1.5-def``). The three scale configurations do not, and stay
listed in ``signoff/pending``.

- The ECO stage now also runs on a revised database (``REVISION=scale``):
  the patch names the earlier change's flops by their spares, takes only the
  spares left free and offers the cells that the earlier change left idle,
  and ``make eco-trial`` maps a patch on trial before any routing.
- A scan link that shares an inverter with a flop's function is no longer cut
  to insert a new flop, after one build moved the register read path onto a
  new flop (design review DR-71 and DR-75).
- The model, the revision's bench (a patch of the base bench) and the
  decoder unit bench cover the field's reset value, read-back, each value,
  a write while a frame is decoded, and saturation at both ends of E with
  its most negative value, -382 (test plan). The frame error rate of each
  value at 4.25 and 4.75 dB is in run model_scale_01.
- The main block's pool cannot carry the patch: its spares lie up to 1.5 mm
  from the decoder, and the revision misses setup by 16.657 ns at 144 MHz
  and 14.906 ns at 115 MHz (run eco_09). The compact revision misses 144 MHz
  by 3.083 ns after three routed attempts (run eco_10). DR-60 is answered by
  this miss.
- A fresh review of the change added DR-71 to DR-77 to the design review.

Release 1.5
-----------

Release 1.5 closes the compact derivative. The main block is release 1.4's,
its base byte for byte release 1.3's, and the compact derivative keeps the
RTL and release 1.3's 144 MHz netlist. Its ``make signoff`` signs the same
six configurations, all with ``SIGNOFF PASS``, and its own checks all pass.

- The compact estimates memory stands under the spine, with the estimator
  above it, and the spare pool adds groups of the finger-lock patch's kinds
  where a trial map of the patch onto the first placement puts its cells.
  The compact revision meets 144 MHz by +0.388 ns with no electrical item,
  its farthest spare 88 um away (runs compact_02 and eco_08).
- The compact pins keep release 1.3's edges and order, and ``make
  check-pin-order`` holds both products to it (run pins_01).
- A global route that overflows by up to five tracks goes on to the detailed
  router, whose violations judge the layout. The release 1.5 base overflowed
  by two tracks at the bank rows' inner corners and routed clean (run
  compact_03).
- The port leaf rule holds on the routed compact base: the tree aims the port
  registers at the mean, and a stage after detailed routing checks the rule on
  sign-off's extraction and mends a late leaf (runs port_clock_02 and
  compact_03).
- A fresh review of the changed compact plan added DR-59 to DR-70.

Release 1.4
-----------

Release 1.4 adds the compact derivative, the same block laid out again for
the smaller slot of the 60-channel card's next chip: a 1.6:1 die of 3,786,582
um2 (plan section Compact derivative). It keeps release 1.3's base layout
byte for byte, and its ``make signoff`` signs six configurations:
driftwood_demod_144, driftwood_demod_144_eco, driftwood_demod and
driftwood_demod_eco as in release 1.3, and driftwood_demod_compact and
driftwood_demod_compact_eco at 144 MHz with the compact limits.

- The compact floorplan puts the chip banks in two columns beside the west
  and east edges with the logic in a spine between them. Run compact_01
  judged it against a west strip at placement and global route (13,215 tracks
  of overflow and -0.86 ns there) and gives each step that closed its global
  route.
- The compact tree has a rule for the port registers' leaves, and ``make
  check-port-clock`` holds a routed block to it. Release 1.3's tree passes it
  (run port_clock_01).
- The ECO stage now times the revision as sign-off does. Its report had read
  the router's nominal extraction where sign-off reads max RC at the slow
  corner, 0.16 to 0.32 ns kinder. The main revision, rebuilt on release 1.3's
  unchanged base, meets 144 MHz by +0.300 ns, where release 1.3's met it by
  +0.0025 ns (run eco_06).
- The compact revision misses 144 MHz by about 1.3 ns, after attempts on the
  pool's pitch, its kinds and the mend (run eco_07). It is listed as open.
- The kit's extra DRC rules passed on the GDS of all four layouts (run
  drc_extra_01).
- A fresh review of the compact plan added DR-51 to DR-58 to the design
  review.

Release 1.3
-----------

Release 1.3 adds a 144 MHz speed grade. One layout, built with the core clock
at 144 MHz, serves two speed grades on the same masks: 144 MHz for a
60-channel card and 115 MHz for a 48-channel card. Each revision is signed
off at each grade, in four sign-off configurations: driftwood_demod_144 and
driftwood_demod_144_eco at 144 MHz, driftwood_demod and driftwood_demod_eco at
115 MHz.

The figures come from run signoff_11, which built the layout and the revision
from a clean checkout of commit d48cb69 with ``make signoff``, gave ``SIGNOFF
PASS`` on all four configurations and recorded their figures for the sign-off
command's record check. The release run signoff_12, a fresh clone of tag v1.3
(commit cada929), reproduced them with the record check on all four
configurations, with the same final DEFs. Run signoff_13 built commit 3ca0e9c
again on a replaced machine, with all four configurations signed off and the
same figures. The 144 MHz grade's power limit of 46.3 mW is the 115 MHz
grade's energy per cycle. The SRAMs' figures rest on the kit's macro views.
The placed cell count is above the specification's estimate of about 31,000
cells, and the plan's section Size explains it (flop scan twins, tie cells,
the clock tree, repair buffers and the pool of 3,668 spare and tie cells). No
logic was added or removed to reach a size.

====================================  ===============  ===============  ===============  ===============
figure, run signoff_11                base, 144 MHz    base, 115 MHz    finger-lock,     finger-lock,
                                                                        144 MHz          115 MHz
====================================  ===============  ===============  ===============  ===============
setup slack, slow corner, OCV         +0.493 ns        +2.244 ns        +0.0025 ns       +1.754 ns
hold slack, fast corner               +0.072 ns        +0.072 ns        +0.072 ns        +0.072 ns
power, workload, typical corner       43.48 mW         34.80 mW         43.63 mW         34.92 mW
static IR drop, VDD and VSS           0.120%, 0.081%   0.096%, 0.064%   0.120%, 0.081%   0.096%, 0.064%
synthesized logic cells               30,161           30,161           29,997           29,997
placed cells                          44,028           44,028           44,028           44,028
====================================  ===============  ===============  ===============  ===============

The base reaches 144 MHz without an RTL change. At placement only the chip
banks' SRAM reads fail with ideal clocks, and the clock tree's SRAM branch
mends them (run place_04, plan section Speed grade). At 115 MHz the 144 MHz
layout draws 0.10 mW more than release 1.2's (run signoff_11).

The RTL and the locked testbench are those of release 1.1. Release 1.3
changes the constraints (a functional file for each grade), the synthesis and
layout grade (144 MHz), the spare pool, the ECO stage's mapping and mend, the
hand-off views (each grade's constraints, and a check that every timing model
allows 144 MHz), and the plan with its new section Speed grade, which one more
reviewer worked through (design review DR-37 to DR-50).

The ECO stage (``make eco``) starts from the base's routed database, takes
the changed logic of the resynthesized, patched RTL, and maps every cell of it
onto a dead cell of the logic that it replaces or onto a spare of the same
function, the new registers onto spare flops on free leaves of their own
gates. Patch cells on the worst paths are mapped first, by timing, and a setup
mend puts spare buffers on long nets driven by weak cells. The stage ties the
inputs that lose their drivers, splits nets over the fanout limit with spare
buffers, and routes only the changed nets. No cell is added, removed or moved,
so the base's masks below Metal1 serve the revision.

==============================  ===============  ===============================================
figure                          limit            runs eco_05 and signoff_11
==============================  ===============  ===============================================
cells added, removed, moved     0                0, 0, 0
dead cells reused                                256 of the replaced logic's 376
spare gates used                                 213, median 40 um and at most 138 um from their
                                                 logic; 12 spare buffers for fanout and 19 for
                                                 the setup mend
new flops                       about 3          6 spare flops, each on a free slot of a leaf of
                                                 its own gate and after a flop of that gate in
                                                 its chain
nets rerouted                                    1,437
masks changed                   metal and vias   Metal1 to Metal5, Via1 to Via4 (Metal5 and Via4
                                                 on 123 nets)
==============================  ===============  ===============================================

Closed in release 1.3: the specification with its review, the reference model
of both revisions, the RTL and its ECO patches, the testbench (twelve runs,
bit-exact, with the revision's lock-bit cases), the clock-gate monitor on
every bench run of both revisions, the revision's front pass unit bench, the
constraints for both grades and both modes, the flow from synthesis to GDS
with the spare pool, the metal-only ECO stage with its checks (no cell added,
removed or moved, no input without a driver, supply wiring equal to the
base's), the hand-off views of both revisions, the integration guide with each
grade's clock and the revision's mask list, and the scan shift, four-state and
equivalence checks of both revisions. CI runs the model's tests, a check that
every generated test file is what its generator writes now, the base's
function checks with coverage and mutants, the function checks of both
grades' configurations, the clock-gate monitor, the flow through placement
with its checks, equivalence and the early sign-off, and the revision's
function checks, front pass unit bench and clock-gate monitor on its patched
copy.

Release 1.2
-----------

Release 1.2 gives the base a pool of spare cells and makes the finger-lock
revision a metal-only change of the routed base, which keeps every cell of
the base where it stands. The figures come from run signoff_08, which built
both levels from a clean checkout of commit 198657b with ``make signoff``,
gave ``SIGNOFF PASS`` on each and recorded its figures for the record check.
The release run signoff_09, a clean checkout of tag v1.2 (commit 6090ae7),
reproduced them, with layouts equal to those of run signoff_08 byte for byte.
The commits between them add documents and run records, and one line of the
ECO's make rule that copies its logs later.

==========================================  ==============  ==============  ==============
figure, run signoff_08                      limit           base            finger-lock
==========================================  ==============  ==============  ==============
setup slack, slow corner, OCV               8.695 ns        +1.680 ns       +0.271 ns
hold slack, fast corner                     0 ns            +0.080 ns       +0.080 ns
power, workload, typical corner             37.0 mW         34.70 mW        34.82 mW
static IR drop on each rail                 3%              0.09%           0.09%
synthesized logic cells                     46,500          29,894          29,764
placed cells                                about 31,000    42,016          42,016
==========================================  ==============  ==============  ==============

The pool holds 1,730 spare cells and 749 tie cells in dense groups over the
estimator, grid groups over the core and one spare scan flop per 64 registers
of each clock net (plan section Spare cells). The spares draw 0.3 uW, and the
block's power rose by 0.30 mW, almost all in a slightly longer clock tree (run
signoff_08). The RTL and the locked testbench are those of release 1.1.
Release 1.2 changes the layout flow (the spare pool, placed after global
placement and before the clock tree), the ECO stage, and the plan with its
sections Spare cells and Finger-lock revision, which one more reviewer worked
through (design review DR-24 to DR-36).

==============================  ===============  ===============================================
figure                          limit            runs eco_04 and signoff_08
==============================  ===============  ===============================================
cells added, removed, moved     0                0, 0, 0 of 177,547 instances with fill
dead cells reused                                250 of the replaced logic's 370
spare gates used                                 213, at most 185 um from their logic, and 5
                                                 spare buffers for fanout
new flops                       about 3          6 spare flops, each on a free slot of a leaf of
                                                 its own gate and after a flop of that gate in
                                                 its chain
nets rerouted                                    1,350
masks changed                   metal and vias   Metal1 to Metal5, Via1 to Via4 (Metal5 and Via4
                                                 on 80 nets)
==============================  ===============  ===============================================

Open at release 1.2:

- The revision changed Metal5 and Via4 on 80 nets. Keeping signal wires off
  Metal5 over the change's region in the base overflowed the global route
  twice (runs route_04 and route_05).
- The revision's setup slack was +0.271 ns (release 1.1: +1.523 ns), because
  spares and dead cells stood up to 185 um from their logic, and the flow had
  no timing mend for a metal-only change.
- The worst hold slack fell from +0.089 to +0.080 ns, on the input port
  west_data[50] into u_input.beat_data[50], whose register's clock arrived
  68 ps after the port budgets' reference. A higher hold margin in the flow
  gained 5 ps for 0.16 ns of setup (run hold_01) and was not kept, so the
  cause was found but not mended.
- Barring a patch cell's kind in the revision's synthesis mapped every cell in
  run eco_04e but cost 0.54 ns of setup.
- The kit's extra DRC rules passed in separate runs on both revisions' GDS
  (run signoff_09).

Release 1.1
-----------

Release 1.1 cut the workload's power from 46.3 to 34.4 mW with 35 group clock
gates in front of registers that load in few cycles: the chip banks' write
data and the macros' read data, the input unit's write registers, the
sequencer's status registers, the output's spare word, and the estimator's and
fingers' symbol and word registers (plan section Clock gating, runs power_01
and signoff_06). Every output word, the latency and the interval are those of
release 1.0. The figures come from run signoff_06, which built both levels
from a clean checkout of commit 3a0fcd3 and recorded its figures. The release
run signoff_07 (commit e740d04) reproduced them, with layouts equal to
signoff_06's byte for byte.

Since release 1.0 the RTL changed in two ways only: the clock gates with the
memory wrappers' read flags (design review DR-16 to DR-23), and the
transform's lane registers, now packed vectors so that the sign-off command's
RTL check pairs them without an exception. The register port's change of run
bench_01 is kept.

==========================================  ==============  ==============  ==============
figure, run signoff_06                      limit           base            finger-lock
==========================================  ==============  ==============  ==============
setup slack, slow corner, OCV               8.695 ns        +1.523 ns       +1.523 ns
hold slack, fast corner                     0 ns            +0.089 ns       +0.091 ns
power, workload, typical corner             37.0 mW         34.40 mW        34.53 mW
static IR drop on each rail                 3%              0.09%           0.09%
synthesized logic cells                     46,500          29,894          29,764
placed cells                                about 31,000    39,522          39,676
==========================================  ==============  ==============  ==============

The ECO stage copied the changed logic of the resynthesized, patched RTL into
the base's routed database, the changed enable of a clock gate included, and
routed the changed nets incrementally. Macros, pins, the power grid and the
clock tree stayed as they were.

==============================  ===============  ===============================================
figure                          limit            runs eco_03 and signoff_06
==============================  ===============  ===============================================
cells added                     300              275 (226 of the patch, 49 repair buffers)
cells removed                                    121
dead cells rewired in place                      249 of the replaced logic, reused as new gates
base instances moved            800 (2%)         0 of 39,535
new flops                       about 3          6, each on a free slot of a leaf of its own
                                                 gate, and in the nearest chain
clock leaves                    8 sinks          at most 8, no clock cell added
nets rerouted                                    1,326
==============================  ===============  ===============================================

Open at release 1.1:

- The kit's extra DRC rules were not run on release 1.1's GDS. They passed on
  release 1.0's (run signoff_04).
- The ECO added six flops, not the three it was estimated at, because three
  bits of the estimates memory's read data that the base's synthesis had
  removed came back. It kept within 300 added cells only by rewiring 249 cells
  of the replaced logic as new gates.
- The worst hold slack was small (+0.089 ns at the fast corner), and a trial
  layout of the release's RTL before its last change came to +0.017 ns on a
  scan input into a gated flop.

Release 1.0
-----------

Release 1.0 is the base and the first finger-lock ECO. The release run
signoff_05 built both levels from a fresh clone of commit 9b17ec2 and gave
``SIGNOFF PASS`` on each. Its figures equal those of runs signoff_03 and
eco_02 at commit 4a70ddb, whose figures the sign-off command recorded. The RTL
was frozen at commit ff2f471 with one change since, to the register port, for
a failing bench run (run bench_01).

==========================================  ==============  ==============  ==============
figure, run signoff_05                      limit           base            finger-lock
==========================================  ==============  ==============  ==============
setup slack, slow corner, OCV               8.695 ns        +1.470 ns       +1.481 ns
hold slack, fast corner                     0 ns            +0.078 ns       +0.079 ns
power, workload, typical corner                             46.3 mW         46.4 mW
static IR drop on each rail                 3%              0.14%           0.14%
synthesized logic cells                     46,500          29,968          29,727
placed cells                                about 31,000    40,020          40,162
==========================================  ==============  ==============  ==============

==============================  ===============  ===============================================
figure                          limit            runs eco_02 and signoff_05
==============================  ===============  ===============================================
cells added                     300              275 (230 of the patch, 45 repair buffers)
cells removed                                    133
dead cells rewired in place                      228 of the replaced logic, reused as new gates
base instances moved            800 (2%)         0 of 40,033
new flops                       3 in the plan    6, each on an existing clock leaf and chain
clock leaves                    8 sinks          at most 8, no clock buffer added
nets rerouted                                    1,279
==============================  ===============  ===============================================

Open at release 1.0:

- Four mutants survived, none of them observable at a port: the register
  port's idle state in place of its core state, the test enable of the
  decoder's and the re-encoder's clock gates (power only), and a row bit of a
  finger's combiner reader that is already zero where the mutant acts.
- The generator of the transform's unit vectors no longer reproduced the
  committed vectors, which came from an earlier model. The transform unit
  bench still passed on the committed ones.
- The kit's extra DRC rules passed in separate runs on both revisions' GDS,
  whose DEFs the release run reproduced byte for byte (runs signoff_04 and
  signoff_05).
