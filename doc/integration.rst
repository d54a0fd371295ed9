Phalaborwa-MPDTC integration notes
==================================

The block that the chip places is the top level ``mpdtc``, a 4:1 strip of 4,353.90 x 1,088.00 um
between the measurement front end to the north and the gate-drive timer to the south. It contains
four hardened lane partitions (``mpdtc_lane``, instances ``u_lane0`` to ``u_lane3`` from west to
east) and, in the middle column, the top's own logic with its two coefficient SRAMs. The stream
comes in and the status goes out on the north edge, the command leaves on the south edge, and
clock, reset and test enter at the west end. Everything runs on one clock, ``clk``, and the block
takes its supply from ten pairs of met5 straps that run the length of the strip. The chip sees one
hard macro. The lanes appear in these notes only where their budgets and views are handed off with
it.

The design is not signed off (section Open items): every physical and timing check passes at both
levels and in the lane change, and what stays open is the lane bench's control mutants and the
levels check that follows from them (signoff/pending). The lane's scan chains are stitched in band
order since release 1.2, and the lane, the lane change and the top were laid out again for it (runs
lane-route-19, lane-eco-20 and top-route-21, runs/signoff-13.rst); the README's status and target
table give that build's figures, with the same outline, pins, supplies and port budgets. The
sections Clock and Power still give release 1.2's build: the gated
lane of run lane-route-18, the top of run top-route-19 and the lane change of run lane-eco-19
(runs/signoff-11.rst and runs/signoff-12.rst), with the same outline, pins, supplies and port
budgets. The section Lane budgets still gives release 1.1's figures through the lane pins; those
of release 1.2 are in runs/signoff-12.rst. Unless a figure names another run, it comes from the release 1.0 build
(runs/signoff-7.rst): the frozen lane of run lane-route-12 and the top of run top-route-10. The
sections Lane budgets and Views give release 1.1: the same frozen lane (run
lane-route-14, the same database) and a top whose clock tree was built again (run top-route-14,
runs/top-clock-1.rst), with the same outline, pins, supplies and port budgets. Release 1.1's one
``make signoff`` from a clean checkout (runs/signoff-9.rst) gave every database of runs
lane-route-14, top-route-14 and lane-eco-16 again, bit for bit, as runs lane-route-15,
top-route-15 and lane-eco-17, so the figures of those runs are the release's. The
lane change (section Lane change) replaces the lane's abstract, timing views and GDS inside the
block and keeps everything that these notes give for the chip.

Outline
-------

