Runs
====

One row for each run of the flow that was kept. Slack is in ns at ss 1.60 V 100 C for setup and
ff 1.95 V -40 C for hold, with 5% OCV and 375 ps setup uncertainty, on placement parasitics
until the design is routed. Area is the standard-cell area after the stage, without SRAMs.
A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
   * - lane-mapping-default
     - lane
     - before aa4f76c
     - placement
     - -6.588
     - -893.0
     - -0.086
     - \-
     - \-
     - 15,405
     - 180,652
   * - lane-mapping-delay
     - lane
     - before aa4f76c
     - placement
     - +1.071
     - 0.0
     - -0.060
     - \-
     - \-
     - 21,428
     - 204,147
   * - lane-counts
     - lane
     - aa4f76c
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 26,141 (M=4)
     - 183,453
   * - lane-place-1
     - lane
     - aa4f76c
     - placement
     - +0.659
     - 0.0
     - -0.047
     - \-
     - \-
     - 26,141
     - 218,777
   * - top-place-1
     - top
     - a2e3125
     - placement
     - +0.056
     - 0.0
     - -0.851
     - \-
     - \-
     - 19,212
     - 171,178
   * - lane-grt-1
     - lane
     - aa4f76c
     - global route
     - +0.419
     - 0.0
     - +0.084
     - 27,706
     - \-
     - 26,141
     - \-
   * - lane-routing trials
     - lane
     - 8f551c2 and trial settings
     - global route
     - \-
     - \-
     - \-
     - 2,513 to 36,396
     - \-
     - 15,744
     - \-
   * - lane-place-2
     - lane
     - 6fdf17d
     - placement
     - +0.328
     - 0.0
     - -0.083
     - \-
     - \-
     - 15,744
     - 200,931
   * - lane-grt-2
     - lane
     - 6fdf17d
     - global route
     - -0.711
     - -1.255
     - +0.101
     - 9,756
     - \-
     - 15,744
     - \-
   * - lane-counts-2
     - lane
     - 6fdf17d
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 15,743 (M=4)
     - 163,671
   * - top-place-2
     - top
     - 4d6e704
     - placement
     - -0.059
     - -0.106
     - -0.537
     - \-
     - \-
     - 19,049
     - 168,793
   * - top-route-1
     - top
     - 6a9a902
     - detailed route, stopped
     - -0.721 (global route)
     - -13.5
     - +0.083
     - 645
     - 14,872
     - \-
     - \-
   * - lane-grt-3
     - lane
     - between 018a74c and f4135c8
     - global route
     - +0.826 (clock tree)
     - 0.0
     - +0.113
     - 3,717
     - \-
     - \-
     - \-
   * - lane-place-4
     - lane
     - f4135c8
     - placement
     - +0.557
     - 0.0
     - -0.049
     - \-
     - \-
     - 16,217
     - \-
   * - lane-grt-4
     - lane
     - f4135c8
     - global route
     - -0.072
     - -1.659
     - +0.127
     - 0
     - \-
     - 17,953
     - \-
   * - lane-route-1
     - lane
     - f4135c8
     - detailed route, stopped after 3 passes
     - \-
     - \-
     - \-
     - 0
     - 13,462
     - \-
     - \-
   * - lane-route-2
     - lane
     - f4135c8
     - detailed route, stopped after 10 passes
     - \-
     - \-
     - \-
     - 0
     - 218
     - \-
     - \-
   * - top-grt-4
     - top
     - 018a74c
     - global route
     - -0.177
     - -0.177
     - +0.102
     - 796
     - \-
     - 21,962
     - \-
   * - top-route-2
     - top
     - 018a74c
     - detailed route, stopped in its first pass
     - \-
     - \-
     - \-
     - 796
     - 17,790
     - \-
     - \-
   * - top-grt-5
     - top
     - between 018a74c and f4135c8
     - global route, stopped in repair
     - \-
     - \-
     - \-
     - 13,317
     - \-
     - \-
     - \-
   * - top-place-3
     - top
     - 92ec133
     - placement
     - +0.272
     - 0.0
     - -0.691
     - \-
     - \-
     - 19,316
     - 165,950
   * - top-grt-6
     - top
     - f4135c8
     - global route, failed in antenna repair (DPL-0036)
     - \-
     - \-
     - \-
     - 12,691
     - \-
     - \-
     - \-
   * - top-grt-7
     - top
     - between f4135c8 and 92ec133
     - global route, failed in antenna repair (DPL-0036)
     - \-
     - \-
     - \-
     - 12,691
     - \-
     - \-
     - \-
   * - lane-route-3
     - lane
     - 92ec133
     - GDS, sign-off
     - -0.018 (sign-off)
     - \-
     - +0.118 (sign-off)
     - 0
     - 22
     - 15,146 (sign-off)
     - 201,302
   * - top-grt-8
     - top
     - 92ec133
     - global route
     - +0.375
     - 0.0
     - +0.047
     - 12,691
     - \-
     - 23,952
     - \-
   * - top-route-3
     - top
     - 92ec133
     - GDS, sign-off
     - -0.143 (sign-off)
     - -0.194
     - +0.071 (final)
     - 12,691
     - 4,073
     - \-
     - \-
   * - lane-place-5
     - lane
     - e21ed52
     - placement
     - -1.246 (scan_en paths; +0.741 with scan_en at 0)
     - -133.2
     - -0.046
     - \-
     - \-
     - \-
     - \-
   * - lane-grt-5
     - lane
     - before e21ed52
     - global route
     - +0.282 (scan_en at 0)
     - 0.0
     - +0.090
     - 0
     - \-
     - \-
     - \-
   * - lane-grt-6
     - lane
     - e21ed52
     - global route
     - +0.447 (scan_en at 0)
     - 0.0
     - +0.090
     - 0
     - \-
     - 18,688 (with taps)
     - \-
   * - lane-route-4
     - lane
     - 17accff
     - detailed route, stopped in its antenna pass
     - \-
     - \-
     - \-
     - 0
     - 21 (before the antenna pass)
     - \-
     - \-
   * - lane-route-5
     - lane
     - c426502
     - GDS, sign-off
     - +0.298 (sign-off)
     - 0.0
     - +0.117 (sign-off)
     - 0
     - 25
     - \-
     - 206,040 (sign-off)
   * - top-place-4
     - top
     - e21ed52
     - placement
     - -0.039
     - -0.052
     - \- (before the tree)
     - \-
     - \-
     - \-
     - \-
   * - top-grt-9
     - top
     - e21ed52
     - global route
     - +0.599
     - 0.0
     - +0.102
     - 26,658
     - \-
     - \-
     - \-
   * - top-place-5
     - top
     - 17accff
     - placement
     - -0.039
     - -0.052
     - \- (before the tree)
     - \-
     - \-
     - 19,309 (with taps 10,665)
     - 164,976 (with taps)
   * - top-grt-10
     - top
     - before 17accff
     - global route
     - +0.595
     - 0.0
     - +0.079
     - 0
     - \-
     - \-
     - \-
   * - top-grt-11
     - top
     - 17accff
     - global route
     - +0.595
     - 0.0
     - +0.080
     - 0
     - \-
     - \-
     - \-
   * - top-route-4
     - top
     - 17accff
     - detailed route, stopped before its antenna pass
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - \-
   * - top-route-5
     - top
     - c426502
     - GDS, sign-off
     - +0.047 (sign-off)
     - 0.0
     - +0.083 (sign-off)
     - 0
     - 95
     - \-
     - 167,530 (sign-off)

   * - lane-grt-7
     - lane
     - 90aef45
     - global route
     - -0.191 (func)
     - -3.014
     - +0.100
     - 0
     - \-
     - \-
     - \-
   * - lane-route-6
     - lane
     - 90aef45
     - detailed route, stopped after 13 passes
     - +0.256 (global route)
     - 0.0
     - +0.096
     - 0
     - 23
     - \-
     - \-
   * - lane-route-7
     - lane
     - 332a363 (met1 setting)
     - detailed route, stopped after 15 passes
     - +0.244 (global route)
     - 0.0
     - +0.095
     - 0
     - 6
     - \-
     - \-
   * - lane-route-8
     - lane
     - 332a363, final stage 5893435
     - GDS, sign-off
     - -0.024 (sign-off)
     - -0.024
     - +0.076 (sign-off)
     - 0
     - 6
     - 18,970 (sign-off)
     - 206,198 (sign-off)
   * - lane-route-9
     - lane
     - a57470e
     - GDS, sign-off
     - +0.151 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0
     - 19,266 (sign-off)
     - 207,044 (sign-off)
   * - top-route-6
     - top
     - 332a363
     - GDS, sign-off
     - +0.012 (sign-off)
     - 0.0
     - +0.074 (sign-off)
     - 0
     - 0
     - 21,273 (sign-off)
     - 170,366 (sign-off)
   * - lane-route-10
     - lane
     - 0373bc4 to detailed route, repair rounds f1335d8, final stage b358f3e
     - GDS, sign-off
     - +0.084 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0
     - 15,146 logic (sign-off)
     - 207,024 (sign-off)
   * - top-route-7
     - top
     - 0373bc4 to detailed route, repair rounds f1335d8, final stage 4f3ec87
     - GDS, sign-off
     - +0.021 (sign-off)
     - 0.0
     - +0.077 (sign-off)
     - 0
     - 0
     - 17,852 logic (sign-off)
     - 170,210 (sign-off)
   * - lane-eco-1
     - lane change
     - ccb048a on lane-route-10, final stage 7821702
     - antenna rounds ended (0 nets), final stage not finished
     - \-
     - \-
     - \-
     - \-
     - 0 after the change's routing and the first round
     - 74 added, 11 removed
     - \-
   * - lane-route-11
     - lane
     - d1c5ef7 to repair rounds, final stage 651104b (make signoff from an empty folder)
     - GDS, sign-off
     - +0.084 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0
     - 15,146 logic (sign-off)
     - 207,027 (sign-off)
   * - top-route-8
     - top
     - f5c75ae (make top-gds after the lane views were written again)
     - GDS, sign-off
     - +0.006 (sign-off)
     - 0.0
     - +0.079 (sign-off)
     - 0
     - 4 met5 shorts (sign-off)
     - 17,852 logic (sign-off)
     - 170,740 (sign-off)
   * - lane-eco-2
     - lane change
     - e5537f7 on lane-route-11
     - stopped in the first repair round
     - \-
     - \-
     - \-
     - \-
     - 111 after twelve passes of the first round
     - 74 added, 11 removed
     - \-
   * - top-route-9
     - top
     - 238f827 (make top-gds from the clock-tree database of top-route-8)
     - GDS, sign-off
     - +0.055 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 17,852 logic (sign-off)
     - 170,442 (sign-off)
   * - lane-eco-3
     - lane change
     - 2067bef, then 122491a, on lane-route-11
     - stopped in the first repair round (both starts)
     - \-
     - \-
     - \-
     - \-
     - 0 after the change's routing; slews to 8.6 ns in the first round
     - 74 added, 11 removed
     - \-
   * - lane-eco-4
     - lane change
     - 4d64fdc on lane-route-11
     - stopped in the change's detailed route
     - \-
     - \-
     - \-
     - \-
     - 95 after thirteen passes
     - 74 added, 11 removed
     - \-
   * - lane-eco-5
     - lane change
     - 54bf443 (branch eco-c) on lane-route-11
     - stopped in the change's detailed route
     - \-
     - \-
     - \-
     - \-
     - 477 after nine passes
     - 74 added, 11 removed
     - \-
   * - lane-eco-6
     - lane change
     - 65cb270 on lane-route-11
     - router error in the change's detailed route
     - \-
     - \-
     - \-
     - \-
     - 69 after five passes, then the error
     - 74 added, 11 removed
     - \-
   * - lane-eco-7
     - lane change
     - 838269e on lane-route-11
     - ECO database, GDS, views, sign-off of both ECO levels
     - -1.155 (sign-off)
     - -3.349
     - +0.077 (sign-off)
     - \-
     - 0 (sign-off's routing, drc and lvs pass); 2 antenna nets
     - 95 added (sign-off); 99.69% of frozen instances in place
     - 208,327 (sign-off)
   * - lane-route-12
     - lane
     - a2cbcf5 (v1.0 build, empty folder)
     - GDS, views, sign-off (same database as lane-route-11)
     - +0.084 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 15,146 logic (sign-off)
     - 207,027 (sign-off)
   * - top-route-10
     - top
     - 519c18d (v1.0 build)
     - GDS, sign-off (same database as top-route-9)
     - +0.055 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 17,852 logic (sign-off)
     - 170,442 (sign-off)
   * - lane-eco-8
     - lane change
     - 273a312 on lane-route-11 (trial, 7 threads)
     - ECO stage
     - -0.058 (stage)
     - -0.058
     - +0.084 (stage)
     - \-
     - 0; 1 antenna net
     - 80 added by the patch
     - \-
   * - lane-eco-9
     - lane change
     - 176f7bd on lane-route-12
     - ECO stage
     - +0.077 (stage)
     - 0.0
     - +0.056 (stage)
     - \-
     - 0; 1 antenna net
     - 80 added by the patch
     - \-
   * - lane-eco-10
     - lane change
     - ea3889e on lane-route-12
     - ECO database, sign-off
     - +0.078 (sign-off)
     - 0.0
     - +0.055 (sign-off)
     - \-
     - 0 (routing, drc, lvs, antenna pass); clock slew 209 ps at tt
     - 80 added by the patch
     - 208,280 (sign-off)
   * - lane-eco-11
     - lane change
     - 3761530 on lane-route-12 (trial, 8 threads)
     - ECO stage
     - +0.035 (stage)
     - 0.0
     - +0.088 (stage)
     - \-
     - 0; no antenna net
     - 80 added by the patch
     - \-
   * - lane-eco-12
     - lane change
     - 3761530 on lane-route-12 (v1.0 build)
     - ECO database, GDS, views, sign-off of both ECO levels
     - +0.034 (sign-off)
     - 0.0
     - +0.077 (sign-off)
     - \-
     - 0 (routing, drc, lvs, antenna, clocks pass)
     - 101 added (sign-off); 99.71% of frozen instances in place
     - 208,310 (sign-off)
   * - lane-route-13
     - lane
     - e65e54f (v1.0, one make signoff from an empty folder)
     - GDS, views, sign-off (same database as lane-route-12)
     - +0.084 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 15,146 logic (sign-off)
     - 207,027 (sign-off)
   * - top-route-11
     - top
     - e65e54f (v1.0, the same make signoff)
     - GDS, views, sign-off (same database as top-route-10)
     - +0.055 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 17,852 logic (sign-off)
     - 170,442 (sign-off)
   * - lane-eco-13
     - lane change
     - e65e54f on lane-route-13 (v1.0, the same make signoff)
     - ECO database, GDS, views, sign-off of both ECO levels
     - +0.074 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - \-
     - 0 (routing, drc, lvs, antenna, clocks pass)
     - 99 added (sign-off); 99.70% of frozen instances in place
     - 208,312 (sign-off)
   * - lane-route-14
     - lane
     - d54aea9's lane flow from an empty folder; GDS streamed as at 8639b6d, views at 646961a
     - GDS, views at the clock edge budget, sign-off (same sign-off figures as lane-route-12)
     - +0.084 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 15,146 logic (sign-off)
     - 207,027 (sign-off)
   * - top-route-12
     - top
     - 646961a
     - repair rounds on the detailed routes; stopped in round 4 (RSZ-0074), two SRAM data pins at
       1.65 ns of slew
     - +0.428 (global route)
     - 0.0
     - +0.087 (global route)
     - 0
     - 0 (detailed route)
     - \-
     - \-
   * - top-route-13
     - top
     - 2c8302c (global-route repair to 1.2 ns of slew)
     - repair rounds; stopped in round 4 (RSZ-0074), one setup miss found again at each extraction
     - +0.415 (global route)
     - 0.0
     - +0.087 (global route)
     - 0
     - 0 (detailed route)
     - \-
     - \-
   * - top-route-14
     - top
     - 1d3a0c6 (top-route-13's detailed route, three rounds with 0.1 ns setup margin)
     - GDS, views, sign-off
     - +0.152 (sign-off)
     - 0.0
     - +0.086 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 17,852 logic (sign-off)
     - 170,851 (sign-off)
   * - lane-eco-14
     - lane change
     - 2c8302c's patch script on lane-route-14, own folder
     - ECO database (stage and final reports only)
     - +0.074 (stage)
     - 0.0
     - +0.076 (final)
     - \-
     - 0 (stage)
     - 80 placed by the patch; 99.70% of frozen instances in place
     - \-
   * - lane-eco-15
     - lane change
     - as lane-eco-14, another folder
     - ECO database, bit for bit lane-eco-14's
     - +0.074 (stage)
     - 0.0
     - +0.076 (final)
     - \-
     - 0 (stage)
     - 80 placed by the patch; 99.70% in place
     - \-
   * - lane-eco-16
     - lane change
     - 2c8302c on lane-route-14 (make lane-eco in the build)
     - ECO database (bit for bit lane-eco-14's), GDS, views, sign-off of both ECO levels
     - +0.074 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - \-
     - 0 (routing, drc, lvs, antenna, clocks pass)
     - 99 added (sign-off); 99.70% of frozen instances in place
     - 208,312 (sign-off)
   * - lane-route-15
     - lane
     - b470ee5 from a clean checkout (make signoff, runs/signoff-9.rst)
     - GDS, views, sign-off and release run; every database bit for bit lane-route-14's
     - +0.084 (sign-off)
     - 0.0
     - +0.076 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 15,146 logic (sign-off)
     - 207,027 (sign-off)
   * - top-route-15
     - top
     - b470ee5 from a clean checkout (make signoff, runs/signoff-9.rst)
     - GDS, views, sign-off and release run; every database bit for bit top-route-14's
     - +0.152 (sign-off)
     - 0.0
     - +0.086 (sign-off)
     - 0
     - 0 (sign-off's routing, drc and lvs pass)
     - 17,852 logic (sign-off)
     - 170,851 (sign-off)
   * - lane-eco-17
     - lane change
     - b470ee5 on lane-route-15, clean checkout (make signoff, runs/signoff-9.rst)
     - ECO database (bit for bit lane-eco-14's), GDS, views, sign-off and release runs of both ECO
       levels
     - +0.074 (sign-off)
     - 0.0
     - +0.078 (sign-off)
     - \-
     - 0 (routing, drc, lvs, antenna, clocks pass)
     - 99 added (sign-off); 99.70% of frozen instances in place
     - 208,312 (sign-off)
   * - top-repair-1a
     - top
     - cdebded's flow without its fix, no setup margin, on top-route-15's detailed route
       (runs/top-repair-1.rst)
     - repair round 4, stopped on RSZ-0074 (net2492)
     - -0.083 (round 4)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - top-repair-1b
     - top
     - cdebded's flow with its fix, no setup margin, six rounds on the same database
       (runs/top-repair-1.rst)
     - repair rounds 4 to 6 clean
     - -0.062 (round 6, no margin)
     - \-
     - \-
     - \-
     - 0 (router)
     - \-
     - \-
   * - lane-power-1
     - lane
     - before 5a13afa (gated RTL, outline still by area, 759.92 um wide)
     - first detailed route, then stopped
     - +0.251 (global route)
     - 0.0
     - +0.080 (global route)
     - 0
     - 2 (first detailed route)
     - \-
     - \-
   * - lane-power-2
     - lane
     - before 5a13afa (gated RTL, outline held)
     - clock tree; power estimate 23.70 mW at tt (runs/power-1.rst)
     - +0.358
     - 0.0
     - +0.091
     - \-
     - \-
     - \-
     - \-
   * - top-power-1
     - top
     - before 5a13afa, on lane-power-2's views
     - clock tree; registers 0.720 ns apart at ss; power estimate 69.91 mW at tt with the lanes
     - +0.103
     - 0.0
     - +0.081
     - \-
     - \-
     - \-
     - \-
   * - top-power-2
     - top
     - before 5a13afa, gated branches levelled up and down
     - clock tree; registers 0.603 ns apart at ss
     - +0.103
     - 0.0
     - +0.082
     - \-
     - \-
     - \-
     - \-
   * - top-power-3
     - top
     - before 5a13afa, early gated branches delayed (the committed flow)
     - clock tree; registers 0.414 ns apart at ss, -0.151 to +0.263 ns from the mean
     - +0.088
     - 0.0
     - +0.089
     - \-
     - \-
     - \-
     - \-
   * - lane-route-16
     - lane
     - 97bb659 from a clean checkout (make signoff, runs/signoff-10.rst)
     - first repair round's detailed route, stopped unsettled after 2 h 25 min
     - +0.334 (global route)
     - 0.0
     - +0.085 (global route)
     - 0
     - 4 (first detailed route); 121 to 653 in the repair round
     - 15,762 after synthesis
     - \-
   * - lane-route-17
     - lane
     - 3042075 from a clean checkout (make signoff, runs/lane-repair-2.rst)
     - first repair round's detailed route, stopped at its first pass (8,381 markers)
     - +0.433 (global route)
     - 0.0
     - +0.081 (global route)
     - 0
     - 1 (first detailed route), 93 antenna nets
     - 15,762 after synthesis
     - \-
   * - lane-repair-2
     - lane
     - 8f7eb27, repair stage only, on lane-route-17's detailed route (7 threads)
     - routed database after four repair rounds, 0 markers after each; round 4 found nothing
     - \-
     - \-
     - \-
     - \-
     - see runs/lane-repair-2.rst
     - \-
     - \-
   * - top-route-16
     - top
     - 4167037, on the lane's views after its tree (working build folder)
     - detailed route, stopped at its eighth pass (542 markers)
     - +0.488 (global route)
     - 0.0
     - +0.086 (global route)
     - 0
     - 542 at the eighth pass
     - 16,467 after synthesis
     - \-
   * - lane-route-18
     - lane
     - 11ed21f from a clean checkout (make signoff, runs/signoff-11.rst)
     - signed off (SIGNOFF OPEN on mutants alone)
     - +0.064
     - 0.0
     - +0.094
     - 0
     - 0
     - 20,585
     - 206,014
   * - top-route-17
     - top
     - 11ed21f from a clean checkout (make signoff, runs/signoff-11.rst)
     - first detailed route, 148 markers after its eleventh pass; the run ended with the session
     - +0.429 (global route)
     - 0.0
     - +0.096 (global route)
     - 0
     - 148 at the eleventh pass
     - 16,467 after synthesis
     - \-
   * - lane-eco-18
     - lane change
     - 11ed21f from a clean checkout (make signoff, runs/signoff-11.rst)
     - third repair round; the run ended with the session
     - \-
     - \-
     - \-
     - \-
     - \-
     - 79 added by the patch
     - \-

   * - top-route-18
     - top
     - 6b23419 on the build of runs/signoff-11.rst (runs/signoff-12.rst)
     - signed off (SIGNOFF OPEN on levels alone); flat timing failed on the lanes' clock offset
       (0.303 to 0.417 ns early at ss), so the top was built again
     - +0.103
     - 0.0
     - +0.076
     - 0
     - 0
     - 19,444
     - 163,036
   * - top-route-19
     - top
     - 29b5f50 on the build of runs/signoff-11.rst (runs/signoff-12.rst)
     - signed off (SIGNOFF OPEN on levels alone)
     - +0.167
     - 0.0
     - +0.082
     - 0
     - 0
     - 19,424
     - 162,926
   * - lane-eco-19
     - lane change
     - 11ed21f to 9cf14d5 on the build of runs/signoff-11.rst (runs/signoff-12.rst)
     - signed off (SIGNOFF OPEN on mutants, antenna and electrical, listed)
     - +0.028
     - 0.0
     - +0.095
     - \-
     - 0
     - 20,752 (129 added)
     - 207,767
   * - lane-route-19
     - lane
     - a83e19f from a clean checkout (make signoff, runs/signoff-13.rst)
     - signed off (SIGNOFF OPEN on mutants alone); scan chains in band order
     - +1.182
     - 0.0
     - +0.089
     - 0
     - 0
     - 17,288
     - 192,116
   * - lane-eco-20
     - lane change
     - a83e19f from a clean checkout (make signoff, runs/signoff-13.rst)
     - signed off (SIGNOFF OPEN on mutants alone)
     - +0.993
     - 0.0
     - +0.090
     - \-
     - 0
     - 17,370 (80 added)
     - 193,193
   * - top-route-20
     - top
     - a83e19f from a clean checkout (make signoff, runs/signoff-13.rst)
     - GDS; one net over the antenna limit after the repair rounds (net3481), which failed
       sign-off's antenna check, so the top was built again from its repair stage
     - +0.107
     - 0.0
     - +0.061
     - 0
     - 0
     - 16,467 after synthesis
     - \-
   * - top-route-21
     - top
     - bc1b93d on the build of top-route-20 from its repair stage (make signoff,
       runs/signoff-13.rst)
     - signed off (SIGNOFF OPEN on levels alone)
     - +0.106
     - 0.0
     - +0.063
     - 0
     - 0
     - 19,216
     - 160,692

Records
-------

- ``lane-synthesis.rst``: the lane's mapping for delay and the choice of ``MULTIPLIERS``
  (runs lane-mapping-default, lane-mapping-delay, lane-counts, lane-counts-2).
- ``lane-place-1.rst``: the first placement of the committed lane (run lane-place-1).
- ``top-place-1.rst``: the first placement of the top on the lane's timing views (run top-place-1).
- ``lane-routing-1.rst``: the lane's met2 overflow, the trials on the bank's place, density and
  pins, and the settings the flow took from them (runs lane-grt-1 and the routing trials).
- ``lane-place-2.rst``: the lane placed with those settings (run lane-place-2).
- ``top-place-2.rst``: the top placed on the current lane (run top-place-2).
- ``top-route-1.rst``: the top's clock tree, global route and first detailed route (runs top-cts-4,
  top-grt-3 and top-route-1).
- ``lane-routing-2.rst``: the bank in the south-west corner, the empty pocket beside it and the
  lane's detailed routing (runs lane-grt-3, lane-grt-4 and the lane-route runs).
- ``top-routing-2.rst``: the lanes' clocks round the lanes, met5 capacity over lanes 1 and 2 and
  the antennas of the crossing nets (runs top-grt-4 to top-grt-8 and the top-route runs).
- ``signoff-1.rst``: the first full sign-off of both levels (runs lane-route-3 and top-route-3),
  and flat timing across them.
- ``lane-routing-3.rst``: the lane's pins on every second met5 track, its boundary buffers, the
  second repair after antenna repair, and its detailed routing (runs lane-grt-5, lane-grt-6,
  lane-route-4 and lane-route-5).
- ``top-routing-3.rst``: the global router and the lane's met4 obstruction, the sinks of the nets
  across the lanes, and the top's detailed routing (runs top-place-4 to top-route-5).
- ``signoff-2.rst``: the second full sign-off of both levels (runs lane-route-5 and top-route-5),
  flat timing and the project's own checks.
- ``lane-routing-4.rst``: the lane's knot, its strap ends over the bank, its clock tree, antenna
  repair with diodes and the repair rounds after detailed routing (runs lane-grt-7 to
  lane-route-8).
- ``top-routing-4.rst``: the top with the lane's pins off its met5 pairs, and its repair rounds
  after detailed routing (run top-route-6).
- ``signoff-4.rst``: the sign-off of run lane-route-9 (strap ends trimmed with their pins, repair
  rounds after detailed routing) and of top-route-6 with that lane; picture lane-route-9.png.
- ``signoff-3.rst``: the sign-off of the closure runs lane-route-8 and top-route-6, flat timing
  and the project's own checks.
- ``signoff-5.rst``: both levels rebuilt from synthesis, the repair rounds' diodes disconnected
  before repair, and the route ECO of the final stage (runs lane-route-10 and top-route-7), their
  sign-off and the project's own checks; pictures lane-route-10.png and top-route-7.png.
- ``lane-eco-1.rst``: the first physical run of the lane change on lane-route-10, its netlist
  patch, routing and antenna rounds, not finished.
- ``signoff-6.rst``: both levels by ``make signoff`` from an empty build folder (runs lane-route-11
  and top-route-8), the lane views written from the placed lane in that run and the fix, the top's
  met5 shorts over lane 1, the project's checks, and the lane change's first repair round with
  sizing (run lane-eco-2, stopped); picture top-route-8.png.
- ``top-routing-5.rst``: the met5 tracks that the top's supply straps cover or crowd, made routing
  obstructions for both routers, and the top drawn again with them (run top-route-9); picture
  top-route-9.png.
- ``lane-eco-3.rst``: the lane change repaired on estimated wires before its first route, its scan
  links, its incremental global route and guides, and its start places beside the selection (runs
  lane-eco-3 to lane-eco-7).
- ``lane-eco-8.rst``: the lane change's setup through the clamp (the register takes the decoded
  limit, setup repair in the stage), its last antenna nets and the clock leaf of its new
  registers (runs lane-eco-8 to lane-eco-12).
- ``signoff-7.rst``: the v1.0 build from an empty folder (runs lane-route-12, top-route-10 and
  lane-eco-12), its sign-off of all four configurations, the release runs and the project's checks.
- ``signoff-8.rst``: v1.0 (e65e54f) rebuilt by one ``make signoff`` from an empty folder (runs
  lane-route-13, top-route-11 and lane-eco-13), the views, and the lane change's stage found not
  to repeat.
- ``lane-budgets-1.rst``: flat timing's slack through each lane port group and its clock insertion
  by group of sinks at ss, tt and ff, on the v1.0 databases (lane-route-12 and top-route-10).
- ``lane-eco-14.rst``: the lane change's stage made to repeat, its cause in the patch script's set
  order, and three runs of the stage with the same database (runs lane-eco-14 to lane-eco-16).
- ``top-clock-1.rst``: the lanes' clock edge budget, a clock buffer for each lane pin and the
  balance measured flat, the two top routings that stopped, and the figures and sign-off of runs
  lane-route-14, top-route-14 and lane-eco-16 beside release 1.0.
- ``signoff-9.rst``: release 1.1 built by one ``make signoff`` of b470ee5 from a clean checkout
  (runs lane-route-15, top-route-15 and lane-eco-17, bit for bit lane-route-14, top-route-14 and
  lane-eco-16), its recorded sign-off, the release runs, the project's checks, the views and the
  power by group; and, after the tag, flat timing and power of the top with the changed lanes.
- ``top-repair-1.rst``: RSZ-0074 in the top's fourth repair round traced to the parasitics source
  that timing repair sets on a routed design, the smallest case, and the fix in the repair rounds
  (runs top-repair-1a and top-repair-1b).
- ``power-1.rst``: the clock gates of release 1.2 steered on placement estimates, the lane and the
  top to their clock trees, and the top's gated branches levelled (runs lane-power-1 and 2,
  top-power-1 to 3).
- ``signoff-10.rst``: the release 1.2 build from a clean checkout of 97bb659, stopped in the gated
  lane's first repair round (run lane-route-16).
- ``lane-repair-2.rst``: the gated lane's branches levelled, its repair rounds' electrical repair
  on the extracted misses in place of wire-load timing, and the top's tree on the gated lane (runs
  lane-route-17, lane-repair-2 and top-route-16).
- ``signoff-11.rst``: release 1.2 built by one ``make signoff`` of 11ed21f from a clean checkout
  (runs lane-route-18, top-route-17 and lane-eco-18).
- ``signoff-12.rst``: the release 1.2 build completed on the same clone: the top's tree without
  root rules, its last markers routed again, its delay chain set for the lanes' edge (runs
  top-route-18 and top-route-19), the lane change on the gated lane (run lane-eco-19), the
  recording and release sign-off runs, the project's checks, views and power.
- ``signoff-13.rst``: the lane's scan chains in band order, the lane, the lane change and the top
  laid out again (runs lane-route-19, lane-eco-20, top-route-20 and top-route-21), the top's last
  antenna gate sized up, the sign-off of all four configurations, the project's checks, views and
  power, and the scan link length, wire and power before and after.
