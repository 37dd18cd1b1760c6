place_03: placement of synth_01
===============================

This is the placement of the netlist of synth_01 (29,168 cells, sha256
8bee8647219a) with the flow of place_02. The layout scripts were those of the
working tree, not yet committed. The derived core is 2,641.9 um by
1,648.1 um, 5.3 um narrower than in place_02, so the corridor was 188 um wide
with 50 um gaps.

With 50 um gaps the global route overflowed by 714 tracks on Metal2, all in
the two gaps, where the lane products and correlations of fingers 0 and 1
cross to the combiner and the estimator::

    Metal2          248327         59793           24.08%             0 /  3 / 711
    Total          2331732        360603           15.47%             0 /  4 / 714

The gaps were widened to 60 um, which leaves the corridor 168 um wide, and
the overflow fell to 6 tracks. The flow's constraints leave scan_en free, so
that shift paths get hold repair, and its worst path is a scan enable. The
report now also times the functional mode, with scan_en held low as sign-off
does, where the worst path is in the demapper::

    u_demapper.best[3][0][16]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.060    7.097    0.963 (MET)

==============================  ========  ========  =========  ==========  ========
gaps                            WNS (ns)  TNS (ns)  hold (ns)  func. WNS   overflow
==============================  ========  ========  =========  ==========  ========
50 um                           -0.137    -0.137    -0.675     not timed   714
60 um                           -0.014    -0.014    -0.678     +0.963      6
==============================  ========  ========  =========  ==========  ========

The placed design has 35,599 cells in 0.685 mm2 of standard cells, 53.5% of
the core with the macros: 6,728 flops, 3,314 tie cells, 980 cells of the
scan enable tree and scan ports, 6,644 buffers and inverters of repair.
The first DEF of this run left the supply pins of the 980 buffers that the
stitch step adds unconnected (1,960 pins), because they were made after the
grid's connections. The stitch step now connects them, and the floorplan check
holds every supply pin to the grid's nets. ``make check-floorplan`` then
passes, with its self-test, and an early sign-off run on the DEF passed its
constraint checks. Hold fails only at the SRAM inputs
(-0.678 ns at the slow corner), which the clock tree's SRAM branch is planned
to mend. The core reset is buffered in chains of up to 35 buffers (recovery
slack +1.46 ns). No clock tree, detailed route, DRC or IR drop analysis was
run.
