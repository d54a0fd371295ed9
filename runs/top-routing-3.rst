Top routing 3: met5 over the lanes, and the antennas of the nets across them
============================================================================

The top of this pass is drawn on the views written from the clock-tree database of run lane-grt-6
(commit e21ed52): the lane pins on every second met5 track, boundary buffers at the lane pins,
and the abstract's obstructions closed over the whole outline (runs/lane-routing-3.rst). The
reset synchronizer now stands at the column's west edge, and repair on global-route parasitics
works to a 0.4 ns setup margin.

Placement (run top-place-4, 6 threads) reached -0.039 ns at the slow corner on the reduction's
second compare, ``u_reduce.pair_west[18]`` to ``u_output.winner_index[2]``: 28 levels of small
gates, all in the column, which the first pass had placed at +0.272 ns. After the clock tree it
was +0.129 ns setup and +0.091 ns hold.

A lower delay target for ABC (8,000 and 6,000 ps instead of 10,000) gave the same netlist, gate
for gate: the delay script's ``map`` does not take the target, so ``ABC_DELAY_PS`` sets nothing
at either level. It was left as it is.

The global router and a macro's met4
------------------------------------

Run top-grt-9 overflowed by 26,658, 21,606 of it on met1, and its resource table gave met5 only
41,476, against 114,182 in run top-grt-8::

    met5       Horizontal      41476         41476          0.00%

The global router was given the same top database with four versions of the lane's abstract,
and its met5 resources were:

.. list-table::
   :header-rows: 1

   * - lane abstract
     - met5 resources
   * - no obstructions at all
     - 169,156
   * - met1 to met3 closed, the bank's met5 straps
     - 155,492
   * - the first pass's shape-by-shape obstructions
     - 65,094
   * - met1 to met4 closed, with or without the straps
     - 41,476

The router's met5 resources over a lane fall wherever the lane's abstract has a met4
obstruction. The "about 1.15 met5 tracks a tile" of runs/top-routing-2.rst came from the lane's
met4 shapes, not from the top's straps. The abstract now leaves met4 out. The top closes met1 to met4 over every lane with
obstructions of its own, and sign-off's drc checks the merged layout.

Run top-grt-10 had no overflow at all, met5 at 20% of its resources::

    met1            248083         54757           22.07%             0 /  0 /  0
    met2            226953         49041           21.61%             0 /  0 /  0
    met3            176132         19053           10.82%             0 /  0 /  0
    met4            112477          8331            7.41%             0 /  0 /  0
    met5            155492         31061           19.98%             0 /  0 /  0

Antennas across the lanes
-------------------------

In top-grt-10, three rounds of antenna repair inserted 3,670 diodes and left 41 nets over the
limit. Twenty of them were the ten unread broadcast inputs of each lane pair, which carried a
gate area of 0.06 um2 that the flow gave every lane input without antenna data; the lane has no
gate there. The others ended in a small gate after a met5 crossing: the column's capture
multiplexers behind lane outputs (``res_data``), scan inputs of flops in the column, and the
output buffers of the west-end ports. With the met5 side area of a crossing, the rule needs about
1 um2 of gate, and diodes raise the allowed ratio too slowly to make up for it::

    Required ratio: 9407.24 (Side area) (VIOLATED)
    Cumulative area ratio: 17616.86

The diodes also loaded the nets again, and 700 pins were over the slew limit afterwards.

The flow now gives every cell input on a net with terminals on both sides of a lane the 1.485
um2 gate of a buf_16 (``strengthen_crossing_sinks``), and follows antenna repair with a second
electrical repair, as the lane does. Run top-grt-11::

    Nets across a lane: 221; buffers made buf_16: 17; buf_16 put ahead of other cells: 174
    [INFO GRT-0012] Found 0 antenna violations.

    setup slow  wns    0.595 ns  tns      0.000 ns
    hold  fast  wns    0.080 ns  tns      0.000 ns

No pin over its slew or capacitance limit and no net over the antenna limit, with 537 diodes.
The four lane clock pins arrive within 0.006 ns of each other at the slow corner.

Detailed route and final
------------------------

Run top-route-4 followed top-grt-10 and was stopped in its pass of antenna repair after detailed
routing, for the reason given in runs/lane-routing-3.rst. Run top-route-5 (6 threads, commit
c426502) followed top-grt-11, with fill placed first. Its twelve passes went 26,337, 12,593,
11,648, 2,709, 581, 290, 224, 207, 198, 196, 167, 129 and 95, against 4,073 at the end of
top-route-3::

    Viol/Layer        met1   met4   met5
    Metal Spacing        0      0     18
    Short                1     54     22

The markers lie over lanes 1 and 2, at the rows of the met5 supply pairs (y about 565 and
1,000 um), and at the pins of lanes 0 and 3. A lane pin at a 6.8 um pitch lands under a pair for
two of every sixteen pins, so its net has to change met5 tracks; over a lane that takes met4,
which is closed there, and the router left those jogs shorted to the lane's met4 supply pins and
the obstruction. The pins could skip the places under the pairs, at the cost of about 95 um more
of the pin edge; that is a change to the lane's floorplan and was not made in this pass. Total
wire length was 1,168,973 um, 212,878 um of it on met5. 34 nets are over the antenna limit on the
detailed routes.

On extracted parasitics the final stage gives +0.048 ns setup at the slow corner, on the
reduction's second compare, and +0.084 ns hold at the fast corner, with no slew or capacitance
violation. The four lane clock pins arrive within 0.047 ns of each other at the slow corner.

.. image:: top-route-5.png
   :width: 800

The routed top with the routed lanes (``make layout-images``), colours as in
runs/lane-routing-3.rst: the crossing buses on met5 (violet) over lanes 1 and 2.
