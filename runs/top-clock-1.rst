Top clock 1: the lanes' clock edge and balance (runs lane-route-14, top-route-12 to top-route-14, lane-eco-16)
===============================================================================================================

What was wrong
--------------

In release 1.0 one ``clkbuf_16`` at each edge of the middle column drove the clock pins of the two
lanes on its side. The lane's timing views were written with an ideal edge at ``clk``, and the
top's tree was balanced against the views' insertion at ff only. Flat timing of the v1.0 databases
(runs/lane-budgets-1.rst) showed the cost::

    u_lane2/clkbuf_0_clk/A   0.516 ns transition at ss
    top registers            4.943 ns mean at ss
    u_lane0 registers        5.350 ns mean at ss      +0.40 ns after the top's (0.24 tt, 0.14 ff)

Cause
-----

The lane's clock pin drives about 400 um of its own wire to the root buffer, so its insertion
depends on the edge at the pin. In the routed lane alone at ss the registers sit 2.753 ns after an
ideal edge, 2.844 ns after a 0.2 ns edge and 2.969 ns after a 0.5 ns one (1.014, 1.058 and 1.078 ns
at ff). With two lanes and about 800 um of met5 on each branch buffer, the pins saw 0.52 ns, and
the views' ideal edge took 0.2 ns out of the lanes' insertion at ss. Balancing at ff alone left the
rest of the corner difference at ss.

Fix
---

- The lane's clock pin has a transition budget: 0.55 ns at ss, 0.35 ns at tt, 0.25 ns at ff. It is
  the edge that the lane's sign-off driver, the ``buf_4`` of every lane input, gives the lane's
  clock net (0.54, 0.31 and 0.21 ns rising, measured on this run's lane with its SPEF), rounded
  up, so the lane is signed off at its budget with its constraints unchanged. The views are written
  with the budget's edge, one corner a session (``constraints/mpdtc_lane.clock_edge.sdc``,
  ``flow/lane/views.sdc``). The slow view's insertion rose from 2.764 to 3.001 ns.
- Each lane pin gets a ``clkbuf_16`` of its own at the column's edge, level with the pin. A
  buffer beside the outer lanes' pins is not possible, since those pins face the plain channels, so
  their buffers drive across the inner lanes on met5. Small clock buffers (``clkbuf_2``) ahead of a
  lane's branch buffer level the pins: the outer pins came 0.198 to 0.235 ns after the inner ones
  at ss, a delay buffer (0.45 ns at ss) overshot, and two ``clkbuf_2`` brought each inner pin to
  within 0.036 ns.
- The delay chain ahead of the register tree grows while one more buffer brings the top's
  registers nearer the lanes' at the worse of ss and ff, and is taken back when it does not.
- The top's flow reports the transition at the four lane pins at ss, tt and ff after its clock
  tree and after routing (``build/mpdtc/reports/lane_edge_{cts,final}_<corner>.txt``), and
  ``make lane-edge`` in ``make checks`` fails a pin over its budget. Its damaged input, the routed
  top with lane 0's buffer made a ``clkbuf_1``, fails on lane 0 alone (5.107 ns at ss).
