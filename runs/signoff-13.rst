Sign-off 13: the lane laid out with its scan chains in band order (runs lane-route-19, lane-eco-20, top-route-20, top-route-21)
===============================================================================================================================

The fault
---------

The lane's scan chains are stitched after global placement (``order_scan_flops`` in
``flow/lib/scan.tcl``). The procedure keys each scan flop as {falling edge, band, position along
the band, name} and sorted the keys with three nested stable sorts whose innermost was by band and
whose middle was by the position along the band. The sort applied last gives the first key, so the
order was edge, then position along the band, then band: every flop of an odd band (position
-x) came first, in one east-to-west sweep that jumped between all odd bands, and then one
west-to-east sweep over all even bands. The cut into two chains made these two sweeps chains 0 and 1,
and almost every scan link ran across a large part of the lane's height. Every functional flop's Q
net carries its scan link in mode func too.

a83e19f swaps the two inner sorts, so that the order is edge, band, position along the band, the
serpentine that the procedure's comment describes, and adds the item ``scan_order`` to the floorplan
check that CI runs on the placed lane (``scripts/check_floorplan.tcl``): the Manhattan length of the
links between consecutive chain flops against a bound of 2 W per band swept, one core height per
edge group and one more, and one band height per link. ``make floorplan-check-bad`` stitches a
damaged copy of the placed lane again in the old key order (damage ``scan_band_order``,
``scripts/damage_lane.tcl``, working at 1a04524) and requires the item to fail on it.

The other nested sorts of the flow were read: the lane change's choice of scan links
(``flow/lane/eco.tcl``) takes cost, then reach, then name, as its comment says, and
``scripts/power_sources.tcl`` orders a listing of points by x, then y. The top orders its chains
with a procedure of its own (``flow/top/scan.tcl``) by columns.

The run
-------

One clone of a83e19f was made under /var/cache with no build folder, and ``make signoff`` started
in it at 10:04. It was started three times in that clone, and each start rebuilt only the stages
whose inputs had changed (content stamps):

1. At a83e19f, 10:04. The lane (run lane-route-19), the lane change (run lane-eco-20) and the top
   (run top-route-20) were built, and the lane and the lane change were signed off. While they were
   built the clone was fast-forwarded to e8c4750; the commits between change the damage script and
   the recipe of ``floorplan-check-bad``, the interface and specification text, the README and
   ``signoff/pending``, none of them an input of a stage, and ``make`` rebuilt nothing for them.
   Sign-off's antenna check, run alone on top-route-20 (``--only antenna``, its own output
   folder), failed on one net, and the run was stopped in the recording sign-off of the top.
2. At bc110ec, 11:58, after the top's repair stage gained the step that sizes up a gate left over
   the antenna limit. That commit had cut the stage's last line, which saves its database, and a
   trial script of the new step, run outside make on the clone's repair-stage database, beforehand, had ended
   with that same line and written its result over ``build/mpdtc/5_route.odb``. The stage ran
   through without saving, and the final stage ran on the trial's database. The fault was found
   when ``make`` started the repair stage once more for the top's sign-off, and the run was
   stopped there; its databases and sign-off runs are not used.
3. At bc1b93d, 12:52, with the save restored and the trial's ``5_route.odb`` deleted. The top's
   repair stage, final stage and GDS were built again (run top-route-21); every other stage was
   up to date. This start ran ``make signoff`` to its end.

So every database of this build comes from the flow of the commits named, the lane and the lane
change from a83e19f and the top's repair and later stages from bc1b93d; it is not one
uninterrupted ``make signoff`` from a clean checkout.

