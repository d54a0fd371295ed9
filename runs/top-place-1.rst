Top placement 1
===============

The top (RTL of a2e3125, flow of 7990883) through synthesis, floorplan, power grid, scan
replacement, global placement with scan stitching, electrical repair and detailed placement
(``make top-place``), with the lanes as the hardened partition. The lane's abstract and its slow
and fast timing views were written from the lane's clock-tree database (``4_cts.odb`` of the same
lane RTL, before routing), so the arcs into and out of the lanes carry the lane's propagated
clock. The abstract keeps the lane's own met5 supply straps over its SRAM as obstructions and
leaves the rest of met5 free; an abstract that obstructs every occupied layer whole stopped the
top's grid with ``PDN-0006 VGND on met4 is blocked by obstructions on met5 for u_lane0``.

.. image:: top-place-1.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 4,523.64 x 1,088.00 um (4.16:1)
   * - core
     - 4,493.28 x 1,055.36 um, with a 20.24 um row strip at the west end for the west pins' buffers
   * - channels
     - 40.00 um each, plain
   * - middle column
     - 1,134.40 um (x from 1,704.74 to 2,839.14 um)
   * - synthesized cells
     - 18,042 (lanes and SRAMs counted as one cell each)
   * - placed cells and taps
     - 19,212 cells and 10,665 taps, 171,178 um2
   * - utilization (own cells and SRAMs over the core less lanes and channels)
     - 45.3%
   * - scan chains 8 and 9
     - 1,303 flops each
   * - setup WNS and TNS at ss
     - +0.056 ns, 0.0 ns
   * - hold WNS and TNS at ff (before the clock tree)
     - -0.851 ns, -94.5 ns
   * - run time (4 threads)
     - floorplan 5 s, placement 373 s

The worst setup path runs from the reduction's first-level winner through the second compare
into the status register::

    Startpoint: u_reduce.pair_west[18]$_DFF_P_
    Endpoint: status_data[29]$_DFFE_PN0P_
     0.086   slack (MET)

Hold fails on paths that the clock tree settles: the top's registers still have an ideal clock
while the lane views carry about 1.1 ns of insertion at ff, and ``test_mode``, free in the flow's
constraints, reaches the lanes' reset pins with no delay.

Not checked here: routing, the top's clock tree and its balance against the lanes, and flat
timing.
