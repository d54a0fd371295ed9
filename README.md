# Phalaborwa-MPDTC

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. In every 25 us sample it takes the front end's measurements, predicts the
machine one step ahead, evaluates every admissible two-step switching sequence in four identical
lanes and sends the winning switch state to the gate-drive timer as an 8-bit command, with a
32-bit status word back to the front end. It is built in sky130hd at 80 MHz: four hardened lane
partitions (`mpdtc_lane`) under the top level (`mpdtc`), with six 256x32 SRAMs.

![Top level after detailed routing (run top-route-14; release 1.1's top-route-15 is the same database)](runs/top-route-14.png)

The lanes sit west to east in a 4:1 strip with the top's own logic and its two coefficient SRAMs
in the middle column. The stream comes in and the status goes out on the north edge, the command
leaves on the south edge, and clock, reset and scan enter at the west end.

## Status

Release 1.2, power recovery by clock gating, is under way and not released. Main holds its RTL,
frozen at 5a13afa (section RTL freeze), with the specification's power plan and its review
(R37 to R48), the flow changes for the gated design, `make power-estimate`, `make rtl-compare`
(every output port of both levels the same as release 1.1's at every rising edge in all 39 bench
runs), the fix of RSZ-0074 in the repair rounds (runs/top-repair-1.rst) and the pending rows of the
gated lanes' mutants. The gated lane's repair rounds now settle (runs/lane-repair-2.rst), and a
`make signoff` of 11ed21f from a clean checkout (runs/signoff-11.rst) has built and signed off the
frozen lane, run lane-route-18: `SIGNOFF OPEN`, 28 checks pass, open on its mutants alone (13 of
20 control), +0.064 ns setup at ss, +0.094 ns hold at ff, 24.70 mW in run `dealt` by sign-off and
24.695 mW by `make power` at tt, against the target of 28.5 mW (release 1.1: 33.50 and
33.491 mW; picture runs/lane-route-18.png). The top's first detailed route still had 148
markers after its eleventh pass, most of them at the middle column's centre around the clock hub,
when the session ended the run, before the lane change, the tops' sign-off, the checks, the views
and the release runs. The top's power target (80.0 mW) is therefore measured on placement
estimates only (69.9 mW), and release 1.2 is not tagged. Every other figure in the rest of this
section and in the targets table is release 1.1's.

Release v1.1 is the tag on 3e81d55. Its figures come from one `make signoff` of b470ee5 from a
clean checkout, recorded in runs/signoff.csv (runs/signoff-9.rst: runs
lane-route-15, top-route-15 and lane-eco-17). Each of their routed databases has the SHA-1 of the
build of runs/top-clock-1.rst (lane-route-14, top-route-14, lane-eco-16), and the commits after
b470ee5 change only the README, runs/ and the documents. Release v1.0 is the tag on e65e54f
(runs/signoff-8.rst); its test command still passes on a clone of that tag. After the tag, main
adds `make flat-timing-eco` and `make power-top-eco`, which time and weigh the top with the changed
lanes flat; their figures on the same build are in runs/signoff-9.rst (section The top with the
changed lanes, flat) and in the last rows of the table below.

**Nothing is signed off.** No configuration reaches SIGNOFF PASS, and every open item is listed
with its figure and cause in [signoff/pending](signoff/pending). The release runs (`signoff run
--release`) of runs/signoff-9.rst fail on those items alone.

The frozen design:

- Lane (`mpdtc_lane`, run lane-route-15): `SIGNOFF OPEN`, 28 checks pass (29 with the record
  check in the release run), among them routing, drc, lvs, antenna, electrical, slack (+0.084 ns
  setup at ss, +0.076 ns hold at ff), clocks, IR drop (0.131%), equivalence, coverage and
  gate-level simulation. Open: mutants, 13 of 20 control mutants against 14; the pending list
  now gives, for the gated RTL, what sign-off's own proofs found for each survivor. `--release`: `SIGNOFF FAIL`, 29 pass, on the mutants alone.
- Top (`mpdtc`, run top-route-15): `SIGNOFF OPEN`, 29 checks pass (30 in the release run), among
  them routing, drc, lvs, antenna, electrical, slack (+0.152 ns setup, +0.086 ns hold), clocks,
  mutants (18 of 20 control) and IR drop (1.623%); 158.8 mW. Open: levels, which takes a lane run
  that says PASS. `--release`: `SIGNOFF FAIL`, 30 pass, on levels alone.

The lane change (ECO, the length ceiling):

- Changed lane (`mpdtc_lane_eco`, run lane-eco-17 on lane-route-15; the stage is described in
  runs/lane-eco-8.rst and its repeat in runs/lane-eco-14.rst): `SIGNOFF OPEN`, 29 checks pass
  (30 in the release run), among them routing, drc, lvs, antenna, electrical, slack (+0.074 ns
  setup at ss, +0.078 ns hold at ff), clocks, equivalence against the changed RTL synthesized
  anew, frozen (ports, pins, outline and placement against the frozen lane) and the goal of at
  most 160 added cells (99). Open: mutants, 12 of 20 control mutants on the changed lane, every
  mutant in the new logic caught, listed. Four runs of the stage from the same inputs gave one
  database (runs lane-eco-14 to lane-eco-17, SHA-1 deb614f4); 99.70% of the frozen instances stay
  in place. `--release`: `SIGNOFF FAIL`, 30 pass, on the mutants alone.
- Top with four changed lanes (`mpdtc_eco`, run top-route-15 with the changed lane's views and
  GDS): `SIGNOFF OPEN`, 29 checks pass (30 in the release run), among them routing, drc, lvs,
  antenna, slack (+0.152 ns setup, +0.086 ns hold) and IR drop (1.626%); 159.3 mW. Open: levels,
  which takes a lane run that says PASS (listed). `--release`: `SIGNOFF FAIL`, 30 pass, on levels alone.

The acceptance items:

- Frozen databases: `build/mpdtc_lane/6_final.odb` and `build/mpdtc/6_final.odb`, with GDS, rebuilt
  by `make signoff`; both levels route clean and pass drc and lvs.
- ECO databases: `build/mpdtc_lane_eco/6_final.odb` (the change on the frozen routed lane) and
  `build/mpdtc_eco/` (the top with the changed lane's views and GDS), built by `make eco`.
- Lane budgets: given by port group in doc/integration.rst, section Lane budgets, with the
  constraints that carry them, the clock pin's transition budget (0.55, 0.35 and 0.25 ns at ss,
  tt and ff, met with at most 0.436, 0.268 and 0.190 ns) and the worst flat-timing slack through
  each group's pins over the four lanes: in func, setup at ss +3.078 ns (broadcast), +7.186
  (candidate), +7.411 (result), +5.039 (scan), recovery +3.659 (reset); hold at ff +0.440, +0.368,
  +0.217, +0.180 and removal +0.921.
- Flat timing on extracted parasitics across both levels (`make flat-timing`): met in every mode
  and corner, in func +0.083 ns setup at ss and +0.086 ns hold at ff, +3.979 ns and +0.177 ns at
  tt. Each lane's registers lie within 0.3 ns of the top's register mean at every corner (0.069 to
  0.183 ns before it at ss; release 1.0: 0.40 ns after it).
- Project checks (`make checks`): scan-sim, reset-sim, result-bound, floorplan-figures, flat
  timing and lane-edge all pass in runs/signoff-9.rst, and each damaged-input run of `make
  checks-bad`, `make views-check-bad` and `make power-bad` fails as it must on the same build. `make views` wrote the hand-off views of
  lane-route-15, lane-eco-17 and top-route-15 in the same run (their LEF, Liberty and netlists
  the same bytes as those of lane-route-14, lane-eco-16 and top-route-14), and `make views-check`
  passed on them.
- Targets: the table below, each with its figure, run and commit.

## Release notes, v1.1

Release 1.1 changes the top's clock tree and its repair settings, the lane's clock budget and
views, the lane change's patch script, the GDS stream-out, the top's abstract and the project's
own checks. The RTL and the lane's flow up to its routed database are those of v1.0, and so are
the lane's sign-off figures. Every figure below is from runs/signoff-9.rst (one
`make signoff` of b470ee5 from a clean checkout) against v1.0's runs/signoff-8.rst.

- Lane clock edge. The lane's clock pin has a transition budget of 0.55, 0.35 and 0.25 ns at ss,
  tt and ff, the edge of its sign-off driver (`buf_4`) rounded up, and its timing views are written
  with that edge. v1.0's views took an ideal edge while the top delivered 0.52 ns at ss to a
  lane's pin. The top now meets the budget at every lane pin with at most 0.436, 0.268 and
  0.190 ns (`make lane-edge`).
- Lane clock balance. The top drives each lane's clock pin from a `clkbuf_16` of its own beside the
  lane, levels the four pins with small clock buffers, and chooses its delay chain on the worse of
  the slow and fast corner. v1.0 clocked the lanes' registers 0.40, 0.24 and 0.14 ns after the
  top's at ss, tt and ff, measured flat, against the 0.3 ns limit; v1.1 clocks them 0.069 to
  0.183 ns before at ss, 0.008 to 0.071 ns at tt and 0.014 to 0.051 ns at ff. `make
  floorplan-figures` and flat timing now use the same flat measure, and a damaged lane netlist
  fails both. The top's insertion grew from 4.943 to 5.328 ns at ss. Its sign-off slack moved from
  +0.055 to +0.152 ns setup and from +0.078 to +0.086 ns hold, and the worst flat func slack from
  +0.055 to +0.083 ns setup at ss.
- Top repair. Global-route repair aims at 1.2 ns of slew, and the repair rounds after detailed
  routing keep 0.1 ns of setup margin and stop at three. Two routings ended in RSZ-0074 in a fourth
  round (runs/top-clock-1.rst).
- Lane change repeats. The patch script walked Python sets in a per-process hash order, so the
  stage gave two databases from the same inputs in v1.0 (+0.034 and +0.074 ns setup). It now
  walks them sorted. Four runs of the stage gave one database (SHA-1 deb614f4, +0.074 ns setup,
  99 cells added, 99.70% of the frozen instances in place), the last of them in runs/signoff-9.rst.
- Flat timing on placed data renames the drive-tree nets that carry their buffer's name, so every
  loaded driver is annotated (v1.0: 576 partly unannotated). It reports hold there without judging
  it, since the placed netlist has no hold repair yet.
- Views. The top's abstract leaves every pin open on its layer, and the GDS streams hold no
  duplicate shapes. `make views-check` holds both on the written views, and `make signoff` now
  writes and checks the views.
- Power. `make power` gives each level's power at the workload by group (clock network, registers,
  combinational logic, SRAMs, leakage) at tt and ss, in the integration notes, section Power, and
  `make signoff` now runs it. The top, timed flat in its own workload, draws 94.3 mW at tt,
  against sign-off's 158.8 mW, which counts each lane at its back-to-back run.
