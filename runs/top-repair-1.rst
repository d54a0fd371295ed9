Top repair 1: RSZ-0074 in the fourth repair round (runs top-repair-1a and top-repair-1b)
=========================================================================================

What stopped
------------

Runs top-route-12 and top-route-13 ended in their fourth repair round on the detailed routes, in
``repair_design``, before it had changed anything::

    Repair round 4: 0 antenna nets, 0 slew and capacitance violations, 1 failing timing checks
            0 |     +0.0% |       0 |       0 |             0 |     20390
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2492/X' and net
    'net2492' at grid (1700850, 493350): found route to 11 pins, expected 13

The rounds were then held to three and repair given 0.1 ns of setup margin (run record Top clock 1,
section Fix). The comment beside that limit took the net for one whose global route repair could
not rebuild after the third round's detailed route. That was not the cause.

Cause
-----

``repair_timing`` sets the session's parasitics source to detailed routing whenever
``design_is_routed`` holds at its start, that is, when every net still has its wire. No command
sets the source back to none (``est::set_parasitics_src none`` gives EST-0019). With the source
set, ``repair_design`` builds every net's buffer tree from the global router's view of its routes,
and for some nets that view does not reach every pin's routing tile. It stops with RSZ-0074 on the
first such net that it visits.

In a repair round the design is routed at the timing repair only when neither antenna repair nor
``repair_design`` has changed anything before it. Run top-repair-1a below repeats top-route-13 to
its failing line, and its round 3 was such a round: no antenna net, no slew or capacitance
violation, and the winner register 0.129 ns short again. Its setup repair switched the source,
and round 4's ``repair_design`` stopped. The log shows the switch. Every repair command of rounds 1
and 2 prints ``EST-0027 no estimated parasitics. Using wire load models``, and from the setup repair
of round 3 on none does. Top-route-13's log ends the same way, with no EST-0027 ahead of the
failing ``repair_design``.

Nothing was done to net2492 in the rounds. It is a placement buffer's net with 13 loads, and its
pins, cells, wire (272 wire codes) and 44 guides are the same in the routed database and at the
start of rounds 2, 3 and 4. It is not held and has no non-default rule. It is simply the first net
that ``repair_design`` visits whose routes, seen by the tool, miss some of its pin tiles.

The tool's part shows on the routed database alone, with no round run:

.. code-block:: tcl

    read_db 5_2_route.odb
    read_liberty $LIB_SLOW
    read_liberty $SRAM_LIB
    repair_timing -hold
    repair_design

``design_is_routed`` gives 1 and no source is set before ``repair_timing``, and the source is set
after it. ``repair_design`` then stops on net2507 ("found route to 1 pins, expected 3"). Without
the ``repair_timing`` line, ``repair_design`` runs through all 20,389 nets and inserts one buffer.
With the flow's constraints and views and the source set directly, it stops on net2492 with the
same line as top-route-13. The routes behind the message come from the net's wire while it has
one. With net2492's wire removed, ``repair_design`` passes it and stops on net3234. With the
source set to global routing, it takes the database's guides and also stops on net3234
(``EST-0026 Missing route to pin u_coef.shadow_bands[21]$_DFFE_PN0P_/RESET_B``). Two of
net2492's loads have pin shapes that cross the tile line at y = 483.0 um. But 10,251 of the
20,298 routed nets have such a pin, so this alone does not explain which nets fail. The tool's
source is not on the machine, and we did not trace it further.

``rsz::rebuffer_net`` on place2492/X in the switched state gives only
``RSZ-0075 makeBufferedNet failed``. Buffering inside ``repair_timing`` therefore skips such a net,
and only ``repair_design`` stops.

Fix
---

After the level's timing repair, ``repair_routes`` (``flow/lib/reroute.tcl``) sets the parasitics
source to placement whenever one is set. The flow's repair rounds estimate nothing themselves,
so a source can only be set by that switch. Under placement, ``repair_design`` builds Steiner
trees from the pins, the nets that repair changes are estimated from them on met3, and the nets
that it leaves keep their extracted parasitics. On the routed database with the round-1 extraction
read, the worst setup slack stays at -0.665 ns when the source is set, and ``repair_design`` then
runs through and makes round 1's single buffer. Until the switch the rounds run as before, on
wire-load models for the changed nets.

The top's rounds follow the routing settings again (four) and keep the 0.1 ns setup margin, which
is still needed (see the table). With that margin, release 1.1's rounds found nothing to repair in
round 3 and returned there, so a fourth round is never reached on that database.

The runs
--------

Both runs started from release 1.1's detailed route (``build/mpdtc/5_2_route.odb``, SHA-1
8911c802) with the lane views of that build. Each ran a copy of ``flow/top/route_repair.tcl`` with
no setup margin and six rounds, as in top-route-12 and top-route-13, at 4 threads. The copy saved
the database at the start of each round and printed the source's state around each repair
command. Run top-repair-1a used the flow without the fix and top-repair-1b used it with the fix.
The two runs gave byte-identical databases at the start of rounds 2, 3 and 4 (SHA-1 ff98726c,
1cd523d2, 8871cba0), so round 4 of both ran on the same database.

=====  ==================================  ============  ==========================================
round  found at the round's extraction     setup WNS     top-repair-1a / top-repair-1b
=====  ==================================  ============  ==========================================
1      21 antenna nets, 1 slew, 1 timing   -0.665 ns     16 cells sized up, 1 buffer, 77 diodes
2      1 antenna net, 1 timing             -0.047 ns     1 sized up, 1 pin swap, 11 diodes
3      1 timing                            -0.129 ns     1 pin swap, source switched by setup repair
4      1 timing                            -0.083 ns     RSZ-0074 on net2492 / 1 pin swap
5      1 timing                            -0.113 ns     \- / 1 pin swap
6      1 timing                            -0.062 ns     \- / 1 pin swap
=====  ==================================  ============  ==========================================

Every slack in the table is on ``u_output.winner_length[4]``. In top-repair-1b the setup repair of
rounds 4 to 6 again started with every net routed, so it set the source to detailed routing again,
and each round then set placement back::

    Repair round 4: 0 antenna nets, 0 slew and capacitance violations, 1 failing timing checks
            0 |     +0.0% |       0 |       0 |             0 |     20390
        final |     +0.0% |       0 |       0 |             0 |         0
    Repair round 4: parasitics source set to placement

Rounds 4, 5 and 6 each ran ``repair_design`` through all 20,390 nets. Without margin, setup repair
met the winner register on estimates in every round, and each extraction found it short again.
That is the reason for the 0.1 ns margin. Top-repair-1a stopped after 1,975 s. Top-repair-1b ended
its six rounds with no router violation (``DRT-0199 Number of violations = 0``) and no antenna net,
and wrote its database after 3,035 s.

Not checked
-----------

The top was not run through its rounds with the committed settings (0.1 ns margin, four rounds) or
at the build's 7 threads. The argument above that release 1.1's database does not change rests on
its log, where round 3 found nothing. Top-repair-1b's database was not taken on to the final
stage or sign-off. The lane was not run. Its rounds take the new branch only after a timing repair
that switched the source, and every setup and hold repair in release 1.1's lane log
(``build/mpdtc_lane/logs/5_route.log``, rounds 1 to 4) prints EST-0027, so its database should
not change. The lane change's own repair in ``flow/lane/eco.tcl`` also meets RSZ-0074 (on net1951
in release 1.1's build) and goes on without ``repair_design``. It prints no EST-0027 either and
is likely the same switch, but it does not use ``repair_routes``, and this fix does not reach it.