For the figures before the change, a second clone at 6fc58c5 (release 1.2's flow) built the lane to
its global route on CPUs 8 to 14 with the same thread count (8). Its placement and tree give the
same figures as run lane-route-18 of runs/signoff-11.rst (+1.212 ns setup after placement, +1.240 and
+0.085 ns after the tree, +0.433 and +0.081 ns after global route).

Scan order, wire and power, before and after
--------------------------------------------

=====================================  =============================  =============================
figure                                 release 1.2 (lane-route-18)    this build (lane-route-19)
=====================================  =============================  =============================
scan links, placed lane (floorplan     478,047 um (bound 108,698 um:  41,443 um (bound 108,698 um)
check, item scan_order)                fails)
the placed lane of this build          459,690 um (fails)             41,443 um
stitched again in the old order
(damage scan_band_order)
global route wire length               1,639,847 um                   999,051 um
global route usage met1 / met2 /       36.1 / 52.9 / 31.2 / 46.5%     34.1 / 31.3 / 11.7 / 8.0%
met3 / met4
routed wire length (sign-off)          1,337,080 um                   721,700 um
placed cells (sign-off)                20,585                         17,288
power, sign-off, run ``dealt``         24.70 mW                       22.65 mW
power by ``make power`` at tt, run     24.695 mW                      22.646 mW
``dealt``
=====================================  =============================  =============================

The release 1.2 scan link figure is the floorplan check of a83e19f run on the placed lane of the
6fc58c5 clone, whose chains are those of lane-route-18.

The lane (run lane-route-19)
----------------------------

==================================  ==============================  ==============================
stage                               lane-route-19                   release 1.2 (lane-route-18)
==================================  ==============================  ==============================
synthesis                           15,762 cells (the same RTL)     15,762 cells
placement, setup / hold             +1.628 / -0.089 ns              +1.212 / -0.089 ns
clock tree, setup / hold            +1.417 / +0.093 ns; registers   +1.240 / +0.085 ns; 3.202 ns
                                    3.425 ns mean at ss             mean
global route, setup / hold          +0.908 / +0.107 ns, no          +0.433 / +0.081 ns, no
                                    overflow                        overflow
detailed route                      0 markers after 9 passes,       \-
                                    15.7 min
repair stage                        rounds of 15, 2 and 0 antenna   \-
                                    nets, no slew or capacitance
                                    miss, 8.2 min
final stage                         route ECO on no net; +1.182 /   +0.064 / +0.094 ns (sign-off)
                                    +0.089 ns; registers 3.336 ns
                                    mean at ss, 0.459 ns skew
==================================  ==============================  ==============================

The lane from synthesis to its GDS and views took 34 min on 8 threads on CPUs 0 to 7 (release 1.2:
2 h 08 min). The lane's timing view at ss gives its insertion as 3.248 ns (the mean of its
earliest and latest clock tree path behind the 0.55 ns budget edge), against 3.250 ns for
lane-route-18.

The lane change (run lane-eco-20)
---------------------------------

``make lane-eco`` applied the length ceiling to lane-route-19 on 8 threads on CPUs 0 to 7. The patch
is release 1.2's: 79 cells added, 0 removed, 43 load pins moved, and the patched layout matches the
changed netlist on 4,096 random vectors. Before its route 12 slew and 1 capacitance miss stood on
estimated wires; the first route left 2 antenna nets and no electrical miss, and the second round
none (release 1.2: six rounds, 1 antenna net and 10 pins over a limit left). 55,283 of 55,406 frozen
instances stayed in place (99.78%), and the final stage gave +0.994 ns setup and +0.090 ns hold in
the flow. The stage took 9 min 18 s (release 1.2: 2 h 54 min). It ran once.

The top (runs top-route-20 and top-route-21)
--------------------------------------------

The top was built on the new lane's views. The tree stage kept a delay chain of two buffers (one in
release 1.2): on the stage's estimates the top's registers came 2.889 ns after the lanes' pins at
ss, against the lanes' insertion of 3.004 ns (the views' 3.248 ns less the correction of
``flow/top/clock.tcl``, 0.244 ns).

==================================  ==============================  ==============================
stage                               top-route-21                    release 1.2 (top-route-19)
==================================  ==============================  ==============================
synthesis                           16,467 cells                    16,467 cells
placement, setup / hold             +0.015 / -1.491 ns (hold        +0.091 / -1.486 ns
                                    repaired after the tree),
                                    44.2% utilization
clock tree, setup / hold            +0.092 / +0.092 ns; registers   +0.184 / +0.078 ns; 5.478 ns
                                    5.351 ns mean at ss
global route, setup / hold          +0.509 / +0.091 ns, no          +0.434 / +0.089 ns
                                    overflow; 1,468,016 um
first detailed route                16,270 to 0 markers in 9        15,163 to 0 markers in 12
                                    passes, 28 min                  passes, 38 min
repair stage                        rounds of 27, 4, 2 and 2        rounds of 24, 1 and 0 antenna
                                    antenna nets; then one gate     nets
                                    sized up (below); 0 antenna
                                    nets, no slew or capacitance
                                    miss
final stage                         route ECO on no net; +0.107 /   +0.166 / +0.082 ns
                                    +0.061 ns
final clock, registers at ss        5.193 ns mean, 0.335 ns skew;   5.334 ns mean
                                    lane pins 2.218 to 2.352 ns
==================================  ==============================  ==============================

