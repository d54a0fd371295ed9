Top routing 2: the buses across lanes 1 and 2
=============================================

The top was rebuilt on the lane of lane-grt-4 (views written from the lane's clock-tree database),
with the reduction's second compare registered. Placement reached +0.196 ns, and the clock tree
+0.051 ns setup and +0.094 ns hold, with the four lane clock pins within 0.025 ns of each other.

Lane clocks round the lanes
---------------------------

After global routing of the first build (run top-grt-4), the clock pins of lanes 0 and 3 came
0.55 ns after those of lanes 1 and 2 at the slow corner. The guides of ``clk_lanes_west`` show
why: from the branch buffer at the column's west edge the net went down the channel on met2, west
along the die's south margin on met1 under lane 1, and up again, 2,200 um of met1 and met2 for an
850 um crossing::

    G met2 841.8 6.9 848.7 607.2
    G met1 841.8 6.9 1345.5 13.8
    ...
    G met2 1621.5 6.9 1628.4 717.6

The lanes' routing obstructions covered only the lane outlines, so the 16 um margins north and
south of the lanes were open on met1 to met4. They now reach the die's edges, and every net across
a lane has to use met5, as the plan intends.

Capacity on met5
----------------

With the margins closed, the global router put every crossing on met5, and 120 nets cross lane
1 (99 of them to lane 0, the rest from the west-end pins). Overflow rose to 13,317, 7,449 of it
on met5 over lanes 1 and 2 (run top-grt-5)::

    met5            103880         29352           28.26%             3 /  1 / 7449

Moving the met5 pairs from a 54.4 um to a 108.8 um pitch raised the router's met5 resources only
from 103,880 to 114,182, and the overflow stayed at 12,691 (run top-grt-6)::

    met5            114182         26603           23.30%             3 /  1 / 7351

The router's tiles are 6.9 um tall and hold two met5 tracks, and every tile that a 3.2 um strap
or a lane's bank strap touches loses them, so it sees about 1.15 tracks a tile over the strip.
At the track level lane 1 has about 250 free met5 tracks for its 120 crossing nets.

Antennas on the crossing nets
-----------------------------

A net that crosses a lane on met5 into a lane input can not be repaired with diodes. The kit
judges met5 by its side area, and a diode only raises the allowed ratio along a shallow slope
(2,774 with one diode_2 of 0.4347 um2, 11,600 with 22.5 um2 of diffusion), while an 850 um
crossing has about 2,100 um2 of side area against input gate areas of 0.13 to 0.3 um2. The repair
added over a thousand diodes in each round, beside the lane pins, where the plain channel has no
row, and legalization failed (DPL-0036, runs top-grt-6 and top-grt-7). The diodes that find no row
now come out again, and run top-grt-8 ended with 77 nets over the limit, 62 of them lane inputs,
with side-area ratios up to 66,564 against 2,774::

    Net: net3575
      Pin:   u_lane3/cand_data[23] (mpdtc_lane)
        Layer: met3
          Partial area ratio:  222.10
          Required ratio: 2773.88 (Side area)

The lane inputs need a larger gate at the pin, such as a buf_16 (1.485 um2) beside the diode, or
the top a driver close enough to each lane pin, and neither is in this pass.

Run top-grt-8 (6 threads) reached +0.375 ns setup and +0.047 ns hold on global-route parasitics,
with the lane clock pins within 0.200 ns of each other at the slow corner.

Detailed routing and final
--------------------------

Run top-route-3 (6 threads, twelve passes, about an hour) followed top-grt-8. The violations fell
more slowly than in the lane and ended at 4,073::

    49,225  19,257  17,407  8,435  6,091  5,552  5,308  5,195  5,045  4,977  4,665  4,338  4,073

    Viol/Layer        met1   met2   met3   met4   via4   met5
    Cut Spacing          0      0      0      0      3      0
    Metal Spacing        6      0      2      4      0    625
    Short                6    389    792    984      0   1262

All but 48 of them lie over lanes 1 and 2 and in the channels beside them, where the buses of
lanes 0 and 3 cross on met5 and drop to the lane pins on met2 to met4: the global router's
overflow there was never resolved. The top's met5 carries 252,731 um of the 1,399,601 um of
signal wire.

On extracted parasitics the final stage gives -0.142 ns setup at the slow corner and +0.071 ns
hold at the fast corner, with the lane timing views of the lane's clock-tree database. The four
lane clock pins arrive within 0.301 ns of each other at the slow corner, against 0.025 ns after
the tree: the detours of the crossing nets reach the lane clocks too. 131 nets break the antenna
rule on the routed top.

The clock tree's buffers drove nets of their own names (``clk_hub``, ``clk_balance_1`` and so
on), which the sign-off command's netlist reader refuses. The final stage now renames such nets.
