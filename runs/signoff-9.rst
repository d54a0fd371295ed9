Sign-off 9: release 1.1 built by one make signoff from a clean checkout (runs lane-route-15, top-route-15, lane-eco-17)
======================================================================================================================

The run
-------

A fresh clone of main at b470ee5 was made under /var/cache with no build folder, and one ``make
signoff`` ran in it without a stop or a change of commit, from 04:17 to 07:20 on 24 December 2026,
and ended with exit status 0. It built the frozen lane on 8 threads on CPUs 0 to 7, then the top on
7 threads on CPUs 8 to 14 beside the lane change on 8 threads on CPUs 0 to 7 and the frozen lane's
sign-off, as the Makefile pins them. The same target then signed off all four configurations with
``--record``, ran ``make checks``, ``make eco-kept``, ``make views``, ``make views-check`` and
``make power``. Its runs/signoff.csv is the one committed with this record.

Run times: the lane from synthesis to its GDS and views 1 h 15 min (detailed route 30 min, repair
rounds 36 min, final stage 5 min); the top from synthesis to its GDS 55 min (placement 3 min,
clock tree 1.5 min, global route 1.7 min, detailed route 31 min, repair rounds 16 min, final
stage 1.3 min); the lane change's stage 26 min beside it; ``make signoff`` in all 3 h 02 min
(10,938 s), against 4 h 30 min for v1.0 in runs/signoff-8.rst.

The layouts repeat
------------------

Every stage database, netlist, DEF, LEF and Liberty file in the three layouts' build folders (36
files) has the SHA-1 of the same file in the build of runs/top-clock-1.rst, so runs lane-route-15,
top-route-15 and lane-eco-17 are the databases of lane-route-14, top-route-14 and lane-eco-16.
Among them:

================================  ==========  ========================================
database                          SHA-1       also
================================  ==========  ========================================
lane ``5_route.odb``              bd692784    lane-route-14
lane ``6_final.odb``              8a53794b    lane-route-14
lane ``mpdtc_lane.lef``           a219bae4    lane-route-14
lane ``mpdtc_lane_slow.lib``      a80714b6    lane-route-14
top ``5_2_route.odb``             8911c802    top-route-14
top ``5_route.odb``               a4579870    top-route-14
top ``6_final.odb``               a9dfbb36    top-route-14
lane change ``6_final.odb``       deb614f4    lane-eco-14, lane-eco-15, lane-eco-16
================================  ==========  ========================================

The GDS files
differ from that build's only in the date fields of their BGNLIB and BGNSTR records: a digest
of every other record byte is the same for the lane, the top and the lane change. The lane
change's stage has now given one database in four runs from the same inputs: two in folders of
their own and one in the build of runs/top-clock-1.rst (runs/lane-eco-14.rst), and this one in a
clean checkout.

Sign-off
--------

``make signoff`` ran ``signoff run --record`` on each configuration (in ``build/signoff/``); the
release runs (``--release``, each in its own output folder under /var/cache) ran afterwards on the
same databases with the runs/signoff.csv that the first runs wrote. In the recording runs the
record check counts as not applicable (its figures are written, not compared); in the release
runs it compares them and passes.

====================  ======================================  ======================================
configuration         ``make signoff`` (``--record``)         ``--release``
====================  ======================================  ======================================
``mpdtc_lane``        ``SIGNOFF OPEN``, 28 pass; mutants      ``SIGNOFF FAIL``, 29 pass; failed:
                                                              mutants
``mpdtc``             ``SIGNOFF OPEN``, 29 pass; levels       ``SIGNOFF FAIL``, 30 pass; failed:
                                                              levels
``mpdtc_lane_eco``    ``SIGNOFF OPEN``, 29 pass; mutants      ``SIGNOFF FAIL``, 30 pass; failed:
                                                              mutants
``mpdtc_eco``         ``SIGNOFF OPEN``, 29 pass; levels       ``SIGNOFF FAIL``, 30 pass; failed:
                                                              levels
====================  ======================================  ======================================

The figures, the same as in runs/top-clock-1.rst:

====================  ==================================================================================
configuration         figures
====================  ==================================================================================
``mpdtc_lane``        +0.084 ns setup at ss, +0.076 ns hold at ff, 0.131% drop, 33.50 mW, 19,254
                      placed cells, clock latency 3.373 ns; control mutants 13 of 20; coverage
                      100% of lines and branches
``mpdtc``             +0.152 ns setup, +0.086 ns hold, 1.623% drop, 158.84 mW, 21,196 placed cells,
                      78,436 cells at all levels, clock latency 5.328 ns; 1,130 cycles latency;
                      control mutants 18 of 20; coverage 99.8% of lines, 99.4% of branches
``mpdtc_lane_eco``    +0.074 ns setup, +0.078 ns hold, 99 cells added, 10 removed, 0.131% drop,
                      33.61 mW; control mutants 12 of 20
``mpdtc_eco``         +0.152 ns setup, +0.086 ns hold, 1.626% drop, 159.29 mW, 79,036 cells at all
                      levels
====================  ==================================================================================

The open items are those of signoff/pending: the lane's control mutants (13 of 20, 14 needed), the
changed lane's (12 of 20), and the levels check of both tops, which takes a lane run that says
PASS.

The project's own checks
------------------------

``make checks`` passed every check:

- scan-sim: the lane's chains of 1,297 and 1,298 flops and the top's two of 1,245 shift through the
  routed netlists, and every lane chain passes through the top.
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles on every run of the cases, against a bound of 5.
- floorplan-figures: the lane at 52.2% of its core, registers within 0.171 ns of the mean at ss
  and 0.074 ns at ff, 3.372 ns insertion; the top at 46.4%, both channels 40.00 um and empty,
  registers within 0.147 ns (ss) and 0.060 ns (ff) of the mean, 5.327 ns insertion; each lane's
  registers 0.069 to 0.183 ns before the top's mean at ss, measured flat.