The outlines were fixed at RTL freeze from the areas measured after synthesis and the
utilization targets (50% for a lane, 45% for the top's middle column). The locked limits of each
level carry its die area as a goal, with 1% for row and site rounding.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core, origin in the die
     - die-area goal
     - run
   * - top, ``mpdtc``
     - 4,353.90 x 1,088.00 um (4,737,043 um2, 4.00:1)
     - 4,323.54 x 1,055.36 um at (15.18, 16.32) um
     - at most 4,785,000 um2
     - top-route-10
   * - lane, ``mpdtc_lane``
     - 772.34 x 1,055.36 um (815,097 um2)
     - 752.10 x 1,033.60 um at (10.12, 10.88) um
     - at most 824,000 um2
     - lane-route-12

Inside the top the lanes stand on the core's south edge (y = 16.32 um). From west to east the
strip holds these columns (run top-route-10):

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - column
     - x (um)
     - orientation
     - content
   * - port strip
     - 15.18 to 35.42
     -
     - buffers of the west-end pins
   * - ``u_lane0``
     - 35.42 to 807.76
     - R0
     -
   * - channel
     - 807.76 to 847.76
     -
     - 40.00 um, no cells
   * - ``u_lane1``
     - 847.76 to 1,620.10
     - R0
     -
   * - middle column
     - 1,620.10 to 2,754.04
     -
     - the top's logic, and ``u_table_a`` (R180) and ``u_table_b`` (MX) on the south edge
   * - ``u_lane2``
     - 2,754.04 to 3,526.38
     - MY
     -
   * - channel
     - 3,526.38 to 3,566.38
     -
     - 40.00 um, no cells
   * - ``u_lane3``
     - 3,566.38 to 4,338.72
     - MY
     -

The outline and the placement are set by ``flow/top/floorplan.tcl`` and
``flow/lane/floorplan.tcl``.

Pins
----

The top has 102 signal pins and the two supply nets. Signal pins touch the die edge and sit on the
tracks of their layer. The north and south pins are met2 shapes of 0.28 x 2.0 um, the west pins
met3 shapes of 2.0 x 0.3 um, and the clock pin a met5 shape of 3.2 x 1.6 um. The groups follow the
Phalaborwa-MPDTC interface, section Top-level ports, where the function of each port is given.
Positions are pin centres, along the edge, in the routed layout of run top-route-10
(``build/mpdtc/6_final.def``).

.. list-table::
   :header-rows: 1
   :widths: 13 32 6 11 6 8 24

   * - group
     - ports, in order along the edge
     - dir
     - edge, layer
     - pins
     - pitch (um)
     - centres (um)
   * - clock
     - ``clk``
     - in
     - west, met5
     - 1
     -
     - y 511.70
   * - reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[9]``, ``scan_out[0]`` to
       ``[9]``, south to north
     - in, out
     - west, met3
     - 23
     - 4.08
     - y 538.90 to 628.66 (span 89.76)
   * - stream
     - ``in_valid``, ``in_first``, ``in_last``, ``in_data[0]`` to ``[31]``, ``in_ready``, west
       to east
     - in, out
     - north, met2
     - 37
     - 6.9
     - x 1,782.73 to 2,024.23 (span 241.50)
   * - status
     - ``status_valid``, ``status_data[0]`` to ``[31]``, west to east
     - out
     - north, met2
     - 33
     - 6.9
     - x 2,360.03 to 2,580.83 (span 220.80)
   * - command
     - ``cmd_valid``, ``cmd_data[0]`` to ``[7]``, west to east
     - out
     - south, met2
     - 9
     - 4.6
     - x 2,168.67 to 2,205.47 (span 36.80)
   * - supply
     - ``VPWR``, ``VGND``, ten met5 straps each
     - inout
     - west and east ends, met5
     - 2
     - 108.8 (pairs)
     - section Supplies

The stream group is centred on the middle column's west quarter point and the status group on its
east quarter point, so the north pins lie within the middle column. The command pins are centred
on the 60 um gap between the two coefficient SRAMs. The clock enters on met5 because its trunk
runs on met5 (section Clock). The other west-end pins are buffered in the port strip, since their
wires cross lanes 0 and 1 on met5.

Supplies
--------

The block has one supply, ``VPWR`` and ``VGND``. Its pins are the top's ten pairs of horizontal
met5 straps, which run the whole core width. The chip feeds each strap at both ends, where a
ring of the chip meets the strip at its west and east edges, which gives 20 feed points per net.
The strap ends lie at the core edges, 15.18 um inside the die's west and east edges, so the
chip's met5 has to enter the outline over that margin to reach them.

.. list-table::
   :header-rows: 1
   :widths: 20 14 40 26

   * - straps
     - width
     - placement
     - set in
   * - top, met5, horizontal, ``VGND`` and ``VPWR`` pairs
     - 3.2 um
     - 3.6 um between the straps of a pair, a pair every 108.8 um (32 met5 tracks). The first strap
       is centred 1.8 um above the core's south edge: ``VGND`` at y = 18.12 + n x 108.8 um and
       ``VPWR`` at y = 24.92 + n x 108.8 um, n = 0 to 9, from x = 15.18 to 4,338.72 um.
     - ``flow/top/grid.tcl``, ``flow/top/power.tcl``
   * - top, met4, vertical, middle column
     - 1.6 um
     - 27.14 um pitch, the first half a pitch from the column's west edge, and one pair 4.0 um
       apart in the port strip
     - ``flow/top/setup.tcl``, ``flow/top/power.tcl``
   * - lane, met4, vertical (the lane's supply pins)
     - 1.6 um
     - 54.4 um pitch, 13 straps of ``VPWR`` and 14 of ``VGND``
     - ``flow/lane/setup.tcl``, ``flow/lane/pdn.tcl``

The top's met5 pairs cross the lanes and drop vias onto the lane's met4 straps. A lane is therefore
fed on met4 at those crossings, 93 points on ``VPWR`` and 99 on ``VGND``. The 3% static drop of the
statement of work is shared between the levels, because their drops add (Phalaborwa-MPDTC
specification, section Static IR drop). The table gives the drops that sign-off's ir check found
with the supply held ideal at these feed points (``make power-sources``). The top's run draws the
current of its own cells and of the four lanes, each lane at the 33.5 mW of its own sign-off run and
each SRAM at its view's power and 6 mW more, 158.8 mW in all (section Power). The drop of the chip's ring and bumps comes on top. Feeding fewer
strap ends has not been analysed.

.. list-table::
   :header-rows: 1

   * - level
     - fed at
     - limit
     - worst static drop
     - where
     - run
   * - lane
     - met4, 93 ``VPWR`` and 99 ``VGND`` points
     - 1.0% (18 mV)
     - 2.36 mV (0.131%) on ``VGND``, 2.34 mV (0.130%) on ``VPWR``
     - the bank ``u_bank.u_macro``
     - lane-route-12 (signoff)
   * - top
     - met5, both ends of the 10 + 10 straps
     - 2.0% (36 mV)
     - 29.2 mV (1.622%) on ``VPWR``, 26.9 mV (1.495%) on ``VGND``
     - the coefficient SRAM ``u_table_a``, in the middle column
     - top-route-10 (signoff)

The worst sum over both levels is therefore about 1.75%, against the 3% of the statement of work.
Sign-off of run top-route-6, before the lanes' currents were counted in the top's drop, gave 11.0 mV
(0.610%); fed along the whole length of the straps, the two levels showed only
0.10% and 0.08% (runs lane-route-5 and top-route-5).

Power
-----

``make power`` gives each level's power by group at tt and ss (``scripts/power_groups.tcl`` in
OpenSTA, one session a corner). It reads the routed netlist, the parasitics extracted from the
routed database (``6_final_typical.spef`` and ``6_final_slow.spef``) and the functional mode's
constraints, and it takes the activity of sign-off's workload at 80 MHz. A lane takes the activity
that its own sign-off run simulated on the lane bench's run ``dealt`` and kept in its folder
(``activity/activity.tcl``). At the top, sign-off simulates the lanes as RTL and counts each lane
at its own run's power, so its activity holds nothing inside a lane. We therefore run the top
bench's run ``workload`` on the routed netlists of the top and the lane in Verilator, with the kit's
cell models and no delays, and count every net's toggles into SAIF. The top is then timed flat, each
lane linked to the lane's netlist with the lane's parasitics read under it, as flat timing does. The
same simulation of the lane alone (``make power-lane-bench``) gives 33.493 mW against 33.491 mW
from sign-off's own activity, so the two agree.

The groups are OpenSTA's. The clock network holds the buffers, inverters and clock gates whose
outputs carry a clock, and the registers include the power of their own clock pins. Each group
column holds internal and switching power, and the leakage of all cells has a column of its own.
Each SRAM counts its Liberty view and the 6 mW of the specification (Phalaborwa-MPDTC
specification, section Static IR drop), which sign-off adds as well. The view puts all of its power
on the clock pins, 1.534 mW for each SRAM whether it is selected or not, so the SRAM column does not
follow the workload. The SRAM has a typical view only, so its ss figures are estimates. The script
fails when an input is missing, when a SPEF belongs to another design, when a loaded net has no
parasitics, when fewer than 95% of the pins take their activity from the run, or when the groups do
not add up to OpenSTA's own group totals (``make power-bad`` shows the first two).

.. list-table:: Power at the workload by group, in mW (each figure rounded on its own); release 1.2 build, release 1.1 in the last rows
   :header-rows: 1
   :widths: 28 7 11 10 13 8 9 8

   * - level, run and workload
     - corner
     - clock network
     - registers
     - combinational
     - SRAMs
     - leakage
     - total
   * - lane, lane-route-18, run ``dealt``
     - tt
     - 4.127
     - 5.943
     - 8.393
     - 6.222
     - 0.010
     - 24.695
   * -
     - ss
     - 3.403
     - 4.547
     - 6.974
     - 6.222
     - 0.118
     - 21.265
   * - changed lane, lane-eco-19, run ``dealt``
     - tt
     - 4.134
     - 5.952
     - 8.510
     - 6.222
     - 0.010
     - 24.829
   * -
     - ss
     - 3.409
     - 4.554
     - 7.074
     - 6.222
     - 0.120
     - 21.379
   * - top's own cells and SRAMs, top-route-19 flat, run ``workload``
     - tt
     - 3.770
     - 1.972
     - 0.519
     - 12.040
     - 0.019
     - 18.321
   * -
     - ss
     - 3.111
     - 1.538
     - 0.432
     - 12.040
     - 0.119
     - 17.240
   * - four lanes in the top, same run
     - tt
     - 8.672
     - 8.832
     - 11.098
     - 24.326
     - 0.038
     - 52.966
   * -
     - ss
     - 7.156
     - 6.817
     - 9.193
     - 24.326
     - 0.471
     - 47.963
   * - top with its lanes, same run
     - tt
     - 12.442
     - 10.804
     - 11.617
     - 36.366
     - 0.057
     - 71.287
   * -
     - ss
     - 10.266
     - 8.356
     - 9.625
     - 36.366
     - 0.590
     - 65.203
   * - top with the changed lanes, flat, changed bench's run ``workload``
     - tt
     - 12.240
     - 10.340
     - 10.933
     - 36.349
     - 0.057
     - 69.919
   * -
     - ss
     - 10.101
     - 7.994
     - 9.056
     - 36.349
     - 0.593
     - 64.093
   * - release 1.1: lane, lane-route-14, run ``dealt``
     - tt
     - 7.169
     - 10.445
     - 8.333
     - 7.534
     - 0.010
     - 33.491
   * -
     - ss
     - 5.888
     - 7.895
     - 6.902
     - 7.534
     - 0.119
     - 28.338
   * - release 1.1: top with its lanes, top-route-14 flat, run ``workload``
     - tt
     - 17.247
     - 20.253
     - 11.493
     - 45.206
     - 0.057
     - 94.257
   * -
     - ss
     - 14.161
     - 15.474
     - 9.489
     - 45.206
     - 0.596
     - 84.926

At tt the block draws 71.3 mW in the top's workload, against the 80.0 mW target of release 1.2
and 94.3 mW in release 1.1. Half of it (36.4 mW) is the six SRAMs, 36 mW of that the
specification's 6 mW for each; each SRAM's view now charges its clock pin only in the cycles in
which its wrapper's clock gate opens. The clock network takes 12.4 mW (17.2), registers 10.8 mW
(20.3) and combinational logic 11.6 mW (11.5). The four lanes take 53.0 mW between them, from
13.19 mW (``u_lane3``) to 13.29 mW (``u_lane0``), and the top's own cells and its two coefficient
SRAMs 18.3 mW (24.9). Back to back in run ``dealt`` the lane draws 24.7 mW against 33.5 mW, its
clock network and registers 10.1 mW against 17.6 mW. At ss the dynamic power falls by about a
fifth with the supply, and leakage rises tenfold to 0.59 mW. The lane change adds 0.13 mW to a
lane, 0.12 mW of it in combinational logic.

Sign-off of run top-route-19 gives the top 117.13 mW (release 1.1: 158.84 mW), counting each lane
at the 24.70 mW of the lane's own back-to-back run, and the top with the changed lanes 117.66 mW.
The paragraph below explains, for release 1.1's figures, why sign-off's figure for the top lies
above the flat one; it was not repeated for release 1.2.

Sign-off of run top-route-14 gives the top 158.843 mW: its own cells at 24.849 mW and each lane at
the 33.499 mW of the lane's own run. The flat figure is 64.6 mW lower, and the lanes account for all
of it. The run ``dealt`` keeps a lane busy for about 5,400 of its 6,220 cycles (450 candidates at 12
cycles each), while in the top's workload a lane evaluates about 55 candidates a sample, about 660
of every 2,000 cycles, and its clock gates hold the datapath for the rest. A lane therefore draws
17.4 mW in the workload against 33.5 mW back to back, with the same 7.5 mW in its SRAM. Sign-off's
figure, on which the static drop is taken, counts the lanes as if they never paused. The top's own
cells come out 0.011 mW higher flat than in sign-off. Instance by instance, the buffers that drive
the top's ``scan_out`` ports differ most (0.014 mW together): the lane RTL that sign-off simulates
ties ``scan_out`` low, while the last flip-flop of a routed lane's chain toggles with its data. A
lane comes out 0.007 to 0.008 mW below sign-off's figure (33.491 against 33.499 mW, the changed lane
33.604 against 33.611 mW). Sign-off reads its own copy of the database, its own port constraints and
its own copy of the SRAM view. With sign-off's extracted SPEF in place of the flow's our lane figure
stays at 33.491 mW, and the rest of the difference was not traced. Glitches are not counted here,
nor in sign-off.