- The lanes' register means against the top's are measured flat only, by flat timing, which fails
  a lane beyond 0.3 ns at any corner. ``make floorplan-figures`` runs that same measure in place of
  its old figure (pin arrival plus the view's insertion). Its damaged input, the lane netlist with
  the root clock buffer swapped for a ``clkdlybuf4s50_1``, fails every lane at ss and ff (+0.92 to
  +1.03 ns at ss).

Two settings of the top's routing changed on the way, each after a run that stopped:

- Run top-route-12 ended in repair round 4 with ``RSZ-0074`` on net3786; rounds 1 to 3 had left
  both coefficient SRAMs' ``din0[9]`` at 1.65 ns of slew against 1.5 ns after extraction, which
  repair on global-route parasitics never saw. The global-route stage now repairs to 1.2 ns.
- Run top-route-13 met every slew by round 2 but found ``u_output.winner_length[4]`` 0.047 to
  0.129 ns short at each round's extraction after repair on wire-load models had met it with no
  margin, and ended in round 4 with ``RSZ-0074`` on net2492. The rounds now keep 0.1 ns of setup
  margin and stop at three. Run top-route-14 is top-route-13's detailed route with that repair:
  round 1 found 21 antenna nets, one slew and one timing miss, round 2 one antenna net, round 3
  nothing.

Before the build, a trial of the top to its global route on views of the lane's clock-tree database
showed the outer pins 0.2 ns late and their edge at 0.42 ns at ss on global-route parasitics; it
set the pin-levelling step above and was not kept.

The runs
--------

The frozen lane was rebuilt from an empty folder with the lane flow of d54aea9 (run lane-route-14,
1 h 06 min to its GDS, streamed with the stream-out of 8639b6d, views written at 646961a): its sign-off is that of release 1.0 (``SIGNOFF OPEN``, 29 pass, +0.084 ns setup at ss,
+0.076 ns hold at ff, 33.50 mW; mutants open). The top was built at 646961a to its detailed route
and routed again at 2c8302c and 1d3a0c6 (run top-route-14). The lane change was built by ``make
lane-eco`` at 2c8302c (run lane-eco-16, runs/lane-eco-14.rst).

==============================================  ====================  =====================
figure                                          release 1.0           top-route-14
==============================================  ====================  =====================
lane pin edge at ss, inner and outer lanes      0.516 ns (flat)       0.214 and 0.338 to
                                                                      0.436 ns (budget 0.55)
lane pin edge at tt / ff, worst                 not measured          0.268 / 0.190 ns
lane pins' arrival at ss (final_clock.txt)      2.369 to 2.378 ns     2.247 to 2.370 ns
top registers at ss, flat                       4.943 ns              5.327 ns
lanes' registers against the top's, ss          +0.40 ns              -0.069 to -0.183 ns
same at tt                                      +0.24 ns              -0.008 to -0.071 ns
same at ff                                      +0.14 ns              -0.014 to -0.051 ns
sign-off setup at ss / hold at ff               +0.055 / +0.078 ns    +0.152 / +0.086 ns
top registers' spread at ss, flat               0.273 ns              0.287 ns
static IR drop / power                          1.622% / 158.8 mW     1.623% / 158.8 mW
flat func setup at ss / tt / ff                 +0.055 / +3.716 /     +0.083 / +3.979 /
                                                +4.377 ns             +4.376 ns
flat func hold at ss / tt / ff                  +0.476 / +0.182 /     +0.370 / +0.177 /
                                                +0.080 ns             +0.086 ns
flat shift, worst setup / hold                  +22.774 / +0.080 ns   +22.699 / +0.086 ns
==============================================  ====================  =====================

The worst flat setup path at ss now lies inside lane 0 (its own worst path, +0.083 ns, the lane
sign-off's +0.084 ns); release 1.0's was in the top. Worst slack through the lane pins by group, in
mode ``func``, over the four lanes:

=====================  ============================  ============================
group                  release 1.0, setup ss / hold  top-route-14, setup ss / hold
                       ff (ns)                       ff (ns)
=====================  ============================  ============================
broadcast              +3.553 / +0.281               +3.078 / +0.440
candidate              +7.748 / +0.206               +7.186 / +0.368
reset (recovery,       +4.302 / +0.737               +3.659 / +0.921
removal)
result                 +7.069 / +0.392               +7.411 / +0.217
scan                   +5.124 / +0.161               +5.039 / +0.180
=====================  ============================  ============================

The lanes now clock slightly before the top's registers, so paths into the lanes lost setup and
paths out of them gained it. Every group keeps more than 3 ns of setup margin.

Sign-off
--------

All four configurations ran on these databases (``signoff run``, each in its own output folder):

====================  ==========================================  ================================
configuration         verdict                                     figures
====================  ==========================================  ================================
``mpdtc_lane``        ``SIGNOFF OPEN``, 29 pass; mutants          +0.084 / +0.076 ns, 33.50 mW
``mpdtc``             ``SIGNOFF OPEN``, 30 pass; levels           +0.152 / +0.086 ns, 1.623%,
                                                                  158.84 mW, clock latency 5.328
                                                                  ns at ss
``mpdtc_lane_eco``    ``SIGNOFF OPEN``, 30 pass; mutants          +0.074 / +0.078 ns, 99 cells
                                                                  added, 33.61 mW
``mpdtc_eco``         ``SIGNOFF OPEN``, 30 pass; levels           +0.152 / +0.086 ns, 1.626%,
                                                                  159.29 mW
====================  ==========================================  ================================

``make checks`` passed: scan-sim through all ten chains, reset-sim 8 of 8, result-bound,
floorplan-figures with the flat lane clock measure, flat timing in every mode and corner, and
lane-edge at every corner. The damaged-input runs of floorplan-figures, flat timing, lane-edge and
views-check each failed as they must.

Not done here
-------------

The release runs (``--release``) and a ``make signoff`` from a clean checkout were not run on these
databases, and runs/signoff.csv still holds release 1.0's figures; the sign-off runs above were
made without ``--record``. The top's clock insertion is 0.385 ns longer at ss than in release 1.0,
which the chip's clock tree must take into account (Phalaborwa-MPDTC integration notes, section
Clock).
