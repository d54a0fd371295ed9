Lane routing 2: the bank in the south-west corner and an empty pocket
======================================================================

Run lane-grt-2 (bank in the north-west corner, turned R90 to face east) left a global-route
overflow of 9,756, and the overflow map put it in one band across the lane just south of the
bank, and over the bank itself, where the tiles have no capacity at all. The free area was an L:
a column 355 um wide beside the bank and the full-width space south of it. Every north-south wire
of the datapath between the two parts passed the neck at the bank's south-east corner, and the
router spilled over the bank. The half-perimeter wire length was 3.7 times longer in y than in x.

Fix
---

Two runs on the same netlist (15,743 cells, 8 threads):

lane-grt-3
  The bank in the south-west corner, flush with the west and south core edges, turned R180 so
  that its long port-0 edge faces north into a rectangle the full width of the lane. The pins
  moved to the middle of that rectangle, so they face the top's middle column above the top's
  SRAMs. The pocket between the bank and the pin edge (264 x 398 um) was still open to cells.

lane-grt-4
  As lane-grt-3, with the rows in the pocket removed (``Pocket beside the bank: 149 rows
  removed``), and a placement density of 0.45, since the rectangle then holds the cells at about
  42%.

.. list-table::
   :header-rows: 1

   * - run
     - wire length (um)
     - met1
     - met2
     - met4
     - overflow
     - setup after the tree (ns)
   * - lane-grt-2 (6fdf17d)
     - 2,193,510
     - 2,146
     - 6,557
     - 936
     - 9,756
     - +0.147
   * - lane-grt-3
     - 2,063,238
     - 607
     - 2,531
     - 541
     - 3,717
     - +0.826
   * - lane-grt-4
     - 1,541,542
     - 0
     - 0
     - 0
     - 0
     - +0.332

In lane-grt-3 the overflow had moved to the pocket's mouth, where it meets the rectangle, and
over the bank (2,347 of the 3,717 in tiles with no capacity). The pocket's cells reached the
datapath only through that mouth. With the pocket empty the lane routes globally without
overflow, met2 at 50% of its capacity::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            121581         36858           30.32%             0 /  0 /  0
    met2            156194         78479           50.24%             0 /  0 /  0
    met3            110878         23823           21.49%             0 /  0 /  0
    met4             76199         34053           44.69%             0 /  0 /  0
    Total           464852        173213           37.26%             0 /  0 /  0

The utilization target is kept: the specification measures cells and the bank over the core, and
the pocket stays inside the core as empty rows' space. Its only cost is the lane's outline, which
is the same as before.

.. image:: lane-place-4.png
   :width: 300

Placement of lane-grt-4: the bank in the south-west corner, the empty pocket to its east.

After global routing, repair left a setup WNS of -0.072 ns at the slow corner on the flow's own
constraints. The failing paths start at ``scan_en``, which the flow leaves free in the functional
period so that shift paths get hold repair, and which sign-off holds at 0 in ``func`` and times at
50 ns in ``shift``.

Detailed routing
----------------

Run lane-route-1 (8 threads) was stopped after its third pass at 13,462 violations, most of them
met1 shorts, in the belief that it had stalled. A trial with heavier global-route adjustments
(0.6, 0.45, 0.2 and 0.15) to leave the detailed router more room on met1 and met2 overflowed by
5,563 and was dropped. Run lane-route-2, on the global route of lane-grt-4, showed that the
router only needed more passes: 19,285, 13,792, 13,462, then 3,908, 1,381, 695, 389, 307, 258
and 218. From the fifth pass on it worked mostly on one thread, about 7 minutes a pass, on a knot
of about 100 x 100 um around (500, 800) um. It was stopped there.

The flow now stops after twelve passes. Run lane-route-3 (commit 92ec133) ended with 22
violations, 17 of them met1 shorts::

    [INFO DRT-0199]   Number of violations = 22.
    Viol/Layer        met1   met4
    Metal Spacing        3      0
    Short               17      2

Total wire length was 1,252,495 um. On extracted parasitics the flow's own view gives -0.210 ns
setup at the slow corner, again only on ``scan_en`` paths, and +0.117 ns hold at the fast corner,
with a register clock skew of 0.532 ns (slow) and 0.186 ns (fast). The routing left 142 nets over
the antenna limit (``check_antennas`` on the final database), after antenna repair at global route
had brought them to a few; the detailed router's detours undid part of that repair, and no second
repair round follows detailed routing in this pass.