- flat timing on extracted parasitics: every mode and corner met; func +0.083 ns setup at ss,
  +3.979 ns at tt, +0.086 ns hold at ff and +0.177 ns at tt; lane clock offsets -0.069 to
  -0.183 ns at ss, -0.008 to -0.071 ns at tt, -0.014 to -0.051 ns at ff.
- lane-edge: the lanes' clock pins at most 0.436, 0.268 and 0.190 ns at ss, tt and ff after
  routing (budget 0.55, 0.35 and 0.25 ns), and 0.471, 0.306 and 0.230 ns after the clock tree.

``make eco-kept`` passed: 56,684 of 56,852 frozen instances in place (99.70%), 25,527 of 25,538
without fill and taps (99.96%), against at least 95%.

The damaged-input runs are not part of ``make signoff``. ``make checks-bad views-check-bad`` ran
on the same build after the recording runs (07:03 to 07:07, exit status 0), and each damaged input
failed as it must: scan-sim on the broken chain, reset-sim on the damaged reset (1 passed, 7
failed), result-bound on the late reduction, floorplan-figures on the damaged top, the lane clock
measure on the lanes' delayed clock root, flat timing on the missing SPEF, on the one unannotated
net in each lane and on the misnamed lane pins and clock sinks, power-sources on the lane's
database given as the top's, lane-edge on lane 0's weak clock buffer alone, and views-check on the
damaged views. ``make power-bad`` ran after ``make power`` and failed as it must on the missing
activity file and on the top's SPEF read as the lane's.

Views and power
---------------

``make views`` wrote the hand-off views of the three layouts into ``build/views/``: 12 files for
each lane, 11 for the top (GDS, LEF, Liberty at ss, tt and ff, the netlist, SPEF at each corner
and the mode SDCs). Their LEF, Liberty and netlist files have the same SHA-1 as the views written
from lane-route-14, lane-eco-16 and top-route-14. ``make views-check`` passed: every pin shape of
the three abstracts reachable (131 of the lane's, 122 of the top's), and no duplicate shape or
instance in any of the three GDS files (333,496 shapes in the lane's, 530,733 in the top's,
335,733 in the changed lane's).

``make power`` gave the figures of the integration notes (section Power) again to the last
digit: the lane at 33.491 mW at tt and 28.338 mW at ss on sign-off's activity, the changed lane
at 33.604 and 28.435 mW, and the top timed flat with its four lanes in its bench's workload run
(571.5 us, every one of 330,549 pins annotated from the run) at 94.257 mW at tt and 84.926 mW at
ss, of them 45.206 mW in the six SRAMs, 17.247 mW in the clock network, 20.253 mW in registers,
11.493 mW in combinational logic and 0.057 mW leakage at tt.

The top with the changed lanes, flat
------------------------------------

After the tag, two targets of 843b5a3 ran on the same build: ``make flat-timing-eco`` (07:36 to
07:39) and ``make power-top-eco`` (07:31 to 07:50). They are the flat-timing script and the power
macros of ``make flat-timing`` and ``make power-top``, whose damaged-input runs above fail, given
the lane change's netlist and parasitics and, for power, the changed bench and its cases.

- Flat timing: every mode and corner met. In func +0.074 ns setup at ss (``u_lane1``, the changed
  lane's own worst path, its sign-off's +0.074 ns), +3.974 ns at tt, +4.376 ns at ff; hold
  +0.378, +0.182 and +0.086 ns at ss, tt and ff. In shift at least +22.695 ns setup and +0.086 ns
  hold. Through the lane pins, setup at ss +3.084 ns (broadcast), +7.189 (candidate), +7.404
  (result), +5.051 (scan), recovery +3.677 (reset); hold at ff +0.438, +0.372, +0.218, +0.179 and
  removal +0.917. The lanes' registers lie 0.058 to 0.172 ns before the top's register mean at ss,
  0.001 to 0.065 ns at tt and 0.011 to 0.048 ns at ff.
- Power by group, timed flat in the changed bench's workload run (every one of 331,909 pins
  annotated from the run): 92.433 mW at tt and 83.474 mW at ss; at tt the clock network 16.801,
  registers 19.485, combinational logic 10.884, SRAMs 45.206 and leakage 0.057 mW; the top's own
  24.857 mW and each changed lane 16.82 to 16.95 mW. Its stimulus carries the ceiling's
  configuration and differs from the frozen bench's, so the difference against 94.257 mW is not
  the change's alone.

Release 1.0
-----------

The tag v1.0 stands on e65e54f. Its test command ran on a fresh clone of that tag with an empty
HOME (``.ci/run``, 04:19 to 04:25, with ``LANE_CPUS``, ``TOP_CPUS`` and ``CHECK_CPUS`` at 8-14 so
as to stay off the lane's CPUs) and passed with exit status 0. Its full build from an empty
folder is runs/signoff-8.rst; it was not repeated here.

Not done here
-------------

- Sign-off stays open on the items of signoff/pending; no configuration says PASS, and each
  release run fails on those items alone.
- ``make signoff`` measures flat timing, the lane clock offsets and the power by group on the frozen
  lane only; the top with the changed lanes was measured flat after the tag (section above), by
  targets that ``make signoff`` does not run.
- The recording runs wrote runs/signoff.csv; the figures that moved against v1.0 are the top's
  (setup, hold, cell area, wire length and power), and those of the lane and the changed lane did
  not move.
