# Phalaborwa-MPDTC

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. In every 25 us sample it takes the front end's measurements, predicts the
machine one step ahead, evaluates every admissible two-step switching sequence in four identical
lanes and sends the winning switch state to the gate-drive timer as an 8-bit command, with a
32-bit status word back to the front end. It is built in sky130hd at 80 MHz: four hardened lane
partitions (`mpdtc_lane`) under the top level (`mpdtc`), with six 256x32 SRAMs.

![Top level after detailed routing (run top-route-9)](runs/top-route-9.png)

The lanes sit west to east in a 4:1 strip with the top's own logic and its two coefficient SRAMs
in the middle column. The stream comes in and the status goes out on the north edge, the command
leaves on the south edge, and clock, reset and scan enter at the west end.

## Status

Release v1.0 is the tag on e65e54f. One `make signoff` of that commit from an empty build folder,
without a stop (runs/signoff-8.rst, 4 h 30 min), rebuilt the frozen lane and top bit for bit as
the earlier v1.0 build of runs/signoff-7.rst had them (runs lane-route-13 and top-route-11, the
databases of lane-route-12 and top-route-10), and all its checks passed as there. The lane
change's stage did not repeat its database at the same thread count (run lane-eco-13, against
lane-eco-12 of the earlier build; cause not found) and came out with +0.074 ns setup in place of
+0.034 ns. The figures below are those of that run, recorded in runs/signoff.csv.

**Nothing is signed off.** No configuration reaches SIGNOFF PASS, and every open item is listed
with its figure and cause in [signoff/pending](signoff/pending).

The frozen design:

- Lane (`mpdtc_lane`, run lane-route-12, the same database as lane-route-11): `SIGNOFF OPEN`, 28
  checks pass, among them routing, drc, lvs, antenna, electrical, slack (+0.084 ns setup at ss,
  +0.076 ns hold at ff), clocks, IR drop, equivalence, coverage and gate-level simulation. Open:
  mutants, 13 of 20 control mutants against 14, the seven survivors argued in the pending list
  after three attempts. `--release`: `SIGNOFF FAIL`, 29 pass, on the mutants alone.
- Top (`mpdtc`, run top-route-10, the same database as top-route-9): `SIGNOFF OPEN`, 29 checks
  pass, among them routing, drc, lvs, antenna, electrical, slack (+0.055 ns setup, +0.078 ns
  hold), clocks and IR drop. Open: levels, which takes a lane run that says PASS. `--release`:
  `SIGNOFF FAIL`, 30 pass, on levels alone.

The lane change (ECO, the length ceiling):

- Changed lane (`mpdtc_lane_eco`, run lane-eco-13 at e65e54f on lane-route-13,
  runs/signoff-8.rst; the stage is described in runs/lane-eco-8.rst): `SIGNOFF OPEN`, 29 checks
  pass, among them routing, drc, lvs, antenna, electrical, slack (+0.074 ns setup at ss, +0.078 ns
  hold at ff), clocks, equivalence against the changed RTL synthesized anew, frozen (ports, pins,
  outline and placement against the frozen lane) and the goal of at most 160 added cells (99).
  Open: mutants, 12 of 20 control mutants on the changed lane, every mutant in the new logic
  caught, listed. `make eco-kept`: 99.70% of the frozen instances in place (99.96% without fill),
  against at least 95%. `--release`: `SIGNOFF FAIL`, 30 pass, on the mutants alone.
- Top with four changed lanes (`mpdtc_eco`, the frozen top's database with the changed lane's
  views and GDS): `SIGNOFF OPEN`, 29 checks pass, among them routing, drc, lvs, antenna, slack
  (+0.055 ns setup, +0.078 ns hold) and IR drop (1.625%); 159.2 mW. Open: levels, which takes a
  lane run that says PASS (listed). `--release`: `SIGNOFF FAIL`, 30 pass, on levels alone.

The acceptance items:

- Frozen databases: `build/mpdtc_lane/6_final.odb` and `build/mpdtc/6_final.odb`, with GDS, rebuilt
  by `make signoff`; both levels route clean and pass drc and lvs.