The top with the changed lanes (``make power-top-eco``, on the build of runs/signoff-9.rst) runs
the changed bench's workload on its own cases, whose stimulus carries the ceiling's configuration
and so differs from the frozen bench's (22 samples, 1,130 cycles' latency in both). Timed flat it
draws 92.433 mW at tt and 83.474 mW at ss: the top's own cells and SRAMs 24.857 mW at tt as before,
and each changed lane 16.82 to 16.95 mW against 17.27 to 17.41 mW, most of the difference in the
lanes' clock network and registers (-0.45 and -0.77 mW over the four lanes). The figures do not
compare the change alone, since the stimulus differs.

Clock
-----

``clk`` runs at 80 MHz in mode ``func`` and at 20 MHz in mode ``shift``, with 0.375 ns setup and
0.05 ns hold uncertainty and 5% OCV. It enters at the west end on met5 at y = 511.70 um, midway
between two supply pairs, and runs along that row on a buffered met5 trunk: a root buffer in the
port strip, a repeater at the middle column's west edge and a hub at the column's centre
(x = 2,187 um). The constraints assume a ``sky130_fd_sc_hd__buf_2`` driving the pin.

From the hub each lane's clock pin gets a ``clkbuf_16`` of its own at the column's edge, level with
the pin. The inner lanes' buffers stand beside their pins. The outer lanes' pins face the plain
channels, so their buffers drive about 800 um across the inner lanes on met5, and two ``clkbuf_2``
ahead of each inner lane's buffer bring the four pins level. A chain of delay buffers ahead of the
register tree then brings the top's registers level with the lanes' registers. The chain is chosen
against the lanes' insertion as the lane's timing view gives it behind its budget edge (section Lane
budgets), less 0.244 ns at ss and 0.071 ns at ff, by which flat timing found the lanes' registers
earlier at the 0.18 to 0.43 ns edges that the top delivers (``flow/top/clock.tcl``); with the
gated lane that leaves one delay buffer. With two, as the views alone chose it, the lanes'
registers came 0.303 to 0.417 ns before the top's register mean at ss (run top-route-18,
runs/signoff-12.rst).