Run top-route-20 is the first top of this build. After its four repair rounds one net was over the
antenna limit, ``net3481`` from ``place3481`` (a ``buf_16``) to ``place3480/A`` (a ``buf_4``),
663 um east through the middle column, with a met5 side-area ratio of 4,209 against 4,026. The
rounds had fixed it in the second and third and broken it again in the fourth, whose antenna repair,
judging nets on their global routes, found 1 violation where the check on the detailed routes found
2 nets, and put no diode on it. Sign-off's antenna check (run alone, ``--only antenna``) failed the
top on it at a ratio of 6,329. Two trial scripts ran outside make on that stage's database: a diode beside the
gate raised the allowed ratio to 4,199 alone, since the driver's diffusion already counts, and the
net routed again came to 6,246; the gate's cell sized from ``buf_4`` to ``buf_16`` (6 times the
gate area) left no antenna net after the route of its 2 nets. The repair stage now ends with that
step for every gate that the check still puts over the limit (bc110ec, with its save restored in
bc1b93d), and run top-route-21 is the top built again from the repair stage.

Run times of top-route-21: repair stage 32 min, final stage 1.2 min, GDS 0.3 min, on 7 threads on
CPUs 8 to 14; the stages before it are those of top-route-20 (placement 2.8 min, tree 1.7 min,
global route 1.6 min, detailed route 28 min).

Sign-off
--------

``signoff run --record`` ran on each configuration in ``build/signoff/`` in the third start of
``make signoff``, at bc1b93d. The lock check is not applicable in these runs, since the clone has
no locked copy of the limits beside it to compare.

====================  ==========================================  ======================================
configuration         recording run                               figures
====================  ==========================================  ======================================
``mpdtc_lane``        ``SIGNOFF OPEN``, 27 pass; mutants          +1.182 ns setup at ss, +0.089 ns hold at
                                                                  ff, 0.108% drop, 22.65 mW, 17,288
                                                                  placed cells, 721,700 um of wire,
                                                                  clock latency 3.337 ns; control
                                                                  mutants 13 of 20; coverage 100% of
                                                                  lines, 98.5% of branches
``mpdtc``             ``SIGNOFF OPEN``, 28 pass; levels           +0.106 ns setup, +0.063 ns hold, 1.144%
                      (top-route-21)                              drop, 108.54 mW, 19,216 placed cells,
                                                                  1,149,158 um of wire, clock latency
                                                                  5.194 ns; 1,130 cycles latency,
                                                                  interval 12; control mutants 18 of 20;
                                                                  coverage 100% of lines, 99.4% of
                                                                  branches
``mpdtc_lane_eco``    ``SIGNOFF OPEN``, 28 pass; mutants          +0.993 ns setup, +0.090 ns hold, 80 cells
                                                                  added, 0 removed, 0.108% drop,
                                                                  22.74 mW, clock slew 109.1 ps; control
                                                                  mutants 13 of 20; no antenna net and no
                                                                  pin over a limit
``mpdtc_eco``         ``SIGNOFF OPEN``, 28 pass; levels           +0.106 ns setup, +0.063 ns hold, 1.146%
                                                                  drop, 108.88 mW, 77,001 cells at all
                                                                  levels
====================  ==========================================  ======================================

In the first start, before the pending list lost its rows for the lane change's antenna and
electrical misses (e8c4750), ``signoff run --only antenna,electrical`` on lane-eco-20 failed both
checks on those rows alone ("nothing fails under the pending row ... remove the row").

The release runs (``--release``, each in its own output folder under /var/cache) ran afterwards on
the same databases with the runs/signoff.csv that the recording runs wrote, and each fails on the
items of signoff/pending alone: ``mpdtc_lane`` ``SIGNOFF FAIL``, 28 pass, failed: mutants;
``mpdtc_lane_eco`` 29 pass, failed: mutants; ``mpdtc`` 29 pass, failed: levels; ``mpdtc_eco`` 29
pass, failed: levels. In them the record check compares the figures and passes.

The project's own checks
------------------------

``make checks`` on top-route-21 and lane-route-19 passed every check:

