Lane placement 2
================

The lane of 6fdf17d (RTL unchanged since aa4f76c, ``MULTIPLIERS`` = 4) with the flow's new
mapping and floorplan (record ``lane-routing-1.rst``): ``flow/lib/abc_nf.script``, the bank in
the north-west corner, pins at 3.4 um, routability-driven global placement at a density of
0.40 (``make lane-place``, four threads).

.. image:: lane-place-2.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - lane-place-1 (aa4f76c)
     - lane-place-2 (6fdf17d)
   * - synthesized cells
     - 26,141
     - 15,744
   * - placed cells without taps
     - 34,928 instances with taps
     - 16,425
   * - core
     - 794.42 x 1,033.60 um
     - 752.10 x 1,033.60 um
   * - utilization
     - 50%
     - 50%
   * - setup WNS at ss
     - +0.659 ns
     - +0.328 ns
   * - hold WNS at ff, before the clock tree
     - -0.047 ns
     - -0.083 ns

The worst setup path is a multiplier's accumulator through saturation into a value register::

    Startpoint: u_datapath.g_mult[0].u_mult.accumulator[33]$_DFFE_PP_
    Endpoint: u_datapath.g_value[20].g_first.copy0[16]$_DFFE_PP_
     0.328   slack (MET)

The same settings in trial r5 (three threads) gave the same placement figures, +0.147 ns setup
and +0.078 ns hold after the clock tree, and an overflow of 9,756 after global routing.
