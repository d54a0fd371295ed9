Top clock tree, global route and first detailed route
=====================================================

The top of 4d6e704 with the back-end stages of this commit (``make top-cts top-grt top-route``,
four threads), built on placement top-place-1 and on the lane views of that placement (written
from the lane's clock-tree database before 6fdf17d, so from the lane with its bank centred).
The runs were named top-cts-4, top-grt-3 and top-route-1.

Clock tree
----------

The clock enters at the west pin, rises to a ``clkbuf_16`` in the west row strip and runs on met5
over lanes 0 and 1 to a repeater at the column's west edge and a hub at its centre. The hub
drives one ``clkbuf_16`` at each edge of the column, and each of those the two lanes on its side.
The lane and SRAM clock pins are taken off the net while the register tree is built, and the
SRAM pins then go on the nearest ungated leaf. The top's registers are delayed by the lane's
insertion as its timing view gives it (2.361 ns at ss, 0.931 ns at ff), so that the single-cycle
paths between the levels see the same edge.

.. list-table::
   :header-rows: 1

   * - figure
     - ss
     - ff
   * - register insertion, mean
     - 5.142 ns
     - 2.019 ns
   * - register skew
     - 0.463 ns
     - 0.249 ns
   * - lane clock pins, mean and spread
     - 2.621 ns, 0.024 ns
     - 1.105 ns, 0.024 ns
   * - SRAM clock pins
     - 5.075 ns
     - 1.993 ns
   * - after repair
     - setup +0.127 ns
     - hold +0.076 ns

Global route
------------

With the layer adjustments of 0.45, 0.35, 0.2 and 0.15 on met1 to met4, detours of up to
750 um on the reduction's nets over the east SRAM missed setup by 9.7 ns; 0.2, 0.1, 0.05 and
0.05 (0 on met5) routed with an overflow of 645, 561 of it on met5 over lanes 1 and 2::

    met3            196059         33142           16.90%             1 /  0 / 40
    met4            122747         11861            9.66%             0 /  1 / 44
    met5            109462          5480            5.01%             1 /  0 / 561

Repair took setup from -1.024 to +0.044 ns and hold from -0.246 to +0.100 ns. Antenna repair
then took the violations from 518 to 46 nets (53 pins), which are the met5 nets into lanes 0 and
3, and its diodes and reroute brought setup to -0.721 ns (TNS -13.5 ns) on the reduction's
second compare (``u_reduce.pair_west[18]`` to ``status_data`` and ``cmd_data``), hold +0.083 ns.

Detailed route
--------------

The first pass left 20,880 violations and the second 14,872, most of them met1 shorts, at about
15 minutes a pass. The run was stopped there: it was far from converging, and it was built on
lane views that no longer match the lane.

Not checked: the final stage on a routed database, extraction, GDS and the sign-off run.