Insertion delays are measured from the ``clk`` pin with extracted parasitics in flat timing
(``make flat-timing``, ``build/checks/flat/final/func_<corner>.clock.rpt``), which times the top
with the netlists and parasitics of both levels, one corner to a session, on runs lane-route-18 and
top-route-19. Each sink counts at the mean of its early and late arrival, the measure of the port
budgets, on its active edge: the rising edge at the registers, the falling edge at the SRAMs, which
deliver their read data on it. Each entry gives the mean and the range in ns.

.. list-table::
   :header-rows: 1

   * - corner
     - top registers (2,492)
     - top SRAM clock pins (2)
     - lane registers (4 x 2,595)
     - lane SRAM clock pins (4)
   * - ss, 1.60 V, 100 C
     - 5.334, 5.119 to 5.475
     - 5.376, 5.375 to 5.376
     - 5.252 to 5.365 by lane, 5.063 to 5.608
     - 5.790, 5.721 to 5.821
   * - tt, 1.80 V, 25 C
     - 2.945, 2.854 to 3.020
     - 2.991, 2.990 to 2.992
     - 2.918 to 2.980 by lane, 2.812 to 3.112
     - 3.234, 3.195 to 3.252
   * - ff, 1.95 V, -40 C
     - 1.937, 1.882 to 1.988
     - 2.005, 2.004 to 2.005
     - 1.927 to 1.963 by lane, 1.850 to 2.055
     - 2.177, 2.153 to 2.188

