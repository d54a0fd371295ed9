Top routing 4: lane pins off the met5 pairs, repair rounds on the detailed routes
=================================================================================

Run top-route-6 (commits 90aef45 to 332a363, 5 threads on CPUs 8 to 12) is the top drawn on the
clock-tree views of the lane with its pins off the top's met5 pairs (runs/lane-routing-4.rst). The
top's own scripts changed in four points: antenna repair at global route uses diodes alone, setup
repair runs again after it, detailed routing is followed by repair rounds on the detailed routes,
and the met5 grid's settings moved to ``flow/top/grid.tcl``, where the lane's floorplan reads them.

Global route
------------

No overflow on any layer, and no net over the antenna limit after repair (1,108 diodes in six
passes, no jumper)::

    met1            248078         54355           21.91%             0 /  0 /  0
    met5            155492         30899           19.87%             0 /  0 /  0
    setup slow  wns    0.476 ns  tns      0.000 ns
    hold  fast  wns    0.078 ns  tns      0.000 ns

Detailed route
--------------

The markers after each pass were 19,807, 12,704, 11,933, 2,889, 538, 205, 84, 19, 19, 1 and 1,
against 95 after twelve passes in top-route-5. None lies at the met5 pairs over lanes 1 and 2: no
lane pin stands under a pair now, so no crossing net changes tracks over a lane. The one marker
left was a met1 short of a cell pin to VPWR in the middle column
(``srcs: net:_11536_ net:VPWR``, at 2,418.2, 508.4 um). This route still ran under the earlier
cap of 64 passes. Its log was overwritten by a rerun that the new cap of 20 passes started and
that was stopped, so the counts above come from the log as it was read during the run.

Repair rounds
-------------

Each round checks antennas, extracts the routes in a session of its own and repairs diodes, slew,
capacitance, setup and hold, then routes only the changed nets again::

    Repair round 1: 27 antenna nets, 2 slew and capacitance violations, 16 timing endpoints
    Repair round 2: 11 antenna nets, 5 slew and capacitance violations, 0 timing endpoints
    Repair round 3: 6 antenna nets, 6 slew and capacitance violations, 0 timing endpoints

The detailed router cleared every marker after each round (0 after rounds 1, 2 and 3). In every
round the legalization with the placed cells locked could not fit an upsized cell between its
neighbours (DPL-0036) and ran again with the cells free, which moved enough neighbours that round
3 routed 794 nets again. The first try of the rounds ran extraction on the live database, which
rewrote the routed wires, and the detailed router stopped on them (DRT-1010); extraction now runs
on a saved copy.

Seven nets stay over the antenna limit after the last round (``route_antenna_final.rpt``), with
side-area ratios from 447 to 1,318 against 400. Repair does not add a diode to a net that has
one (``GRT-0243 Unable to repair antennas on net with diodes``), and these nets each have one.

Result
------

=============================  ====================  ====================
figure                         top-route-5           top-route-6
=============================  ====================  ====================
router markers                 95                    0
drc (sign-off)                 m5.2, via3 and more   1 npc.2
lvs shorts (sign-off)          5                     0
antenna nets                   34                    7
slew and capacitance pins      0                     2 (SRAM din0[8], 1.58 ns against 1.50)
setup at ss (sign-off)         +0.047 ns             +0.012 ns
hold at ff (sign-off)          +0.083 ns             +0.074 ns
=============================  ====================  ====================

The top's sign-off ran with the routed lane of lane-route-8 (runs/signoff-3.rst). The one npc.2
marker sits in the middle column at (2,072.4, 529.3) um, where a repair round legalized with free
cells and a tie cell lost its padding.
