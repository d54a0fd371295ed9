# Phalaborwa-MPDTC

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. In every 25 us sample it takes the front end's measurements, predicts the
machine one step ahead, evaluates every admissible two-step switching sequence in four identical
lanes and sends the winning switch state to the gate-drive timer as an 8-bit command, with a
32-bit status word back to the front end. It is built in sky130hd at 80 MHz: four hardened lane
partitions (`mpdtc_lane`) under the top level (`mpdtc`), with six 256x32 SRAMs.

![Top level after detailed routing (run top-route-21)](runs/top-route-21.png)

The lanes sit west to east in a 4:1 strip with the top's own logic and its two coefficient SRAMs
in the middle column. The stream comes in and the status goes out on the north edge, the command
leaves on the south edge, and clock, reset and scan enter at the west end.

## Status

Release 1.2, power recovery by clock gating, is released as v1.2, the tag on 11ddc81 (section
Release notes, v1.2). Since then the lane's scan chains are stitched in band order, and the lane,
the lane change and the top have been laid out again for it. The figures below and in the target
table come from that build (runs/signoff-13.rst): one clone of a83e19f with no build folder, in
which `make signoff` built the lane (run lane-route-19) and the lane change (run lane-eco-20) at
a83e19f and, started again at bc1b93d after a fix to the top's repair stage, the top (run
top-route-21) from its repair stage on, and ran the four recording sign-off runs, `make checks`,
`make eco-kept`, `make views`, `make views-check` and `make power` to their end. It is not one
uninterrupted `make signoff` from a clean checkout. The recorded figures are in
runs/signoff.csv.

**Nothing is signed off.** No configuration reaches SIGNOFF PASS, and every open item is listed
with its figure and cause in [signoff/pending](signoff/pending).

- Scan order. The placed lane's scan links total 41,443 um, against 478,047 um in release 1.2's
  lane and a bound of 108,698 um that the floorplan check in CI now holds. The routed lane has
  721,700 um of wire (1,337,080 um) and 17,288 placed cells (20,585).
- Top repair stage: a gate that the antenna check still puts over the limit after the repair
  rounds is sized to the strongest master of its family. In this build one was (`place3480`,
  `buf_4` to `buf_16`); the top built without the step (run top-route-20) failed sign-off's
  antenna check on its net.
- Both power targets are met. The lane in its back-to-back run `dealt`: 22.65 mW by sign-off and
  22.646 mW by `make power` at tt, against at most 28.5 mW (release 1.2: 24.70 and 24.695 mW).
  The top with its lanes, flat, in its run `workload`: 68.054 mW by `make power` at tt, against
  at most 80.0 mW (release 1.2: 71.287 mW).
- Lane (`mpdtc_lane`, run lane-route-19): `SIGNOFF OPEN`, 27 checks pass, open on its control
  mutants alone (13 of 20, 14 needed; listed): +1.182 ns setup at ss, +0.089 ns hold at ff, IR
  drop 0.108%, coverage 100% of lines and 98.5% of branches.
- Top (`mpdtc`, run top-route-21): `SIGNOFF OPEN`, 28 checks pass, open on levels alone, which
  takes a lane run that says PASS: +0.106 ns setup, +0.063 ns hold, IR drop 1.144%, 108.54 mW by
  sign-off (117.13 mW), control mutants 18 of 20.
- Changed lane (`mpdtc_lane_eco`, run lane-eco-20 on lane-route-19): `SIGNOFF OPEN`, 28 checks
  pass, open on its mutants alone (13 of 20): +0.993 ns setup, +0.090 ns hold, 22.74 mW by
  sign-off, 80 cells added, no antenna net and no pin over a slew or capacitance limit. Its stage
  took 9 min 18 s (release 1.2: 2 h 54 min) and ran once; that it repeats is shown for release 1.1
  only. 99.78% of the frozen instances stay in place.
- Top with four changed lanes (`mpdtc_eco`): `SIGNOFF OPEN`, 28 checks pass, open on levels alone:
  +0.106 ns setup, +0.063 ns hold, 1.146% drop, 108.88 mW by sign-off (117.66 mW).
