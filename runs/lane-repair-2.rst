Lane repair 2: the gated lane's repair rounds, and the top's clock tree on the gated lane (runs lane-route-17, lane-repair-2, top-route-16)
=======================================================================================================================================

This pass took up the gated lane where run lane-route-16 stopped (runs/signoff-10.rst): its
registers spread 0.315 ns before their mean after the tree, and its first repair round's detailed
route did not settle.

The lane's gated branches levelled
----------------------------------

The top's step that delays early gated branches now lives in ``flow/lib/clock_tree.tcl``, with the
hand-placed buffers and arrival helpers that both levels had as copies, and the lane's tree stage
calls it after the SRAM gate is hung on its leaf. On the gated RTL the step put one ``clkbuf_2``
ahead of one gate (20 gated branches, -0.118 to +0.269 ns from the mean before it):

=====================================  ==================  ==================
lane after its tree stage, ss          lane-route-16       lane-route-17
=====================================  ==================  ==================
register mean                          3.171 ns            3.202 ns
earliest, latest about the mean        -0.315, +0.257 ns   -0.237, +0.226 ns
setup, hold after the tree             +1.240, +0.085 ns   +1.240, +0.085 ns
global route setup, hold               +0.334, +0.085 ns   +0.433, +0.081 ns
=====================================  ==================  ==================

Run lane-route-17 is one ``make signoff`` of 3042075 from a clean checkout. Its lane had no
overflow, and its first detailed route ended at 1 marker after 20 passes (1,338,699 um of wire),
with 93 antenna nets against lane-route-16's 112.

The first repair round
----------------------

Read on lane-route-17's detailed route, the round's electrical repair was the cause of most of its
changes. The round reads the extracted parasitics and reports 122 slew and capacitance misses on
15 nets, most of them register outputs carrying many antenna diodes (``quantities[14]``, a
``sdfxtp_1`` with 24 diodes, 3.47 ns of slew against 1.5 ns). It then called ``repair_design``,
which in that session times the nets on wire-load models (``EST-0027: no estimated parasitics``).
It found 79 slew misses there, resized 78 cells and buffered 3 nets, none of them chosen by the
extracted figures, and with the antenna diodes 557 nets changed, 354 of them routed again. The
round's detailed route began at 8,381 markers; the run was stopped there, since lane-route-16 had
shown the same round not to settle.

The rounds now take the slew and capacitance misses from the round's own report on extracted
parasitics and give each of those nets a driver strong enough for its worst ratio to the limit
with a quarter to spare, or a buffer beside the driver where the family has nothing stronger
(``resize_for_electrical`` of the final stage's route ECO). The lane sets this by
``route_repair_electrical`` in its routing settings; the top keeps ``repair_design``, whose rounds
settled in every top run.

Run lane-repair-2 ran the lane's repair stage with that change (commit 8f7eb27) on a copy of
lane-route-17's detailed route, on 7 threads:

========  ============  =====================  ==============  ================================
round     antenna nets  slew and capacitance   nets routed     markers after each pass
                        (nets)                 again
========  ============  =====================  ==============  ================================
1         93            122 (15)               74 of 275       5,240, 1,573, 1,369, 599, 446,
                                                               292, 158, 86, 50, 50, 44, 39, 39,
                                                               1, 1, 1, 0
2         8             35 (5)                 28 of 64        2,022, 425, 204, 31, 2, 2, 0
3         2             0                      0 of 4          501, 50, 50, 16, 16, 0
4         0             0                      \-              \-
========  ============  =====================  ==============  ================================

(Nets routed again counts the changed nets whose wires the round destroyed; antenna repair on a
routed net takes its wires itself.) Round 4 found nothing to repair and the stage ended, with
1,336,471 um of wire and no failing setup or hold check on extracted parasitics, 62 minutes after
it started.

The first round's resizing took 14 registers one or two drive strengths up (``sdfxtp_1`` to
``sdfxtp_4`` on ``quantities[14]``) and put one ``buf_16`` beside an input buffer. The first
round's detailed route settled in 35 minutes, where lane-route-16's had not settled in 2 h 25 min.

The final stage on that database
--------------------------------

The final stage and a sign-off run on lane-repair-2's routed database (commit ff8e979, in a
scratch checkout) gave +0.068 ns setup at ss and +0.088 ns hold at ff, the registers at -0.186 to
+0.244 ns about their mean of 3.393 ns at ss, and 24.704 mW in run ``dealt`` (sign-off's own
figure; target 28.5 mW). Sign-off's electrical check failed on one pin: the flop of
``u_datapath.g_mult[0].u_mult.sum_2[32]`` drove 107.1 fF against its limit of 107.1 fF, in func
and shift at ss. The flow's own extraction gives the same figure, but the report of violators that
the repair rounds and the final stage's route ECO read leaves out a pin whose slack rounds to zero.
The final stage now gives the route ECO every net at or above 98% of a slew or capacitance limit
(commit 11ed21f). On the same database it took 8 registers one drive strength up, its detailed
route of 45 nets ended at 0 markers, and sign-off's electrical, slack, antenna and clocks checks
passed (+0.063 ns setup, +0.088 ns hold). Drc and lvs were not run on that database.

The top's clock tree on the gated lane
--------------------------------------

Run top-route-16 built the top of 4167037 (the gated RTL) against the lane's views after its tree
(``make lane-early-views``) in the working build folder. Two faults showed in its tree stage:

- When the tree builder balances latency it puts a chain of delay buffers behind a root (12 here),
  at the root's old place over lane 1, where no row is. The flow moved only the roots to the hub,
  and legalization failed on ``delaybuf_10_clk`` (DPL-0036). Every clock buffer that stands over a
  lane now follows the roots to the hub.
- With those buffers the top's ungated registers came 0.269 to 0.091 ns before the register mean,
  and one gate's 16 registers (``u_coef.g_band_word[5]``) 0.348 ns after it at ss. The levelling
  step now also takes each leaf of the ungated tree (a small buffer ahead of its driver) and moves a
  gated branch that is more than 0.25 ns late up one level of the tree, once. It put 119
  ``clkbuf_2`` ahead of branches and moved nine gates up in six rounds.

======================================  ==================  ==================
top after its tree stage, ss            gated branches      every branch
                                        only                (top-route-16)
======================================  ==================  ==================
register mean                           5.741 ns            5.503 ns
earliest, latest about the mean         -0.269, +0.348 ns   -0.161, +0.182 ns
setup, hold after repair                +0.109, +0.095 ns   +0.109, +0.081 ns
======================================  ==================  ==================

At global route the top had no overflow, setup +0.488 ns and hold +0.086 ns, its registers at
-0.206 to +0.122 ns about their mean of 5.360 ns at ss, and its detailed route fell to 542 markers
by the eighth pass (18,092, 13,287, 11,950, 3,791, 1,450, 882, 689, 542). It was stopped there
to free its CPUs for the release build; its views were the lane's after its tree, not the routed
lane's.
