Lane routing 4: the knot, the strap ends, the clock tree, antennas after detailed routing
=========================================================================================

This pass took the lane's open sign-off items of run lane-route-5 one by one. Four lane runs
decided it: lane-grt-7 and lane-route-6 (commit 90aef45, with the closure changes below),
lane-route-7 (met1 at half capacity, met4 free round the strap ends) and lane-route-8 (commit
332a363, the straps over the bank shortened).

The knot
--------

In lane-route-5 the detailed router left 25 markers, 19 of them in one knot of cells at about
(460 to 535, 700 to 830) um. The knot was in the same place in every floorplan since the bank
moved to the south-west corner. What stood there (from the global-route database):

- 674 cells in the box, among them 73 scan flops, 51 diodes, 46 buf_2 and 12 clkbuf_16 of the
  datapath's and the broadcast registers' clock trees. The cell density per 25 um tile was 0.39
  to 0.72, and the pin count 159 to 278, neither the highest of the lane (0.85 and 350).
- 1,119 nets with a box over the knot, 348 of them longer than 200 um, against 991 and 255 in a
  box of the same size at x 150 to 250 um. The knot is where the datapath's long nets cross.
- Three of its shorts were on nets of the scan enable, which repair had left as 24 nets of 70 to
  133 loads, each spread over about 200 x 200 um.

Run lane-route-6 built the scan-enable tree by location (128 leaf buffers of at most 24 loads, 16
branch buffers), which also took the flow's placed setup from -1.246 to +0.374 ns. The knot stayed:
after seven passes 295 of its 351 markers were met1 shorts and spacing among the cells' pins, in
the same box, and 23 were left after thirteen passes. Global route used only 29% of met1, with 0.3
of it held back, so the router had planned many wires on met1 through the pins. Run lane-route-7
holds back half of met1 (met1 usage 34.4%, no overflow). Its markers after each pass were 15,051,
9,515, 9,511, 3,280, 1,205, 555, 326, 220, 127, 65, 25, 15, 15 and 6, and the last six were the
strap ends below. The knot was gone by the thirteenth pass.

The strap ends
--------------

Six met4 shorts in every run sat at the south ends of three met4 straps, where they stop at the
bank's keep-out (x 201.2, 282.8 and 364.4 um, y 409.0 to 409.9 um)::

    violation type: Short
        srcs: net:_12218_ net:VGND
        bbox = (201.2400, 408.9800) - (201.3200, 409.8500) on Layer met4

Under each of them one of the bank's read-data pins comes out of the macro's north edge, and its
wire turns to met3 right at the strap's end. Run lane-route-6 closed met4 below and beside each
strap end to signal wires; the router then had no way out for those pins and left shorts against
the obstructions instead (``srcs: obstruction: net:sram_read_data[15]``). In run lane-route-8 the
straps that end at the keep-out start two rows higher. The first via of each of them lies 4 um
above the new end, so no via was lost.

The clock tree
--------------

The tree builder leaves a few registers on branch nets of its H-trees, among a dozen clkbuf_16.
In lane-route-5 they arrived up to 0.4 ns before the mean and three of them saw 228 ps of slew at
tt. The flow now moves each to the nearest leaf below its own branch after the tree is built (five
registers). At the clock-tree stage of lane-route-6 the levels and arrivals at ss were:

===========================  =========  ======  =======  =======
branch                       registers  levels  mean     spread
===========================  =========  ======  =======  =======
datapath gate                2,019      7       3.345    0.190
broadcast gate               486        9       3.417    0.248
prefetch gate                26         11      3.290    0.012
ungated                      64         12      3.451    0.035
===========================  =========  ======  =======  =======

(arrivals in ns, taken at each register's clock pin with the flow's OCV). Over all registers the
mean insertion fell from 3.372 to 3.200 ns and the spread from 0.588 to 0.261 ns.

Antennas and repair after detailed routing
------------------------------------------

