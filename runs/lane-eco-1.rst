Lane change, first physical run (run lane-eco-1)
================================================

Run lane-eco-1 is ``make lane-eco`` of commit ccb048a on the frozen lane of run lane-route-10,
pinned at 8 threads on CPUs 0 to 7. The patched RTL synthesizes to 15,792 cells against the frozen
15,744. The netlist patch finds the ten length registers as the only substitution points and
proves the patched layout against the changed netlist on random vectors::

    ECO substitution points: 10 (result_length[0], ..., result_length[9])
    ECO cells added: 74 (... 10 buf_16, ... 10 sedfxtp_1, ...)
    ECO cells removed: 11 (8 buf_2, 2 buf_4, 1 diode_2)
    ECO nets added: 74, removed: 10, load pins moved: 44
    ECO check: the patched layout matches the changed netlist at every register, clock gate, macro pin and output port on 4096 random vectors
    ECO before repair: 0 slew, 0 capacitance violations

The ten ceiling registers hang on the broadcast clock's leaves nearest to them and join the two
scan chains, five in each. The removed cells are the ten buffers on the length register's outputs
and the one diode on their output nets (place1602 to place1611 and ANTENNA_890), which the frozen
table's except list names.

Routing and antennas
--------------------

The change's own routing (36 changed nets and 192 nets whose wires begin at an extension point)
ended with 0 markers. The first antenna round found 24 nets over the limit and placed 34 diodes,
and its routing ended with 0 markers; the second found 7 nets and placed 7 diodes::

    ECO round 1: 24 antenna nets
    ECO round 1: 34 diodes
    ECO eco_round_1: 29 of 29 changed nets and 202 nets with extended wires lose their wires
    [INFO DRT-0199]   Number of violations = 0.
    ECO round 2: 7 antenna nets
    ECO round 2: 7 diodes

Three earlier tries of this stage stopped and were fixed before this run:

- antenna repair crashed in the change's session (signal 11 in RepairAntennas::setDiodeLoc) on a
  trial from the frozen lane's detailed routes, with the fill standing or not. The rounds now
  place a diode beside each gate of the antenna report themselves;
- those diodes, left on their gates' pins, made the extraction's wire ordering fail (ODB-0390 on
  result_length[4]). They are legalized before extraction now;
- repair of the changed nets stopped with RSZ-3006 where it would buffer in front of a held cell.
  The round now goes on past it, and the final stage's route ECO takes what is left.

Every antenna round routes again the nets whose wires begin at an extension point (202 in the
first round), since the detailed router can not read them back (DRT-1010). Its first pass then
starts at about 700 markers and the round's routing takes longer than the change's own.

End of the change's stage and its final stage
---------------------------------------------

The third antenna round found no net over the limit, and the stage ended after 77 minutes::

    ECO round 3: 0 antenna nets
    ECO antenna nets after the rounds: 0
    ECO electrical: 25 slew, 21 capacitance violations
    ECO frozen instances in place: 56662 of 56853 (99.66%)
    Chain 0: 1302 scan flops
    Chain 1: 1303 scan flops

The count of frozen instances in place is the stage's own; ``make eco-kept`` has not been run on
it. The slew and capacitance pins are those that repair in the rounds left, since it stopped at a
held cell in each round (RSZ-3006). The final stage's route ECO then took 22 nets: it upsized 16
drivers, among them frozen flip-flops such as broadcast[218] and quantities[49], and put a buf_4
beside five dlygate4sd3_1 hold buffers. Its first try stopped on ODB-0440, since route_eco_net_0
already stood in the frozen lane's database (fixed in 7821702). The second try was routing the 71
changed nets when this record was written, its first pass at 1,679 markers and its second at 470.

The final stage's route ECO did not finish
-------------------------------------------

The second try's detailed route fell to 40 markers by its sixth pass and stayed there through the
eighth (1,679, 470, 371, 137, 62, 50, 40, 40), and it was stopped. The same route ECO was then run
again on a copy of the stage's database, by hand on CPUs 8 to 14 with the pass count cut to eight,
with a marker report after each pass. The 40 markers that stayed were 29 shorts and 11 spacing
faults on met1 in four spots, among frozen nets that the route ECO had not changed (18 between
u_datapath.g_mult[1].u_mult.a_1[12] and scan_enable_leaf_97_net at (402, 784) um).

Two more trials, by hand on the same copy, took the same nets with the stage's own rerouting, which
also routes again the nets whose wires begin at an extension point: both ended their detailed
route with 0 markers (after 10 and 13 passes). After the first of them, extracted again, 67 slew and
12 capacitance pins and 9 antenna nets were over their limits, against 127 pins on 22 nets before:
the new hold buffers' nets to the ceiling register (hold1962 to ceiling[7] at 5.8 ns against 1.5 ns)
and frozen nets that were routed again came over. With one drive strength up at a time, slews of 4
to 5 ns needed a round each step; the second trial sized each driver for its worst ratio to the
limit (and3_1 to and3_4, five hold buffers each with a buf_2 or buf_6 beside it) and left 90 slew
and 13 capacitance pins and 9 antenna nets.

From this, the change now takes its slew and capacitance misses in its own rounds, with its own
rerouting, and its final stage runs no route ECO (651104b). The route ECO of both frozen levels
sizes for the worst ratio too. Neither has run as a whole yet when this record was written.

Not finished
------------

There is no final ECO database yet, so there is no ECO sign-off of either level, no
``make eco-kept`` figure and no view of the changed lane. The frozen cells that the route ECO
upsizes change master where they stand; whether the sign-off's frozen table counts that as a
change to placement has not been seen.

Every antenna round routed again about 200 nets with extension points that the change did not
touch, which made each round take about 20 minutes. The stage would be shorter if the rounds kept
those wires.
