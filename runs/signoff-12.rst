Sign-off 12: the release 1.2 build completed (runs lane-route-18, top-route-18, top-route-19, lane-eco-19)
===========================================================================================================

The run
-------

This record continues the build of runs/signoff-11.rst in the same clone under /var/cache. That
clone was made at 8f7eb27 with no build folder, one ``make signoff`` started in it, and it was
fast-forwarded to 11ed21f before the lane's final stage. The frozen lane (run lane-route-18) was
built and signed off there, and the session ended the run in the top's first detailed route
(top-route-17) and the lane change's third repair round (lane-eco-18).

In this session the clone was fast-forwarded four times, each time to a commit that changes only
files of the top's flow (``flow/top/cts.tcl``, ``flow/top/route_repair.tcl``,
``flow/top/clock.tcl``), ``signoff/pending`` and records: 76b3cbd, 6b23419, bf0797c and 29b5f50.
No file that the lane or the lane change reads changed, so their content stamps held: ``make``
found every lane stage up to date, and the lane change's stage (``make lane-eco``, started on
11ed21f before the first fast-forward) read the same inputs as it would on 29b5f50. ``make
signoff`` was not run again as one target. Its parts ran one by one, in its order, each as the
Makefile pins it: ``make lane-eco`` and ``make top-gds``, then ``signoff run --record`` on the
frozen lane, the changed lane, the top and the top with the changed lanes (``make lane-signoff``,
``make lane-eco-signoff``, ``make top-signoff``, ``make top-eco``, ``make top-eco-signoff``), and
``make checks``, ``make eco-kept``, ``make power``, ``make views`` and ``make views-check``. So this
is not the one ``make signoff`` from a clean checkout that release 1.1 had; a clean checkout of
29b5f50 was not built.

The top: three routings
-----------------------

Run top-route-17's first detailed route had 133 markers after its thirteenth pass, 104 of them on
the root nets of the trees behind the top's clock gates at the middle column's centre, which the
tree builder gives a double-spacing rule by default. With ``-apply_ndr none`` (76b3cbd) the same
placement gave the same tree and global route figures and routed 15,188, 10,615, 9,738, 2,219,
484, 134, 37, 20, 20 and then 1 marker in 36 minutes on 7 threads. The last was a met5 short over
lane 2 between ``res_data[129]`` and ``res_data[133]``, from lane 3's pins to the column: the global
route had given ``res_data[133]`` a step north over the lane, where the top has met5 alone, and the
router made it with wrong-way jogs. The repair stage now routes the nets of the detailed route's
last markers again from new guides before its rounds (6b23419): on that database the two nets
routed clean in four passes, at 1,571 and 1,528 um against 1,605 and 1,556 um.

Run top-route-18 is that top taken to its GDS: repair rounds of 26, 0 antenna nets, final route
ECO on no net, +0.103 ns setup and +0.077 ns hold in the flow. Its sign-off
(``signoff run --record``) said ``SIGNOFF OPEN``, 29 checks pass, open on levels alone (+0.103 ns
setup, +0.076 ns hold, 117.14 mW, 1.212% drop). But ``make checks`` failed it on the lanes' clock
balance: measured flat, the lanes' registers came 0.303 to 0.417 ns before the top's register mean
at ss, beyond the 0.3 ns allowed, and 0.143 to 0.205 ns at tt and 0.089 to 0.125 ns at ff. The
top's delay chain of two buffers had been chosen against the lanes' insertion as their views
give it behind the budget edge (3.250 ns at ss, 1.170 ns at ff); flat timing puts the lanes'
registers, on their mean, 3.006 and 1.099 ns after their pins, which see 0.18 to 0.43 ns edges.
The chain is now chosen against the views' insertion less those differences (29b5f50,
``flow/top/clock.tcl``), and on the tree stage's estimates it stops at one buffer.

Run top-route-19 is the top built again from its tree stage with that change:

