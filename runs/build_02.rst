build_02: dry runs and a stopped build, before and after the release 1.8 flow fixes
===================================================================================

Release 1.7's flow (commit a031583) was tried in a clean clone with dry runs,
and its finger-lock ECO stage was stopped outright in a built tree. The same
cases were then tried on the fixed flow: the dry runs on a clean clone of
commit 2abbb4e, and a compact build stopped twice and run again on a clean
clone of commit 576a605, with ``build`` as a link to a folder elsewhere. A
stop here is a SIGKILL of the whole process group of the make call, as when a
session ends, so make itself has no chance to clean up.

Dry runs
--------

In a clean clone of a031583, ``make -n`` stopped on the place stage's scan
chain listing for every target that reaches an ECO stage (design review
DR-82)::

    $ make -n eco PRODUCT=compact
    make: *** No rule to make target 'build/compact/layout/place/scan_chains.txt',
      needed by 'build/compact/eco/layout.sha256'.  Stop.

The same stop ended ``make -n eco``, ``eco REVISION=scale_all_layer`` on both
products, ``product-checks``, ``scale-metal-only`` and ``signoff``. The dry
runs of ``signoff`` and ``scale-metal-only`` also ran the sign-off command on
every configuration (DR-83), which wrote twelve logs to ``build/signoff`` that
end as this one does::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/synth/driftwood_demod.v

In a clean clone of 2abbb4e, each of the 28 targets that the README lists
was tried after ``make clean``, with ``make -n`` and with ``make -n -j2``,
alone, with ``PRODUCT=compact`` and with ``REVISION=scale_all_layer``. All 168
dry runs ended with exit 0 and no missing rule, and so did ``make -n``
of ``route-port-leaves PRODUCT=compact``, ``check-place`` and ``eco
PRODUCT=compact REVISION=scale_all_layer``. No sign-off, layout or
simulation tool ran. The only file that they left is an empty
``build/signoff`` folder (DR-93).

Stopped ECO stage before the fix
--------------------------------

On a031583, in a built tree whose six DEFs equalled run signoff_17's, the
compact finger-lock ECO stage was made to run again (its key removed) and
stopped when its timing report had its first line. The stage had copied its
GDS before the report. The same command then did nothing::

    $ make eco PRODUCT=compact        (stopped at 15:40:12)
    $ make eco PRODUCT=compact
    $ cat build/compact/eco/layout/report/timing.txt
    base driftwood_demod_144.func: setup 0.471 ns, TNS 0.000 ns, hold 0.270 ns slow, 0.080 ns fast

The report kept one line of six and none of the stage's logs, and make took
the stage as up to date (DR-85). Its DEF was whole, because the stage had
written it before the report, but nothing in the flow would have noticed a
stop earlier in the copy.

Stopped build after the fix
---------------------------

A clean clone of 576a605 ran ``make eco PRODUCT=compact
REVISION=scale_all_layer`` three times:

=====  ==========  =================================================  ================================================
run    from        stopped                                            what the next run did
=====  ==========  =================================================  ================================================
1      16:07:25    16:09:11, in the route stage's first port leaf     ran the route stage again from the global route
                   round after detailed routing
2      16:09:13    16:12:45, in the finger-lock ECO stage's timing    ran the ECO stage again from its start
                   report, its DEF, database and netlist written
3      16:12:47    ran to the end, exit 0 at 16:16:44
=====  ==========  =================================================  ================================================

After run 1 the route folder held only the port leaf rounds' work, and
after run 2 the ECO stage's final folder held no GDS, so make redid both
stages. The three compact DEFs of run 3 equal run signoff_15's and run
signoff_17's, which the serial release build wrote:

==========================  ==============  ====================
layout                      sha256          equals
==========================  ==============  ====================
compact base                a71536ec5394…   signoff_15
compact finger-lock         fb47090edc20…   signoff_15
compact all-layer scale     fcf0c3cd7f61…   signoff_17
==========================  ==============  ====================

The finger-lock stage's report has all six lines. The commits after 576a605
changed no stage recipe's order of writes. The main block was not stopped.

Checks seen to fail
-------------------

- With a comment appended to ``rtl/combiner.sv`` and not committed, ``make
  eco-tree`` stopped with exit 2 and "eco-tree: the files above differ from
  the commit that the revision is copied from; commit them first" (DR-87).
  With the file restored it built the copy.
- ``scripts/sdc_files.py constraints/none.sdc`` stops with exit 1 ("is
  missing"), and its self-test refuses a missing sourced file, a source line
  that it cannot follow and a file that sources itself.
- ``make synth SYNTH_FILES=rtl/none.f`` stops in the key rule with "synth: a
  stage input could not be read" and exit 2, and writes no key (DR-86).
- A first version of the change had the synthesis script write the netlist
  under a temporary name, which the synthesis tool refused with exit 2. Make
  then removed the stage's netlist and layout constraints
  (``.DELETE_ON_ERROR``), and that version was taken back.

Not tried: a stop in every stage (only the route and ECO stages were
stopped), a stop of the main block, and a stop of the views.