- Figures that moved in runs/signoff.csv, v1.0 to v1.1: the top's setup slack +0.055 to +0.152 ns,
  hold slack +0.078 to +0.086 ns, cell area 170,442 to 170,851 um2 (the lane pins' clock buffers),
  wire length 1,185,420 to 1,185,789 um, power 158.78 to 158.84 mW (159.23 to 159.29 mW with the
  changed lanes), and IR drop 1.622% to 1.623%. The lane's and the changed lane's figures did not
  move.

## RTL freeze

The RTL is frozen at commit 5a13afa for release 1.2. The reason for the change from the freeze of
releases 1.0 and 1.1 (f4135c8) is power: the power report of release 1.1 (doc/integration.rst,
section Power) put 17.6 of the lane's 33.5 mW in its clock network and registers, most of them
registers clocked in every cycle that load once a slot, and 1.5 mW into each SRAM's clock pin in
every cycle. The clock gates that the specification's power plan (section Power plan) lists, and
the review of that plan (doc/design_review.rst, R37 to R48), are the whole change. Each gate's
enable is its registers' old load condition, and the locked bench passes unchanged. A later RTL
change needs a reason from a report, a review or a failing test.

Before this change the RTL had been frozen at f4135c8 since release 1.0. The routed runs of that
pass had called for no further RTL change: the first pass's setup miss on the reduction's second
compare (-0.143 ns) closed on the physical side, with repair to a 0.4 ns margin on global-route
parasitics (+0.048 ns on extracted parasitics, run top-route-5).

At the freeze, as the plan's utilization targets set the outlines (runs lane-route-5 and
top-route-5, make floorplan-check):