==================================  ==============================  ==============================
stage                               top-route-19                    release 1.1 (top-route-15)
==================================  ==============================  ==============================
synthesis                           16,467 cells                    18,581 cells
placement, setup / hold             +0.091 / -1.486 ns (hold        \-
                                    repaired after the tree),
                                    44.2% utilization
clock tree, setup / hold            +0.184 / +0.078 ns              \-
clock tree, registers at ss         5.478 ns mean, -0.172 to        \-
                                    +0.170 ns about it
global route, setup / hold          +0.434 / +0.089 ns, no          +0.415 / +0.087 ns
                                    overflow
first detailed route                15,163 to 0 markers in 12       0 markers after 15 passes
                                    passes, 38 min
repair stage                        no marker left by the route;    \-
                                    rounds of 24, 1 and 0 antenna
                                    nets, no slew or capacitance
                                    miss
final stage                         route ECO on no net; +0.166 /   \-
                                    +0.082 ns; 1,156,412 um
final clock, registers at ss        5.334 ns mean, -0.215 to        5.327 ns
                                    +0.141 ns about it; lane pins
                                    2.230 to 2.357 ns
==================================  ==============================  ==============================

Run times: tree 3.8 min, global route 3.5 min, detailed route 38 min, repair stage 29 min, final
stage 1.6 min, GDS 0.3 min, on 7 threads on CPUs 8 to 14. Synthesis and placement are those of
top-route-17 (content stamps unchanged).

The lane change (run lane-eco-19)
---------------------------------

``make lane-eco`` applied the length ceiling to lane-route-18 on 8 threads on CPUs 0 to 7. The
patch is release 1.1's: 79 cells added, 0 removed, 43 load pins moved, and the patched layout
matches the changed netlist on 4,096 random vectors. The stage took 2 h 54 min (release 1.1:
26 min), most of it in the six rounds' detailed routes:

=====  ============  =========================  ======================================
round  antenna nets  nets over slew or          worst functional setup at ss (extracted)
                     capacitance limits
=====  ============  =========================  ======================================
1      18            19                         -6.012 ns
2      10            6                          -1.643 ns
3      5             6                          -2.192 ns
4      2             3                          +0.043 ns
5      2             3                          +0.037 ns
6      1             1                          +0.043 ns
=====  ============  =========================  ======================================

After the sixth round's route 1 antenna net and 8 slew and 2 capacitance misses were left, and
99.65% of the frozen instances stayed in place (57,962 of 58,163). The final stage gave +0.028 ns
setup and +0.091 ns hold in the flow.

Why: the change's rerouted nets detour through the gated lane. After the change's first route the
nets it changed held 83,604 um of wire against 52,048 um on the same nets in the frozen lane;
``result_length[4]``, 285 um in the frozen lane with a 240 um box, came to 1,696 um with 918 um on
met3, and the clamp's net ``eco_net_31`` to 2,636 um. Around the clamp the frozen lane's wires
take 68 to 79% of the met2 tracks and 69 to 85% of the met4 tracks in each 50 um tile at x = 450 to
750 um, y = 600 to 850 um (measured on its DEF), so the incremental global route finds no vertical room for the
changed nets and sends them east and west on met3. The long nets then break the slew and antenna
limits, and each round's diodes and buffers reroute them again. The flow was not changed for
this in this release.

Sign-off
--------

``signoff run --record`` ran on each configuration in ``build/signoff/`` (the frozen lane's again
at bf0797c, on the database of runs/signoff-11.rst, with the same figures), and the release runs
(``--release``, each in its own output folder under /var/cache) ran afterwards on the same
databases with the runs/signoff.csv that the recording runs wrote. In the recording runs the
record check counts as not applicable; in the release runs it compares the figures.

====================  ==========================================  ======================================
configuration         recording run                               ``--release``
====================  ==========================================  ======================================
``mpdtc_lane``        ``SIGNOFF OPEN``, 28 pass; mutants          ``SIGNOFF FAIL``, 29 pass; failed:
                                                                  mutants
