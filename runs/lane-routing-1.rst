Lane routing 1: met2 overflow and the bank's place
==================================================

The first global route of the lane (run lane-grt-1: the lane of aa4f76c as mapped by
``flow/lib/abc_delay.script``, 26,141 cells, bank centred on the outer edge, placement density
0.62) left an overflow of 27,706 after 15 congestion iterations, almost all of it on met2::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            124539         57541           46.20%             3 /  1 / 462
    met2            164493        120538           73.28%             1 /  8 / 24489
    met3            120836         39695           32.85%             3 /  1 / 159
    met4             81665         37803           46.29%             0 /  4 / 2596

Cause
-----

The lane routes on met1 to met4 only, so met2 and met4 carry every vertical wire, and met4 has
few tracks. Demand on the vertical layers was about 2.5 times that on met3. The overflow map
put all of it in the band beside the bank (y from 200 to 800 um), across the whole width,
including over the bank, and none north or south of it: with the bank centred on the outer
edge, the datapath's north-south wires all pass through the column between the bank and the
pin edge. Spreading the cells (a lower density) only made those wires longer, and fewer,
larger cells only made the lane smaller for the same wires.

Trials
------

All but the first used one netlist, the lane mapped by ``flow/lib/abc_nf.script`` (15,744
cells), and the flow of the same commit otherwise, at 50% utilization unless noted. Overflow is
after global routing's congestion iterations.

.. list-table::
   :header-rows: 1

   * - trial
     - bank
     - density
     - routability-driven
     - pin pitch (um)
     - met1
     - met2
     - met4
     - total
   * - lane-grt-1 (26,141 cells)
     - centre
     - 0.62
     - no
     - 6.8
     - 462
     - 24,489
     - 2,596
     - 27,706
   * - centre
     - centre
     - 0.62
     - no
     - 6.8
     - 553
     - 30,112
     - 2,484
     - 33,258
   * - r1
     - centre
     - 0.55
     - yes
     - 6.8
     - 403
     - 31,430
     - 2,400
     - 34,289
   * - r4
     - centre
     - 0.38
     - yes
     - 6.8
     - 57
     - 32,437
     - 3,883
     - 36,396
   * - r2
     - north-west corner
     - 0.55
     - yes
     - 6.8
     - 3,125
     - 9,822
     - 1,454
     - 14,477
   * - r5
     - north-west corner
     - 0.40
     - yes
     - 3.4
     - 2,146
     - 6,557
     - 936
     - 9,756
   * - r6, 42% utilization (core 895.62 um wide)
     - north-west corner
     - 0.40
     - yes
     - 3.4
     - 664
     - 1,466
     - 375
     - 2,513

.. image:: lane-routing-centre.png
   :width: 200
.. image:: lane-routing-r2.png
   :width: 200
.. image:: lane-routing-r5.png
   :width: 200

Placements of the centre, r2 and r5 trials. Trials r2 and r6 stopped after global routing in
the detailed placement that follows repair (DPL-0036), so their figures are those of the first
route.
Trial r5 placed at +0.328 ns and reached +0.147 ns setup and +0.078 ns hold after the clock tree.

Fix
---

The flow takes r5's settings: the bank in the north-west corner (still against the outer edge
with its port-0 edge facing into the lane), pins at 3.4 um, routability-driven global placement
at a density of 0.40, and the ``abc_nf`` mapping, which also brings the lane to about the
plan's 16,000 cells. The flow's own run of these settings (lane-grt-2, 6fdf17d) gave the same
overflow of 9,756, and after repair on the congested routes a setup WNS of -0.711 ns at ss (a
multiplier's accumulator, detoured) with +0.101 ns hold. An overflow of 9,756 is still far from
routable, so the lane's routing stays open. Trial r6 shows the trade against utilization: at 42%
the wider lane has enough vertical tracks to come within 2,513 of routable, at the cost of the
specification's 50% and of the strip's 4:1 (about 4.5:1 with four such lanes).

Not checked: detailed routing of any trial, and the trials' repeatability at another thread
count (all used three threads).
