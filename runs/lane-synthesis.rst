Lane synthesis: mapping for delay and the choice of MULTIPLIERS
===============================================================

Runs lane-mapping-default and lane-mapping-delay placed the lane at ``MULTIPLIERS`` = 4 from the
lane RTL as it stood just before commit aa4f76c (the committed datapath and extrapolation units
changed a little after these runs). Run lane-counts synthesized the committed lane (aa4f76c) with
the flow's script for 4, 5 and 6 multipliers.

Cause
-----

With Yosys's own ABC script and a delay target, every wide adder came out as a chain of maj3
cells. The worst placed path ran from the multiplier's stage-2 register through 21 maj3 and
and-or cells of the accumulator's final adder::

    Startpoint: u_datapath.g_mult[1].u_mult.start_2$_DFF_PN0_
    Endpoint: u_datapath.g_mult[1].u_mult.accumulator[37]$_DFFE_PP_
      2.509 v _18536_/X (sky130_fd_sc_hd__maj3_1)
      ...
     17.932 v _18600_/X (sky130_fd_sc_hd__a31o_1)
    -6.588   slack (VIOLATED)

A tighter target changed nothing, because ABC's area-oriented mapper takes the target as met in
its own delay model.

Fix
---

The flow now maps with ABC's standard-cell mapper followed by buffering and gate sizing
(``flow/lib/abc_delay.script``). The same multipliers then close with margin, for about 40%
more cells, most of them nand2 and inverters.

.. list-table::
   :header-rows: 1

   * - run
     - mapping
     - cells
     - placed setup WNS (ns)
     - placed TNS (ns)
     - hold WNS at ff (ns)
   * - lane-mapping-default
     - Yosys ABC script, -D 12500
     - 15,405
     - -6.588
     - -893.0
     - -0.086
   * - lane-mapping-delay
     - flow/lib/abc_delay.script
     - 21,428
     - +1.071
     - 0.0
     - -0.060

MULTIPLIERS
-----------

The statement of work sizes the lane by its multipliers and asks for the value that brings the
lane nearest 16,000 cells at the first synthesis. Run lane-counts used the flow's synthesis, the
one the design is built with:

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - cells
     - cell area (um2)
     - with the SRAM (um2)
   * - 4
     - 26,141
     - 183,453
     - 374,166
   * - 5
     - 28,698
     - 198,444
     - 389,157
   * - 6
     - 31,019
     - 215,310
     - 406,023

Four multipliers are nearest, so ``MULTIPLIERS`` stays at 4. With Yosys's own ABC script the
committed lane gave 15,095, 16,879 and 18,502 cells (a unit-level synthesis outside the flow,
counting about 600 isolation cells that ABC picked and the flow excludes); there 5 would be 26
cells nearer than 4, but that mapping misses the clock by 6.6 ns. The lane is well off the
16,000-cell estimate. It is neither padded nor cut: the extra cells are the delay mapping's small
gates, and the multiplier count is already the smallest allowed.

Not checked: the lane-mapping runs used placement parasitics only, and their RTL is not the
committed one.

Later mapping
-------------

The flow later moved to ``flow/lib/abc_nf.script`` (structural choices and ABC's
delay-constrained mapper, then buffering and sizing) because the small gates of the mapping
above crowded met2 (record ``lane-routing-1.rst``). Run lane-counts-2 (6fdf17d) synthesized the
lane with it for each value:

.. list-table::
   :header-rows: 1

   * - MULTIPLIERS
     - cells
     - cell area (um2)
     - with the SRAM (um2)
   * - 4
     - 15,743
     - 163,671
     - 354,383
   * - 5
     - 17,575
     - 179,226
     - 369,938
   * - 6
     - 19,118
     - 194,157
     - 384,870

Four multipliers stay nearest 16,000, now within 257 cells of the estimate.