- Project checks (`make checks`): scan-sim, reset-sim, result-bound, floorplan-figures, flat timing
  and lane-edge pass. Flat timing on extracted parasitics across both levels: +0.107 ns setup at
  ss and +0.080 ns hold at ff in func, every mode and corner met, and each lane's registers 0.102
  to 0.181 ns after the top's register mean at ss (0.3 ns allowed). `make eco-kept`, `make views`,
  `make views-check` and, outside `make signoff`, `make flat-timing-eco` pass as well.
- In each sign-off run the lock check is not applicable: the clone has no locked copy of the
  limits beside it to compare. `--release`: `SIGNOFF FAIL`
  on the pending items alone, the lane 28 checks pass (mutants), the changed lane 29 (mutants),
  the top and the top with the changed lanes 29 each (levels).
- The damaged-input runs ran on the same build after `make signoff` (`make checks-bad`, `make
  views-check-bad`, `make power-bad`), and each damaged input failed as it must; `make
  floorplan-check-bad` fails the placed lane with its chains stitched in the old order (459,690 um
  of scan links against the bound of 108,698 um).
- Not run on this build: `make rtl-compare` (the RTL is unchanged since it ran on 8bd1c22) and a
  second run of the lane change's stage.

Release v1.1 is the tag on 3e81d55 (runs/signoff-9.rst: one `make signoff` of b470ee5 from a clean
checkout, runs lane-route-15, top-route-15 and lane-eco-17), and release v1.0 the tag on e65e54f
(runs/signoff-8.rst). Release 1.1 stays buildable: its `.ci/run` passed on a fresh clone of 3e81d55 with an empty HOME on 25 December 2026 (runs/signoff-12.rst).

The acceptance items:

- Frozen databases: `build/mpdtc_lane/6_final.odb` and `build/mpdtc/6_final.odb`, with GDS, built
  by `make signoff`; both levels route clean and pass drc and lvs.
