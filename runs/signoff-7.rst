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
  built run lane-eco-12 and ``make eco-signoff`` and ``make eco-kept`` ran on it.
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

ECO_RESULTS_PENDING

Release runs
------------

RELEASE_PENDING