Each lane's registers lie within 0.3 ns of the top's register mean at every corner: 0.082 ns
before it to 0.031 ns after it at ss, 0.027 ns before to 0.035 ns after at tt and 0.009 ns
before to 0.027 ns after at ff, lane 3 earliest. Flat timing fails a lane beyond 0.3 ns, and
``make floorplan-figures`` runs the same measure. The lanes' trees are faster than their views
say because the views are written at the budget edge (0.55 ns at ss) and the pins see 0.18 to
0.39 ns after routing (section Lane budgets).

The top's clock reaches the lanes' pins at 2.230 to 2.357 ns at ss and 0.822 to 0.860 ns at ff
(``build/mpdtc/reports/final_clock.txt``, rising edge).
In release 1.0 one buffer at each edge of the column drove the two lane pins on its side, the pins
saw a 0.52 ns edge, the views took an ideal one, and the lanes' registers came 0.40 ns after the
top's at ss, 0.24 ns at tt and 0.14 ns at ff. The clock structure is given in the Phalaborwa-MPDTC
specification, section Clock.

The port budgets below count from the mean clock arrival at the block's registers, not from
the ``clk`` pin. The chip's clock tree must therefore deliver ``clk`` to the pin earlier than to
the registers of the front end and the gate-drive timer by the block's insertion delay (5.328 ns
at ss, sign-off's clock latency, and 2.927 ns at tt and 1.930 ns at ff, flat timing's register
mean, run top-route-14), or count the difference against the budgets. The per-lane clock buffers
and the longer delay chain made it 0.385 ns longer at ss than in release 1.0.

Port budgets
------------

An input delay is the latest (max) and earliest (min) arrival at the pin after the clock edge at
the block's registers. An output delay is the part of the cycle that the chip's path from the pin
to its capturing register takes. The budgets are set in ``constraints/mpdtc.func.sdc`` and
``constraints/mpdtc.shift.sdc`` and held by sign-off through the ``[[timing.port]]`` entries of
the top's limits and configuration. The constraints also set a 1.5 ns transition limit throughout
the block.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input delay, max and min (ns)
     - output delay, max and min (ns)
     - driver or load
   * - ``in_valid``, ``in_first``, ``in_last``, ``in_data``
     - func, shift
     - 5.0, 0.0
     -
     - ``buf_2``
   * - ``in_ready``, ``status_valid``, ``status_data``
     - func, shift
     -
     - 5.0, 0.0
     - 20 fF
   * - ``cmd_valid``, ``cmd_data``
     - func, shift
     -
     - 5.6, 0.0
     - 20 fF
   * - ``scan_in``
     - func
     - 2.5, 0.0
     -
     - ``buf_2``
   * - ``scan_in``
     - shift
     - 10.0, 0.0
     -
     - ``buf_2``
   * - ``scan_out``
     - func
     -
     - 2.5, 0.0
     - 20 fF
   * - ``scan_out``
     - shift
     -
     - 10.0, 0.0
     - 20 fF
   * - ``rst_n``
     - func
     - not timed against the clock, its wire bounded at 5.0 ns and no hold check
     -
     - ``buf_2``
   * - ``rst_n``
     - shift
     - 10.0, 0.0
     -
     - ``buf_2``
   * - ``scan_en``, ``test_mode``
     - func (held at 0), shift (held at 1)
     -
     -
     - ``buf_2``
   * - ``clk``
     - func, shift
     - clock
     -
     - ``buf_2``

In mode ``func`` the scan ports reach only scan-data pins that ``scan_en`` deselects. They keep
the shift mode's share of the period (2.5 ns of 12.5 ns) so that they stay constrained. The
routed top meets these budgets. Its worst setup slack over all paths is +0.055 ns at ss and its
worst hold slack +0.078 ns at ff (sign-off of run top-route-10; +0.152 ns and +0.086 ns in run
top-route-14). The worst output setup slack is
+4.171 ns, on ``cmd_data[5]``, and the worst output hold slack +1.017 ns, on ``status_data[13]``.

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through the two-flop
synchronizer ``u_reset_sync`` near the middle column's west edge, whose output resets the top's
registers and the four lanes through their ``rst_n`` pins. The chip's reset therefore need not be
synchronous to ``clk``. When ``test_mode`` is high the synchronizer is bypassed and ``rst_n``
drives the reset pins directly, so that the tester controls reset.

.. list-table::
   :header-rows: 1

   * - ``test_mode``
     - assertion
     - release
     - ``in_ready`` high
   * - 0 (mode ``func``)
     - asynchronous
     - through the synchronizer, two cycles
     - from cycle 3
   * - 1 (mode ``shift``)
     - asynchronous
     - direct, timed with a 10.0 ns budget
     - from cycle 1

Cycle 0 is the first cycle with ``rst_n`` high. The cycle-exact behaviour at the ports is given in
the Phalaborwa-MPDTC interface, section Back-pressure, and the effects of a reset in the
Phalaborwa-MPDTC specification, section Reset. While the block shifts, ``rst_n`` must be held
steady.

Scan
----

The block has full scan in ten chains. All flip-flops but the two of the reset synchronizer are
muxed scan flops, and the clock gates take ``scan_en`` as their test enable, so gated flops shift
too. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``, all at the west end. The lengths below are those that ``make scan-sim``
shifted through the routed netlists of runs lane-route-12 and top-route-10.

