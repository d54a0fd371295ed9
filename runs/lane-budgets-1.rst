Lane budgets 1: slack through the lane pins and clock insertion, measured flat
==============================================================================

What was asked
--------------

The integration notes give the lane's port budgets by group, and their last column, the slack
that the top leaves at the lane's pins, stood open: flat timing reported the worst paths of the
whole design only. The notes also gave no clock insertion at tt, since the flow's clock reports
cover ss and ff.

What changed (8baf46c)
----------------------

``scripts/flat_timing.tcl`` now reports, in each mode and corner:

- for each lane and each port group (broadcast, candidate, reset and scan enable, result, scan),
  the worst setup and hold path through the group's pins (``find_timing_paths -through`` the
  lane's hierarchical pins), into ``<mode>_<corner>.lane_pins.rpt``, with the worst over the
  lanes as FIGURE lines. A functional group with no timed path in mode ``func``, or the scan group
  with none in mode ``shift``, fails the session;
- in mode ``func``, the clock insertion from the ``clk`` port by group of sinks (the top's
  registers and SRAMs, each lane's registers, the lanes' SRAMs), each sink at the mean of its
  early and late arrival on its active edge, as the port budgets measure it
  (``::clock_arrival::measure`` of the sign-off command's ``sdc.tcl``, which the mode SDCs
  source), into ``func_<corner>.clock.rpt``. A group without sinks fails the session.

``scripts/flat_timing.sh`` times the typical corner beside ss and ff (six sessions). The
damaged-input run of ``make flat-timing-bad`` misnames the broadcast pins and the lane sinks
(``FLAT_BAD_GROUP``) on routed data and must fail on both; it did::

    FAIL no clock sinks among the u_lane0 registers, ...
    FAIL no pins of group broadcast on u_lane0, ...
    FAIL no timed setup path through the broadcast pins, ...
    flat-timing failed on the misnamed lane pins and clock sinks, as it must

The run
-------

``make flat-timing`` at 8baf46c on the v1.0 databases (runs lane-route-12 and top-route-10, in
the build of runs/signoff-7.rst), on 3 threads a session: every mode and corner met.

Worst slack through each group's pins over the four lanes, in ns (``func``: setup at ss, hold at
ff; the reset group gives recovery and removal):

=====================  ======================================  =====================  ============
group                  setup at ss (lane, path)                hold at ff (lane)      setup at tt
=====================  ======================================  =====================  ============
broadcast              +3.553 (u_lane0, bcast_addr[2] to the   +0.281 (u_lane2)       +7.912
                       bank's read_address[0])
candidate              +7.748 (u_lane0)                        +0.206 (u_lane1,       +9.916
                                                               cand_data[0] to din0)
reset, scan enable     +4.302 recovery (u_lane2)               +0.737 removal         +7.850
result                 +7.069 (u_lane3, res_valid to the       +0.392 (u_lane2)       +9.420
                       reduction's held[3][30])
scan (``func``)        +5.124 (u_lane2)                        +0.161 (u_lane0)       +7.275
scan (``shift``)       +35.124                                 +0.161                 +37.275
=====================  ======================================  =====================  ============

The four lanes differ by less than 2 ns in each group; lane 0, an outer lane, has the least setup
slack on the broadcast and candidate wires. The hold figures at ff
are the figures of the whole design's shortest lane paths: the candidate data into the bank's data
pin and scan_in into the first scan flop.

Clock insertion from the ``clk`` port, mean (ns) and spread over the sinks::

    sinks                count   ss mean  spread   tt mean  spread   ff mean  spread
    top registers         2492     4.943   0.273     2.725   0.152     1.799   0.110
    top SRAM clock pins      2     4.782   0.023     2.643   0.016     1.773   0.012
    u_lane0 registers     2595     5.350   0.320     2.964   0.185     1.943   0.132
    u_lane3 registers     2595     5.343   0.320     2.960   0.185     1.940   0.132
    lane SRAM clock pins     4     5.361   0.010     3.004   0.006     2.025   0.004

(lanes 1 and 2 lie between lanes 0 and 3.) Whole design: func setup +0.055 ns at ss, +3.716 at
tt, +4.377 at ff; hold +0.476 at ss, +0.182 at tt, +0.080 at ff; shift setup at least +22.774,
hold +0.080 at ff.

What it shows
-------------

- The specification's estimate of the top's margin on the lane wires (about 2.5 ns on a broadcast
  or candidate wire, 4.5 ns on a result wire) holds with room: +3.553 ns and +7.069 ns at ss.
- The lanes' registers are clocked 0.40 ns after the top's at ss (0.24 ns at tt, 0.14 ns at ff).
  ``make floorplan-figures`` puts the lane clocks within 0.199 ns of the top's mean, since it adds
  the lane view's insertion (2.764 ns at ss, the mean of the view's shortest and longest tree
  path) to the pin arrival (2.374 ns); behind the top's real clock wire the lane's registers sit
  2.97 ns after the pin. The cause is the edge at the lane's clock pin: the view is written with
  an ideal one, and flat timing shows a 0.516 ns transition at ``u_lane2/clkbuf_0_clk/A`` at ss.
  The lane alone in OpenSTA (lane-route-12 netlist and SPEF, ss) gives a mean register insertion
  of 2.753 ns with an ideal edge, 2.798 ns at 0.1 ns, 2.886 ns at 0.3 ns and 2.969 ns at 0.5 ns.
  By the flat measure the project's 0.3 ns figure is missed. Every flat path meets timing with the
  offset, and the top was not balanced again; listed in the integration notes, section Open
  items.
- The top's SRAMs read on the falling edge, whose arrival is 0.16 ns before the top's registers'
  rising-edge mean at ss; ``final_clock.txt`` gives their rising edge (5.006 ns).

Seen beside it
--------------

With placement estimates (``--estimate``), the same build reads 11,480 drivers without full
parasitics (576 partially unannotated drivers in the annotation report, the lane's scan-enable
tree among them), so ``make flat-timing-estimate`` fails on these databases of its own, and the
damaged-input run with one lane net dropped from the estimate shows only 4 more. The cause was not
found; routed data, which ``make checks`` times, reads every loaded driver annotated.
