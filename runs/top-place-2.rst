Top placement 2
===============

The top of 4d6e704 (placement scripts as committed there) placed again on the current lane
(``make top-place``): the lane's abstract and its slow and fast timing views were written from
the clock-tree database of lane run lane-grt-2 (6fdf17d, bank in the north-west corner,
772.34 x 1,055.36 um), with the lane's clock propagated.

.. image:: top-place-2.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - top-place-1 (a2e3125)
     - top-place-2 (4d6e704)
   * - die
     - 4,523.64 x 1,088.00 um (4.16:1)
     - 4,354.36 x 1,088.00 um (4.00:1)
   * - middle column
     - 1,134.40 um
     - 1,134.40 um (x from 1,620.10 to 2,754.50 um)
   * - placed cells and taps
     - 19,212 and 10,665
     - 19,049 and 10,665
   * - utilization
     - 45.3%
     - 45.2%
   * - setup WNS and TNS at ss
     - +0.056 ns, 0.0 ns
     - -0.059 ns, -0.106 ns
   * - hold WNS at ff, before the clock tree
     - -0.851 ns
     - -0.537 ns

The worst setup path is the one of top-place-1, from the reduction's first level through the
second compare into the status register::

    Startpoint: u_reduce.pair_west[18]$_DFF_P_
    Endpoint: status_data[17]$_DFFE_PN0P_
    -0.059   slack (VIOLATED)

It is within the 5% allowed at placement, and the flow's placement stage runs no timing repair.
Hold waits for the top's clock tree, which is balanced against the lanes' insertion.
