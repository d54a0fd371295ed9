Phalaborwa-MPDTC lane change patch plan
=======================================

The lane change clamps the extrapolated length L at the ceiling carried in ``extrap_ceiling``.
Its function is specified in the Phalaborwa-MPDTC specification, section Lane change: length
ceiling. This folder holds the change as patches. The frozen RTL (``rtl/`` at 5a13afa, release 1.2; the patch was first made against f4135c8), the frozen
flow scripts and the frozen bench files stay as they are, so make still rebuilds the frozen
databases. Make copies ``rtl/`` and ``tb/`` into ``build/eco/``, applies the patches there, and
builds the changed lane (``mpdtc_lane_eco``, in ``build/mpdtc_lane_eco/``) and top (``mpdtc_eco``,
in ``build/mpdtc_eco/``) from those copies and from the frozen final databases.

RTL patch
---------

``eco/lane_ceiling.patch`` changes two lane files and adds one. Line numbers are those of the
frozen files.

===============================  ==============  ==============================================
file                             frozen lines    change
===============================  ==============  ==============================================
``rtl/mpdtc_lane_broadcast.sv``  5, 6 and 12;    ``data`` widens to 28 bits, ``values`` gets a
                                 new after 6, 7  comma, a new output ``ceiling_limit`` (10
                                 and 14          bits) takes the limit decoded from
                                                 ``data[27:18]`` when the address is 26, and
                                                 the values keep ``data[17:0]``
``rtl/mpdtc_lane.sv``            148 to 151 and  the broadcast instance's connections are
                                 212; new after  aligned to the new port's name, it gets all of
                                 145, 185 and    ``bcast_data`` and returns ``ceiling_limit``,
                                 214             ``u_extrap`` drives a new wire
                                                 ``extrapolated_length``, and a new instance
                                                 ``u_ceiling`` drives ``result_length``, so the
                                                 selection's connection (line 232) stays
``rtl/mpdtc_lane_ceiling.sv``    new             the clamp: ``length > limit`` selects the
                                                 limit
===============================  ==============  ==============================================

Nothing else changes. L is formed in ``rtl/mpdtc_lane_extrap.sv`` (lines 245 to 254, the length
register at line 252, its output at line 263), and ``rtl/mpdtc_lane_select.sv`` takes it at lines
81 and 84. Both stay as they are. At the top, ``rtl/mpdtc_coef.sv`` already stages and commits the
field (lines 342 and 410) and ``rtl/mpdtc_bcast.sv`` already sends it in word 26 (line 137).

The capture register sits with the other broadcast registers because it reuses their clock, which
is gated by ``bcast_valid``, and their decode of address 26. Like them it has no reset. The clamp
follows the length register rather than feeding it. The register's input has +0.574 ns at ss in
the sign-off of run lane-route-5, one of the lane's tightest paths. An STA session on the same
routed database and ss parasitics gives +2.97 ns from the register's output through the cross
products to ``u_select.best_cost``, where the clamp goes. Mapped as the lane is mapped, the clamp
alone takes 3.1 to 3.5 ns at ss, so the path would miss by about 0.4 ns as it stands. The length
registers sit at x about 153 um and the selection at 680 to 730 um, so the ECO stage places the
clamp beside the selection and repairs setup on the new cells with the frozen cells locked.

The register takes the decoded limit (1,023 for a ceiling of 0, 2 for ceilings 1 and 2, the
ceiling itself above), which puts the decode on the broadcast input, where 5.13 ns are measured.
The first patch registered the ceiling and decoded it in the clamp, and the paths from the
register through the clamp missed by 1.155 ns at ss in sign-off (run lane-eco-7): the decode of
ceilings below 3 (a nor4_2 of 1.10 ns) and the limit's select took 1.82 ns of the clamp's 5.20 ns,
and the stage did not yet repair setup.

The change needs 10 flip-flops and about 55 gates. A trial synthesis of the clamp alone, with the
lane's mapping script (``flow/lib/abc_nf.script``) at ss, gave 53 cells and 457 um2: a 10-bit
comparison, the decode of 0 and of ceilings up to 2, and ten multiplexers.

``eco/bench.patch`` changes lines 168 and 169 of ``tb/mpdtc_tb.sv`` to read the cases from
``tests/cases/eco/``, and line 257 of ``tb/mpdtc_lane_tb.sv`` to read them from
``tests/lane_cases/eco/`` unless ``+cases`` says otherwise. The benches are otherwise the frozen
ones.

Model and case generator
------------------------