- ECO databases: `build/mpdtc_lane_eco/6_final.odb` (the change on the frozen routed lane) and
  `build/mpdtc_eco/` (the top with the changed lane's views and GDS), built by `make eco`.
- Lane budgets: given by port group in doc/integration.rst, section Lane budgets (release 1.1's
  figures there), with the constraints that carry them and the clock pin's transition budget
  (0.55, 0.35 and 0.25 ns at ss, tt and ff, met with at most 0.315, 0.196 and 0.142 ns). In the
  build of runs/signoff-13.rst the worst flat-timing slack through each group's pins over the four
  lanes in func is, setup at ss, +4.048 ns (broadcast), +4.801 (candidate), +8.719 (result),
  +5.180 (scan), and hold at ff +0.359, +0.336, +0.209 and +0.111 ns.
- Project checks, views and power: section Status above and runs/signoff-13.rst. `make views`
  wrote the hand-off views of lane-route-19, lane-eco-20 and top-route-21, and `make views-check`
  passed on them (every pin shape of the three abstracts reachable, no duplicate shape in any GDS).
- Targets: the table below, each with its figure, run and commit.

## Release notes, v1.2

Release 1.2 takes power out of the design with clock gates, without moving its function, its
outlines or its targets. Every figure below is from runs/signoff-11.rst and runs/signoff-12.rst
(runs lane-route-18, top-route-19 and lane-eco-19) against release 1.1's runs/signoff-9.rst.

- RTL (frozen at 5a13afa, section RTL freeze). The lane has 18 new clock gates (value registers
  by load phase, candidate stages, extrapolation distances, loads, q0, feasibility, divider sets,
  selection, result word), the top 29 (band words, commit, masks, bounds, measurements, lane
  results, status), and the SRAM wrapper one of its own, so that each macro is clocked only when
  selected. Each gate's enable is its registers' old load condition; the gates sit behind the
  clock-gate wrapper and open in scan shift. The locked bench passes unchanged (latency 1,130
  cycles, interval 12), and `make rtl-compare` found every output port of both levels the same as
  release 1.1's at every rising edge in all 39 bench runs.
- Power at tt by `make power`, by group (clock network, registers, combinational, SRAMs, leakage):
  | level, workload | clock network | registers | combinational | SRAMs | leakage | total |
  |---|---|---|---|---|---|---|
  | lane, run `dealt`, release 1.1 | 7.169 | 10.445 | 8.333 | 7.534 | 0.010 | 33.491 |
  | lane, run `dealt`, release 1.2 | 4.127 | 5.943 | 8.393 | 6.222 | 0.010 | 24.695 |
  | top with its lanes, flat, run `workload`, release 1.1 | 17.247 | 20.253 | 11.493 | 45.206 | 0.057 | 94.257 |
  | top with its lanes, flat, run `workload`, release 1.2 | 12.442 | 10.804 | 11.617 | 36.366 | 0.057 | 71.287 |
- Sign-off's power figures: the lane 24.70 mW (33.50), the changed lane 24.84 mW (33.61), the top
  117.13 mW (158.84), the top with the changed lanes 117.66 mW (159.29).
- Clock trees. Both levels level early gated branches with small clock buffers
  (`flow/lib/clock_tree.tcl`); the top also levels its ungated leaves, moves late gates up one
  level and moves the tree builder's latency-balancing buffers off lane 1 to the hub. The top's
  trees are built without the builder's double-spacing rule on their roots, which had knotted the
  detailed route at the middle column's centre. The top's delay chain is chosen against the lanes'
  insertion at the edge the top delivers, 0.244 ns (ss) and 0.071 ns (ff) shorter than their
  views give it behind the budget edge, and now has one buffer where it had two; insertion at the
  top's registers 5.334 ns at ss (5.327). Flat, the lanes' registers lie 0.082 ns before to
  0.031 ns after the top's register mean at ss (release 1.1: 0.069 to 0.183 ns before).
- Repair. The lane's repair rounds after detailed routing repair slew and capacitance on the nets
  that the extracted parasitics put over a limit (in place of `repair_design`, which timed them on
  wire-load models there), and the lane's final route ECO takes every net at or above 98% of a
  limit. The top's repair stage first routes again the nets of any marker that the detailed route
  left, and its rounds run four again, with the fix of RSZ-0074 (runs/top-repair-1.rst).
- Lane change. The same patch on the gated lane added 129 cells (99), kept 99.65% of the frozen
  instances in place (99.70%) and gave +0.028 ns setup and +0.095 ns hold (+0.074, +0.078), but its
  stage took 2 h 54 min (26 min) and left one antenna net and ten pins over slew or capacitance
  limits, which v1.2 listed in signoff/pending; its second run was not made.
- New targets: `make power-estimate` (the bench on a stage's netlist with placement parasitics)
  and `make rtl-compare` (with `make rtl-compare-bad`).
- Mutants, on the gated RTL with the locked bench: lane 13 of 20 control mutants (new survivor
  112, `active` stuck at 1: it only opens clock gates), changed lane 13 of 20 (12 in v1.1), top 18
  of 20, each listed in signoff/pending where open.
- Figures that moved in runs/signoff.csv, release 1.1 to 1.2: lane setup +0.084 to +0.064 ns,
  hold +0.076 to +0.094 ns, power 33.50 to 24.70 mW, wire 1,234,400 to 1,337,080 um, cell area
  207,027 to 206,014 um2, 15,743 to 15,761 cells after synthesis; top setup +0.152 to +0.167 ns,
  hold +0.086 to +0.082 ns, power 158.84 to 117.13 mW, cell area 170,851 to 162,926 um2, wire
  1,185,789 to 1,156,410 um, 18,581 to 16,461 cells after synthesis; IR drop of the top 1.623% to
  1.211%, of the lane 0.131% to 0.108%.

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

Every row comes from the build of runs/signoff-13.rst: the lane of run lane-route-19 and the lane
change of run lane-eco-20, built at a83e19f, the top of runs top-route-20 (to its detailed route,
at a83e19f) and top-route-21 (its repair stage on, at bc1b93d), and the sign-off runs and
project's checks of that build at bc1b93d. Its sign-off figures are recorded in
runs/signoff.csv. Release 1.2's figure (runs/signoff-12.rst) stands in brackets beside a figure
that moved.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| power, lane, workload (release 1.2) | at most 28.5 mW at tt in run `dealt` | 22.65 mW by sign-off, 22.646 mW by `make power` (24.70 and 24.695 mW) | lane-route-19 (signoff, make power) | bc1b93d |
| power, top with its lanes, workload (release 1.2) | at most 80.0 mW at tt in run `workload`, flat | 68.054 mW at tt by `make power` (71.287 mW) | top-route-21 with lane-route-19, make power | bc1b93d |
| clock, lane, placed, ss 1.60 V 100 C, 5% OCV, 375 ps | WNS no worse than -0.63 ns at this stage | +1.628 ns on the flow's constraints (+1.212) | lane-route-19 (placement) | a83e19f |
| clock, lane, after the clock tree | met at ss and ff | +1.417 ns setup, +0.093 ns hold (+1.240, +0.085) | lane-route-19 (clock tree) | a83e19f |
| clock, lane, global route | met at ss and ff | +0.908 ns setup (scan_en at 0), +0.107 ns hold (+0.433, +0.081) | lane-route-19 (global route) | a83e19f |
| clock, lane, routed, sign-off at ss and ff, 5% OCV | met | +1.182 ns setup, +0.089 ns hold (+0.064, +0.094) | lane-route-19 (signoff) | bc1b93d |
| clock, top, global route | met at ss and ff | +0.509 ns setup, +0.091 ns hold (+0.434, +0.089) | top-route-20 (global route; top-route-21 shares it) | a83e19f |
| clock, top, routed, sign-off at ss and ff, 5% OCV | met | +0.106 ns setup, +0.063 ns hold (+0.167, +0.082) | top-route-21 (signoff) | bc1b93d |
| routing, lane, met1 to met4 | no overflow, no DRC | no overflow; no router marker; sign-off's routing, drc and lvs pass | lane-route-19 (signoff) | bc1b93d |
| routing, top, met1 to met5 | no overflow, no DRC | no overflow; no marker after the repair stage; sign-off's routing, drc and lvs pass | top-route-21 (signoff) | bc1b93d |
| antennas | none | none at either frozen level or in the lane change; the top's repair stage sized one gate up for it (run top-route-20 had one net over the limit) | lane-route-19, top-route-21, lane-eco-20 (signoff) | bc1b93d |
| slew, capacitance and fanout | within the limits | no pin over at either frozen level or in the lane change | lane-route-19, top-route-21, lane-eco-20 (signoff) | bc1b93d |
| latency, first measurement word to command | at most 1,950 cycles | 1,130 cycles (unchanged) | bench run workload, top-route-21 (signoff) | bc1b93d |
| candidate interval | at most 12 cycles | 12 cycles | bench run workload, top-route-21 (signoff) | bc1b93d |
| last lane result to command port | at most 5 cycles | 4 cycles | make result-bound, signoff-13 | bc1b93d |
| lane utilization | 50% | 50.3% of the core after routing (52.0%) | lane-route-19 with make floorplan-figures | bc1b93d |
| top utilization | 45% | 45.6% (45.8%) | top-route-21 with make floorplan-figures | bc1b93d |
| channels between lanes | at most 40 um, plain | 40.00 um, no cells | top-route-21 with make floorplan-figures | bc1b93d |
| outline, lane | at most 824,000 um2 (frozen die plus 1%) | 815,097 um2 (772.34 x 1,055.36 um) | lane-route-19 (signoff) | bc1b93d |
| outline, top | 4:1 strip, at most 4,785,000 um2 | 4,737,043 um2 (4,353.90 x 1,088.00 um, 4.002:1) | top-route-21 (signoff) | bc1b93d |
| lane size | 16,000 cells planned | 15,761 cells after synthesis, 15,170 logic cells and 17,288 placed cells at sign-off (placed: 20,585) | lane-route-19 (signoff) | bc1b93d |
| top size | 12,000 cells planned | 16,461 cells after synthesis, 15,893 logic cells and 19,216 placed cells at sign-off; 76,573 cells at all levels (placed: 19,424) | top-route-21 (signoff) | bc1b93d |
| scan | full scan, ten chains | all ten chains shift through the routed netlists (make scan-sim); the lane's chains in band order, 41,443 um of scan links in the placed lane (478,047 um) | lane-route-19, top-route-21; make floorplan-check | bc1b93d |
| reset | no control output unknown after reset | 8 passed, 0 failed (make reset-sim) | RTL, signoff-13 | bc1b93d |
| clock skew and insertion | registers within 0.3 ns of the mean (own script) | lane 3.336 ns insertion, registers within 0.254 ns (ss) and 0.091 ns (ff); top 5.193 ns, within 0.168 ns (ss) and 0.065 ns (ff) (lane 3.395, 0.244, 0.092; top 5.334, 0.215, 0.055) | make floorplan-figures on lane-route-19 and top-route-21 | bc1b93d |
| layers | lane met1 to met4, top met1 to met5 | **missed for the lane's supply**: the lane's supply straps over its bank are on met5, since the macro's abstract closes its met3 and met4 ring behind obstructions and the ring can only be reached from above; met for signals and clock, which the flow holds to met1 to met4 (sign-off finds no lane signal or clock net above met4), and for the top (no top net above met5) | lane-route-19, top-route-21 (signoff) | bc1b93d |
| static IR drop, fed where the supply arrives | 1.0% lane, 2.0% top | lane 0.108% (1.95 mV); top 1.144% (20.6 mV), the lanes' currents included (0.108%, 1.211%) | lane-route-19, top-route-21 (signoff) | bc1b93d |
| power, sign-off's figures |  | lane 22.65 mW in run `dealt`; top 108.54 mW with the four lanes each at its back-to-back run (24.70, 117.13) | lane-route-19, top-route-21 (signoff) | bc1b93d |
| power by group, tt | (own report) | lane 22.646 mW: clock network 4.027, registers 5.083, combinational 7.305, SRAM 6.222, leakage 0.010 (4.127, 5.943, 8.393, 6.222, 0.010; 24.695); top with its lanes, flat in its workload, 68.054 mW: 11.970, 9.507, 10.153, 36.366 in the six SRAMs, 0.057 (12.442, 10.804, 11.617, 36.366, 0.057; 71.287) (ss figures in runs/signoff-13.rst) | lane-route-19, top-route-21 with make power | bc1b93d |
| coverage | 90% of lines and branches | lane 100% and 98.5% (own bench); top 100% and 99.4% | lane-route-19, top-route-21 (signoff) | bc1b93d |
| mutants | 70% of control mutants | lane 13 of 20 (listed); top 18 of 20 | lane-route-19, top-route-21 (signoff) | bc1b93d |
| flat timing, both levels, extracted | met | func: +0.107 ns setup at ss, +0.080 ns hold at ff; shift: met at both (+22.323, +0.080) (func +0.064, +0.082) | make flat-timing on lane-route-19 and top-route-21 | bc1b93d |
| flat timing at tt, and through the lane pins by group | met | func at tt: +3.949 ns setup, +0.128 ns hold; through the lane pins at least +4.048 ns setup at ss (broadcast) and +0.111 ns hold at ff (scan) (+3.541, +0.129; +3.685, +0.128) | make flat-timing on lane-route-19 and top-route-21 | bc1b93d |
| lane clock offset, measured flat | each lane's registers within 0.3 ns of the top's register mean (own figure) | 0.102 to 0.181 ns after it at ss, 0.096 to 0.137 ns after at tt, 0.086 to 0.110 ns after at ff (0.082 ns before to 0.031 ns after at ss) | make flat-timing and make floorplan-figures on lane-route-19 and top-route-21 | bc1b93d |
| lane clock pin edge | at most 0.55, 0.35 and 0.25 ns at ss, tt and ff (own budget) | at most 0.315, 0.196 and 0.142 ns (lane 0) (0.394, 0.240, 0.172) | make lane-edge on top-route-21 | bc1b93d |
| lane change, frozen instances in place | at least 95% | 99.78% (55,283 of 55,406, fill counted; 100% of 23,572 without fill and taps) (99.65%) | lane-eco-20 with make eco-kept | bc1b93d |
| lane change, cells added | at most 160 (twice the estimate) | 80 (sign-off's cells_added; 79 from the patch) (129) | lane-eco-20 (signoff) | bc1b93d |
| lane change, clock, routed, sign-off at ss and ff | met | +0.993 ns setup, +0.090 ns hold (+0.028, +0.095); the stage ran once | lane-eco-20 (signoff) | bc1b93d |
| lane change, antennas, electrical, clocks | none | none; clock slew 109.1 ps of 150 (1 antenna net, 8 pins over the slew limit and 2 over capacitance limits; 149.9 ps) | lane-eco-20 (signoff) | bc1b93d |
| lane change, mutants | 70% of control mutants | 13 of 20 (listed) | lane-eco-20 (signoff) | bc1b93d |
| top with the changed lanes | as the top | `SIGNOFF OPEN`, 28 checks pass, open on levels alone (the changed lane's own run is OPEN); +0.106 ns setup, +0.063 ns hold, 1.146% drop, 108.88 mW (117.66) | top-route-21 with lane-eco-20 (signoff of mpdtc_eco) | bc1b93d |
| top with the changed lanes, flat timing | met | every mode and corner met; func +0.107 ns setup at ss (the top's own worst path, as with the frozen lanes), +0.080 ns hold at ff; lanes' registers 0.104 to 0.183 ns after the top's mean at ss (+0.028, +0.082; 0.072 ns before to 0.041 ns after) | make flat-timing-eco on lane-eco-20 and top-route-21 | bc1b93d |
| top with the changed lanes, power at the workload | (own report) | 66.881 mW at tt and 61.341 mW at ss, flat in the changed bench's workload run: clock network 11.765, registers 9.126, combinational 9.583, SRAMs 36.349, leakage 0.057 (69.919 mW); its stimulus differs from the frozen bench's | make power-top-eco on lane-eco-20 and top-route-21 | bc1b93d |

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
check of the placed lane (its scan links held to the length of a serpentine over the bands), and
the damaged-input runs that show those checks fail, among them the chains stitched in the wrong
order and the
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
views-check` and `make power`; it took 3 h 02 min in runs/signoff-9.rst (release 1.1). In the
build of runs/signoff-13.rst the lane took 34 min from synthesis to its views, the lane change's
stage 9 min and the top 69 min from synthesis to its GDS (repair stage 32 min). The
lane builds on 8 threads on CPUs 0-7 and the top on 7 threads on CPUs 8-14 (`LANE_THREADS`,
`LANE_CPUS`, `TOP_THREADS`, `TOP_CPUS`), so that the top and the lane change build side by side; a
routed database repeats only at the same thread count. The frozen levels have repeated bit for
bit, and since the patch script walks its sets sorted, so has the lane change: four runs of its
stage gave one database on release 1.1 (runs/lane-eco-14.rst, runs/signoff-9.rst); since then its
stage has run once on each new lane.

Known weaknesses of the project's own checks: flat timing on placed data (`make
flat-timing-estimate`) times ideal clocks on netlists without hold repair, so it reports hold
there without judging it (-0.049 ns on the reset synchronizer's removal check in shift at ss, on
top-route-14's placement). The lane's clock pins are held to their budget by the top's own timing
of the lane pins (`make lane-edge`), not inside the lane, whose sign-off takes a `buf_4` edge.
The top's delay chain is chosen with a correction for the lanes' faster trees at the edge the top
delivers (0.244 ns at ss, 0.071 ns at ff, `flow/top/clock.tcl`), measured by flat timing on
lane-route-18. The lane of lane-route-19 has another tree and the figure was not measured again
for it: with it the chain has two buffers, which on the tree stage's estimate leave the lanes'
registers 0.115 ns after the top's mean at ss, and flat timing puts them 0.102 to 0.181 ns after it;
`make flat-timing` fails a lane whose registers come beyond 0.3 ns of the top's mean.
