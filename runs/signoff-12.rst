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

@SIGNOFF@

The project's own checks
------------------------

@CHECKS@

Views and power
---------------

@POWER@

Not done here
-------------

@NOTDONE@
