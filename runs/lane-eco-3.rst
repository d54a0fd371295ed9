Lane change, repair before the first route, guides and start places (runs lane-eco-3 to lane-eco-6)
===================================================================================================

These runs take the change's stage (``make lane-eco-route``, ``flow/lane/eco.tcl``) on the frozen
lane of run lane-route-11, in the release clone's build folder (lane-eco-3, lane-eco-4 and
lane-eco-6, 8 threads on CPUs 0 to 7) and in a second clone whose frozen lane is the same folder
(lane-eco-5, 7 threads on CPUs 8 to 14). The netlist patch is the same in every run (74 cells added,
11 removed, 44 load pins moved, checked against the changed netlist on 4,096 random vectors), as in
runs lane-eco-1 and lane-eco-2.

What the tool said in lane-eco-2
--------------------------------

The first repair round took 35 nets over the slew or capacitance limit, with slews up to 7.2 ns
against 1.5 ns, although the repair before the first route had found none::

    ECO before repair: 0 slew, 0 capacitance violations
    ECO round 1: 26 antenna nets, 35 nets over the slew or capacitance limit
    u_datapath.g_mult[1].u_mult.carry_2[26]$_DFFE_PP_/SCD    1.50    7.20   -5.70 (VIOLATED)
    eco_50/A0                               1.50    7.17   -5.67 (VIOLATED)

Causes found, and fixes
-----------------------

1. The repair before the first route ran on extracted parasitics, and the new nets had no wires
   to extract, so it saw no load on them. It now runs on parasitics estimated from placement
   (c2c2cdf). In lane-eco-3 it found 18 slew and 3 capacitance violations before the route and
   none after (4 cells sized, 2 buffers, 6 hold buffers).
2. Each new scan flop joined the chain after its nearest flop, whatever the far end of that link:
   ``ceiling[5]`` took the link to ``u_datapath.g_mult[1].u_mult.carry_2[26]``, 230 um away, and
   its output net, with four clamp loads, was extracted at 0.487 pF. A new flop now joins the
   link that adds the least wire, and among links that add none (every link whose box holds the
   flop) the one whose end is nearest (c2c2cdf, 2067bef). The ends came to 5.4 to 203.1 um.
3. lane-eco-3, first start (2067bef): the change routed to 0 markers, and the first round found
   30 antenna nets and 31 nets over the slew or capacitance limit, up to 8.55 ns. The incremental
   global route had sent the clamp's nets far round: ``eco_net_60``, from ``eco_37`` to ``eco_40``
   with 140.7 um between its pins, had guides to the lane's west edge (x 20.7 um) and back, and
   1,379.6 um of wire. The incremental route counts the frozen nets' guides as usage, which the
   frozen lane's global route fitted into the capacity that its layer adjustments leave (met1 at
   half). The change's incremental routes now take the layers' whole capacity (122491a).
4. lane-eco-3, second start (122491a): ``eco_net_60`` came to 155.6 um, but other nets still went
   far round. The first round found 30 antenna nets and 24 nets over the limits, up to 7.69 ns:
   ``eco_net_25`` (``ceiling[1]``'s output, 259.2 um from pin to pin) had guides over 3,705 um and
   2,410.4 um of wire, ``eco_net_7`` 1,804.7 um for 258.6 um. Round the clamp the frozen guides
   fill the tiles even at the whole capacity. The round's repair stopped on an error where it would
   buffer behind the frozen length register (``RSZ-3006 Failed to insert buffer before loads for
   net result_length[4]``). That start was stopped in the first round's detailed route (5,090
   markers after its first pass).
5. A changed net whose guides reach more than two routing tiles beyond the box of its pins now
   takes that box, one tile wider each side, as its guide on met1 to met4 (4d64fdc, run
   lane-eco-4): 47 nets of 122 took it.

Run lane-eco-4 (4d64fdc)
------------------------

The change's detailed route went from 2,500 markers after its first pass to 1,114, 1,029, 940,
719, 640, 507, 412, 357, 252, 160, 120 and 95 after its thirteenth. From the tenth pass on each
pass took 15 to 19 minutes on one thread (cpu time equal to elapsed time): the markers stood in a
few tiles, and the pins' boxes gave the router large guides to search there. The fourteenth pass,
a pass over the guides' tiles, had run for 50 minutes without a progress line when the run was
stopped.

