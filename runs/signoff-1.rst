Sign-off 1: the first full runs of both levels
==============================================

The sign-off command ran every check on the routed lane (run lane-route-3) and on the routed top
(run top-route-3), each with ``--record``, 8 and 7 jobs. The databases are those of commit
92ec133, with the final stage's renaming of the top's clock nets from the commit that records
this run. The top was built on the views of the lane's clock-tree database; sign-off times it with
the views of the routed lane.

Lane
----

``SIGNOFF FAIL mpdtc_lane (not signed off): 20 passed; failed: antenna, drc, lvs, slack, clocks,
electrical; open: mutants, routing``

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - slack
     - fail
     - -0.018 ns setup at ss on one of 7,321 endpoints (a multiplier's accumulator into the
       extrapolation), +0.118 ns hold at ff
   * - clocks
     - fail
     - clock-pin slew 176.7 ps at tt on one pin, against 150 ps; skew 0.531 ns, port skew 0.427 ns
   * - electrical
     - fail
     - 1,253 pins over the 1.5 ns slew limit at ss, 188 over capacitance; repair ran only on
       global-route parasitics. 41 input ports drive logic with no buffer
   * - antenna
     - fail
     - 142 nets; no repair after detailed routing
   * - routing, drc, lvs
     - open, fail, fail
     - 22 router markers, 5 m1.2 markers and 5 shorts, all in one knot near (500, 800) um
   * - mutants
     - open
     - 12 of 20 control mutants, 14 needed
   * - ir, power
     - pass
     - 0.10% static drop (1.8 mV) against 1.0%; 17.3 mW, 7.5 mW of it the SRAM
   * - coverage
     - pass
     - 100% of lines and 100% of branches

The equivalence, gate simulation, crossings, structure, grid, macros, placement, parasitics,
corners, constraints and exceptions checks pass.

Top
---

``SIGNOFF FAIL mpdtc (not signed off): 21 passed; failed: macros, slack, clocks, electrical; open:
routing, antenna, drc, lvs, levels``

The drc check took 34 minutes of the run's 36. Its results by check:

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure and cause
   * - slack
     - fail
     - -0.143 ns setup at ss on 2 of 5,299 endpoints, the reduction's second compare
   * - clocks
     - fail
     - clock-pin slew up to 761 ps at tt on 26 pins, the reset synchronizer's among them
   * - electrical
     - fail
     - 1,422 pins over the slew limit at ss, 30 drivers over capacitance, on the crossing nets
   * - macros
     - fail
     - the lane's abstract differs in its lower-layer obstructions from the one the top was built
       with
   * - antenna
     - open
     - 131 nets, 62 of them lane inputs reached over met5
   * - routing, lvs
     - open
     - 4,073 router markers over lanes 1 and 2; 353 faults at the lanes' edges and 6 shorts
   * - drc
     - open
     - 1,134 markers in 12 rules at the top (695 of them m5.2 spacing over lanes 1 and 2) and the
       lane's 5 m1.2 in each lane
   * - levels
     - open
     - the lane's GDS has not passed its own sign-off
   * - mutants, coverage, equiv, gatesim, crossings, ir, power
     - pass
     - static drop 0.08% (1.4 mV); 25.2 mW

Flat timing
-----------

``make flat-timing`` read both levels' final netlists and extracted parasitics in one OpenSTA
session for each mode and corner. In ``func`` at the slow corner it gives -0.142 ns, on the same
reduction path as the top's own sign-off, and at the fast corner +0.071 ns of hold, between the
two stages of the reset synchronizer::

    FIGURE flat_setup_wns_func_slow_ns -0.142
    FIGURE flat_hold_wns_func_fast_ns 0.071
    FLAT TIMING FAILED (func, slow)
    FLAT TIMING PASSED (func, fast)

In ``shift`` both corners pass: at the slow corner the worst setup path is a lane's SRAM read into
its prefetch register with 22.7 ns to spare, and at the fast corner hold is +0.071 ns on the same
synchronizer pair. The script fails as a whole on the ``func`` setup miss.