The model needs no change. ``model/mpdtc_model.py`` already carries the switch (``eco`` of
``lane_trace``, ``evaluate_sample`` and ``Engine``) and clamps as ``min(L, max(c, 2))`` for a
ceiling c other than 0, which is the rule of the interface. ``model/test_model.py`` tests it:
ceilings 0 to 3, 23 to 25, 500, 1,022 and 1,023 against lengths 2, 24 and 1,023, the frozen
lane's indifference to the field, the example of candidates A and B in the specification, and a
replay of ``tests/cases/eco/`` through the changed model, which the frozen model must fail in runs
``ceiling``, ``datapath`` and ``workload``.

``model/gen_cases.py`` has an option ``--eco``:

* Every run's engine uses the changed model, and the output goes to ``tests/cases/eco/`` unless
  ``--out`` says otherwise.
* Searches for operating points keep using the frozen evaluation, so a run whose stimulus does
  not depend on the ceiling sends the same words as its frozen twin. The point found is then
  checked against the changed evaluation, which must still differ from every alternative that
  the search ruled out.
* ``run_ceiling`` and ``run_workload`` have an ECO body (below).
* Without the option the output is byte for byte what ``tests/cases/`` holds, which regenerating
  and comparing shows.

With the option, every stimulus file but those of ``ceiling`` and ``workload`` stays as it is,
and the expected outputs change in those two runs and in ``datapath``, where the random ceilings
clamp the result of 8 samples. The frozen workload's random ceilings (189 and 368) never clamp,
since its winners' lengths run from 2 to 22, so the ECO workload sets its ceilings.

ECO cases
~~~~~~~~~

The bench allows twelve runs at most, and the frozen bench has twelve, so the ECO keeps the same
runs and names. The cases that the specification lists go into these runs:

* ``ceiling`` reuses the two operating points of the frozen run. In band 17 the winner (index 56)
  has t = 3 and L = 24. Ceilings 1 to 4 make index 0 (t = 1) win over index 50 in lane 2 by its
  index, 21 and 22 make index 6 (lane 2) win over index 8 (lane 0) by index, 23 clamps the winner
  to 23 and ties it with index 58, and 24 and 25 change nothing. In band 16 the winner (index 0)
  has t = 2 and L = 1,023. Ceilings 1 to 5 give the win to index 25 (t = 1), at 6 indices 0 and
  26 (t = 2, length 6) beat index 25 (t = 1, length 3) at equal cost by the longer length and
  index 0 beats 26 by index, 500 clamps only the reported length, and 1,022 and 1,023 bracket the
  saturated length. Ceilings 0 and 3 are sent at both points. These figures come from the model.
  A third point is the first sample of run ``ties``, where index 26 (t = 4, L = 12) wins against
  index 0 (t = 2, L = 6) at equal cost by its length, and a ceiling of 9 breaks that tie and gives
  the win to index 0 on cost. The ceiling is written at 0x102 alone, with all three bound words,
  twice before one boundary (the later value holds), left alone by a packet to 0x100 and 0x101,
  and committed at a dropped measurement header. The run resets once between samples after a
  clamped result and once about 200 cycles into a sample's lane evaluation, and each reset is
  followed by the bands and the bounds with another ceiling and the same operating point, since
  a reset clears the band mask as well.
* ``workload`` sets a ceiling of 12, and 8 from the reconfiguration at sample 11, and keeps its
  marked 343-candidate and 125-candidate samples. The clamp changes 11 of its 22 results.
* ``datapath`` and the other nine runs are regenerated unchanged in stimulus.

The generator asserts each property by name (no clamp, clamped length, changed winner, tie by
index, tie by length, tie made, tie broken) against both models, so that a case that stops doing
its job stops the generator. The cases are committed in ``tests/cases/eco/`` with the generator,
like the frozen ones.

``model/gen_lane_cases.py`` has the same option for the lane's own bench. Its nine runs keep their
stimulus, and their expected results apply the random ceilings of word 26, which change 2 of the
10 results of ``order``, 14 of 120 of ``arithmetic`` and 219 of 240 of ``rounding``. A tenth run,
``ceiling``, sends the lane's share of the three operating points above with the same ceilings,
and resets after a clamped result and during an evaluation. The cases are in
``tests/lane_cases/eco/``.

Once, with the designs swapped, the ECO cases must fail on the frozen RTL in runs ``ceiling``,
``workload`` and ``datapath``, and the frozen cases on the changed RTL in ``ceiling`` and
``datapath``. The run record keeps both results.

Build
-----

