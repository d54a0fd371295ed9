Sign-off 2: both levels after the second routing pass
=====================================================

The sign-off command ran every check on the routed lane (run lane-route-5) and on the routed top
(run top-route-5), each with ``--record``, 8 and 7 jobs, on the databases of commit c426502. The
top was built on the views of the lane's clock-tree database (run lane-grt-6), whose abstract is
the routed lane's, byte for byte; sign-off times the top with the views of the routed lane.

Both runs read the pending list of the first pass. Where a check now passed, the command failed
it for its stale pending row (``nothing fails under the pending row ...: remove the row``): slack
at the lane, and macros, slack, clocks and electrical at the top. The rows were removed, and
``signoff run --only`` on those checks then passed them all (``SIGNOFF PARTIAL``, 1 and 4
passed). With that, the lane passes 21 checks and the top 25.

Lane
----

``SIGNOFF FAIL mpdtc_lane (not signed off): 20 passed; failed: slack; open: mutants, routing,
antenna, drc, lvs, clocks, electrical``

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - slack
     - pass (on its items)
     - +0.298 ns setup at ss in func, +0.117 ns hold at ff, 14,974 endpoints timed
   * - electrical
     - open
     - 56 pins over the 1.5 ns slew limit at ss (from 1,253), 11 over capacitance (from 188);
       the input ports are all buffered, and the tied SRAM address pins are held to the SDC
   * - clocks
     - open
     - clock-pin slew 227.9 ps at tt on 3 of 2,595 pins, against 150 ps
   * - antenna
     - open
     - 151 nets after detailed routing; none after global routing
   * - routing, drc, lvs
     - open
     - 25 router markers, 2 m1.2 and 2 m2.2 markers and 6 shorts, in one knot near (500, 780) um
       and at the datapath's edge north of the bank
   * - mutants
     - open
     - 12 of 20 control mutants, 14 needed, as in the first pass (the RTL has not changed)
   * - ir, power
     - pass
     - 0.10% static drop (1.8 mV) against 1.0%; 17.3 mW
   * - coverage
     - pass
     - 100% of lines and 100% of branches

The equivalence, gate simulation, crossings, structure, grid, macros, placement, parasitics,
corners, constraints, exceptions and sdc checks pass.

Top
---

``SIGNOFF FAIL mpdtc (not signed off): 21 passed; failed: macros, slack, clocks, electrical; open:
routing, antenna, drc, lvs, levels``

The drc check took 24 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - slack
     - pass (on its items)
     - +0.047 ns setup at ss, on the reduction's second compare; +0.083 ns hold at ff
   * - clocks, electrical
     - pass (on their items)
     - no clock pin over 150 ps; no pin over its slew or capacitance limit
   * - macros
     - pass (on its items)
     - the lane's abstract as placed is the one given
   * - antenna
     - open
     - 34 nets, most just over the limit
   * - routing, lvs
     - open
     - 80 markers in sign-off's trace of the router's 95 (met4 and met5 at the met5 supply pairs
       over lanes 1 and 2); 5 shorts, four between candidate inputs of lanes 0 and 3 and one
       between the supplies through a net's met4 jogs
   * - drc
     - open
     - 56 m5.2 at the top, at the same pairs; the lane's 2 m1.2 and 2 m2.2; 72 via3.1, 192
       via3.1_a and 72 via3.2 at the bank's ring inside the lanes and in the SRAM cell, which the
       lane's own drc does not report (not explained)
   * - levels
     - open
     - the lane's GDS has not passed its own sign-off
   * - mutants, coverage, equiv, gatesim, crossings, ir, power
     - pass
     - coverage 99.8% of lines and 99.4% of branches; static drop 0.08% (1.4 mV); 24.8 mW

Project checks
--------------

``make checks`` on the same databases:

- scan-sim: all ten chains shift through the routed netlists (lane chains of 1,297 and 1,298, top
  chains of 1,245).
- result-bound: 4 cycles from the last lane result to the command, against 5.
- floorplan-figures: the top passes every figure (registers within 0.160 ns of the mean at ss,
  lane clocks within 0.075 ns); the lane fails its clock figure, every register within
  0.420 ns of the mean at ss against 0.3 ns, and passes the rest. ``make checks`` stops there, so
  flat timing was run on its own.
- flat-timing: passes in both modes at both corners. ``func`` at ss: +0.048 ns setup on the
  reduction's second compare; at ff: +0.084 ns hold::

    FIGURE flat_setup_wns_func_slow_ns 0.048
    FIGURE flat_hold_wns_func_fast_ns 0.084
    FLAT TIMING PASSED (func, slow)
    FLAT TIMING PASSED (func, fast)
    FLAT TIMING PASSED (shift, slow)
    FLAT TIMING PASSED (shift, fast)