.. list-table::
   :header-rows: 1

   * - chains
     - through
     - flops each
     - run
   * - 0, 2, 4, 6
     - lane 0, 1, 2, 3, its ``scan_in[0]`` and ``scan_out[0]``
     - 1,297
     - lane-route-12
   * - 1, 3, 5, 7
     - lane 0, 1, 2, 3, its ``scan_in[1]`` and ``scan_out[1]``
     - 1,298
     - lane-route-12
   * - 8, 9
     - the top's own logic
     - 1,245
     - top-route-10

There are 12,870 scan flops in all. The tester shifts in mode ``shift`` at 20 MHz with
``scan_en`` and ``test_mode`` high and ``rst_n`` held, so one load of the longest chain takes
1,298 cycles (64.9 us). In mode ``func`` both ``scan_en`` and ``test_mode`` are low.
``test_mode`` does nothing but bypass the reset synchronizer. The constraints time two modes,
``func`` and ``shift``.

Keep-outs
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - requirement
   * - routing over the block
     - None on any layer. The top routes on met1 to met5, and its abstract closes nwell, pwell,
       li1 and met1 to met5 over the whole outline except a window around each pin, one spacing
       wide, and a channel from each met5 strap end to the die edge.
   * - met5 and above
     - Nothing of the chip over the block. met5 carries the supply pairs, the clock trunk, the
       wires of the west-end pins and the buses of lanes 0 and 3, which cross the inner lanes on
       met5.
   * - pins
     - Reached at the die edge on the pin's layer (met2 north and south, met3 and met5 west).
   * - supply feeds
     - met5 reaches the strap ends at x = 15.18 and 4,338.72 um, inside the outline, through the
       abstract's open channel along each strap.
   * - halo around the outline
     - not set: no figure in the block's flow or documents

Lane budgets
------------

Each lane was closed against the budgets of ``constraints/mpdtc_lane.interface.sdc``, which both
lane modes read and which the ``[[timing.port]]`` entry of the lane's sign-off configuration
repeats. Inputs arrive at most 5.0 ns after the mean clock at the lane's registers and are driven
by a ``buf_4``. Outputs have an output delay of 7.5 ns, so they leave within 5.0 ns, and drive
0.2 pF. Inside the lane each input drives one ``buf_16`` with a diode beside its pin, and each
output comes from a ``buf_16``. The budgets are derived in the Phalaborwa-MPDTC specification,
section Lane port budgets, which estimates the top's margin at about 4.5 ns on a result wire and
about 2.5 ns on a broadcast or candidate wire.

All lane pins are met3 shapes on the pin edge that faces the middle column, in five groups from
north to south. The positions give the pin centres above the lane's south die edge in run
lane-route-12. The closure floorplan moved them off the tracks that the top's met5 pairs cover, so
the 104 pins span 247.18 to 1,042.78 um, with the clock pin at 573.58 um.

The clock pin has a transition budget at each corner, which the top must meet at every lane: at
most 0.55 ns at ss, 0.35 ns at tt and 0.25 ns at ff, on both edges. It is the edge that the lane's
sign-off driver, a ``buf_4`` as at every input, gives the lane's own clock net (0.54, 0.31 and
0.21 ns in run lane-route-14), rounded up, so the lane is signed off at its budget, and the lane's
timing views are written with it (``constraints/mpdtc_lane.clock_edge.sdc``). The lane's insertion
grows with the edge, because the pin's net runs about 400 um inside the lane to its root buffer:
2.753 ns behind an ideal edge, 2.844 ns behind 0.2 ns and 2.969 ns behind 0.5 ns at ss. The
routed top meets the budget with room. ``make checks`` holds it (``make lane-edge``) and the top's
flow reports it after its clock tree and after routing (``build/mpdtc/reports/lane_edge_*.txt``):

=======  ==========================  ==========================  ========
corner   inner lanes 1 and 2 (ns)    outer lanes 0 and 3 (ns)    budget
=======  ==========================  ==========================  ========
ss       0.214 rise, 0.154 fall      0.338 to 0.436 rise         0.55
tt       0.128 rise, 0.087 fall      0.208 to 0.268 rise         0.35
ff       0.091 rise, 0.062 fall      0.149 to 0.190 rise         0.25
=======  ==========================  ==========================  ========

These are the extracted figures of run top-route-14. The outer lanes' buffers stand at the column's
edge and drive about 800 um of met5 across the inner lanes, since the channels beside their pins
are plain.

The last column gives the worst slack of the flat paths through the group's pins, over the four
lanes, in mode ``func``: setup at ss and hold at ff, with the lane that has it. Flat timing
(``make flat-timing``) times the top with the netlists and extracted parasitics of both levels, one
mode and corner to a session, and writes the slack of every group and lane to
``build/checks/flat/final/<mode>_<corner>.lane_pins.rpt`` (runs lane-route-14 and top-route-14).

