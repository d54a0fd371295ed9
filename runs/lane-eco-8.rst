Lane change: setup through the clamp, the last antenna nets and the clock leaf (runs lane-eco-8 to lane-eco-12)
===============================================================================================================

Run lane-eco-7 gave the lane change's first complete database, and its sign-off failed on setup
(-1.155 ns at ss, five paths from the ceiling register through the clamp to
``u_select.best_cost[8]`` to ``[12]``) and on two antenna nets (runs/lane-eco-3.rst). These runs
take both on, all on the frozen lane of run lane-route-11, which the v1.0 build reproduced bit for
bit (runs/signoff-7.rst).

Setup through the clamp
-----------------------

The sign-off's worst path of lane-eco-7, at ss (``timing/func/ss_100C_1v60/setup.rpt``)::

    ceiling[2]$_DFFE_PP_/Q (sedfxtp_1)   86.8 fF   1.635 ns
    eco_1/Y  (nor4_2)                               1.102 ns   ceiling below 3
    eco_18/Y (a21oi_1)                              0.722 ns   limit select
    eco_21/X (maj3_2), eco_24/X (a211o_1), eco_32/Y (a21oi_2), eco_35/Y (o211ai_4)
                                                    2.177 ns   comparison
    eco_46/Y (nand2_4), eco_47/X (mux2_2)           1.197 ns   clamp select
    ... frozen cross products to u_select.best_cost[11]/D        slack -1.155 ns

Causes: the ceiling was decoded behind its register (1.82 ns for the decode of ceilings below 3 and
the limit's select), the stage repaired slew, capacitance and hold on the new cells but never
setup, and the register's output carried its scan link (up to 267 um) beside the clamp.

Fixes:

- The ceiling register takes the decoded limit, the patch plan's fallback (273a312; design review,
  R36): 1,023 for a ceiling of 0, 2 for 1 and 2, the ceiling above. The clamp behind it compares and
  selects only. The ECO benches of both levels pass on the new patch (lane 13 of 13 runs, top 15 of
  15), and the lane's mutants are as before (12 of 20 control, every mutant in the new logic
  caught).
- The stage repairs setup on the new cells, with every frozen cell held (``repair_timing -setup``
  with the frozen cells and the nets that frozen cells drive marked dont_touch): before the first
  route on placement estimates (273a312, to 0.2 ns), and then (176f7bd) to 0.4 ns there and to
  0.1 ns on extracted parasitics in any round whose worst functional slack at ss is below 0.03 ns.