- scan-sim: all ten chains shift (the lane's of 1,297 and 1,298 flops through each of the four
  lanes, the top's two of 1,245), 2,796 shift cycles.
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles, against a bound of 5.
- floorplan-figures: the lane at 50.3% of its core, registers within 0.254 ns of the mean at ss and
  0.091 ns at ff, 3.336 ns insertion; the top at 45.6%, both channels 40.00 um and empty, 4.002:1,
  registers within 0.168 ns (ss) and 0.065 ns (ff), 5.193 ns insertion.
- flat timing on extracted parasitics: every mode and corner met; func +0.107 ns setup at ss,
  +3.949 ns at tt, +4.356 ns at ff, +0.287, +0.128 and +0.080 ns hold at ss, tt and ff; through the
  lane pins at ss setup +4.048 ns (broadcast), +4.801 (candidate), +8.719 (result), +5.180 (scan),
  at ff hold +0.359, +0.336, +0.209 and +0.111 ns; each lane's registers +0.102 to +0.181 ns after
  the top's register mean at ss, +0.096 to +0.137 ns at tt and +0.086 to +0.110 ns at ff.
- lane-edge: the lanes' clock pins at most 0.315, 0.196 and 0.142 ns at ss, tt and ff after routing
  (budget 0.55, 0.35 and 0.25 ns).

The lanes' registers, on their mean, lie 3.07 ns after their clock pins at ss in flat timing
(5.295 to 5.374 ns against pins at 2.218 to 2.352 ns), where the views give 3.248 ns: the
correction of ``flow/top/clock.tcl`` (0.244 ns, measured on lane-route-18) is 0.06 ns more than
this lane's difference, so the chain of two buffers leaves the lanes late rather than level. The
figure was not changed; the offsets are within the 0.3 ns allowed.

``make eco-kept`` passed: 55,283 of 55,406 frozen instances in place (99.78%), 23,572 of 23,572
without fill and taps (100%), against at least 95%.

``make floorplan-check`` holds the placed lane's scan order (item scan_order, 41,443 um against
108,698 um), and ``make floorplan-check-bad`` requires the item to fail on the damaged copy
(459,690 um). Both ran in the checkout's own build folder, on a placement of the same lane flow on
3 threads, which gave the same scan link figure, and the damage script with the check ran outside make on this
build's placed lane with the same figures.

The damaged-input runs ran on the same build after ``make signoff``: ``make checks-bad
views-check-bad`` (exit status 0) and ``make power-bad`` (exit status 0), and each damaged input
failed as it must: scan-sim on the broken chain, reset-sim on the damaged reset, result-bound on the
late reduction, floorplan-figures on the damaged top, the lane clock measure on the lanes' delayed
clock root, flat timing on the missing SPEF, on the one unannotated net in each lane and on the
misnamed lane pins and clock sinks, power-sources on the lane's database given as the top's,
lane-edge on lane 0's weak clock buffer alone, views-check on the damaged views, and power on the
missing activity file and on the top's SPEF read as the lane's.

``make flat-timing-eco`` (not part of ``make signoff``) met every mode and corner with the changed
lanes: func +0.107 ns setup at ss (the top's own worst path), +0.080 ns hold at ff; the lanes'
registers +0.104 to +0.183 ns after the top's mean at ss.

Views and power
---------------

``make views`` wrote the hand-off views of lane-route-19, lane-eco-20 and top-route-21 into
``build/views/``, and ``make views-check`` passed: every pin shape of the three abstracts reachable
(131 of each lane's, 122 of the top's), no duplicate shape or instance in the GDS files (292,366
shapes in the lane's, 477,631 in the top's, 293,511 in the changed lane's).

``make power`` at tt (ss in brackets): the lane 22.646 mW (19.415) on sign-off's activity of run
``dealt`` (clock network 4.027, registers 5.083, combinational 7.305, SRAM 6.222, leakage 0.010),
the changed lane 22.733 mW (19.488), and the top timed flat with its four lanes in its bench's
workload run (571.5 us, every one of 313,420 pins annotated from the run) 68.054 mW (62.282):
clock network 11.970, registers 9.507, combinational 10.153, SRAMs 36.366, leakage 0.057; the top's
own cells and SRAMs 17.926 mW and each lane 12.488 to 12.571 mW. The targets are at most 28.5 and
80.0 mW. Release 1.2's figures were 24.695 and 71.287 mW.

``make power-top-eco`` (not part of ``make signoff``), in the changed bench's workload run (every one
of 314,584 pins annotated): 66.881 mW at tt and 61.341 mW at ss; at tt the clock network 11.765,
registers 9.126, combinational 9.583, SRAMs 36.349 and leakage 0.057 mW, the top's own 17.917 mW and
each changed lane 12.196 to 12.273 mW. Its stimulus carries the ceiling's configuration, so the
difference against 68.054 mW is not the change's alone.

Scripts and patches
-------------------

No ECO script or metal patch in the tree was written for the layout of lane-route-18: the repair
stages of both levels and the lane change's stage are the flow's own and ran on the new layout as
they are, so nothing is left outside the build.

Not done here
-------------

- The build is not one uninterrupted ``make signoff`` from a clean checkout (section The run).
- The lane change's stage ran once on lane-route-19: that it repeats, to the SHA-1 of its database,
  is shown for release 1.1 only.
- ``make rtl-compare`` was not run again; the RTL is that of 5a13afa, which it compared with
  release 1.1's on 8bd1c22.
- The delay chain's correction for the lanes' insertion was not measured again for this lane.
- No configuration says PASS; the release runs fail on the items of signoff/pending alone.
