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
