Sign-off 8: v1.0 rebuilt by one make signoff from an empty folder (runs lane-route-13, top-route-11, lane-eco-13)
=================================================================================================================

The run
-------

A fresh clone of the tag v1.0 (e65e54f) was made under /var/cache with an empty build folder, and
one ``make signoff`` ran in it without a stop or a change of commit, from 15:55 to 20:26, and ended with exit status 0: the lane
on 8 threads on CPUs 0 to 7, the top on 7 threads on CPUs 8 to 14, the lane change on 8 threads
on CPUs 0 to 7, as the Makefile pins them. ``make views`` ran in the same folder once the layouts
were built (19:50 to 20:00). Its --record left the frozen levels' rows of runs/signoff.csv as they were, and changed the
rows of the lane change (below) and the top with it (159.231 mW in place of 159.222).

Run times: lane synthesis to GDS and views 2 h 16 min (detailed route 51 min, repair rounds
68 min, final stage 8 min), the top's synthesis to GDS 1 h 31 min (detailed route 37 min, repair
rounds 38 min, final stage 8 min), the lane change's stage 41 min beside it; ``make signoff`` in
all 4 h 30 min (16,204 s).

The frozen layouts repeat
-------------------------

Every stage database of the frozen lane (1_synth.v to 6_final.odb, and its LEF and three timing
views) and of the top (1_synth.v to 6_final.odb) has the same SHA-1 as in the build of
runs/signoff-7.rst, so runs lane-route-13 and top-route-11 are the databases of lane-route-12 and
top-route-10; the SPEF files differ in their date line only.

====================  ====================================  ======================================
configuration         verdict                               figures
====================  ====================================  ======================================
``mpdtc_lane``        ``SIGNOFF OPEN``, 28 pass; mutants    +0.084 ns setup at ss, +0.076 ns hold
                      (13 of 20 control, listed)            at ff, 0.131% drop, 33.50 mW
``mpdtc``             ``SIGNOFF OPEN``, 29 pass; levels     +0.055 ns setup, +0.078 ns hold,
                                                            1.622% drop, 158.8 mW, 78,436 cells at
                                                            all levels
``mpdtc_lane_eco``    ``SIGNOFF OPEN``, 29 pass; mutants    +0.074 ns setup, +0.078 ns hold, 99
                      (12 of 20 control, listed)            cells added, 0.131% drop, 33.61 mW
``mpdtc_eco``         ``SIGNOFF OPEN``, 29 pass; levels     +0.055 ns setup, +0.078 ns hold,
                                                            1.625% drop, 159.2 mW, 79,036 cells at
                                                            all levels
====================  ====================================  ======================================

The lane change's stage does not repeat
---------------------------------------

The lane change's stage had the same inputs as run lane-eco-12 (its stamp 5_route.hash is the
same, and so are 1_synth.v and the frozen lane it starts from), ran at the same thread count, and
gave another database (run lane-eco-13). Its log first differs in the track assignment of its
first detailed route (``DRT-0186``: 14,994 vertical and 14,843 horizontal wires, against 14,987
and 14,844 in lane-eco-12); everything before it matches. In lane-eco-12 the same stage had
repeated its trial lane-eco-11 bit for bit; here it ran beside the top's detailed
route and the frozen lane's sign-off. The cause was not found. Its rounds then went:

=========  ===================================  ===================================
round      lane-eco-12                          lane-eco-13
=========  ===================================  ===================================
1          15 antenna nets, -0.330 ns           15 antenna nets, -0.330 ns
2          2 antenna nets, +0.035 ns            5 antenna nets, +0.075 ns
3          0, 1 slew or capacitance, +0.035     2 antenna nets, +0.074 ns
4          1 antenna net, 1 slew, +0.035        1 antenna net, +0.073 ns
5          clean, +0.035 ns                     clean, +0.074 ns
=========  ===================================  ===================================

Sign-off of lane-eco-13 gives +0.074 ns setup at ss (against +0.034 ns in lane-eco-12), +0.078
ns hold at ff, 99 cells added (101), the same checks passing and the same mutants open. Its
figures are recorded in runs/signoff.csv in place of lane-eco-12's. A routed database of this
stage therefore repeats its checks, not its bits; the frozen stages repeated bit for bit.

The project's own checks
------------------------

``make checks`` passed every check, and ``make eco-kept`` passed:

- scan-sim: both levels' chains shift through their chain order (1,297 and 1,298 flops in each
  lane, 1,245 in each of the top's two chains), and every lane chain passes through the top.
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles on every run of the cases, against a bound of 5.
- floorplan-figures: both levels pass (lane 52.2% of its core, registers within 0.171 ns of the
  mean at ss; the top's figures as in runs/signoff-7.rst).
- flat timing (the script of e65e54f, ss and ff): every mode and corner met.
- eco-kept: 56,684 of 56,852 frozen instances in place (99.70%), 25,527 of 25,538 without fill
  and taps (99.96%), against at least 95%.

Views
-----

``make views`` wrote the hand-off views from lane-route-13, lane-eco-13 and top-route-11 into
``build/views/``: 12 files for each lane, 11 for the top (GDS, LEF, Liberty at ss, tt and ff, the
netlist, SPEF at each corner and the mode SDCs). The lane's views have the same SHA-1 as its
build's own, and each corner's view was written in a session of its own: the lane's
``res_valid`` clock-to-output is 4.10 ns at ss and 1.51 ns at ff.

Flat timing at 8baf46c on the same databases (by group of lane pins and at tt,
runs/lane-budgets-1.rst) gave every figure of that record again.

Release runs
------------

``signoff run --release`` ran on both configurations of the lane change, each in its own output
folder, after the run and with its runs/signoff.csv:

- ``SIGNOFF FAIL mpdtc_lane_eco (not signed off): 30 passed; failed: mutants``
- ``SIGNOFF FAIL mpdtc_eco (not signed off): 30 passed; failed: levels``

Their record checks passed against the recorded figures. The frozen levels' release runs were not
run again: their databases are those of runs/signoff-7.rst, whose release runs stand (FAIL on the
mutants and on levels alone).
