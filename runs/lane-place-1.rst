Lane placement 1
================

The committed lane (aa4f76c, ``MULTIPLIERS`` = 4) through synthesis, floorplan, power grid, scan
replacement, global placement with scan stitching, electrical repair and detailed placement
(``make lane-place``).

.. image:: lane-place-1.png
   :width: 300

The bank (orange) sits against the outer edge, rotated R90 so that 70 of its 79 port-0 pins face
into the lane. Flops are red, other cells green. The placer keeps the logic next to the pin edge
and leaves the corners beside the SRAM empty.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 794.42 x 1,033.60 um (die 814.66 x 1,055.36 um)
   * - utilization (cells, taps and SRAM over the core)
     - 50%
   * - scan chains
     - two, of 1,297 and 1,298 flops
   * - setup WNS and TNS at ss
     - +0.659 ns, 0.0 ns
   * - hold WNS and TNS at ff (before the clock tree)
     - -0.047 ns, -0.725 ns
   * - run time (4 threads)
     - synthesis 77 s, floorplan 10 s, global placement 212 s, placement 290 s

The worst setup path starts at the ``scan_en`` input, which the flow leaves unconstrained by case
analysis so that shift paths are timed too, and ends at a multiplier's issue register::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_datapath.g_mult[2].u_mult.issue_1$_DFF_PN0_
     0.662   slack (MET)

The worst register-to-register path has +0.85 ns. Hold is left to the clock-tree stage, where it
is repaired with both corners loaded.

Not checked here: routing, the clock tree, and the shift mode on its own.
