Sign-off 5: both levels rebuilt, diodes placed again and the route ECO (runs lane-route-10 and top-route-7)
==========================================================================================================

Both levels were built again from synthesis on an empty build folder. Run lane-route-10 is the lane
of commit 0373bc4 to detailed routing (8 threads), its repair rounds of commit f1335d8 and its final
stage of commit b358f3e, which was signed off. The final stage ran once more at commit 4f3ec87 (a
change in how the route ECO finds a net, which does not touch the lane's one net) and gave the same
report. Run top-route-7 is the top of commit 0373bc4 to detailed routing (5 threads), placed and
routed with the lane's abstract and timing views after its clock tree, with the repair rounds of
f1335d8 and the final stage of 4f3ec87. The lane's abstract from the clock tree is the same file,
byte for byte, as the one written from the routed lane, so the top is drawn and checked against one
abstract. Sign-off times the lanes with the routed lane's views.

Antennas
--------

The first repair round of the lane crashed at once::

    Repair round 1: 16 diodes removed from nets over the limit, to be placed again by their gates
    [INFO GRT-0012] Found 145 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

The rounds destroyed the diodes of the nets still over the limit (so that repair places one by each
failing gate, GRT-0243), but the nets' detailed wires still named the destroyed diodes' pins, and
antenna repair read them from those wires. The diodes are now disconnected first, and are destroyed
after repair, together with the wire of their net, which is then routed again as a changed net
(``disconnect_diodes_of_violating_nets`` and ``remove_disconnected_diodes`` in
flow/lib/reroute.tcl). A trial of the first round on the lane's detailed routes placed 244 diodes
without a crash. With it, both levels ended the rounds with no net over the limit::

    lane  Repair round 1: 92 antenna nets ...   16 diodes removed from 7 nets over the limit
          Repair round 2: 10 antenna nets ...   4 diodes removed from 1 nets over the limit
          Repair round 3: 2 antenna nets ...
          Repair round 4: 0 antenna nets, 3 slew and capacitance violations, 0 failing timing checks
    top   Repair round 1: 27 antenna nets ...   2 diodes removed from 1 nets over the limit
          Repair round 2: 3 antenna nets ...    3 diodes removed from 2 nets over the limit
          Repair round 3: 0 antenna nets, 2 slew and capacitance violations, 0 failing timing checks

Slew and capacitance
--------------------

Both levels kept a few pins over their limits through every round: the top's din0[8] of both
coefficient SRAMs (1.57 ns against 1.5), and in the lane an a21oi_4 that drives a nand2 135 um away
(1.668 ns and 154 fF against 138 fF). ``repair_design`` in the rounds reported them and changed
nothing. Run by hand on the lane's final database it found the violations and printed
``EST-0027 no estimated parasitics. Using wire load models``: after detailed routing no global route
stands in the session, so repair times its nets on wire-load models and does not see what only the
extracted parasitics show. The final stage now reads the extracted parasitics first and gives the
driver of each net still over a limit the next drive strength of its family, or a buf_4 beside it
where the family has none, then routes the changed nets again before fill
(flow/lib/route_eco.tcl)::

    lane  Route ECO: _07265_, sky130_fd_sc_hd__buf_4 beside driver _25216_ (sky130_fd_sc_hd__a21oi_4, the family's strongest)
    top   Route ECO: u_coef.table_a_write_data\[8\], driver ... sky130_fd_sc_hd__sdfxtp_2 -> sky130_fd_sc_hd__sdfxtp_4

Detailed routing ended with 0 markers after each of them. The first try of the top's ECO stopped
on the timer's net name, which drops the escapes of bus bits (fixed in 4f3ec87 by taking the net
from the database by its pin).

Lane
----

``signoff run signoff/mpdtc_lane.toml --record``::

    SIGNOFF OPEN mpdtc_lane (not signed off): 28 passed; open: mutants; not applicable: frozen,
    rebuilt, levels, faults, record

The first run of this database failed antenna only on its stale pending row, which is removed;
the run above is the recorded one. Antenna: 0 nets. Electrical: no pin over, worst slew
u_bank.u_macro/addr0[2] at 0.697 ns. Setup +0.084 ns at ss
(u_datapath.g_mult[0].u_mult.accumulator[32] to u_datapath.g_value[20].g_first.copy0[8]), hold
+0.076 ns at ff, port skew 0.171 ns at ss, IR drop 0.131% (2.36 mV), power 33.5 mW, cell area
207,024 um2, 15,146 logic cells. The mutants stay at 13 of 20 control: a bench probe added in
this pass (resets in each of the 49 cycles around the candidate flagged last, and divider operands
at zero, one LSB and full scale) caught none of the seven survivors.

Top
---

``signoff run signoff/mpdtc.toml`` on top-route-7 with the GDS and views of lane-route-10::

    SIGNOFF FAIL mpdtc (not signed off): 25 passed; failed: macros, antenna, electrical; open:
    drc, lvs, levels

Macros, antenna and electrical fail only on their pending rows (``nothing fails under the pending
row``): the top's abstract of the lane is the routed lane's, no net breaks an antenna rule, and no
pin is over its limit (worst slew u_coef.u_table_a.u_macro/addr0[4] at 0.988 ns). The three rows
are removed. Setup +0.021 ns at ss (u_reduce.pair_east[27] to u_output.winner_length[4]), hold
+0.077 ns at ff, port skew 0.084 ns, IR drop 0.610% (11.0 mV at the east coefficient SRAM), power
24.9 mW, 17,852 logic cells, cell area 170,210 um2. The top's mutants pass.

Still open:

- drc: the npc.2 marker at (2,072.38, 529.30) um of top-route-6 is there again, at the same point.
  It stands where the o21ai_0 ``_21911_`` and the and2_0 ``_21698_`` abut, both placed before
  routing, so the tie cells' padding in the repair rounds did not reach it.
- lvs and levels: the lane's own run is OPEN, on its mutants, and both checks take only a lane
  run that says PASS on the same GDS.

This run was not recorded: its figures lie within the record check's 2% of runs/signoff.csv
(``record 18 of 18 items passed``).

The project's own checks
------------------------

``make checks`` (CPUs 13 and 14) on lane-route-10 and top-route-7: scan-sim passes (2 lane
chains, 10 top chains, 2,796 shift cycles), reset-sim passes (8 passed, 0 failed), result-bound
passes (4 cycles against 5), and floorplan-figures fails on the top's registers at ss (every
register within 0.335 ns of the mean against 0.300 ns, as in top-route-6; the lane's within
0.170 ns). Make stops at that failure, so flat-timing was run on its own: every mode and corner met,
func +0.021 ns setup at ss and +0.077 ns hold at ff.

Before and after
----------------

=============================  =================  =================  =================  =================
figure                         lane-route-9       lane-route-10      top-route-6        top-route-7
=============================  =================  =================  =================  =================
checks passed                  23                 28                 24                 25
antenna nets                   4                  0                  7                  0
slew, capacitance pins (ss)    0, 0               0, 0               2, 0               0, 0
setup at ss                    +0.151             +0.084             +0.012             +0.021
hold at ff                     +0.076             +0.076             +0.074             +0.077
=============================  =================  =================  =================  =================
