Design review
=============

The design plan was reviewed against the statement of work before design work began, by working
concrete cases through it and recomputing its budgets. Findings R1 to R14 come from that review,
R15 and R16 came from a second review of the plan, R17 and R18 from its first placement, R19 to
R21 from its first routed runs, R22 to R25 from the closure runs, R26 to R35 from a review of
the lane change (specification, section Lane change: length ceiling) and its patch plan before the
patch was written, R36 from the lane change's first sign-off, and R37 to R48 from a review of the
power plan of release 1.2 (specification, section Power plan) before its RTL was committed. Each
row gives the failing case, its severity, the fix, which is now part of the Phalaborwa-MPDTC specification and interface,
and what covers it. Names in code font are runs of the top-level testbench, and placed timing and
floorplan results are recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 33 20

   * - 
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset a measurement packet arrives before any configuration. It is consumed as
       unconfigured and sends no command, and since ``in_ready`` waited for a command, the
       configuration packet behind it never enters. A dropped measurement packet stalls the
       stream the same way.
     - serious
     - Every accepted measurement packet ends with exactly one status word, and the hold-off
       ends on that status word.
     - ``unconfigured``, ``framing``, ``backpressure``
   * - R2
     - A band-5 configuration packet that ends early on its fifth word leaves shadow words 40 to
       43 new and 44 to 47 old, and the next good packet commits the mix. An over-long packet
       writes all eight words before the error shows.
     - serious
     - Packets of at most 16 payload words are staged and written to the shadow only after a
       correct ``in_last``.
     - ``framing``, ``config_swap``
   * - R3
     - A packet loads band 0 and the bounds and is committed. When the speed moves to band 3 the
       lanes compute from power-up SRAM contents, and an unknown or arbitrary state reaches the
       command.
     - serious
     - A valid mask with one bit per band and one for the bounds, cleared by reset, set only by
       a packet that writes the whole band, and carried through the swap and copy. A sample in an
       invalid band is unconfigured.
     - ``unconfigured``, four-state reset simulation
   * - R4
     - Prediction and enumeration started from the last command, which reset clears while the
       timer keeps applying (+,+,+). From (0,0,0) the first step (-,0,0) is admissible, a direct
       jump from the positive to the negative rail.
     - serious
     - The measurement header carries the applied state, and prediction and enumeration use it.
       Status bit 3 flags a mismatch with the last command.
     - ``reset``, and the testbench's check on every command that no phase moves more than one
       level from the header's applied state
   * - R5
     - A ceiling of 0, the natural reset value, would clamp every length to 0. All costs would
       tie and index 0 would win whatever its transitions.
     - serious
     - ``extrap_ceiling`` counts the length including the two predicted steps. 0 means no clamp,
       1 and 2 clamp to 2, and the frozen length saturates at 1,023. The field is defined and
       exercised in the frozen design.
     - ``ceiling`` (values 0, 1, 2, 500 and 1,023, no effect on the frozen design)
   * - R6
     - After 375 ps uncertainty, scan-flop setup, clock-to-Q and 5% OCV a stage holds about
       10.1 ns at the slow corner. A two-stage 18x18 multiplier needs 10.2 ns for operand select
       and a six-level adder tree before any wire.
     - serious
     - Three registered stages in the lanes and the predictor. The latency was recomputed with
       the longer drain.
     - placed timing at the slow corner, in runs/
   * - R7
     - With six multipliers the slot is 8 cycles, a radix-2 divider yields 8 quotient bits and
       lengths saturate at 257, so a near-flat winner depends on the cell count.
     - serious
     - One divider set per candidate in flight gives each divide two slots, and the 10-bit
       quotient saturates at 1,023 for every multiplier count.
     - ``long_length``
   * - R8
     - Writes to a lane fall on one phase modulo 4 and its reads on one phase modulo 12, so in
       one lane every read meets a write and slips.
     - minor
     - A one-candidate prefetch register beside each bank.
     - ``candidates``, ``workload``
   * - R9
     - ``res_valid`` is internal, so the testbench can measure neither the candidate interval
       nor the five-cycle bound.
     - minor
     - The interval is derived from the port latencies of a 343-candidate and a 125-candidate
       sample. An assertion in the reduction holds the five-cycle bound.
     - ``candidates``, and the assertion in every run
   * - R10
     - The reset synchronizer's bypass in ``test_mode`` fails a reset crossing check in mode
       ``shift``.
     - minor
     - The reset crossing is declared for ``func`` only, and ``shift`` has its own entry.
     - clock-domain crossing check of the sign-off
   * - R11
     - The capture registers of the planned lane change would be left out of scan.
     - minor
     - They are scan flops stitched into a lane chain and listed as exceptions of that change,
       and the shift simulation follows the new chain length.
     - scan shift simulation of the changed lane
   * - R12
     - The lane port budgets, as first stated, misjudged the margins for lane 0, whose wires run
       530 um in the middle column and 810 um over lane 1.
     - minor
     - About 6 ns for a result wire and 4 ns for a broadcast wire against about 1.5 ns needed,
       and 0.2 pF on every lane output.
     - flat timing on the extracted parasitics of runs lane-route-8 and top-route-6 (make
       flat-timing, runs/signoff-3.rst), and by port group and lane on runs lane-route-12 and
       top-route-10: at least +3.553 ns setup at ss (lane 0's broadcast wire) and +0.161 ns hold
       at ff (runs/lane-budgets-1.rst)
   * - R13
     - Four 770 um lanes, two channels and a 1,060 um middle column exceeded the die, and the top
       reached 45% only by counting the plain channels.
     - minor
     - Lanes of 756 x 1,034 um, a middle column 1,104 um wide, and the channels left out of the
       top's utilization.
     - floorplan check in CI, and the die-area goal of each level's locked limits (sign-off's
       goals check of runs lane-route-8 and top-route-6)
   * - R14
     - 70 of the bank's 79 port-0 pins lie on one long edge, which in any unrotated orientation
       faces north or south and never the lane's pin edge.
     - minor
     - The bank is turned so that its long edge faces into the lane, with the read registers
       along it.
     - floorplan check in CI (macro orientation), placed runs in runs/
   * - R15
     - A quantity outside its band that returns towards it crosses a bound twice. With torque
       bounds 80 to 100 and T0 = 114, candidate A (112, 110, two transitions) has length 7 if
       the crossing is where it enters the band and 17 if it is where it leaves, so it loses
       or wins against candidate B (98, 95, one transition, length 7) depending on the reading.
     - serious
     - The crossing is where the quantity leaves the band, so A is extrapolated through the band
       to 80 and wins.
     - reference model, ``long_length``
   * - R16
     - After a reset in mid-packet a payload word can be taken as a header. A 16-word
       configuration packet is cut after seven words, and its eighth word reads as a
       configuration header for band 5 (``0x2028_0800``), so the words that follow would be
       written into band 5 and could mark it valid.
     - serious
     - The framing input ``in_first``. After reset, words are discarded until one arrives with
       ``in_first``.
     - ``reset``, with this case
   * - R17
     - The bank SRAM's supply ring lies on met3 and met4 inside the macro outline, behind
       obstructions on both layers, so the lane's met3 and met4 straps cannot reach it. A lane
       grid on met1 to met4 alone leaves the bank unpowered.
     - serious
     - The lane adds met5 supply straps across the SRAM and both sides of its ring, midway
       between the top's met5 pairs and reaching east to the lane's met4 straps. Signals stay on
       met1 to met4. The lane's abstract keeps these straps as met5 obstructions, and the top's
       met5 straps and crossing buses keep clear of them.
     - lane grid check in the flow, ``check_power_grid``; the top's power script, which stops on
       a lane met5 shape within the met5 spacing of a top strap; runs lane-place-1, top-place-1
       and the routed runs of both levels
   * - R18
     - Clock, reset and scan enter at the west end, about 1.5 mm from the middle column, and the
       first rows start at lane 0. Unbuffered, those pins reached slews near 3 ns, and
       ``scan_en`` ended as a chain of buffers with -0.58 ns of slack.
     - minor
     - A 20 um row strip at the west end of the core holds the west pins' buffers.
     - run top-place-1
   * - R19
     - With the bank against the outer edge and space left beside it, the datapath on both sides
       of the bank met through a neck, and met2 overflowed there: 9,756 with the bank in the
       north-west corner, 3,717 with it in the south-west corner and the pocket beside it open.
     - serious
     - The bank sits in the south-west corner, turned R180, and the pocket between it and the pin
       edge has no rows. Global routing then has no overflow at the same 50% utilization.
     - runs lane-grt-2, lane-grt-3 and lane-grt-4; ``make floorplan-check``; the pocket's cost
       and use in the specification (Floorplan and power grid), with no router marker there in
       run lane-route-8
   * - R20
     - The 16 um die margins north and south of the lanes were open to the top's router on met1
       to met4, so lane 0's clock went round lane 1 on met1 and met2 (2,200 um) and arrived
       0.55 ns after lane 1's. With them closed, 120 nets cross lane 1 on met5, and global
       routing overflowed by 12,691: the router closes met5 above a macro's met4 obstruction,
       and the lane's pins at a 3.4 um pitch took every met5 track over the pin edge.
     - serious
     - The lanes' routing obstructions reach the die's edges. The lane's abstract leaves met4 out
       (the top closes met1 to met4 over the lanes itself), and the lane's pins stand at a
       6.8 um pitch on the top's met5 tracks. Global routing has no overflow.
     - runs top-grt-4 to top-grt-10 (runs/top-routing-3.rst); run top-route-6 with the pins off
       the pairs (R22): no router marker and no lvs short (runs/top-routing-4.rst)
   * - R21
     - A lane input reached over about 850 um of met5 can not be protected by diodes: met5 is
       judged by side area, and one diode raises the allowed ratio only to 2,774 against gate
       areas of 0.13 to 0.3 um2. The same holds for any small gate at the far end of a net
       across a lane, in the column or the west-end strip.
     - serious
     - Every lane input drives a buf_16 (1.485 um2 of gate) beside its pin diode, and at the top
       every cell input on a net across a lane is a buf_16 or has one ahead of it.
     - runs lane-grt-6 and top-grt-11; sign-off's antenna check of runs lane-route-10 and
       top-route-7, no net over the limit at either level (runs/signoff-5.rst)
   * - R22
     - A lane pin whose met5 track lies under one of the top's met5 supply pairs (2 of every 16
       pins) makes the crossing net change tracks over lanes 1 and 2, where met4 is closed: the
       top's detailed routing left 95 violations there (run top-route-5).
     - serious
     - The lane's floorplan computes the pair rows from the top's grid settings and skips every
       met5 track that a minimum-width wire could not use beside a pair (28 tracks). The pins
       now reach down to 247 um.
     - run lane-route-6 (floorplan log), top's routing and drc in the closure runs
   * - R23
     - The lane grid's second pdngen pass joins the met3 and met4 sides of the SRAM's own rings
       with via3 arrays whose cuts overlap the macro's corner vias: 72 via3.1, 192 via3.1_a and
       72 via3.2 in the merged layout. The lane's own drc leaves the macro out and does not see
       them.
     - serious
     - Every supply via wholly inside the SRAM is removed after that pass; the ring's sides are
       joined inside the macro.
     - the top's drc in the closure runs
   * - R24
     - The lane's scan enable, left to electrical repair, came out as 24 nets of 70 to 133 loads,
       each over about 200 x 200 um, across the knot of cells that detailed routing never
       cleared (run lane-route-5).
     - minor
     - The flow builds the enable's tree by location: 128 leaf buffers, 16 branch buffers.
     - runs lane-route-6 (placement log) and the lane's routing check
   * - R25
     - Registers that the clock tree builder leaves on branch nets arrive up to 0.4 ns early and
       see the slow edge of a net loaded by a dozen clkbuf_16 (228 ps at tt, run lane-route-5).
     - minor
     - Each is moved to the nearest leaf net below its own branch after the tree is built.
     - run lane-route-6 (clock-tree stage), sign-off's clocks check, ``make floorplan-figures``
   * - R26
     - The clamp sits on the path from the length register to the selection's cost, which has
       +2.97 ns at ss (run lane-route-5). Mapped as the lane is mapped, the clamp alone takes
       3.1 to 3.5 ns at ss, so the path would miss by about 0.4 ns.
     - serious
     - The ECO stage places the clamp beside the selection and repairs setup on the new cells
       with the frozen cells locked. The specification no longer claims the slack is enough as
       mapped.
     - the ECO lane's sign-off timing
   * - R27
     - In the frozen netlist the length bits 6 and 9 drive a cost gate directly as well as through
       a buffer. Moving only the buffers' loads to the clamp would leave two gates on the
       unclamped length, and the netlist would not match the changed RTL.
     - serious
     - The ECO stage moves every load of the ten length registers' outputs and of the buffer trees
       behind them, except scan inputs and diodes, to the clamp's outputs.
     - the ECO lane's equivalence check
   * - R28
     - The lane's own bench draws a random ceiling for every sample and expects no effect. On the
       changed lane 2 of 10 results of run ``order``, 11 of 120 of ``arithmetic`` and 219 of 240
       of ``rounding`` differ.
     - minor
     - The lane case generator gets the same switch for the changed lane, and the changed lane's
       bench reads its own cases.
     - the ECO lane's bench and the swapped-design runs
   * - R29
     - The result-bound bench reads the frozen cases and compares every command; on the changed
       RTL 2 of the 12 commands of run ``ceiling`` differ.
     - minor
     - The bench takes the case folder as an argument, and the ECO runs it on the changed cases.
     - ``make result-bound`` on the ECO
   * - R30
     - The checks of the ECO top need its chain file, final netlist and extracted parasitics,
       which a top that only takes new lane views and GDS does not write.
     - minor
     - The ECO top's folder holds those files of the unchanged top.
     - the project's checks on the ECO
   * - R31
     - A reset clears both band masks, so the reset case's bounds with another ceiling give
       outcome 4 (band not configured) and show nothing of the ceiling.
     - minor
     - The band is written again with the bounds after each reset.
     - run ``ceiling`` of the ECO
   * - R32
     - The word-26 enable is driven from (413, 759) um, and a branch of it to new flops at the
       pins would cross the routing knot.
     - minor
     - The ECO stage places the new cells with the frozen cells locked and routes the changed
       nets only; the knot is gone in the closure runs.
     - the ECO lane's routing check
   * - R33
     - No case shows the clamp breaking a tie: in run ``ties`` index 26 (t = 4, L = 12) wins by
       length against index 0 (t = 2, L = 6), and a ceiling of 9 gives the win to index 0 on cost.
     - minor
     - The case is added to run ``ceiling``.
     - run ``ceiling`` of the ECO
   * - R34
     - The interface says that no value of the field changes a command or status word, and labels
       the status and result length as L, which is false for the changed design.
     - wording
     - The interface states the changed design's use of the field and that the reported length
       is the clamped one.
     - none needed
   * - R35
     - The patch plan's line lists miss two lines that need a comma once a port is added after
       them, and gives the broadcast input about 7 ns spare where 5.13 ns is measured.
     - wording
     - The plan is corrected.
     - the patch applies with ``--fuzz=0``
   * - R36
     - The changed lane misses setup by 1.155 ns at ss (run lane-eco-7): five paths from the
       ceiling register through the clamp to ``u_select.best_cost``. The clamp takes 5.20 ns of
       the worst path, 1.82 ns of it in decoding the ceiling (a nor4_2 of 1.10 ns for ceilings
       below 3, then the limit's select), and the ECO stage repaired slew, capacitance and hold
       but not setup, though R26 asked for it.
     - serious
     - The patch plan's fallback: the ceiling register takes the decoded limit (1,023 for a
       ceiling of 0, 2 for 1 and 2, the ceiling above), so the clamp behind it only compares and
       selects, and the decode moves to the broadcast input. The clamp's function is unchanged.
       The ECO stage also repairs setup on the new cells before the first route, with every
       frozen cell held.
     - the ECO lane's sign-off timing and equivalence, the ECO benches of both levels

   * - R37
     - The selection's best-result gate hangs at the root of its branch, about 2.1 ns of tree ahead
       of the registers, and the ``replace`` enable had 1.93 ns of slack into those registers at
       ss in release 1.1, so its clock-gating check would miss by about 0.19 ns.
     - serious
     - None needed. After the tree, on global-route parasitics of the gated lane (run
       lane-power-1), the check at ``u_select.u_best_gate`` has +2.035 ns at ss and the tightest
       gate, ``u_select.u_candidate_gate``, +1.899 ns. Why the estimate from release 1.1's paths
       came out lower was not traced.
     - the lane's sign-off timing in mode ``func`` at ss
   * - R38
     - The plan gave the distances' enable as ``phase == 7``, which holds for four multipliers
       only. Built literally at six (slot 8, divider load in phase 3), 575 of the 586 lane results
       of the lane bench differ from release 1.1's. The plan's start term is never needed, since
       no divider load falls in a slot's last phase.
     - minor
     - The plan states the enable as the phase before the divider load, with the phases for
       four, five and six multipliers in a table. The RTL drops the start term.
     - the lane bench at four multipliers; ``make rtl-compare`` at four, five and six (R39)
   * - R39
     - Nothing in the project compares the gated RTL with release 1.1 cycle by cycle, and the lane
       bench runs four multipliers only (its ``reset`` run is timed for four and fails at five and
       six, in release 1.1 as well).
     - minor
     - The bench stays locked. The review traced the lane's ports in 27 runs (nine runs at four,
       five and six multipliers) and the top's ``cmd``, ``status`` and ``in_ready`` in all 12 top
       runs against release 1.1, all identical, and the same comparison caught the literal enable
       of R38. The comparison is now kept: ``make rtl-compare`` (``scripts/rtl_compare.sh``)
       simulates every run of both benches on release 1.1's RTL from the repository's history and
       on the gated RTL, the lane's at four, five and six multipliers (at five and six from a
       copy of the bench that reports its misses and runs on), and compares every output port at
       every rising edge: 39 runs, all the same. ``make rtl-compare-bad`` ties the lane's result
       gate's enable low in the gated copy, and all 39 runs then differ.
     - ``make rtl-compare`` and ``make rtl-compare-bad``
   * - R40
     - Each SRAM's gate adds 0.32 to 0.41 ns at ss ahead of the macro's clock pin, which moves
       the pin from about +0.05 to +0.4 ns after the register mean, close to the 0.5 ns of the
       floorplan and clock figures.
     - minor
     - None. The pin's offset is measured on every routed database.
     - ``make floorplan-figures`` (``sram_clock_slow``, ``sram_clock_fast``)
   * - R41
     - The later macro clock takes the lane bank's input hold at ff from +0.076 ns to about
       -0.06 ns on some 40 paths from the candidate pins.
     - minor
     - The flow's hold repair adds delay on those paths, out of more than 4 ns of setup slack;
       the plan says so.
     - the lane's sign-off hold at ff
   * - R42
     - The plan said that ``scan_en`` is timed at every gate in both modes, but both modes hold it
       by case analysis, so its arrival at the gates is timed in neither.
     - minor
     - The plan says so. ``scan_en`` changes only between modes with the clock stopped, as for
       the 20 gates of release 1.1. No capture-mode check was added.
     - none
   * - R43
     - The expected savings counted a lane's gates and logic at run ``dealt``'s activity in the
       engine's run ``workload``, where the lanes' gated logic runs a third as often, and a top
       register at a lane register's power, overstating the engine's saving by about 3 mW.
     - minor
     - The plan's table is corrected (about 20 mW for the engine, to about 74 mW).
     - ``make power`` on the release build
   * - R44
     - 8.6 mW of the engine's 14.3 mW come from the SRAM gates, a saving that only the
       typical-only SRAM view gives (9.6 pJ for every edge, selected or not).
     - minor
     - The plan marks the SRAM rows as estimates and says that the engine's target depends on
       them.
     - ``make power`` on the release build
   * - R45
     - With 21 gates in a lane and 46 at the top, the branches behind small gates can come out
       early or late against the big ones. A top register offset of 0.3 ns would leave about
       0.14 ns on the top's second-tightest path (``held`` to ``pair_west``).
     - minor
     - The tree builder's balance is checked against the 0.3 ns of the floorplan and clock
       figures at both levels.
     - ``make floorplan-figures``, flat timing
   * - R46
     - The plan's SRAM subsection said that the top's table registers are clocked only after
       their own read, while they stay on the free clock.
     - wording
     - Corrected.
     - none needed
   * - R47
     - The plan said that the bank's enable comes from the ``cand_valid`` pin, while it also
       depends on the bank's own state, and that every register keeps its ``if``.
     - wording
     - Corrected.
     - none needed
   * - R48
     - The lane's result word moves behind a gate of its own while ``res_valid`` stays on the free
       clock, so the two result registers at the pins sit on different branches.
     - minor
     - None. The result paths had 7.0 ns of slack in release 1.1.
     - the lane-edge check and flat timing of the result group