``mpdtc``             ``SIGNOFF OPEN``, 29 pass; levels           ``SIGNOFF FAIL``, 30 pass; failed:
                      (top-route-19)                              levels
``mpdtc_lane_eco``    ``SIGNOFF FAIL``, 26 pass; failed: frozen,  ``SIGNOFF FAIL``, 28 pass; failed:
                                                                  mutants, antenna, electrical
                      antenna, electrical; open: mutants. Run
                      again at 9cf14d5 (except list emptied,
                      pending rows added): ``SIGNOFF OPEN``, 27
                      pass; mutants, antenna, electrical
``mpdtc_eco``         ``SIGNOFF OPEN``, 29 pass; levels           ``SIGNOFF FAIL``, 30 pass; failed:
                                                                  levels
====================  ==========================================  ======================================

The frozen check of the lane change failed in its first run only because its except list still
named the ten buffers that the patch removed from the lanes of releases 1.0 and 1.1
(place1602 to place1611); on the gated lane the patch removes no cell, and with the list empty the
check passes (ports, pins, outline and placement unchanged).

====================  ==================================================================================
configuration         figures
====================  ==================================================================================
``mpdtc_lane``        +0.064 ns setup at ss, +0.094 ns hold at ff, 0.108% drop, 24.70 mW, 20,585 placed
                      cells, clock latency 3.396 ns; control mutants 13 of 20; coverage 100% of lines,
                      98.5% of branches
``mpdtc``             +0.167 ns setup, +0.082 ns hold, 1.211% drop, 117.13 mW, 19,424 placed cells,
                      76,573 cells at all levels, clock latency 5.335 ns; 1,130 cycles latency,
                      interval 12; control mutants 18 of 20; coverage 100% of lines, 99.4% of branches
``mpdtc_lane_eco``    +0.028 ns setup, +0.095 ns hold, 129 cells added, 0 removed, 0.108% drop,
                      24.84 mW, clock slew 149.9 ps (150 allowed); control mutants 13 of 20; one
                      antenna net, 8 pins over the slew limit, 2 over capacitance limits
``mpdtc_eco``         +0.167 ns setup, +0.082 ns hold, 1.215% drop, 117.66 mW, 77,001 cells at all
                      levels
====================  ==================================================================================

Run top-route-18, the top that was built again, signed off with +0.103 ns setup, +0.076 ns hold,
1.212% drop and 117.14 mW (``SIGNOFF OPEN``, 29 pass, levels); its recorded figures were replaced in
runs/signoff.csv by top-route-19's.

The project's own checks
------------------------

``make checks`` on top-route-19 and lane-route-18 passed every check (exit status 0):