.. list-table::
   :header-rows: 1
   :widths: 12 24 7 13 14 10 20

   * - group
     - ports
     - pins
     - y (um)
     - budget, max and min (ns)
     - driver or load
     - slack through the lane pins, flat timing (ns)
   * - broadcast
     - ``bcast_valid``, ``bcast_addr[4:0]``, ``bcast_data[27:0]``
     - 34 in
     - 791.18 to 1,042.78
     - input 5.0, 0.0
     - ``buf_4``
     - setup +3.078 (``u_lane0``, ``bcast_addr`` to the bank's read address), hold +0.440
       (``u_lane2``)
   * - candidate
     - ``cand_valid``, ``cand_data[25:0]``
     - 27 in
     - 580.38 to 784.38
     - input 5.0, 0.0
     - ``buf_4``
     - setup +7.186 (``u_lane3``), hold +0.368 (``u_lane1``, ``cand_data[0]`` to the bank's data
       pin)
   * - clock, reset and scan enable
     - ``clk``, ``rst_n``, ``scan_en``
     - 3 in
     - 559.98 to 573.58
     - ``clk`` clock with its transition budget, the others input 5.0, 0.0
     - ``buf_4``
     - ``rst_n`` from the top's synchronizer: recovery +3.659 (``u_lane3``), removal +0.921
       (``u_lane0``); ``scan_en`` held at 0
   * - result
     - ``res_valid``, ``res_data[34:0]``
     - 36 out
     - 274.38 to 539.58
     - output 7.5, 0.0
     - 0.2 pF
     - setup +7.411 (``u_lane3``, ``res_valid`` to the top's reduction), hold +0.217 (``u_lane2``)
   * - scan
     - ``scan_in[1:0]``, ``scan_out[1:0]``
     - 2 in, 2 out
     - 247.18 to 267.58
     - input 5.0, 0.0, output 7.5, 0.0
     - ``buf_4``, 0.2 pF
     - setup +5.039 (``u_lane2``), hold +0.180 (``u_lane0``); in mode ``shift`` setup +35.039
       and hold +0.180

At tt the worst setup slack through a group is +7.228 ns (scan) and the worst hold slack +0.318 ns
(scan), and in mode ``shift`` every group meets with at least +31.500 ns of setup slack at ss and
+0.180 ns of hold slack at ff. The specification's estimate of the top's margin (about 2.5 ns on a
broadcast or candidate wire and 4.5 ns on a result wire) holds: the tightest group is the
broadcast, whose address decodes into the bank's read address inside the lane. Against release
1.0 the lanes are now clocked slightly before the top's registers rather than 0.40 ns after them at
ss, so the broadcast lost 0.475 ns of setup and the result wires gained 0.342 ns. Over all paths,
flat timing meets every mode and corner: in mode ``func`` +0.083 ns setup at ss (a path inside lane
0, the lane's own worst), +3.979 ns at tt and +4.376 ns at ff, and +0.086 ns hold at ff (inside the
top's stream staging), +0.177 ns at tt and +0.370 ns at ss.

Views
-----

``make views`` writes the hand-off views of each level from its routed database into
``build/views/<level>/`` (``mpdtc_lane`` and ``mpdtc``, and ``mpdtc_lane_eco`` once the lane change
is routed). It starts no place-and-route stage and fails when a level's database, netlist, GDS or
parasitics are missing. The views are taken from whichever routed runs are in the build folder;
runs/signoff-8.rst gives the runs from which the release views were written. ``make views-check``
holds every pin of every written abstract reachable on its layer from outside the outline, by a wire
of the layer's minimum width at its minimum spacing, and every written GDS free of duplicate shapes
and placements; ``make views-check-bad`` shows it fail on a covered pin and a doubled shape.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``<design>.gds``
     - layout. The top's holds the lanes' GDS and the kit's cells and SRAMs. Each cell is read
       once and its duplicate shapes and placements are removed, so the kit's SRAM and standard
       cells differ from the kit's files in content, not in geometry.
   * - ``<design>.lef``
     - abstract. The top closes all layers from nwell to met5 over the block, leaves a window
       one spacing wide around each pin and a channel from each met5 strap end to the die edge,
       and gives its pins and met5 supply straps. The lane closes its layers to met3, leaves met4 to the top's
       obstructions, gives its bank's met5 straps shape by shape, and carries the gate and
       diffusion area of each signal pin.
   * - ``<design>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model at ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each written in a
       separate session from the extracted parasitics and an SDC without driving cells
       (``flow/top/views.sdc``, ``flow/lane/views.sdc``). The top's model times the lanes through
       the lane's views of the same corner.
   * - ``<design>.v``
     - routed netlist with the scan chains
   * - ``<design>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - extracted parasitics, one file per corner
   * - ``mpdtc.func.sdc``, ``mpdtc.shift.sdc``
     - constraints of the top, one file per mode. The lane's folder holds its ``func``, ``shift``
       and ``interface`` files.

The SRAM has a typical Liberty view only. It is read at all three corners with twice the cells'
derate (10%), so the ss and ff figures of paths through an SRAM are estimates. The mode SDCs set
their port budgets with ``at_mean_arrival`` from the sign-off command's ``sdc.tcl``, which a chip
flow must source as well or replace with the mean register arrival of section Clock. The view SDC of
the top leaves ``scan_en`` and ``test_mode`` free and times ``rst_n`` with the scan budget, so that
the model holds an arc from each input.

Lane change
-----------

After sign-off the drive systems team's one lane change, the ceiling on the extrapolated length
(Phalaborwa-MPDTC specification, section Lane change: length ceiling), was made as an ECO on the
frozen lane's routed database (``make eco``, run lane-eco-13 of runs/signoff-8.rst, and the same
database again in runs lane-eco-14 to lane-eco-16). It replaces only the lane's
abstract, timing views and GDS inside the block (``build/views/mpdtc_lane_eco/``). The lane keeps
its outline, pins and supply straps, so the top's outline, pins, supply straps, clock entry and
port budgets stay as given here; 99.70% of the frozen lane's instances stay in place. Sign-off of
the top with the changed lanes (configuration ``mpdtc_eco``) gives +0.055 ns setup at ss, +0.078 ns
hold at ff, 1.625% static drop and 159.2 mW (+0.152 ns, +0.086 ns, 1.626% and 159.3 mW with the top
of run top-route-14). The changed lane meets +0.074 ns setup at ss and
+0.078 ns hold at ff on its own. Flat timing of the top with the changed lanes (``make
flat-timing-eco``, the flat-timing script on the changed lane's netlist and parasitics, on the
build of runs/signoff-9.rst) meets every mode and corner: in func +0.074 ns setup at ss, inside
``u_lane1`` on the changed lane's own worst path, and +0.086 ns hold at ff, +3.974 ns and
+0.182 ns at tt. Through the lane pins the worst slacks are +3.084 ns setup at ss (broadcast) and
+0.179 ns hold at ff (scan), within 0.02 ns of the frozen lane's in every group, and the lanes'
registers lie 0.058 to 0.172 ns before the top's register mean at ss, 0.001 to 0.065 ns at tt and
0.011 to 0.048 ns at ff.

Open items
----------

The design is not signed off. Every physical and timing check of both frozen levels passes
(routing, drc, lvs, antenna, electrical, slack, clocks, IR drop and the rest), and so does every
one of the changed lane. These items are open (``signoff/pending``; the build of
runs/signoff-13.rst):

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - figure
   * - lane, mutants
     - 13 of 20 control mutants caught by the lane's own bench, 14 needed (runs lane-route-12 and
       lane-route-15), and 13 of 20 on the gated RTL of release 1.2. Sign-off's own proofs prove
       no survivor harmless; ``signoff/pending`` gives what they found, which outputs differ in our
       repeat of their setup, and what rests on reasoning. A bench item, with no effect on the
       layout.
   * - top, levels
     - follows from the lane's mutants: the check takes a lane run that says PASS on the same GDS
   * - changed lane, mutants
     - 12 of 20, 14 needed (runs lane-eco-13 and lane-eco-17), and 13 of 20 on the gated RTL;
       every mutant in the new logic is caught
   * - top with the changed lanes, levels
     - follows from the changed lane's mutants
   * - lane clock offset, measured flat
     - closed in release 1.1. Release 1.0 clocked the lanes' registers 0.40 ns after the top's at
       ss; release 1.1's clean build (runs/signoff-9.rst) puts them 0.069 to 0.183 ns before the
       top's mean at ss and within 0.071 ns of it at tt and ff (section Clock), and with the
       changed lanes 0.058 to 0.172 ns before it at ss (``make flat-timing-eco``, section Lane
       change).
   * - the lane change's stage did not repeat
     - closed in release 1.1. In release 1.0 it gave two databases from the same inputs (runs
       lane-eco-12 and lane-eco-13); the cause was the patch script's set order, and four runs
       now give one database (runs/lane-eco-14.rst, runs/signoff-9.rst).
   * - changed lane, antenna and electrical (release 1.2)
     - closed. Run lane-eco-19 left one antenna net and ten pins over slew or capacitance limits,
       because the change's rerouted nets found the gated lane's met2 and met4 tracks full. Most
       of those tracks carried scan links: the lane's chains were stitched along the bands'
       length before their order from south to north. With the chains in band order (run
       lane-route-19) the same change (run lane-eco-20) routes in two rounds with no antenna net
       and no pin over a limit (runs/signoff-13.rst). That its stage repeats is shown for release
       1.1 only.
   * - release 1.2 build
     - built, in one clone fast-forwarded between its parts (runs/signoff-11.rst,
       runs/signoff-12.rst), not by one uninterrupted ``make signoff``. The top's first detailed
       route knot at the hub (run top-route-17) came from the tree builder's rule on its root
       nets, and the first finished top (top-route-18) missed the lanes' clock offset; run
       top-route-19 meets both.
   * - lane clock spread with the gates of release 1.2
     - closed. After the tree of lane-route-16 the earliest registers lay 0.315 ns before the mean
       at ss. The lane now levels its gated branches as the top does (``flow/lib/clock_tree.tcl``):
       -0.237 to +0.226 ns after the tree of lane-route-17 (runs/lane-repair-2.rst).
   * - gated RTL against release 1.1, cycle by cycle
     - closed. ``make rtl-compare`` compares every output port at every rising edge in the 12 runs
       of the top's bench and the 9 of the lane's, the lane at four, five and six multipliers, on
       release 1.1's RTL and the gated RTL: 39 runs, all the same (design review, R39).
   * - smaller clock-tree buffers
     - held back in release 1.2 (specification, section Power plan): on release 1.1's placement
       they took the lane's clock network from 7.10 to 4.67 mW, with the clock slew at 0.129 of
       0.15 ns before routing.
   * - halo around the outline
     - not set: no figure in the block's flow or documents
