Top routing 5: the met5 tracks beside the supply straps
=======================================================

Run top-route-9 (commit 238f827 after a first try at 14b895b, make top-gds in the release clone, 7
threads on CPUs 8 to 14) is the top drawn again from its clock-tree database (4_cts.odb of run
top-route-8, on the views of run lane-route-11), after a third attempt at the met5 shorts over lane
1 of run top-route-8. Its picture is top-route-9.png.

What the tool said in top-route-8
---------------------------------

The detailed route ended its 20 passes at 20 markers, all met5 shorts and spacing over lane 1, and
the repair rounds at 15; sign-off's routing check counted 4 shorts::

    violation type: Short
        srcs: net:net409 net:clk_lanes_west
        bbox = (1341.0200, 582.3000) - (1342.6200, 583.9000) on Layer met5
    violation type: Short
        srcs: net:net3892 net:clk_lanes_west
        bbox = (1322.6200, 589.1000) - (1324.2200, 590.7000) on Layer met5

Global route had left no overflow on met5 (155,492 tracks of capacity, 19.9% used).

Cause
-----

The routed DEF of top-route-8 has 113 nets crossing lane 1 on met5, one to a track, and 26 met5
segments in the wrong direction over the lane between x 1,220 and 1,386 um, every one a jog of 3.4
to 13.6 um between neighbouring tracks from y 579.7 to 613.7 um. Over a lane no net can leave
met5 (met1 to met4 are closed to the top there), so a net can change its track only by such a jog,
and the jogs are where the shorts are.

The guides of the jogging nets, read from the global-route database, show why they jog. Each
crossing net's guide over the lane is one routing tile row, 6.9 um high:

=========  ============================  ==========================================
net        guide over lane 1 (y, um)     met5 track of its wire (y, um)
=========  ============================  ==========================================
net3892    565.8 to 572.7                589.9
net409     572.7 to 579.6                579.7 to 586.5, with the clock's jogs
net3796    579.6 to 586.5                593.3 to 596.7
=========  ============================  ==========================================

The tile row 565.8 to 572.7 um holds two met5 tracks, at 566.1 and 569.5 um. The VPWR strap at
568.92 um (3.2 um wide, 567.32 to 570.52 um) covers the second, and the first, whose wire would
end at 566.9 um, is 0.42 um from the strap where met5 needs 1.6 um. The track at 572.9 um is short
of the spacing by 0.02 um as well. Global route counts a track as gone only where a strap's shape
covers it, so it took that row for a net and the detailed router found no track in it. Of the
strap pair at 562.12 and 568.92 um the global router saw two or three free tracks where the
detailed router has none, and the same holds at each of the ten pairs.

Fix
---

Each met5 strap of the top gets a routing obstruction over its length, from the last clear track
below it to the first clear track above it, each edge short of that track's wire by met5's
spacing (``block_strap_tracks`` in ``flow/top/routing.tcl``, called once before the first
global route; the final stage removes it with the other obstructions). Both routers then see the
same tracks: 20 obstructions over 60 tracks, and met5's capacity falls from 155,492 to 139,974.

A first try (14b895b) gave the tile rows along each strap a region adjustment of global routing
instead, for the share of their tracks that clear the straps. On rows whose capacity the strap had
already lowered it took the capacity below zero, and global route reported met5 at 36,325,718 tracks
of capacity. That run was stopped in detailed routing, and 238f827 replaced the adjustments by the
obstructions.

The sessions that route again after the global-route stage (the repair rounds and the final stage's
route ECO) now set the same layer adjustments as global routing (``global_routing_settings``);
before, they set only the layers.

Result
------

Global route: no overflow on any layer; met5 22.31% used of 139,974::

    met5            139974         31228           22.31%             0 /  0 /  0
    setup slow  wns    0.427 ns  tns      0.000 ns
    hold  fast  wns    0.086 ns  tns      0.000 ns

Detailed route, 20 passes allowed, 31 minutes: 18,225, 13,486, 12,619, 2,778, 445, 131, 40, 25,
23, 23, 10, 3, 1, 1 and 0 markers, against 20 after 20 passes in top-route-8.

Repair rounds on the detailed routes::

    Repair round 1: 18 antenna nets, 4 slew and capacitance violations, 1 failing timing checks
    Repair round 2: 3 antenna nets, 2 slew and capacitance violations, 1 failing timing checks
    Repair round 3: 2 antenna nets, 2 slew and capacitance violations, 0 failing timing checks
    Repair round 4: 0 antenna nets, 2 slew and capacitance violations, 0 failing timing checks

The router ended every round at 0 markers. The final stage's route ECO sized the one driver still
over its limit (``u_coef.table_a_write_data[9]``, 1.09 of it, sdfxtp_2 to sdfxtp_4)::

    setup slow  wns    0.055 ns  tns      0.000 ns
    hold  fast  wns    0.078 ns  tns      0.000 ns
    registers   slow     2492    4.943   4.804   5.077    0.273

Sign-off
--------

``signoff run signoff/mpdtc.toml -j 7`` on this database, with its own output folder
(build/signoff/mpdtc-trial of the release clone, not recorded)::

    FAIL  routing      5 of 6 items passed, 366 s
            fail pending/*: nothing fails under the pending row mpdtc:routing: remove the row
    FAIL  lvs          11 of 12 items passed, 812 s
            fail pending/*: nothing fails under the pending row mpdtc:lvs: remove the row
    PASS  drc          3 of 3 items passed, 1196 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL mpdtc (not signed off): 28 passed; failed: routing, lvs; open: levels

Routing and lvs pass on the design: each fails only on its pending row, which is now removed.
levels stays open on the lane's mutants. Figures of the run: 0 router violations, 0 drc
violations, setup +0.055 ns at ss, hold +0.078 ns at ff, IR drop 1.62%, 158.8 mW, 21,142 placed
cells and 78,436 at all levels.

=============================  ====================  ====================
figure                         top-route-8           top-route-9
=============================  ====================  ====================
met5 capacity (global route)   155,492               139,974
router markers, detailed route 20 after 20 passes    0 after 15 passes
router markers, repair rounds  15                    0
routing (sign-off)             4 met5 shorts         passes
lvs (sign-off)                 the same 2 shorts     passes
setup, ss (sign-off)           +0.006 ns             +0.055 ns
hold, ff (sign-off)            +0.079 ns             +0.078 ns
placed cells                   21,257                21,142
=============================  ====================  ====================