- ECO databases: `build/mpdtc_lane_eco/6_final.odb` (the change on the frozen routed lane) and
  `build/mpdtc_eco/` (the frozen top with the changed lane's views and GDS), built by `make eco`.
- Lane budgets: given by port group in doc/integration.rst, section Lane budgets, with the
  constraints that carry them and the worst flat-timing slack through each group's pins over the
  four lanes (`make flat-timing` at 8baf46c on the v1.0 databases lane-route-12 and top-route-10):
  in func, setup at ss +3.553 ns (broadcast), +7.748 (candidate), +7.069 (result), +5.124 (scan),
  recovery +4.302 (reset); hold at ff +0.281, +0.206, +0.392, +0.161 and removal +0.737.
- Flat timing on extracted parasitics across both levels (`make flat-timing`, in the v1.0 build,
  and at 8baf46c at tt as well): met in every mode and corner, in func +0.055 ns setup at ss and
  +0.080 ns hold at ff, +3.716 ns and +0.182 ns at tt. Measured flat, the lanes' registers are
  clocked 0.40 ns after the top's at ss, against the project's 0.3 ns figure that
  `make floorplan-figures` meets with the lane view's insertion (0.199 ns); listed in
  doc/integration.rst, section Open items.
- Project checks (`make checks`, in the one-run v1.0 build of runs/signoff-8.rst): scan-sim,
  reset-sim, result-bound, floorplan-figures and flat timing all pass; `make eco-kept` passes at
  99.70%. `make views` wrote the hand-off views of lane-route-13, lane-eco-13 and top-route-11.
- Targets: the table below, each with its figure, run and commit.

## RTL freeze

The RTL is frozen at commit f4135c8: `rtl/` has not changed since. The routed runs of this pass
call for no further RTL change. The first pass's setup miss on the reduction's second compare
(-0.143 ns) closed on the physical side, with repair to a 0.4 ns margin on global-route
parasitics (+0.048 ns on extracted parasitics, run top-route-5), and every other miss below is a
matter of placement, routing or repair, or of the bench (the lane's surviving mutants). A later RTL change needs a reason from a report, a review
or a failing test.

At the freeze, as the plan's utilization targets set the outlines (runs lane-route-5 and
top-route-5, make floorplan-check):

| level | cell area after scan | SRAM area | core | die |
|---|---|---|---|---|
| lane (`mpdtc_lane`), 50% | 179,905 um2 | 190,713 um2 (one macro) | 752.10 x 1,033.60 um | 772.34 x 1,055.36 um |
| top (`mpdtc`), 45% of the middle column | 142,621 um2 | 381,425 um2 (two macros) | 4,323.54 x 1,055.36 um, middle column 1,133.94 um wide | 4,353.90 x 1,088.00 um |

## Targets and results

Figures come from the v1.0 build (runs/signoff-7.rst): `make signoff` from an empty build folder,
the frozen lane's stages at a2cbcf5 (run lane-route-12, the same database as lane-route-11), the
top's at 519c18d (run top-route-10, the same database as top-route-9), their sign-off and the
project's checks at 519c18d. The one `make signoff` of e65e54f (runs/signoff-8.rst) rebuilt
both frozen levels bit for bit and gave the same sign-off figures, so lane-route-13 and
top-route-11 stand for them as well. The lane change's rows come from that run (lane-eco-13 at
e65e54f). The stage figures before routing come from the stage reports of the same runs. All
sign-off figures are recorded in runs/signoff.csv.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, lane, placed, ss 1.60 V 100 C, 5% OCV, 375 ps | WNS no worse than -0.63 ns at this stage | +0.374 ns on the flow's constraints, scan_en free | lane-route-12 (placement) | a2cbcf5 |
| clock, lane, after the clock tree | met at ss and ff | +0.112 ns setup, +0.097 ns hold | lane-route-12 (clock tree) | a2cbcf5 |
| clock, lane, global route | met at ss and ff | +0.244 ns setup (scan_en at 0), +0.095 ns hold | lane-route-12 (global route) | a2cbcf5 |
| clock, lane, routed, sign-off at ss and ff, 5% OCV | met | +0.084 ns setup, +0.076 ns hold | lane-route-12 (signoff) | a2cbcf5 |
| clock, top, global route | met at ss and ff | +0.427 ns setup, +0.086 ns hold | top-route-10 (global route) | 519c18d |
| clock, top, routed, sign-off at ss and ff, 5% OCV | met | +0.055 ns setup, +0.078 ns hold | top-route-10 (signoff) | 519c18d |
| routing, lane, met1 to met4 | no overflow, no DRC | no overflow; no router marker; sign-off's routing, drc and lvs pass | lane-route-12 | a2cbcf5 |
| routing, top, met1 to met5 | no overflow, no DRC | no overflow; no router marker; sign-off's routing, drc and lvs pass (top-route-8 had 4 met5 shorts over lane 1) | top-route-10 | 519c18d |
| antennas | none | none at either level | lane-route-12, top-route-10 (signoff) | a2cbcf5, 519c18d |
| slew, capacitance and fanout | within the limits | no pin over at either level | lane-route-12, top-route-10 (signoff) | a2cbcf5, 519c18d |
| latency, first measurement word to command | at most 1,950 cycles | 1,130 cycles | bench run workload, top-route-10 (signoff) | 519c18d |
| candidate interval | at most 12 cycles | 12 cycles | bench run workload, top-route-10 (signoff) | 519c18d |
| last lane result to command port | at most 5 cycles | 4 cycles | make result-bound | 519c18d |
| lane utilization | 50% | 52.2% of the core after routing (49.6% at the floorplan, lane-route-5 with make floorplan-check) | lane-route-12 with make floorplan-figures | 519c18d |
| top utilization | 45% | 46.4% | top-route-10 with make floorplan-figures | 519c18d |
| channels between lanes | at most 40 um, plain | 40.00 um, no cells | top-route-10 with make floorplan-figures | 519c18d |
| outline, lane | at most 824,000 um2 (frozen die plus 1%) | 815,097 um2 (772.34 x 1,055.36 um) | lane-route-12 (signoff) | a2cbcf5 |
| outline, top | 4:1 strip, at most 4,785,000 um2 | 4,737,043 um2 (4,353.90 x 1,088.00 um, 4.002:1) | top-route-10 (signoff) | 519c18d |
| lane size | 16,000 cells planned | 15,743 cells after synthesis, 15,146 logic cells and 19,254 placed cells at sign-off | lane-route-12 | a2cbcf5 |
| top size | 12,000 cells planned | 18,581 cells after synthesis, 17,852 logic cells and 21,142 placed cells at sign-off; 78,436 cells at all levels | top-route-10 | 519c18d |
| scan | full scan, ten chains | lane: chains of 1,297 and 1,298; top: two of 1,245; all ten shift through the routed netlists (make scan-sim) | lane-route-12, top-route-10 | 519c18d |
| reset | no control output unknown after reset | 8 passed, 0 failed (make reset-sim) | RTL | 519c18d |
| clock skew and insertion | registers within 0.3 ns of the mean (own script) | lane 3.372 ns insertion, registers within 0.171 ns (ss) and 0.074 ns (ff); top 4.943 ns, within 0.139 ns (ss) and 0.059 ns (ff); lane clocks within 0.199 ns of the top's mean | make floorplan-figures on lane-route-12 and top-route-10 | 519c18d |
| layers | lane met1 to met4, top met1 to met5 | set in the flow; sign-off finds no lane net above met4 and no top net above met5 | lane-route-12, top-route-10 (signoff) | a2cbcf5, 519c18d |
| static IR drop, fed where the supply arrives | 1.0% lane, 2.0% top | lane 0.131% (2.36 mV) at the top's pair crossings; top 1.622% (29.2 mV) at both ends of its met5 straps, the lanes' currents included | lane-route-12, top-route-10 (signoff) | a2cbcf5, 519c18d |
| lane power, workload | | 33.5 mW (lane bench, samples back to back) | lane-route-12 (signoff) | a2cbcf5 |
| top power, workload | | 158.8 mW with the four lanes (24.9 mW of the top's own in top-route-7, when the lanes did not count) | top-route-10 (signoff) | 519c18d |
| coverage | 90% of lines and branches | lane 100% and 100% (own bench); top 99.8% and 99.4% | lane-route-12, top-route-10 (signoff) | a2cbcf5, 519c18d |
| mutants | 70% of control mutants | lane 13 of 20 (listed); top 90% | lane-route-12, top-route-10 (signoff) | a2cbcf5, 519c18d |
| flat timing, both levels, extracted | met | func: +0.055 ns setup at ss, +0.080 ns hold at ff; shift: met at both | make flat-timing on lane-route-12 and top-route-10 | 519c18d |
| flat timing at tt, and through the lane pins by group | met | func at tt: +3.716 ns setup, +0.182 ns hold; through the lane pins at least +3.553 ns setup at ss (broadcast) and +0.161 ns hold at ff (scan), every group in doc/integration.rst (runs/lane-budgets-1.rst) | make flat-timing on lane-route-12 and top-route-10 | 8baf46c |
| lane clock offset, measured flat | lane clocks within 0.3 ns of the top's mean (own figure) | lanes' registers 0.40 ns after the top's at ss, 0.24 at tt, 0.14 at ff (missed by this measure; 0.199 ns with the lane view's insertion) | make flat-timing on lane-route-12 and top-route-10 | 8baf46c |
| lane change, frozen instances in place | at least 95% | 99.70% (56,684 of 56,852, fill counted; 99.96% without fill), make eco-kept | lane-eco-13 | e65e54f |
| lane change, cells added | at most 160 (twice the estimate) | 99 (sign-off's cells_added; 80 from the patch) | lane-eco-13 (signoff) | e65e54f |
| lane change, clock, routed, sign-off at ss and ff | met | +0.074 ns setup, +0.078 ns hold (lane-eco-12 of the same commit's files: +0.034 ns, +0.077 ns) | lane-eco-13 (signoff) | e65e54f |
| lane change, antennas, electrical, clocks | none | no antenna net, no slew or capacitance miss, clock slew within 150 ps; routing, drc and lvs pass | lane-eco-13 (signoff) | e65e54f |
| lane change, mutants | 70% of control mutants | 12 of 20 (listed) | lane-eco-13 (signoff) | e65e54f |
| top with the changed lanes | as the top | 29 checks pass, +0.055 ns setup, +0.078 ns hold, 1.625% drop, 159.2 mW; levels open on the changed lane's mutants (listed) | lane-eco-13 (signoff of mpdtc_eco) | e65e54f |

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
simulation, the result-to-command figure, the floorplan figures and flat timing, each with a
damaged input that must fail), `make power-sources` (the IR check's feed points, written into
`signoff/`), `make views` (hand-off views of the frozen lane, the lane change and the top in
`build/views/`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner and the mode SDCs,
built and not committed), `make eco-rtl` and `make eco-result-bound` (the lane change applied to
a copy, and its result bound), `make eco` (the lane change on the frozen routed lane, then the
frozen top's GDS with the changed lane in place, in `build/mpdtc_lane_eco/` and `build/mpdtc_eco/`),
`make eco-signoff` (the sign-off command on both ECO configurations), `make eco-kept` (the share of
frozen lane cells that the change leaves in place),
`make layout-images` (pictures of both routed layouts), `scripts/run_bench.sh` (the bench alone in Verilator) and `scripts/reset_sim.sh` (the four-state
reset simulation in Icarus). `make signoff` builds both levels to GDS from a clean checkout, then the lane
change and the top with it, runs the sign-off command on the frozen and the ECO configuration of
each level and then `make checks` and `make eco-kept`; it took 4 h 30 min in runs/signoff-8.rst. The
lane builds on 8 threads on CPUs 0-7 and the top on 7 threads on CPUs 8-14 (`LANE_THREADS`,
`LANE_CPUS`, `TOP_THREADS`, `TOP_CPUS`), so that the top and the lane change build side by side; a
routed database repeats only at the same thread count. The frozen levels have repeated bit for
bit; the lane change's stage did not in runs/signoff-8.rst (its first detailed route's track
assignment differed, cause not found), and gave a database that passes the same checks.

Known weaknesses of the project's own checks: flat timing on placed data (`make
flat-timing-estimate`) reads 576 drivers as partly unannotated on the v1.0 databases and fails
of its own, so its damaged-input run with one net dropped is not a clean test on that data
(runs/lane-budgets-1.rst); flat timing on routed data, which `make checks` runs, is not affected.
