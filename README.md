# Phalaborwa-MPDTC

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. In every 25 us sample it takes the front end's measurements, predicts the
machine one step ahead, evaluates every admissible two-step switching sequence in four identical
lanes and sends the winning switch state to the gate-drive timer as an 8-bit command, with a
32-bit status word back to the front end. It is built in sky130hd at 80 MHz: four hardened lane
partitions (`mpdtc_lane`) under the top level (`mpdtc`), with six 256x32 SRAMs.

![Top level after detailed routing (run top-route-6)](runs/top-route-6.png)

The lanes sit west to east in a 4:1 strip with the top's own logic and its two coefficient SRAMs
in the middle column. The stream comes in and the status goes out on the north edge, the command
leaves on the south edge, and clock, reset and scan enter at the west end.

## Status

Neither level is signed off, and the lane change is not built yet. The last sign-off of the lane
is runs/signoff-4.rst (run lane-route-9, commit a57470e), of the top runs/signoff-4.rst with
runs/signoff-3.rst (run top-route-6 with the lane of lane-route-9):

- Frozen lane (`mpdtc_lane`): 23 of sign-off's checks pass, among them routing and lvs (no
  marker, no short), slack (+0.151 ns setup at ss, +0.076 ns hold at ff), electrical, drc,
  clocks, equivalence, coverage and gate-level simulation. Open: antenna (4 nets) and mutants
  (13 of 20 control mutants). The rows for routing, lvs, slack and electrical are removed.
- Frozen top (`mpdtc`): 24 checks pass, among them routing, slack, clocks and IR drop. Macros
  fails: the top was routed with the lane's abstract after its clock tree, whose supply pins
  differ from the routed lane's at the bank (pending row mpdtc:macros). Open: antenna (7 nets), electrical (the two coefficient SRAMs' din0[8] at 1.577 ns against 1.5), drc (one
  npc.2 marker), and lvs and levels (the lane's own sign-off fails, so the lane stays a black
  box).
- Lane change (ECO, the length ceiling): specified, reviewed, patched (`eco/`) and tested on RTL
  at both levels. Its physical stage on the routed lane (`flow/lane/eco.tcl`, `make lane-eco`) is
  written and has not yet produced an ECO database, so there is no ECO sign-off.

Every miss is listed with its figure and cause in [signoff/pending](signoff/pending).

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