Antenna repair at global route uses diodes alone now. With 327 jumpers at global route, 151 nets
broke the rule after detailed routing in lane-route-5, though global route had left none; whether
they were the jumpers' nets was not checked net by net. The 1,600 diodes of diode-only repair took
setup at global route from +0.078 to -0.191 ns (run lane-grt-7), so setup repair runs again after
it (+0.244 ns in lane-route-7 and lane-route-8).

After detailed routing, repair rounds check antennas, extract the routes in a session of their
own, repair diodes, slew, capacitance, setup and hold on the extracted parasitics, legalize with
the placed cells locked, and route again only the nets whose pins changed or moved.

Run lane-route-8
----------------

Run lane-route-8 (8 threads, commit 332a363 from the floorplan to detailed routing) had every
change above. Global route had no overflow (met1 34.4%, met2 49.6%), 2,040 diodes and one net
still over the antenna limit, and functional setup +0.244 ns, hold +0.095 ns at ff. The detailed
router's markers after each pass::

    15,057  9,518  9,507  3,265  1,128  436  298  239  202  167  53  37  36  36  5  5  4  6  6  6  6

The knot cleared as in lane-route-7. The six markers left are the strap ends again, now against
the supply pins::

    srcs: net:VPWR net:net1755
    bbox = (282.8400, 408.9800) - (282.9200, 409.8500) on Layer met4

The floorplan had shortened the straps but not their pin shapes, which pdngen draws on met4 as
the lane's supply pins, and the router kept the pin shapes. The floorplan now shortens both
(commit dd502fa); no run has routed it yet.

The repair rounds stopped in their first round on this database::

    Repair round 1: 91 antenna nets, 25 slew and capacitance violations, 1 failing timing checks
    Repair round 1: legalization with the placed cells locked failed (DPL-0036), run again with them free
    Repair round 1: 1746 of 2357 changed nets to route again
    [WARNING DPL-0011] Padding check failed (1).
    [ERROR DPL-0033] detailed placement checks failed.

The retry with free cells moved so many neighbours that 1,746 nets were to be routed again, and the
placement check then failed on a tie cell's padding. Two earlier tries of the rounds had stopped
on extracted wires (DRT-1010, extraction now runs on a saved copy) and on a crash in the count of
failing endpoints after parasitics that named nets as their cells (the scan-enable tree's nets now
get a suffix). With no time left for a fourth try, the routed database of this run is the
detailed route without the rounds.

Sign-off
--------

``signoff run signoff/mpdtc_lane.toml --record`` on lane-route-8: 21 checks pass, among them drc,
which the knot's m1.2 and m2.2 markers had failed, and clocks (no clock pin over 150 ps at tt).
The failures named drc and clocks are their pending rows, which nothing fails under any more.

=============================  ===================  ===================
figure                         lane-route-5         lane-route-8
=============================  ===================  ===================
router markers                 25 (knot, straps)    6 (strap ends)
drc                            2 m1.2, 2 m2.2       pass
lvs                            6 shorts             2 shorts
antenna nets                   151                  91
slew / capacitance pins, ss    56 / 11              23 / 2
setup at ss, func              +0.298 ns            -0.024 ns (1 endpoint)
hold at ff                     +0.117 ns            +0.076 ns
clock pins over 150 ps, tt     3                    0
register spread at ss          0.588 ns             0.329 ns
control mutants                12 of 20             13 of 20
power (workload)               17.3 mW (top bench)  33.5 mW (lane bench, run dealt)
=============================  ===================  ===================

The two power figures come from different benches: the lane's own bench drives samples back to
back at the lane's pins, where the top's bench left the lane idle between samples.

After the sign-off, the repair rounds ran once more on a copy of this run's detailed route
(lane-route-8-repair), with the fill removed by name: remove_fillers had left the decap cells in
place, so no upsized cell found room (DPL-0036 named a FILLER cell among the failures). Locked
legalization then failed on fewer cells, the retry freed the 10,967 locked cells within 10 um of a
new or resized cell, and 278 of 453 changed nets were routed again, where the first try had freed
every cell. The router's markers after that round's passes were 6,383, 1,929, 1,659, 535, 137,
69, 38 and 38 when the run was stopped for lack of time; it was not signed off.