Run lane-eco-5 (branch eco-c, 0162bcd and the padding fix after it)
-------------------------------------------------------------------

The markers of lane-eco-4's detailed route gathered on met1 round the ten ceiling flops (x 411 to
448 um, y 663 to 726 um): of 120 after eleven passes, 45 in the 50 um tile at (400, 700) um and 102
between x 400 and 500 um and y 650 and 800 um, shorts of the frozen scan-enable leaves
(``scan_enable_leaf_74_net`` in 31) and data nets round the new cells' pins. lane-eco-5 keeps two
sites free on each side of every new cell while it is placed, and holds every changed net that a
frozen cell drives in the repair, so that repair does not stop on RSZ-3006 and the rounds give such
a net a buffer beside its driver.

Its detailed route went 2,765, 1,171, 976, 867, 755, 679, 594, 519 and 477 after nine passes, of 7
to 14 minutes each, when it was stopped: the padding did not take the markers away, because the
new cells stayed in the same crowded region.

Run lane-eco-6 (f2ecbef and 65cb270)
------------------------------------

The cause common to lane-eco-3 to lane-eco-5 is where the change stands. Its start places came
from the centre of every pin that a new cell connects to, and the clamp's nets reach the length
registers at x 150 um (and the scan inputs beside them) as well as the selection at x 665 to 703
um, so the clamp sat at x 300 to 530 um and the ceiling flops at x 411 to 448 um, y 663 to 726 um,
beside the lane's most crowded region. On a net that a frozen cell drives only the new cells now
pull a new cell's start place, so the change settles beside what it drives (f2ecbef)::

    ECO placement: clamp, 54 cells within x 683.6 to 730.5 um, y 603.8 to 685.4 um
    ECO placement: ceiling register, 10 cells within x 678.5 to 742.4 um, y 658.2 to 729.0 um

The ten length nets then run from the registers to the clamp. Repair holds them, since frozen
cells drive them, and it left them and the ceiling register's enable at up to 1.36 of the slew
limit on estimated wires; before the first route each such net now gets the rounds' buffer beside
its driver (65cb270)::

    Route ECO: result_length\[2\] (1.36 of its limit), sky130_fd_sc_hd__buf_2 beside driver result_length\[2\]$_SDFFCE_PP1P_ (sky130_fd_sc_hd__sedfxtp_1, held)
    Route ECO: _00025_ (1.32 of its limit), sky130_fd_sc_hd__buf_2 beside driver _25267_ (sky130_fd_sc_hd__and3_1, held)
    ECO before route: 9 changed nets over their limits after repair

The change's detailed route went 1,405, 404, 330, 130 and 69 after five passes, in 7 minutes.

The sixth pass, over the guides' tiles, ended the stage with an error from the router::

    [INFO DRT-0195] Start 5th guides tiles iteration.
    Error: eco.tcl, 575 vector<bool>::_M_fill_insert

The pins' boxes as guides stalled the router in lane-eco-4 and stopped it here, and with the
change beside the selection the reason for them (guides sent round the crowded tiles) is gone, so
the changed nets keep the global router's guides again (838269e).

Run lane-eco-7 (838269e)
------------------------

The stage came to its end for the first time, in 48.5 minutes (``ECO run time: 2913 s``)::

    ECO eco_route: 37 of 130 changed nets and 192 nets with extended wires lose their wires
    (markers after each pass: 1,309, 394, 372, 43, 23, 23, 2, 2, 2, 2, 1, 1, 1, 1, 0)
    ECO round 1: 12 antenna nets, 3 nets over the slew or capacitance limit
    ECO round 2: 8 antenna nets, 0 nets over the slew or capacitance limit
    ECO round 3: 3 antenna nets, 0 nets over the slew or capacitance limit
    ECO round 4: 2 antenna nets, 0 nets over the slew or capacitance limit
    ECO antenna nets after the rounds: 2
    ECO electrical: 0 slew, 0 capacitance violations
    ECO frozen instances in place: 56674 of 56852 (99.69%)

