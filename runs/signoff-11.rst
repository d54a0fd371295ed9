Sign-off 11: release 1.2 built by one make signoff from a clean checkout (runs lane-route-18, top-route-17, lane-eco-18)
=======================================================================================================================

The run
-------

A fresh clone of main at 8f7eb27 was made under /var/cache with no build folder, and one ``make
signoff`` started in it at 16:34 on 24 December 2026. At 18:18, while the lane's repair stage
(``5_route``) was running, the clone was fast-forwarded to 11ed21f. Between the two commits only
``flow/lane/final.tcl`` changed among the files that the build reads (the other commit between
them holds records in runs/), and the lane's final stage, the first stage that reads that file,
started at 18:35, after the fast-forward. Every stage before it reads inputs whose content is the
same at both commits, so its content stamps, and with the thread count pinned its databases, are
those that a clean checkout of 11ed21f gives; a clean checkout of 11ed21f was not run to show it.
The run is recorded as the build of 11ed21f. The make process itself was not restarted.

It built the frozen lane on 8 threads on CPUs 0 to 7, then the top on 7 threads on CPUs 8 to 14
beside the lane change on 8 threads on CPUs 0 to 7 and the frozen lane's sign-off, as the Makefile
pins them.

The frozen lane (run lane-route-18)
-----------------------------------

From synthesis to its GDS and views 2 h 08 min: placement 2 min, clock tree 1.3 min, global route
3.3 min, detailed route 58 min, repair rounds 53 min, final stage 9 min. Every stage up to the
repair rounds gave the figures of run lane-route-17 and lane-repair-2 (runs/lane-repair-2.rst),
the repair rounds marker for marker those of lane-repair-2 on 7 threads.

==================================  ==============================  ==============================
stage                               lane-route-18                   release 1.1 (lane-route-15)
==================================  ==============================  ==============================
synthesis                           15,762 cells, 348,047 um2       15,743 cells, 354,383 um2
                                    with the SRAM                   with the SRAM
placement, setup / hold             +1.212 / -0.089 ns              +0.374 ns setup
clock tree, setup / hold            +1.240 / +0.085 ns              +0.112 / +0.097 ns
clock tree, registers at ss         3.202 ns mean, -0.237 to        3.200 ns mean, 3.091 to
                                    +0.226 ns about it              3.352 ns
global route, setup / hold          +0.433 / +0.081 ns, no          +0.244 / +0.095 ns, no
                                    overflow                        overflow
first detailed route                1,338,699 um, 1 marker,         1,230,518 um, 0 markers
                                    93 antenna nets
repair rounds                       93, 8, 2, 0 antenna nets;       \-
                                    122, 35, 0, 0 slew and
                                    capacitance misses; 0 markers
                                    after each round
final stage                         8 registers one drive           \-
                                    strength up (98% margin),
                                    0 markers; +0.063 / +0.088 ns
final clock, registers at ss        3.395 ns mean, -0.189 to        \-
                                    +0.244 ns about it
==================================  ==============================  ==============================

``signoff run signoff/mpdtc_lane.toml --record``: ``SIGNOFF OPEN``, 28 checks pass, open on
mutants alone (13 of 20 control mutants, 14 needed; 29 of 30 overall), with the record check not
applicable in a recording run. Its figures: +0.064 ns setup at ss and +0.094 ns hold at ff
(func), +3.248 ns and +0.160 ns at tt; no router marker, drc and lvs pass; no antenna net; no pin
over a slew, capacitance or fanout limit; clock slew at most 117.6 ps at tt, port skew 0.194 ns at
ss; IR drop 0.108% (1.95 mV); 24.70 mW in run ``dealt`` (release 1.1: 33.50 mW); 20,585 placed
cells, 15,170 logic cells, 52.0% utilization, 1,337,081 um of wire; coverage 100% of lines and
98.5% of branches. The lane's abstract (``mpdtc_lane.lef``) has the SHA-1 of release 1.1's
(a219bae4).

``make power`` on the lane at tt, by group (mW; release 1.1 of lane-route-14 in brackets): clock
network 4.127 (7.169), registers 5.943 (10.445), combinational 8.393 (8.333), SRAM 6.222 (7.534),
leakage 0.010 (0.010), total 24.695 (33.491); at ss 21.265 (28.338). These are from a run of the
same target in a folder of its own during the build; ``make signoff`` runs it again at its end.

The top (run top-route-17), as far as it went
---------------------------------------------

Synthesis 16,467 cells (release 1.1: 18,581); placement 3 min. The tree stage moved 16 late
gates up one level and put 125 ``clkbuf_2`` ahead of early branches, and after it every register
lay within -0.172 and +0.169 ns of a mean of 5.819 ns at ss, the SRAM pins 0.361 ns after it;
setup +0.184 ns, hold +0.078 ns. Global route: no overflow (17.8% of the resources), setup
+0.429 ns, hold +0.096 ns, registers -0.191 to +0.150 ns about a mean of 5.644 ns. The first
detailed route started at 18:54 and gave these markers after its passes (release 1.1's top took
31 minutes for all of it)::

    17,952  12,590  12,157  3,388  1,189  574  417  336  284  257  148

148 markers remained after the eleventh pass at 20:15, 65 met1 spacing, 57 met1 shorts and 26 on
met2, and 131 of them within x 2,100 to 2,300 um and y 500 to 800 um: the middle column's centre,
where the hub, the tree roots and the builder's 12 latency-balancing delay buffers stand stacked a
row apart beside it (``flow/top/cts.tcl``), and where the nets most named by the markers start:
the first tree nets below the gates of ``u_predict`` (42), of band words 0 to 4 (18 to 30 each)
and of the commit. No earlier top of the gated RTL was routed on the routed lane's views;
top-route-16, on the lane's views after its tree, had 542 markers at its eighth pass, against 336
here.

The lane change (run lane-eco-18), as far as it went
----------------------------------------------------

The patch on the gated frozen lane: 79 cells added, none removed, 43 load pins moved, the patched
layout equal to the changed netlist at every register, clock gate, macro pin and output port on
4,096 random vectors, the ten ceiling registers on three leaves of the broadcast gate's tree and
in scan chains 0 and 1. Its routing and repair rounds were in their third round at 20:25.

Where the run stood, and what was not done
------------------------------------------

The session ended the run at that point, since it could not reach the top's sign-off, the lane
change's sign-off and repeat, the checks, the views and the power of the top within it. Not run
on release 1.2 therefore: the top's repair rounds, final stage and GDS; ``signoff run`` on
``mpdtc``, ``mpdtc_lane_eco`` and ``mpdtc_eco``; every ``--release`` run; ``make checks``, ``make
checks-bad``, ``make eco-kept``, ``make views``, ``make views-check`` and its damaged run, ``make
power`` for the top, ``make power-bad``, ``make flat-timing-eco``, ``make power-top-eco`` and the
second run of the lane change's stage. The runs/signoff.csv of the clone holds the lane's recorded
figures only and is not committed; runs/signoff.csv stays release 1.1's. The lane's picture from
this run is runs/lane-route-18.png.
