Lane change 14: the stage repeats (runs lane-eco-14 and lane-eco-15)
=====================================================================

Cause
-----

The lane change's stage gave two databases from the same inputs at the same thread count (runs
lane-eco-12 and lane-eco-13, +0.034 ns and +0.074 ns setup), and their logs first differed in the
track assignment of the first detailed route (``DRT-0186``: 14,987 and 14,844 wires against 14,994
and 14,843). The difference starts earlier, in the patch script ``flow/lib/eco_patch.py``.

The script finds the loads to move onto a new net by walking its table of simulated net values,
and that table was built from Python sets of net names. Python orders a set of strings by a hash
that it draws anew in every process, so two layout nets holding the old ``result_length[1]``
(``result_length\[1\]`` and its buffered copy ``net1610``) came in either order. The edit file
then connects the pins of ``eco_net_73`` in one of two orders::

    104d103 <   {{_12288_} {B} {eco_net_73}}
    109a109 >   {{_12288_} {B} {eco_net_73}}

The database stores the net's pins in the order of connection, the global router writes the same
guide boxes for that net in another order, and the detailed router's track assignment follows.
No other net's guides differ. Run on the lane's own databases with ``PYTHONHASHSEED`` set, the old
script wrote two different edit files: 7 of 12 seeds against 5 on the clock-tree database, 3 of 4
against 1 on the routed one. Run on the frozen lane with the seed that gives the other order, the
old script's stage reached lane-eco-12's first track assignment (14,987 and 14,844 wires, the run
stopped there), while the fixed script reaches lane-eco-13's.

Eco.tcl was read for the other usual causes and has none of them: no file globs, arrays, process
ids or fixed names under ``/tmp``, and every OpenROAD session and the extraction it starts run at
the thread count asked for.

Fix
---

The script walks every set of names in sorted order (commit 2c8302c): an expression's variables,
the registers, the clock pins and the search for loads to move. With it the edit file is
byte-identical for every seed tried (0 to 11 on the clock-tree database, 0 to 3 on the routed one).
Setting ``PYTHONHASHSEED`` was not taken as the fix, because it would hide any order that still
depends on a hash.

The runs
--------

Two runs of the stage through ``6_final``, each in its own folder, one after the other, from the
frozen lane of run lane-route-14 (``6_final.odb`` 8a53794b) on CPUs 0-7 with 8 threads, as
``flow/eco.mk`` sets them, while the top's detailed route ran on CPUs 8-14. Lane-eco-14 ran from
01:15 to 01:36 and lane-eco-15 from 01:48 to 02:08 (about 1,200 s for the routed stage, 35 s for
the final stage).

===================  ==========================================  ==========================
file                 lane-eco-14                                 lane-eco-15
===================  ==========================================  ==========================
``1_synth.v``        f977ec25cffd9503b902907b81dc758369effb5a    same
``eco_edits.tcl``    0bc86139eb86acf99520efc7e5fcfe888362be01    same
``5_route.odb``      deb614f4f668fc45ae6f99ebc0fb0140ddd04133    same
``6_final.odb``      deb614f4f668fc45ae6f99ebc0fb0140ddd04133    same
``6_final.def``      9fc02ba5                                    same
``6_final.v``        fc23835a                                    same
===================  ==========================================  ==========================

All 53 reports are byte-identical, the logs differ in times and folder names only and the SPEF
files in their date line only. The edit order that the sorted walk gives is lane-eco-13's: the
first track assignment gives 14,994 and 14,843 wires and the repair rounds find 15, 5, 2 and 1
antenna nets before a clean round, as in lane-eco-13.

================================  ================  =================
figure (stage and final reports)  lane-eco-13       lane-eco-14 and 15
================================  ================  =================
setup at ss                       +0.074 ns         +0.074 ns
cells placed by the patch         80                80
frozen instances in place         99.70%            99.70%
antenna, slew and capacitance     none              none
================================  ================  =================

A third run, ``make lane-eco`` in the build folder at commit 2c8302c (run lane-eco-16, 02:16 to
02:38, 1,239 s for the routed stage), gave the same ``eco_edits.tcl``, ``5_route.odb`` and
``6_final.odb``. Sign-off was run on that database only (runs/top-clock-1.rst).