=================================  ==============  ==============  ==============
figure (stage's own, ss, func)     lane-eco-7      lane-eco-8      lane-eco-9
=================================  ==============  ==============  ==============
commit                             838269e         273a312         176f7bd
worst slack before setup repair    not repaired    -0.696 ns       -0.696 ns
  on estimates
after repair on estimates          \-              +0.183 ns       +0.183 ns
after the first route              \-              \-              -0.288 ns
after the round's repair           \-              \-              +0.072 ns
at the end of the stage            (sign-off       -0.058 ns       +0.077 ns
                                   -1.155 ns)
hold at ff, end of stage           \-              +0.084 ns       +0.056 ns
=================================  ==============  ==============  ==============

Before the first route, repair stopped at +0.183 ns whatever the margin (0.2 or 0.4 ns): 8 buffers
and 13 cells sized up, and nothing more that it may change. The first route then took 0.47 ns from
the worst path (lane-eco-9), which the first round's repair on extracted parasitics gave back by
sizing 7 new cells. Run lane-eco-8 was a trial in its own folder on CPUs 8 to 14 at 7 threads, so
its database differs from those at 8 threads; lane-eco-9 and lane-eco-10 ran in the v1.0 build at
8 threads.

Antennas
--------

The two nets that lane-eco-7 left:

- ``net1775`` at the SRAM's ``din0[1]``: each round's diode started at the macro's origin, since
  the rounds placed a diode at its gate's instance. Diodes now start on the gate's pin (273a312).
  In lane-eco-9 this net was clear after its second diode (round 3).
- ``route_eco_net_9`` at ``result_length[7]/SCD``: the buffer that the stage sets beside a frozen
  length register, before the first route, took every load of the register's output, so the scan
  input of the next length register, beside it, shared the buffer's wire to the clamp 550 um away.
  The frozen loads now go back to the driver's net (519c18d): 9 in lane-eco-9, and the net did not
  come back.

Left in lane-eco-9 after six rounds: ``route_eco_net_7`` at ``eco_56/A0`` (a mux2_1 input of
0.126 um2), on the met3 wire from the buffer beside a length register to the clamp. Each diode
raised the allowed ratio by about 174 (3,126, 3,300, 3,474), against a partial ratio of 7,272. A
gate that is still over the limit with a diode now gets a buffer (buf_8, 0.7425 um2 of input)
beside it instead, whose input takes the long wire (ea3889e).

=================================  ==============  ==============  ==============
antenna nets (stage's check)       lane-eco-7      lane-eco-8      lane-eco-9
=================================  ==============  ==============  ==============
after the change's first route     12              14              13
before rounds 2, 3, ...            8, 3, 2         8, 3, 2         3, 2, 1, 1, 1
left after the last round          2 (4 rounds)    1 (4 rounds)    1 (6 rounds)
=================================  ==============  ==============  ==============

Noticed and left alone: in the rounds after the setup repair of round 1, ``repair_design`` stops
with RSZ-0074 (no global route to the third pin of ``net1951``, behind a buffer that setup repair
inserted); the round's sizing for slew and capacitance, which does not use the global routes, still
runs. From round 2 on, the nets that get a diode have no wires left when the round destroys the
changed nets' wires, and are routed again from their guides all the same, since the next round's
check finds them routed.

Run lane-eco-10
---------------

Commit ea3889e, in the v1.0 build at 8 threads (runs/signoff-7.rst). The stage's rounds found 13
antenna nets after the first route, then 1, 1 and 0 (``net1775`` at the SRAM was clear after its
second diode); no gate needed a buffer. Setup +0.077 ns and hold +0.055 ns at the stage's end,
80 cells added by the patch, 99.71% of the frozen instances in place.

Its sign-off, by that build's ``make signoff`` with --record: ``SIGNOFF FAIL mpdtc_lane_eco``,
26 checks pass, among them routing, drc, lvs, electrical, equivalence, frozen and IR drop.

- slack and antenna fail only on their pending rows, which had nothing left under them (setup
  +0.078 ns at ss, hold +0.055 ns at ff, no antenna net). The rows are removed.
- clocks fails: ``slew/func/tt_025C_1v80: 208.79 ps (at most 150), ceiling_limit[2]/CLK; 14 of
  2605 pins over``, and the same in shift. Cause: the stage hung all ten ceiling flops on the leaf
  nearest to them, ``clknet_leaf_44_broadcast_clk``, which drove four registers; its fourteen clock
  pins are the fourteen over the limit. In lane-eco-7 the ten had gone to a leaf of thirteen
  sinks in all and passed. Fix (3761530): each leaf takes at most three new registers.
- mutants: open, as listed.

Runs lane-eco-11 and lane-eco-12
--------------------------------

Commit 3761530, both at 8 threads on lane-route-11: lane-eco-11 as a trial in its own folder on
CPUs 0 to 7, lane-eco-12 in the v1.0 build on CPUs 8 to 14. The ceiling flops went three, three,
three and one to leaves 44, 45, 43 and 40. Rounds: 15 antenna nets after the first route, then
2, 0, 1 and 0, with one net over its slew or capacitance limit in rounds 3 and 4. In round 4 the
scan input of the frozen register ``u_datapath.g_mult[2].u_mult.sum_2[29]``, still over the limit
with its diode of an earlier round, got the buffer beside it. Setup was -0.330 ns after the first
route, +0.067 ns on the round's estimate after its repair, and +0.035 ns on extraction from round 2
to the end, above the rounds' floor of 0.03 ns, so no later round repaired setup. Hold +0.088 ns,
99.71% of the frozen instances in place.