| level | cell area after scan | SRAM area | core | die |
|---|---|---|---|---|
| lane (`mpdtc_lane`), 50% | 179,905 um2 | 190,713 um2 (one macro) | 752.10 x 1,033.60 um | 772.34 x 1,055.36 um |
| top (`mpdtc`), 45% of the middle column | 142,621 um2 | 381,425 um2 (two macros) | 4,323.54 x 1,055.36 um, middle column 1,133.94 um wide | 4,353.90 x 1,088.00 um |

## Targets and results

Every row comes from runs/signoff-9.rst: one `make signoff` of b470ee5 from a clean checkout, with
the frozen lane of run lane-route-15, the top of run top-route-15, the lane change of run
lane-eco-17 and the project's checks of the same run. Its sign-off figures are recorded in
runs/signoff.csv. The last two rows come from targets added after the tag, run on the same build.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, lane, placed, ss 1.60 V 100 C, 5% OCV, 375 ps | WNS no worse than -0.63 ns at this stage | +0.374 ns on the flow's constraints, scan_en free | lane-route-15 (placement) | b470ee5 |
| clock, lane, after the clock tree | met at ss and ff | +0.112 ns setup, +0.097 ns hold | lane-route-15 (clock tree) | b470ee5 |
| clock, lane, global route | met at ss and ff | +0.244 ns setup (scan_en at 0), +0.095 ns hold | lane-route-15 (global route) | b470ee5 |
| clock, lane, routed, sign-off at ss and ff, 5% OCV | met | +0.084 ns setup, +0.076 ns hold | lane-route-15 (signoff) | b470ee5 |
| clock, top, global route | met at ss and ff | +0.415 ns setup, +0.087 ns hold | top-route-15 (global route) | b470ee5 |
| clock, top, routed, sign-off at ss and ff, 5% OCV | met | +0.152 ns setup, +0.086 ns hold (release 1.0: +0.055, +0.078) | top-route-15 (signoff) | b470ee5 |
| routing, lane, met1 to met4 | no overflow, no DRC | no overflow; no router marker; sign-off's routing, drc and lvs pass | lane-route-15 (signoff) | b470ee5 |
| routing, top, met1 to met5 | no overflow, no DRC | no overflow; no router marker; sign-off's routing, drc and lvs pass | top-route-15 (signoff) | b470ee5 |
| antennas | none | none at either level | lane-route-15, top-route-15 (signoff) | b470ee5 |
| slew, capacitance and fanout | within the limits | no pin over at either level | lane-route-15, top-route-15 (signoff) | b470ee5 |
| latency, first measurement word to command | at most 1,950 cycles | 1,130 cycles | bench run workload, top-route-15 (signoff) | b470ee5 |
| candidate interval | at most 12 cycles | 12 cycles | bench run workload, top-route-15 (signoff) | b470ee5 |
| last lane result to command port | at most 5 cycles | 4 cycles | make result-bound in signoff-9 | b470ee5 |
| lane utilization | 50% | 52.2% of the core after routing (49.6% at the floorplan, section RTL freeze) | lane-route-15 with make floorplan-figures | b470ee5 |
| top utilization | 45% | 46.4% | top-route-15 with make floorplan-figures | b470ee5 |
| channels between lanes | at most 40 um, plain | 40.00 um, no cells | top-route-15 with make floorplan-figures | b470ee5 |
| outline, lane | at most 824,000 um2 (frozen die plus 1%) | 815,097 um2 (772.34 x 1,055.36 um) | lane-route-15 (signoff) | b470ee5 |
| outline, top | 4:1 strip, at most 4,785,000 um2 | 4,737,043 um2 (4,353.90 x 1,088.00 um, 4.002:1) | top-route-15 (signoff) | b470ee5 |
| lane size | 16,000 cells planned | 15,743 cells after synthesis, 15,146 logic cells and 19,254 placed cells at sign-off | lane-route-15 (signoff) | b470ee5 |
| top size | 12,000 cells planned | 18,581 cells after synthesis, 17,852 logic cells and 21,196 placed cells at sign-off; 78,436 cells at all levels | top-route-15 (signoff) | b470ee5 |
| scan | full scan, ten chains | lane: chains of 1,297 and 1,298; top: two of 1,245; all ten shift through the routed netlists (make scan-sim) | lane-route-15, top-route-15 | b470ee5 |
| reset | no control output unknown after reset | 8 passed, 0 failed (make reset-sim) | RTL, in signoff-9 | b470ee5 |
| clock skew and insertion | registers within 0.3 ns of the mean (own script) | lane 3.372 ns insertion, registers within 0.171 ns (ss) and 0.074 ns (ff); top 5.327 ns, within 0.147 ns (ss) and 0.060 ns (ff) | make floorplan-figures on lane-route-15 and top-route-15 | b470ee5 |
| layers | lane met1 to met4, top met1 to met5 | set in the flow; sign-off finds no lane net above met4 and no top net above met5 | lane-route-15, top-route-15 (signoff) | b470ee5 |
| static IR drop, fed where the supply arrives | 1.0% lane, 2.0% top | lane 0.131% (2.36 mV) at the top's pair crossings; top 1.623% (29.2 mV) at both ends of its met5 straps, the lanes' currents included | lane-route-15, top-route-15 (signoff) | b470ee5 |
| lane power, workload |  | 33.5 mW (lane bench, samples back to back) | lane-route-15 (signoff) | b470ee5 |
| top power, workload |  | 158.8 mW with the four lanes, each at its back-to-back run | top-route-15 (signoff) | b470ee5 |
| power by group, tt | (own report) | lane 33.491 mW: clock network 7.169, registers 10.445, combinational 8.333, SRAM 7.534, leakage 0.010; top with its lanes, flat in its workload, 94.257 mW, of it 45.206 in the six SRAMs (ss figures in doc/integration.rst) | lane-route-15, top-route-15 with make power | b470ee5 |
| coverage | 90% of lines and branches | lane 100% and 100% (own bench); top 99.8% and 99.4% | lane-route-15, top-route-15 (signoff) | b470ee5 |
| mutants | 70% of control mutants | lane 13 of 20 (listed); top 18 of 20 | lane-route-15, top-route-15 (signoff) | b470ee5 |
| flat timing, both levels, extracted | met | func: +0.083 ns setup at ss, +0.086 ns hold at ff; shift: met at both | make flat-timing on lane-route-15 and top-route-15 | b470ee5 |
| flat timing at tt, and through the lane pins by group | met | func at tt: +3.979 ns setup, +0.177 ns hold; through the lane pins at least +3.078 ns setup at ss (broadcast) and +0.180 ns hold at ff (scan), every group in doc/integration.rst | make flat-timing on lane-route-15 and top-route-15 | b470ee5 |
| lane clock offset, measured flat | each lane's registers within 0.3 ns of the top's register mean (own figure) | 0.069 to 0.183 ns before it at ss, 0.008 to 0.071 ns at tt, 0.014 to 0.051 ns at ff (release 1.0: 0.40, 0.24 and 0.14 ns after it) | make flat-timing and make floorplan-figures on lane-route-15 and top-route-15 | b470ee5 |
| lane clock pin edge | at most 0.55, 0.35 and 0.25 ns at ss, tt and ff (own budget) | at most 0.436, 0.268 and 0.190 ns (lane 0) | make lane-edge on top-route-15 | b470ee5 |
| lane change, frozen instances in place | at least 95% | 99.70% (56,684 of 56,852, fill counted); the database of lane-eco-13 to lane-eco-16 (SHA-1 deb614f4) | lane-eco-17 with make eco-kept | b470ee5 |
| lane change, cells added | at most 160 (twice the estimate) | 99 (sign-off's cells_added; 80 from the patch) | lane-eco-17 (signoff) | b470ee5 |
| lane change, clock, routed, sign-off at ss and ff | met | +0.074 ns setup, +0.078 ns hold; four runs of the stage gave one database (lane-eco-14 to lane-eco-17) | lane-eco-17 (signoff) | b470ee5 |
| lane change, antennas, electrical, clocks | none | no antenna net, no slew or capacitance miss, clock slew within 150 ps; routing, drc and lvs pass | lane-eco-17 (signoff) | b470ee5 |
| lane change, mutants | 70% of control mutants | 12 of 20 (listed) | lane-eco-17 (signoff) | b470ee5 |
| top with the changed lanes | as the top | 29 checks pass (30 in the release run), +0.152 ns setup, +0.086 ns hold, 1.626% drop, 159.3 mW; levels open on the changed lane's mutants (listed) | top-route-15 with lane-eco-17 (signoff of mpdtc_eco) | b470ee5 |
| top with the changed lanes, flat timing | met | every mode and corner; func +0.074 ns setup at ss, +0.086 ns hold at ff; lanes' registers 0.058 to 0.172 ns before the top's mean at ss | make flat-timing-eco on lane-eco-17 and top-route-15 | 843b5a3 |
| top with the changed lanes, power at the workload | (own report) | 92.433 mW at tt, 83.474 mW at ss, flat in the changed bench's workload run | make power-top-eco on lane-eco-17 and top-route-15 | 843b5a3 |

Run records are in [runs/](runs/README.rst). What is still open is listed in
[signoff/pending](signoff/pending).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/mpdtc_lane_schedule_pkg.sv` is generated by `tools/lane_schedule.py` |
| `model/` | the bit-accurate reference model and the generator of the bench cases |
| `tests/cases/`, `tests/lane_cases/` | generated bench inputs and expected outputs of the top's and the lane's benches, with the lane change's in `eco/` below each |
| `tb/` | the top-level testbench, the lane's own testbench, and the four-state reset and result-bound benches |
| `eco/` | the lane change: its patch plan and the RTL and bench patches that make applies to a copy |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | our Tcl flow on Yosys and OpenROAD, per level, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and their records |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
Python 3, GNU make and the sky130A PDK under `$PDK_ROOT` with its SRAM macros. Sign-off is the
installed `signoff` command; only its SIGNOFF PASS counts as signed off.

## Test

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both levels, the lane
flow through placement with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), the early constraint checks of both levels, the floorplan and scan
check of the placed lane, and the damaged-input runs that show those checks fail, among them the
implant notch finder of the top's global-route stage, which must find an o21ai_0 abutting an
and2_0 and nothing once a site lies between them.

Other targets: `make lane-place`, `make lane-grt`, `make lane-gds`, `make lane-abstract`,
`make top-place`, `make top-gds` (stages are redone when the content of their inputs changes),
`make checks` with `make checks-bad` (scan shift through every chain, the four-state reset
simulation, the result-to-command figure, the floorplan figures, flat timing with the lanes'
clock offset and the transition at the lanes' clock pins, each with a damaged input that must
fail), `make views-check` with `make views-check-bad` (every pin of every written abstract
reachable, no duplicate shape in any written GDS), `make power-sources` (the IR check's feed points, written into
`signoff/`), `make power` with `make power-bad` (power by group at tt and ss, from sign-off's lane
activity and a flat simulation of the top's workload on the routed netlists, about 25 minutes), `make views` (hand-off views of the frozen lane, the lane change and the top in
`build/views/`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner and the mode SDCs,
built and not committed), `make eco-rtl` and `make eco-result-bound` (the lane change applied to
a copy, and its result bound), `make eco` (the lane change on the frozen routed lane, then the
frozen top's GDS with the changed lane in place, in `build/mpdtc_lane_eco/` and `build/mpdtc_eco/`),
`make eco-signoff` (the sign-off command on both ECO configurations), `make flat-timing-eco` and
`make power-top-eco` (flat timing and the power by group of the top with the changed lanes, not
part of `make signoff`), `make eco-kept` (the share of
frozen lane cells that the change leaves in place),
`make layout-images` (pictures of both routed layouts), `make rtl-compare` with `make rtl-compare-bad` (every output port of both levels at every rising edge, the RTL against release 1.1's from the repository's history, in every bench run, the lane's at four, five and six multipliers; about 4 minutes), `scripts/run_bench.sh` (the bench alone in Verilator) and `scripts/reset_sim.sh` (the four-state
reset simulation in Icarus). `make signoff` builds both levels to GDS from a clean checkout, then the lane
change and the top with it, runs the sign-off command on the frozen and the ECO configuration of
each level with `--record`, and then `make checks`, `make eco-kept`, `make views`, `make
views-check` and `make power`; it took 3 h 02 min in runs/signoff-9.rst. The lane builds on 8
threads on CPUs 0-7 and the top on 7 threads on CPUs 8-14 (`LANE_THREADS`, `LANE_CPUS`,
`TOP_THREADS`, `TOP_CPUS`), so that the top and the lane change build side by side; a routed
database repeats only at the same thread count. The frozen levels have repeated bit for bit, and
since the patch script walks its sets sorted, so has the lane change: four runs of its stage gave
one database (runs/lane-eco-14.rst, runs/signoff-9.rst).

Known weaknesses of the project's own checks: flat timing on placed data (`make
flat-timing-estimate`) times ideal clocks on netlists without hold repair, so it reports hold
there without judging it (-0.049 ns on the reset synchronizer's removal check in shift at ss, on
top-route-14's placement). The lane's clock pins are held to their budget by the top's own timing
of the lane pins (`make lane-edge`), not inside the lane, whose sign-off takes a `buf_4` edge.
