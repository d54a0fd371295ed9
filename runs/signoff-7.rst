Sign-off 7: the v1.0 build from an empty folder (runs lane-route-12, top-route-10, lane-eco-12)
===============================================================================================

The run
-------

A fresh clone of a2cbcf5 was made at 10:00 under /var/cache with an empty build folder, the lane
pinned at 8 threads on CPUs 0 to 7 and the top at 7 threads on CPUs 8 to 14. In order:

- ``make lane-gds lane-abstract`` at a2cbcf5 built the frozen lane from synthesis to its GDS and
  views (10:00 to 11:44).
- The clone was brought forward to 519c18d, which changed only the lane change's files, and
  ``make signoff`` was started (12:12). Its lane stages were up to date by their content stamps and
  did not run again. It built the top (12:12 to 13:29), signed off the frozen lane, the top and
  the top with the changed lanes, ran ``make checks`` and ``make eco-kept``, and ended with an
  error, since the changed lane's sign-off failed (below).
- The changed lane's stage ran three times beside it, each in its own ``make lane-eco``: at 519c18d
  (stopped in its first route, for the setup repair of 176f7bd), at 176f7bd (run lane-eco-9,
  stopped after its stage for the buffer of ea3889e) and at ea3889e (run lane-eco-10), whose sign-off
  by ``make signoff`` failed on the clock slew of one leaf.
- The clone was brought forward to 73aee46 (the leaf limit and the pending rows), ``make lane-eco``
  built run lane-eco-12, and ``make top-eco``, ``make lane-eco-signoff`` and ``make
  top-eco-signoff`` (both with --record) and ``make eco-kept`` ran on it.
- ``signoff run --release`` ran on each configuration.

Every commit the clone went through changed the lane change's files, records and the pending list
only: the frozen stages' stamps show it, and no frozen stage ran twice. The frozen lane's and the
top's databases are bit for bit those of lane-route-11 and top-route-9 (the same SHA-1 at every
stage from synthesis to 6_final.odb; the GDS files differ in their time stamps only).

Run times: lane synthesis to GDS and views 1 h 44 min (detailed route 41 min, repair rounds 52
min, final stage 6 min); top floorplan to GDS 1 h 17 min (detailed route 36 min, repair rounds 28
min); the lane change's stage 25 to 40 min.

Frozen lane (run lane-route-12)
-------------------------------

``SIGNOFF OPEN mpdtc_lane``: 28 checks pass and only the mutants are open (13 of 20 control, as
listed). Setup +0.084 ns at ss, hold +0.076 ns at ff, 33.50 mW, 207,027 um2, 15,743 cells after
synthesis, 19,254 placed cells.

Top (run top-route-10)
----------------------

``SIGNOFF OPEN mpdtc``: 29 checks pass, among them routing, drc, lvs, antenna, electrical, clocks
and IR drop; only levels is open, on the lane's mutants. Setup +0.055 ns at ss, hold +0.078 ns at
ff, 158.8 mW with the four lanes, 170,440 um2, 18,581 cells after synthesis.

The project's own checks
------------------------

``make checks`` on lane-route-12 and top-route-10, in that ``make signoff``: every check passes.

- scan-sim: every chain of both levels shifts through its chain order.
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles against 5 on every run of the cases.
- floorplan-figures: both levels pass; lane 52.2% of its core, registers within 0.171 ns of the
  mean at ss and 0.074 ns at ff; top 46.4%, 4.002:1, channels 40.00 um without cells, registers
  within 0.139 ns at ss and 0.059 ns at ff, lane clocks within 0.199 ns of the top's mean.
- flat timing on extracted parasitics, every mode and corner: func +0.055 ns setup at ss and
  +0.080 ns hold at ff.

The lane change (run lane-eco-12)
---------------------------------

Run lane-eco-10 (ea3889e), signed off by ``make signoff``: ``SIGNOFF FAIL mpdtc_lane_eco``, 26
checks pass; slack and antenna failed only on their pending rows, which had nothing left under
them (setup +0.078 ns, no antenna net), and clocks failed on one leaf's slew (209 ps at tt against
150 ps). runs/lane-eco-8.rst gives the cause and the fix.

Run lane-eco-12 (3761530; the same database, by SHA-1, as the trial lane-eco-11 in its own folder
at the same thread count), signed off by ``make lane-eco-signoff SIGNOFF_FLAGS=--record`` at
73aee46: ``SIGNOFF OPEN mpdtc_lane_eco``, 29 checks pass, among them routing, drc, lvs, antenna,
electrical, clocks, equivalence, frozen, IR drop and goals. Only the mutants are open (12 of 20
control, listed).

=============================  =================  =================  =================
figure                         lane-eco-7         lane-eco-10        lane-eco-12
=============================  =================  =================  =================
verdict                        FAIL               FAIL               OPEN (mutants)
setup slack at ss              -1.155 ns          +0.078 ns          +0.034 ns
hold slack at ff               +0.077 ns          +0.055 ns          +0.077 ns
antenna nets                   2                  0                  0
clock slew at tt               within 150 ps      209 ps             within 150 ps
cells added                    95                 not kept           101
cell area                      208,327 um2        208,280 um2        208,310 um2
power                          33.60 mW           33.61 mW           33.61 mW
IR drop                        0.131%             not kept           0.131%
frozen instances in place      99.69%             99.71%             99.71%
=============================  =================  =================  =================

The sign-off folder of lane-eco-10 was written over by that of lane-eco-12; its figures above come
from the line that its run printed, which does not give the added cells or the IR drop.

``make eco-kept`` on lane-eco-12: 56,685 of 56,852 frozen instances in place (99.71%), 25,527 of
25,538 without fill and taps (99.96%).

Release runs
------------

``signoff run --release`` on each configuration, on the databases above, each in its own output
folder:

===================  ===========================================================================
configuration        verdict
===================  ===========================================================================
``mpdtc_lane``       ``SIGNOFF FAIL mpdtc_lane (not signed off): 29 passed; failed: mutants``
``mpdtc``            ``SIGNOFF FAIL mpdtc (not signed off): 30 passed; failed: levels``
``mpdtc_lane_eco``   ``SIGNOFF FAIL mpdtc_lane_eco (not signed off): 30 passed; failed: mutants``
``mpdtc_eco``        ``SIGNOFF FAIL mpdtc_eco (not signed off): 30 passed; failed: levels``
===================  ===========================================================================

The release bars allow nothing open, so the listed mutants of both lanes, and the levels check
that follows from them at both tops, fail there. Each run's record check compared its figures with
runs/signoff.csv and passed.

The top with the changed lanes
------------------------------

``make top-eco-signoff SIGNOFF_FLAGS=--record`` at 73aee46: ``SIGNOFF OPEN mpdtc_eco``, 29 checks
pass, among them routing, drc, lvs (the changed lane inside taken as clean from its own run on the
same GDS), antenna, slack (+0.055 ns setup, +0.078 ns hold) and IR drop (1.625%); 159.2 mW, 79,036
cells at all levels. Only levels is open, on the changed lane's mutants (listed).