Every round's detailed route ended at 0 markers (round 1 after twelve passes, the others after
three to six). The one electrical miss of round 1 was the ceiling register's enable (1.79 ns at
each DE pin), whose buffer beside the frozen driver became a buf_4. The four rounds allowed left
two nets over the antenna limit (``eco_antenna.rpt``): ``net1775`` into the SRAM's ``din0[1]`` on
met4, at a partial ratio of 854 against the macro pin's rule, and ``net112`` into
``phase[0]``'s RESET_B on met1 (2.44). Both are frozen nets that the rounds routed again. The
rounds set each diode at the place of the gate's instance, which for the SRAM is the macro's
origin, far from ``din0[1]``, so the diode does not help that pin; why ``net112`` stays over after
a diode in each round was not looked into.

The final stage (run of the frozen lane's final script without its route ECO) gave::

    setup slow  wns   -1.155 ns  tns     -3.350 ns
    hold  fast  wns    0.076 ns  tns      0.000 ns
    slow         2605    3.394   3.243   3.588    0.345

Five setup paths miss, all from ``ceiling[2]`` through the clamp into the cross products to
``u_select.best_cost[8]`` to ``[12]`` (-0.011 to -1.155 ns). On the worst, the ceiling flop's
clock-to-output is 1.64 ns, the clamp 5.20 ns (from ``ceiling[2]/Q`` at 5.403 ns to the
multiplexer ``eco_47/X`` at 10.600 ns, eight gates, the decode's nor4_2 alone 1.09 ns), and the
frozen cross products the rest. The stage repairs slew, capacitance and hold on the change, but
not setup: the patch plan's setup repair of the new cells was not written into the stage, and its
fallback (the ceiling register taking the decoded limit, which takes the decode off this path)
is an RTL patch change that was not made.

``make eco-kept``: 99.69% of the frozen instances in place (56,674 of 56,852, fill counted),
99.96% without fill (25,527 of 25,538); the eleven missing are the ten buffers and the diode that
the patch removes.

Sign-off (``make lane-eco-signoff`` and ``make top-eco-signoff`` with ``SIGNOFF_FLAGS=--record``,
after ``make lane-eco`` and ``make top-eco`` at 838269e in the release clone; the top's run started
about when the clone was brought to 7eb0569, which changed only the lane's configuration)::

    SIGNOFF FAIL mpdtc_lane_eco (not signed off): 26 passed; failed: frozen, antenna, slack; open: mutants
    FAIL  antenna      0 of 1 items passed
            fail nets: 2 nets break an antenna rule: net1775 on met4 at u_bank.u_macro/din0[1] (ratio 4623.07, at most 3583.92), route_eco_net_9 on met3 at result_length[7]$_SDFFCE_PP1P_/SCD (ratio 5123.17, at most 3299.84)
    FAIL  slack        47 of 48 items passed
            fail setup/func/ss_100C_1v60: -1.1552 ns (at least 0), ceiling[2]$_DFFE_PP_/Q to u_select.best_cost[11]$_DFFE_PP_/D; 5 of 7351 endpoints miss, by 3.349 ns in all
    FAIL  frozen       4 of 5 items passed
            fail listed: 1 frozen.except names that match no change: ANTENNA_890

    SIGNOFF FAIL mpdtc_eco (not signed off): 29 passed; failed: frozen, levels
    ERROR frozen       0 of 1 items passed
            error run: frozen.start is the final layout itself
    FAIL  levels       0 of 1 items passed
            fail mpdtc_lane: build/signoff/mpdtc_lane_eco/report.json says FAIL

The sign-off's antenna check names ``route_eco_net_9`` where the stage's own check named
``net112``; the two use different rules for the same wires, and the stage's check was not
compared with the command's further. Routing, drc, lvs, electrical, equivalence, IR drop (0.131%)
and hold (+0.077 ns) pass on the changed lane, and 95 cells were added against the goal of at most
160. ``ANTENNA_890`` left the lane's except list and the top's frozen table was removed (commits
after this run); ``signoff run --only frozen`` on the same lane database then passed (5 of 5), and
the top's frozen check is not applicable. The changed lane's views were written by
``make views-lane-eco``.
