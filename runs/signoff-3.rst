Sign-off 3: the closure runs
============================

``signoff run signoff/mpdtc_lane.toml --record`` on run lane-route-8 and
``signoff run signoff/mpdtc.toml --record`` on run top-route-6, the top with the routed lane of
lane-route-8 (its GDS and final views). Both runs are recorded in runs/signoff.csv.

Lane
----

::

    SIGNOFF FAIL mpdtc_lane (not signed off): 21 passed; failed: drc, slack, clocks; open: mutants,
    routing, antenna, lvs, electrical

The failures named drc and clocks are their pending rows from lane-route-5, which nothing fails
under any more; the rows are removed. The lane's drc passes, as the knot's markers are gone, and
no clock pin is over 150 ps at tt. Slack misses by 0.024 ns on one endpoint at ss (the reset
synchronizer's output to ``u_extrap.g_quantity[2].below1[15]``), on a database without the repair
rounds (runs/lane-routing-4.rst). Routing has the six met4 shorts at the strap ends, lvs the two
shorts that they make, antenna 91 nets, electrical 23 slew and 2 capacitance pins at ss, and the
mutants 13 of 20 control mutants. Static IR drop, fed at the 93 and 99 crossings of the top's met5
pairs, is 0.131% (2.36 mV) against 1.0%. Power is 33.5 mW from the lane bench's run ``dealt``.

Top
---

::

    SIGNOFF FAIL mpdtc (not signed off): 24 passed; failed: routing, electrical; open: antenna,
    drc, lvs, levels

Routing fails only on its pending row from top-route-5 (``nothing fails under the pending row
mpdtc:routing: remove the row``): the router's checker finds no marker, and no short or open. The
row is removed. Electrical fails on the two coefficient SRAMs' ``din0[8]`` pins, 1.577 ns of slew
against the 1.5 ns that the constraints hold them to, now a pending row. Antenna has 7 nets, drc
one npc.2 marker in the middle column, and lvs shows no short; it asks for the lane's own
signed-off GDS, so lvs and levels stay open while the lane's sign-off fails. Setup is +0.012 ns at
ss and hold +0.074 ns at ff with the routed lane's views. Static IR drop, fed at both ends of the
top's met5 straps, is 0.610% (11.0 mV) against 2.0%, with each lane counted at its own run's
power. Power is 24.9 mW from the top's workload. The drc took 30 minutes.

Project checks
--------------

``make checks`` on the same databases:

- scan-sim: all ten chains shift through their chain order.
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles, bound 5.
- floorplan-figures: the lane passes, its registers within 0.182 ns of the mean at ss; the top's
  registers are within 0.335 ns at ss against 0.3 (a miss, listed), 0.126 ns at ff, and the four
  lane clocks within 0.279 ns of the top's mean. The make target stopped there, so flat timing
  ran on its own (``make flat-timing``).
- flat timing: every mode and corner met. In func the worst setup path is
  ``u_reduce.pair_east[27]`` to ``u_output.winner_length[4]``, +0.013 ns at ss, and the worst
  hold +0.075 ns at ff.

=============================  =================  =================  =================  =================
figure                         lane-route-5       lane-route-8       top-route-5        top-route-6
=============================  =================  =================  =================  =================
checks passed                  21                 21                 25                 24
routing markers                25                 6                  95                 0
drc                            4 markers          pass               6 rules            1 npc.2
lvs shorts                     6                  2                  5                  0
antenna nets                   151                91                 34                 7
slew, capacitance pins (ss)    56, 11             23, 2              0, 0               2, 0
setup at ss                    +0.298             -0.024             +0.047             +0.012
hold at ff                     +0.117             +0.076             +0.083             +0.074
static IR drop                 0.10% (pins)       0.131%             0.08% (straps)     0.610%
=============================  =================  =================  =================  =================

The IR figures of the closure runs are fed where the supply arrives (the lane at the crossings of
the top's met5 pairs, the top at both ends of its met5 straps); those of the earlier runs were fed
along every strap.
