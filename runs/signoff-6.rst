Sign-off 6: both levels from an empty build folder by make signoff (runs lane-route-11, top-route-8, lane-eco-2)
================================================================================================================

The run
-------

``make signoff`` was started at 22:48 on a fresh clone of commit d1c5ef7, with its build folder
under /var/cache (empty), the lane pinned at 8 threads on CPUs 0 to 7 and the top at 7 threads on
CPUs 8 to 14. It did not run through in one piece; this is what happened, in order:

- The clone was brought forward by fast-forward four times while the lane built (to 651104b,
  ed4865c, e5537f7 and 6d806da) and twice after (849b575 and f5c75ae). Each time the changed files were read by no stage that
  had started (the top's global-route stage and final stage, the route ECO, the lane change's
  scripts, the Makefile's sign-off targets); the stages' content stamps show it, since no finished
  stage ran again.
- The top-level make was stopped and started again after the lane's stages (00:17), so that its
  sign-off runs would record their figures (``SIGNOFF_FLAGS=--record``, 6d806da). The lane's
  stages ran once, from synthesis to the abstract views.
- The top's clock-tree stage then reported a register insertion of 12.654 ns and a setup slack of
  -5.435 ns at ss. The lane's timing views had been written from the placed lane, not the routed
  one (clock-tree path 0 to 38.5 ns at ss against 2.6 to 2.9 ns): the view rules took the routed
  database only if it existed when make read the Makefile, and in one ``make signoff`` from an
  empty folder it did not. The views now always come from the routed lane (849b575). The wrong
  views were moved aside, written again from the routed lane (clock-tree path 2.605 to 3.101 ns,
  as in lane-route-10), and the top was built again from its floorplan (``make top-gds`` at
  f5c75ae). The stopped top had reached detailed routing; nothing of it was kept.
- The lane change's routing stage ran on from the first start (lane-eco-2, below) and was stopped
  in its first repair round (02:52).
- The sign-off of the lane is the one that this ``make signoff`` ran (with --record). The top was
  signed off with ``make top-signoff SIGNOFF_FLAGS=--record`` once it was built, side by side with
  ``make -k checks``. The lane's run had no lock to compare with in that folder (lock N/A); the
  lane's ``--release`` run, with the lock in reach, passed lock (2 of 2).

Run times: lane synthesis to GDS and views 1 h 50 min (detailed route 40 min, repair rounds 56
min, final stage 8 min); top floorplan to GDS 1 h 35 min (detailed route 68 min at 7 threads,
repair rounds 19 min).

Lane (run lane-route-11)
------------------------

``SIGNOFF OPEN mpdtc_lane``: 28 checks pass and only the mutants are open (13 of 20 control, as
before). The lane built from an empty folder came out as lane-route-10 did: the repair rounds found
92, 10, 2 and 0 antenna nets, and the final stage's route ECO took one net (a buf_6 beside an
a21oi_4 at 1.11 of its slew limit, 651104b) and routed it with 0 markers.

=============================  =================  =================
figure                         lane-route-10      lane-route-11
=============================  =================  =================
setup slack at ss              +0.084 ns          +0.084 ns
hold slack at ff               +0.076 ns          +0.076 ns
port skew                      0.171 ns           0.172 ns
IR drop                        0.131%             0.131%
power                          33.50 mW           33.50 mW
cell area                      207,024 um2        207,027 um2
logic cells, placed cells      15,146, 19,254     15,146, 19,254
router markers                 0                  0
=============================  =================  =================

``signoff run signoff/mpdtc_lane.toml --release`` on the same databases: ``SIGNOFF FAIL
mpdtc_lane (not signed off): 29 passed; failed: mutants``.

Top (run top-route-8)
---------------------

``SIGNOFF FAIL mpdtc``: 26 checks pass; routing fails; drc fails only because its pending row
had nothing left under it; lvs and levels are open. The figures are recorded in runs/signoff.csv.

- drc: the kit's deck finds nothing. The npc.2 marker of runs top-route-6 and top-route-7 is gone,
  and its pending row is removed. In this run the global-route stage's implant notch finder
  (01b8b8b) found no notch at any of its legalizations, so the pair did not form here; that the
  padding separates it was seen on top-route-7's clock-tree and global-route databases, where the
  finder found the pair and one legalization moved one cell by 0.46 um.