Figures of the lane's last run, lane-route-9, are in runs/signoff-4.rst and are not yet carried
into this table. Figures of the closure pass come from runs lane-route-8 (commit 332a363 to detailed route, final
stage of 5893435) and top-route-6 (commit 332a363, on the lane's clock-tree views), and their
sign-off (runs/signoff-3.rst, recorded in runs/signoff.csv). Earlier figures name their runs.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, lane, placed, ss 1.60 V 100 C, 5% OCV, 375 ps | WNS no worse than -0.63 ns at this stage | +0.374 ns on the flow's constraints, scan_en free (the scan-enable tree; -1.246 ns in lane-place-5) | lane-route-8 (placement) | 332a363 |
| clock, lane, after the clock tree | met at ss and ff | +0.112 ns setup, +0.097 ns hold | lane-route-8 (clock tree) | 332a363 |
| clock, lane, global route | met at ss and ff | +0.244 ns setup (scan_en at 0), +0.095 ns hold | lane-route-8 (global route) | 332a363 |
| clock, lane, routed, sign-off at ss and ff, 5% OCV | met | -0.024 ns setup on 1 of 7,321 endpoints, +0.076 ns hold | lane-route-8 (signoff) | 5893435 |
| clock, top, global route | met at ss and ff | +0.476 ns setup, +0.078 ns hold | top-route-6 (global route) | 332a363 |
| clock, top, routed, extracted (flow, lane clock-tree views) | met at ss and ff | +0.013 ns setup, +0.075 ns hold | top-route-6 | 332a363 |
| clock, top, routed, sign-off at ss and ff, 5% OCV | met | +0.012 ns setup, +0.074 ns hold | top-route-6 (signoff) | 332a363 |
| routing, lane, met1 to met4 | no overflow, no DRC | no overflow; 6 met4 shorts at three strap ends (knot cleared) | lane-route-8 | 332a363 |
| routing, top, met1 to met5 | no overflow, no DRC | no overflow; no router marker, sign-off's routing check passes | top-route-6 | 332a363 |
| antennas | none | lane 91 nets, top 7 nets | lane-route-8, top-route-6 | 332a363 |
| latency, first measurement word to command | at most 1,950 cycles | 1,130 cycles | bench run workload | 92ec133 |
| candidate interval | at most 12 cycles | 12 cycles | bench run workload | 92ec133 |
| last lane result to command port | at most 5 cycles | 4 cycles | make result-bound | 5893435 |
| lane utilization | 50% | 49.6% | lane-route-5 with make floorplan-check | c426502 |
| top utilization | 45% | 46.4% | top-route-6 with make floorplan-figures | 332a363 |
| channels between lanes | at most 40 um, plain | 40.00 um, no cells | top-route-6 | 332a363 |
| outline, lane | at most 824,000 um2 (frozen die plus 1%) | 815,097 um2 (772.34 x 1,055.36 um) | lane-route-8 (signoff) | 332a363 |
| outline, top | 4:1 strip, at most 4,785,000 um2 | 4,737,043 um2 (4,353.90 x 1,088.00 um, 4.00:1) | top-route-6 (signoff) | 332a363 |
| lane size | 16,000 cells planned | 15,743 cells after synthesis, 18,970 placed | lane-route-8 | 332a363 |
| top size | 12,000 cells planned | 18,587 cells after synthesis | top-route-6 | 332a363 |
| scan | full scan, ten chains | lane: chains of 1,297 and 1,298; top: two of 1,245; all ten shift through the routed netlists (make scan-sim) | lane-route-8, top-route-6 | 5893435 |
| reset | no control output unknown after reset | 8 passed, 0 failed (make reset-sim) | RTL | 5893435 |
| clock skew and insertion | registers within 0.3 ns of the mean (own script) | lane 3.376 ns insertion, registers within 0.182 ns (ss) and 0.077 ns (ff); top 5.442 ns, within 0.335 ns at ss (misses) and 0.126 ns at ff; lane clocks within 0.279 ns | make floorplan-figures on lane-route-8 and top-route-6 | 5893435 |
| layers | lane met1 to met4, top met1 to met5 | set in the flow and held by make floorplan-check | lane-route-8 | 332a363 |
| static IR drop, fed where the supply arrives | 1.0% lane, 2.0% top | lane 0.131% (2.36 mV) at the top's pair crossings; top 0.610% (11.0 mV) at both ends of its met5 straps | lane-route-8, top-route-6 (signoff) | 332a363 |
| lane power, workload | | 33.5 mW (lane bench, samples back to back) | lane-route-8 (signoff) | 5893435 |
| top power, workload | | 24.9 mW | top-route-6 (signoff) | 332a363 |
| coverage | 90% of lines and branches | lane 100% and 100% (own bench); top 99.8% and 99.4% | lane-route-8, top-route-6 (signoff) | 5893435 |
| mutants | 70% of control mutants | lane 13 of 20 (listed); top passes | lane-route-8, top-route-6 (signoff) | 5893435 |
| flat timing, both levels, extracted | met | func: +0.013 ns setup at ss, +0.075 ns hold at ff; shift: met at both | make flat-timing on lane-route-8 and top-route-6 | 5893435 |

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
check of the placed lane, and the damaged-input runs that show those checks fail.

Other targets: `make lane-place`, `make lane-grt`, `make lane-gds`, `make lane-abstract`,
`make top-place`, `make top-gds` (stages are redone when the content of their inputs changes),
`make checks` with `make checks-bad` (scan shift through every chain, the four-state reset
simulation, the result-to-command figure, the floorplan figures and flat timing, each with a
damaged input that must fail), `make power-sources` (the IR check's feed points, written into
`signoff/`), `make views` (hand-off views of the frozen lane, the lane change and the top in
`build/views/`: GDS, LEF, Liberty at ss, tt and ff, netlist, SPEF per corner and the mode SDCs,
built and not committed), `make eco-rtl` and `make eco-result-bound` (the lane change applied to
a copy, and its result bound), `make eco-kept` (the share of frozen lane cells that the change
leaves in place),
`make layout-images` (pictures of both routed layouts), `scripts/run_bench.sh` (the bench alone in Verilator) and `scripts/reset_sim.sh` (the four-state
reset simulation in Icarus). `make signoff` builds both levels to GDS from a clean checkout, runs
the sign-off command on each and then `make checks`; it takes several hours.