- scan-sim: all ten chains shift (the lane's of 1,297 and 1,298 flops through each of the four
  lanes, the top's two of 1,245), 2,796 shift cycles.
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles, against a bound of 5.
- floorplan-figures: the lane at 52.0% of its core, registers within 0.244 ns of the mean at ss and
  0.092 ns at ff, 3.395 ns insertion; the top at 45.8%, both channels 40.00 um and empty, 4.002:1,
  registers within 0.215 ns (ss) and 0.055 ns (ff), 5.334 ns insertion; each lane's registers
  0.082 ns before to 0.031 ns after the top's mean at ss, measured flat.
- flat timing on extracted parasitics: every mode and corner met; func +0.064 ns setup at ss,
  +3.541 ns at tt, +3.980 ns at ff, +0.275, +0.129 and +0.082 ns hold at ss, tt and ff; through the
  lane pins at ss setup +3.685 ns (broadcast), +4.470 (candidate), +8.391 (result), +4.625 (scan),
  at ff hold +0.387, +0.417, +0.128 and +0.194 ns; lane clock offsets -0.082 to +0.031 ns at ss,
  -0.027 to +0.035 ns at tt, -0.009 to +0.027 ns at ff.
- lane-edge: the lanes' clock pins at most 0.394, 0.240 and 0.172 ns at ss, tt and ff after
  routing (budget 0.55, 0.35 and 0.25 ns).

The same checks on top-route-18 passed all but floorplan-figures and flat timing, which failed on
the lanes' clock offset at ss (0.303 to 0.417 ns early).

``make eco-kept`` passed: 57,962 of 58,163 frozen instances in place (99.65%), 26,869 of 26,869
without fill and taps (100%), against at least 95%.

The damaged-input runs ran on the same build after the recording runs: ``make checks-bad
views-check-bad`` (exit status 0) and ``make power-bad`` (exit status 0), and each damaged input
failed as it must: scan-sim on the broken chain, reset-sim on the damaged reset, result-bound on the
late reduction, floorplan-figures on the damaged top, the lane clock measure on the lanes' delayed
clock root, flat timing on the missing SPEF, on the one unannotated net in each lane and on the
misnamed lane pins and clock sinks, power-sources on the lane's database given as the top's,
lane-edge on lane 0's weak clock buffer alone, views-check on the damaged views, and power on the
missing activity file and on the top's SPEF read as the lane's.

Views and power
---------------

``make views`` wrote the hand-off views of lane-route-18, lane-eco-19 and top-route-19 into
``build/views/``, and ``make views-check`` passed: every pin shape of the three abstracts reachable
(131 of each lane's, 122 of the top's), no duplicate shape or instance in the GDS files (344,307
shapes in the lane's, 529,663 in the top's, 348,950 in the changed lane's).

``make power`` at tt (ss in doc/integration.rst, section Power): the lane 24.695 mW on sign-off's
activity of run ``dealt`` (clock network 4.127, registers 5.943, combinational 8.393, SRAM 6.222,
leakage 0.010), the changed lane 24.829 mW, and the top timed flat with its four lanes in its
bench's workload run (571.5 us, every one of the pins annotated from the run) 71.287 mW: clock
network 12.442, registers 10.804, combinational 11.617, SRAMs 36.366, leakage 0.057; the top's own
cells and SRAMs 18.321 mW and each lane 13.19 to 13.29 mW. At ss 65.203 mW. The targets are at
most 28.5 and 80.0 mW.

The top with the changed lanes, flat: ``make flat-timing-eco`` met every mode and corner, func
+0.028 ns setup at ss (the changed lane's own worst path, its sign-off's +0.028 ns), +3.541 ns at
tt, +3.980 ns at ff, hold +0.275, +0.129 and +0.082 ns at ss, tt and ff; the lanes' registers
0.072 ns before to 0.041 ns after the top's register mean at ss. ``make power-top-eco`` in the
changed bench's workload run (every one of 329,570 pins annotated): 69.919 mW at tt and 64.093 mW
at ss; at tt the clock network 12.240, registers 10.340, combinational 10.933, SRAMs 36.349 and
leakage 0.057 mW, the top's own 18.315 mW and each changed lane 12.85 to 12.94 mW. Its stimulus
carries the ceiling's configuration, so the difference against 71.287 mW is not the change's
alone.

Release 1.1
-----------

The tag v1.1 stands on 3e81d55. Its test command ran on a fresh clone of that tag with an empty
HOME (``.ci/run``) while this build's release runs went on, and passed with exit status 0 ("ci:
every step passed").

Not done here
-------------

- Release 1.2 was not built by one uninterrupted ``make signoff`` from a clean checkout (section
  The run); a clean checkout of the last commit was not built.
- The lane change's stage ran once: that it repeats, to the SHA-1 of its database, is not shown
  for release 1.2 (release 1.1 showed it in four runs). Its antenna and electrical misses are open.
- ``make rtl-compare`` was not run again on this build; the RTL is that of 5a13afa, which it
  compared with release 1.1's on 8bd1c22.
- No configuration says PASS; the release runs fail on the items of signoff/pending alone.
