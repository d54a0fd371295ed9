Sign-off 4: the lane with repair rounds after detailed routing (run lane-route-9)
===============================================================================

Run lane-route-9 is the lane flow of commit a57470e from the floorplan on: the strap ends over the
bank and their supply pin shapes both stop short of the bank's data pins (commit dd502fa), and the
repair rounds after detailed routing (flow/lib/reroute.tcl) run in full. Detailed routing ended
with no marker (46 minutes at 8 threads); the three repair rounds took 70 minutes.

::

    Repair round 1: 92 antenna nets, 20 slew and capacitance violations, 1 failing timing checks
    Repair round 1: 284 of 441 changed nets to route again
    Repair round 2: 14 antenna nets, 3 slew and capacitance violations, 0 failing timing checks
    Repair round 2: 25 of 52 changed nets to route again
    Repair round 3: 4 antenna nets, 5 slew and capacitance violations, 0 failing timing checks
    Repair round 3: 8 of 18 changed nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 4 net violations.

``signoff run signoff/mpdtc_lane.toml --record`` on lane-route-9, and
``signoff run signoff/mpdtc.toml --record`` on the routed top of run top-route-6 with the GDS
and final views of lane-route-9 (the top's GDS streamed again with the new lane GDS; the top's
database is unchanged). Both are recorded in runs/signoff.csv.

Lane
----

::

    SIGNOFF FAIL mpdtc_lane (not signed off): 23 passed; failed: routing, lvs, slack, electrical;
    open: mutants, antenna

Routing, lvs, slack and electrical fail only on their pending rows from lane-route-8
(``nothing fails under the pending row``): the router's checker finds no marker and lvs no short
(the six met4 shorts at the strap ends are gone), setup is +0.151 ns at ss and hold +0.076 ns at
ff, and no pin is over its slew or capacitance limit. Those four rows are removed. What is left:
antenna, 4 nets (broadcast[296] on met3 at broadcast[189] SCD, ratio 1,460 against 400), and the
mutants, 13 of 20 control mutants with the seven survivors argued in signoff/pending. Register
spread at ss is 0.332 ns, port skew 0.180 ns; IR drop 0.131% (2.36 mV); power 33.5 mW; 19,266
placed cells, 207,044 um2 of cell area.

Top
---

::

    SIGNOFF FAIL mpdtc (not signed off): 24 passed; failed: macros; open: antenna, drc, lvs,
    electrical, levels

New is macros: ``lef/mpdtc_lane: 2 differences from the LEF that the layout was made with: pin
VGND, pin VPWR``. The top of top-route-6 was routed with the lane's abstract after its clock
tree, whose met4 supply pins reach 5.44 um further south at the bank than the routed lane's; the
top has to be routed again with the routed lane's abstract (pending row mpdtc:macros). Antenna (7
nets), electrical (the SRAMs' din0[8], 1.577 ns), drc (one npc.2), lvs and levels are as in
runs/signoff-3.rst; setup +0.012 ns, hold +0.074 ns.

Not run
-------

``make checks`` was not run on these databases, and no top run was made with the routed lane's
abstract. The flow change committed after this run (four repair rounds; the diodes of a net still
over the antenna limit removed before repair, so that repair places one by each failing gate; tie
cell padding in the top's repair rounds) has not been run at either level.

=============================  =================  =================
figure                         lane-route-8       lane-route-9
=============================  =================  =================
checks passed                  21                 23
routing markers                6                  0
lvs shorts                     2                  0
antenna nets                   91                 4
slew, capacitance pins (ss)    23, 2              0, 0
setup at ss                    -0.024             +0.151
hold at ff                     +0.076             +0.076
register spread at ss          0.329              0.332
=============================  =================  =================
