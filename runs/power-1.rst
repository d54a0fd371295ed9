Power 1: clock gates steered on placement estimates (runs lane-power-1 and 2, top-power-1 to 3)
===============================================================================================

The gates of the specification's power plan (section Power plan) were judged before any routing,
with ``make power-estimate``. It writes a stage's netlist and placement parasitics
(``scripts/estimate_spef.tcl``), runs the bench on that netlist in Verilator for its activity
(lane run ``dealt``, top run ``workload``) and gives the power by group at tt, with a list of the
register groups and clock cells that draw the most. On release 1.1's clock-tree databases it gives
32.58 mW for the lane against 33.49 mW routed, and 93.48 mW for the engine against 94.26 mW, so
it reads about 1 to 3% low. Every figure below is such an estimate.

Power
-----

=====================================  ==========  ==========  ===========  =======  ========
run, workload (tt, clock-tree stage)   clock net   registers   combin.      SRAMs    total
=====================================  ==========  ==========  ===========  =======  ========
release 1.1 lane, ``dealt``            7.099       10.364      7.572        7.534    32.580
lane-power-2, ``dealt``                4.322       5.905       7.237        6.222    23.696
release 1.1 engine, ``workload``       17.477      20.159      10.580       45.206   93.479
top-power-1 engine, ``workload``       12.586      10.773      10.126       36.366   69.909
=====================================  ==========  ==========  ===========  =======  ========

Leakage is in the totals only. Against the targets of 28.5 mW and 80.0 mW this leaves about
4.8 mW and 10 mW. What still draws most in the lane is the multipliers' pipelines (4.27 mW, 668
flops behind the datapath gate alone) and the tree's ``clkbuf_16`` (4.26 mW, 400 cells); at the
top the lanes' trees (8.68 mW), their multipliers (6.41 mW) and the top's own ``clkbuf_16``
(3.58 mW). The plan keeps both for a later release. A trial on release 1.1's placed lane with
``clkbuf_8`` leaves and a pass that takes each tree buffer down to the smallest size that keeps
the slew and the arrival window brought its clock network from 7.10 to 4.67 mW, and the top's from
5.04 to 4.01 mW, with the worst flop clock slew at 0.129 ns against sign-off's 0.15 ns at tt.

The lane
--------

The gated lane synthesizes to 348,433 um2 with its SRAM against 354,383 um2, with 1,438 flops
with an enable input against 2,096. Its outline followed the area, so run lane-power-1 came out
759.92 um wide against 772.34. The flow now holds the outline of release 1.1. Lane-power-1 was
taken through its first detailed route at two threads to see the gated branches routed: no
overflow, 1.64 against 1.52 mm of global-route wire, setup +0.251 ns at global route (release 1.1:
+0.244), and 2 violations after the first detailed route. It was stopped there.

The lane's 21 gates came out of the tree builder within 0.3 ns of the register mean at ss
(lane-power-1: 3.194 ns mean, 2.945 to 3.378), and every gate's enable met its check at the
gate's clock pin with at least +1.899 ns at ss on global-route parasitics
(``u_select.u_candidate_gate``; ``u_select.u_best_gate`` +2.035 ns).

The top's gated branches
------------------------

With 46 gates, top-power-1's registers spread over 0.720 ns at ss (mean 5.338, 4.963 to
5.684 ns), against 0.294 ns in release 1.1. The tree builder reaches the gates through its own
tree of gates at different depths, 7 to 11 buffers from the root::

    u_coef.u_commit_gate.u_cell                   98 registers   mean 5.268 ns
    u_predict.u_clock_gate.u_cell                734 registers   mean 5.414 ns
    u_stream.g_measurement\[7\].u_clock_gate.u_cell  18 registers   mean 5.966 ns

``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and the macro clustering options left
the tree as it was. The flow now measures each gated branch against the register mean after the
tree and puts a ``clkbuf_2`` ahead of every gate whose branch comes more than 0.10 ns early, in up
to six rounds. Moving late gates one level up the tree as well (top-power-2) overshot by as much
again and left 0.603 ns. Delays alone (top-power-3) took five rounds and 15 buffers:

========================  ============  ====================  ========  =============
run                       spread at ss  from the mean at ss   at ff     setup / hold
========================  ============  ====================  ========  =============
release 1.1, top-cts      0.294         -0.159 to +0.135      0.124     +0.028 / +0.089
top-power-1               0.720         -0.375 to +0.346      0.286     +0.103 / +0.081
top-power-2               0.603         -0.245 to +0.358      0.239     +0.103 / +0.082
top-power-3               0.414         -0.151 to +0.263      0.168     +0.088 / +0.089
========================  ============  ====================  ========  =============

The SRAM clock pins, one gate behind their leaves, came 0.276 ns after the register mean at ss in
top-power-3, within the 0.5 ns of the floorplan and clock figures.

Not checked
-----------

The estimates and the clock figures are on placement parasitics. Top-power-3 was not routed,
and its spread after routing is for the release build to show. The power estimate of the engine
was made on top-power-1, before the 15 levelling buffers.