- routing: 4 shorts on met5 over lane 1, between y 583 and 607 um: the clock branch to lanes 0 and
  1 (clk_lanes_west_net) against three crossing nets, and one pair of crossing nets. The detailed
  route ended its 20 passes at 20 markers there; the repair rounds went to 15 and stopped once
  antennas (24, 1, 0 nets), electrical and timing were clean, since the rounds do not count
  markers. Run top-route-7, at 5 threads on the lane's clock-tree views, had routed the region
  clean. A trial by hand on a copy of the rounds' database (not part of the flow) took away the
  wires of the six nets in the markers and ran 20 more passes at 15 threads: 2,241 markers at its
  first pass, 17 at its last, in the same band between y 500 and 600 um (net3892, net3493, net409,
  net3796 and clk_lanes_west_net). Global route had reported no met5 overflow (20% of met5 used;
  over the lanes each routing tile holds two met5 tracks). Listed as mpdtc:routing.
- lvs: 10 of 11 items pass. The two shorts are those of routing. The lanes inside are now taken
  as clean from the lane's own run on the same GDS, which top-route-7 could not show, since the
  lane's GDS had been streamed again after its sign-off.
- levels: the lane's run is OPEN, on its mutants.
- Setup +0.006 ns at ss, hold +0.079 ns at ff, port skew 0.103 ns, IR drop 1.622% (the lanes'
  currents now included, against the top's share of 2.0%), power 158.8 mW (the four lanes'
  33.5 mW each now counted with the top's own), cell area 170,740 um2, 17,852 logic cells,
  21,257 placed cells, 78,436 cells at all levels.

``signoff run signoff/mpdtc.toml --release`` on the same databases, with the pending list of
that clone (which still held the drc row): ``SIGNOFF FAIL mpdtc (not signed off): 27 passed;
failed: routing, drc, lvs, levels``. Its drc item that fails is the stale pending row (removed
since); the deck found nothing.

The project's own checks
------------------------

``make -k checks`` on lane-route-11 and top-route-8: every check passes.

- scan-sim: 2 lane chains and 10 top chains shift through their chain order (2,796 cycles).
- reset-sim: 8 passed, 0 failed.
- result-bound: 4 cycles against 5, on every run of the cases.
- floorplan-figures: both levels pass. The top's registers are within 0.137 ns of the mean at ss
  (insertion 4.989 ns, skew 0.273 ns) and 0.056 ns at ff, against 0.335 ns in top-route-7, whose
  26 latest registers were the stream's staging registers of stages 1 and 5, in the middle column
  beside the other fourteen stages. The lane's are within 0.171 ns at ss.
- flat timing on extracted parasitics: met in every mode and corner; func +0.006 ns setup at ss
  (u_reduce.pair_east[29] to u_output.winner_length[4]) and +0.091 ns hold at ff.

The lane change (run lane-eco-2)
--------------------------------

The change's stage of e5537f7 ran on lane-route-11. Synthesis of the patched lane gave 15,792
cells, the netlist patch and its check came out as in lane-eco-1 (74 cells added, 11 removed,
4,096 random vectors), and the change's own routing ended with 0 markers after 13 passes.

The first repair round now takes slew and capacitance as well as antennas (651104b): 26 antenna
nets and 35 nets over their limits, 33 diodes, frozen drivers given a buffer beside them and new
drivers sized for their worst ratio. Its detailed route started at 4,023 markers, against about
700 for the antenna-only round of lane-eco-1, and went 1,844, 1,646, 1,355, 1,129, 968, 758, 562,
264, 207, 175, 122, 111 over twelve passes of up to 14 minutes each (77 shorts and 34 spacing
faults, on met1 and met2, among frozen nets such as scan_enable_leaf_96_net). The stage would not
have ended in this session, and it was stopped. There is no ECO database, no ECO sign-off and no
eco-kept figure from this run.

What this shows: the sizing in the rounds moves more than the antenna diodes do, and the round's
rerouting of every net with an extension point (202) on top of it gives the router far more to
mend. Sizing in a round of its own after the antenna rounds, or on fewer nets, is what the next
run of the change should try.