``make eco-rtl`` (``flow/eco_rtl.mk``) copies ``rtl/`` and ``tb/`` into a scratch folder, applies
both patches there with ``patch -p1 --fuzz=0``, and only then replaces ``build/eco/rtl`` and
``build/eco/tb`` with the result. A hunk that fails, needs fuzz or lands at an offset stops the
target and leaves no copy. The copies depend on a content stamp (``build/eco/sources.hash``) over
``rtl/*.sv``, ``tb/*.sv`` and the patches, as the other stages do. The other parts:

=================================  ==========================================================
item                               content
=================================  ==========================================================
``designs/mpdtc_lane_eco.json``    the lane's design file with every RTL and bench path under
                                   ``build/eco/``, ``mpdtc_lane_ceiling.sv`` added, bench data
                                   ``tests/lane_cases/eco`` and the run ``ceiling``
``designs/mpdtc_eco.json``         the same for the top
``signoff/mpdtc_lane_eco.toml``    the frozen lane's locked limits, ``files.synth`` from the
                                   changed RTL, the ECO database and GDS, no allowance for
                                   unread ``bcast_data[27:18]``, a ``[frozen]`` table (below)
``signoff/mpdtc_eco.toml``         the top's locked limits, the ECO lane's views and GDS, a
                                   ``[frozen]`` table that keeps the whole top
``flow/lane/eco.tcl``              the lane's ECO on its frozen final database (below)
``flow/eco_rtl.mk``                targets ``eco-rtl`` and ``eco-result-bound``
``flow/eco.mk``                    targets ``lane-eco-synth``, ``lane-eco-route``,
                                   ``lane-eco-final``, ``lane-eco-gds``,
                                   ``lane-eco-abstract``, ``lane-eco``, ``top-eco``,
                                   ``eco``, ``lane-eco-signoff``, ``top-eco-signoff`` and
                                   ``eco-signoff``
``flow/eco_checks.mk``             ``eco-kept`` and its damaged-input twin ``eco-kept-bad``
=================================  ==========================================================

The ECO files are named one by one. A wildcard on ``build/eco/rtl`` (as ``LANE_RTL`` has for
``rtl/``) is expanded when make reads the makefile, before the copy exists. ``lane-eco-synth`` is
the lane's synthesis with ``LANE_RTL`` from the copy and ``LANE_DIR=build/mpdtc_lane_eco``.
Two scripts name the frozen design's files and get an environment variable whose default is
today's value: ``scripts/sim_models.sh`` (``designs/mpdtc.json``) and ``scripts/reset_sim.sh``
(``rtl/``). ``scripts/result_bound.sh`` takes ``RESULT_BOUND_DESIGN`` and ``RESULT_BOUND_CASES``
(``designs/mpdtc.json`` and ``tests/cases`` by default), and ``make eco-result-bound`` runs it on
``designs/mpdtc_eco.json`` with ``tests/cases/eco``.

``make signoff`` runs the ECO targets after the frozen levels. CI runs ``eco-rtl`` and then the
sign-off's lock, design, bench and mutant checks on both ECO configurations, like the frozen
ones. The added CI time is to be measured against the 20-minute aim.

Physical ECO
------------

``make lane-eco-route`` runs ``flow/lane/eco.tcl`` on ``build/mpdtc_lane/6_final.odb``, the frozen
lane that make rebuilds from the frozen RTL and scripts, at 8 threads on CPUs 0 to 7. It finds every
object by query:

1. Read the frozen database and write its netlist as the layout holds it. ``flow/lib/eco_patch.py``
   compares the frozen and the changed synthesized netlists with it, finds the substitution
   points (the ten length registers), writes the edits and checks the patched layout against the
   changed netlist at every register, clock gate, macro pin and output port on 4,096 random
   vectors.
2. Remove the fill, open an incremental global route and apply the edits: 80 cells added (the ten
   ``buf_16`` on ``bcast_data[27:18]``, the ten ``sedfxtp_1`` of the ceiling register and the
   clamp; 74 with the first patch, which decoded the ceiling behind its register), 11 removed, 44
   load pins moved.
3. Place the boundary buffers beside their pins and the other new cells at the centre of what they
   connect to, where on a net that a frozen cell drives only the new cells count, so that the clamp
   settles beside the selection that it drives; then legalize with every frozen cell locked and two
   free sites on each side of each new cell.
4. Hang each ceiling flop on the leaf of the broadcast clock nearest to it, at most three to a
   leaf, and join each to the scan chain link that adds the least wire (among links that add
   none, the one whose end lies nearest).
5. Repair the change on parasitics estimated from placement: the new cells and the nets whose pins
   changed are free, the frozen cells and nets are held, and so is every changed net that a frozen
   cell drives. Setup repair follows to 0.4 ns, with the frozen cells that only load changed nets
   held as well, then hold repair. What stays over a limit on a changed net gets a buffer beside
   its driver (a frozen driver keeps its cell, and its frozen loads stay on its own net) or a
   stronger new driver.
6. Route: the changed nets, and the nets whose wires begin at an extension point (which the router
   cannot read back), lose their wires; the incremental global route takes the layers' whole
   capacity; fill; detailed route.
7. Rounds on extracted parasitics, six at most: a diode on the pin of each gate over the antenna
   limit, or a buf_8 beside it where its diode of an earlier round did not suffice, repair of the
   change with the frozen cells held, setup repair to 0.1 ns where the worst functional slack at
   ss is below 0.03 ns, a buffer beside or a stronger cell for each driver still over its slew or
   capacitance limit (frozen drivers keep their cells and get the buffer), and the changed nets
   routed again, until nothing is over a limit.
8. Count the frozen instances in place, write the chain list and save ``5_route.odb``.

``make lane-eco`` then runs the frozen lane's final stage on it (without its route ECO), streams
the GDS and writes the abstract and the timing views, one corner a session. ``make top-eco``
copies the frozen top's final database and streams its GDS again with the changed lane's.

Runs lane-eco-7 to lane-eco-10 came to an end; runs/lane-eco-3.rst gives runs lane-eco-3 to
lane-eco-7 and runs/lane-eco-8.rst the later ones, with what each showed.

The ECO must keep:

==================================  ========================================================
item                                frozen value
==================================  ========================================================
outline                             772.34 x 1,055.36 um die, 752.10 x 1,033.60 um core
pins                                104 on met3, shapes, places and order; the pin strip and
                                    its windows
bank                                south-west corner, R180
power grid and routing layers       unchanged, signals on met1 to met4
frozen instances                    at least 95% with the same name, place and
                                    orientation: of the 55,965 components at least 53,167 in
                                    all, and of the 18,691 that are not fill, decap or tap at
                                    least 17,757
limits                              those of ``mpdtc_lane``
==================================  ========================================================

The ECO will add:

==================================  =====  ===========  ====================================
cells                               count  area, um2    note
==================================  =====  ===========  ====================================
``buf_16``, input buffers           10     275
``sedfxtp_1``, ceiling register     10     363          scan, no reset
clamp                               53     457          trial synthesis at ss
repair buffers                      0-10                estimate
total                               73-83  about 1,100  utilization 49.6% to about 49.7%
==================================  =====  ===========  ====================================

The lane then has 2,605 flip-flops in chains of 1,302 and 1,303. The clock tree is expected to
get ten sinks and no new buffers. The abstract changes only in the gate area of the ten pins.

The lane's ``[frozen]`` table keeps ports, pins, outline and placement. Its exceptions are the ten
buffers on the length register's outputs (``place1602`` to ``place1611`` in the frozen database of
run lane-route-11), which the patch leaves without loads and removes. The one antenna diode on
their output nets (``ANTENNA_890``) goes with them; the frozen check does not count diodes as
changes, so it has no entry. An added cell is no start cell, so it needs no entry. The
share of frozen instances kept in place is counted by
``make eco-kept`` (``scripts/instances_kept.tcl`` on the frozen and the ECO database), and
``make eco-kept-bad`` shows that it fails on a copy of the frozen lane with every tenth instance
moved by one site. The ECO's own targets are that share and at most 160 added cells, twice the
estimate, as a goal on the sign-off figure ``cells_added``.

The top needs no cell or wire change. Its ECO configuration reads the frozen top's database with
the ECO lane's abstract and timing views, so its antenna check sees the new gate area on the forty
``bcast_data[27:18]`` nets, and its GDS is the frozen top's streamed with the ECO lane's. Flat
timing across both levels covers the new paths from the top's broadcast register to the lanes'
ceiling registers.

Open points
-----------

The change's routing is the open point. Placed at the centre of all its pins, the clamp and the
ceiling flops sat beside the lane's most crowded region (x 400 to 500 um, y 650 to 800 um): with
the global router's guides their nets ran up to ten times their span, and with their pins' box as
guide the detailed router stalled (runs/lane-eco-3.rst). They now stand beside the selection. The
timing margin of the clamp is an estimate until the ECO's first extracted run.
