# Phalaborwa-MPDTC

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. In every 25 us sample it takes the front end's measurements, predicts the
machine one step ahead, evaluates every admissible two-step switching sequence in four identical
lanes and sends the winning switch state to the gate-drive timer as an 8-bit command, with a
32-bit status word back to the front end. It is built in sky130hd at 80 MHz: four hardened lane
partitions (`mpdtc_lane`) under the top level (`mpdtc`), with six 256x32 SRAMs.

![Top level after placement (run top-place-3)](runs/top-place-3.png)

The lanes sit west to east in a 4:1 strip with the top's own logic and its two coefficient SRAMs
in the middle column. The stream comes in and the status goes out on the north edge, the command
leaves on the south edge, and clock, reset and scan enter at the west end.

## Targets and results

The design is not signed off. Both levels have a routed database and GDS, and the sign-off
command has run on each (runs/signoff-1.rst). Neither routes clean yet: the lane's router stops
with 22 markers on one local knot, and at the top the buses of lanes 0 and 3 overflow met5 over
lanes 1 and 2 and break the antenna rule at the lane inputs (runs/lane-routing-2.rst,
runs/top-routing-2.rst). The lane passes 20 checks and fails antenna, drc, lvs, slack, clocks and
electrical, with mutants and routing open. The top passes 21 checks and fails slack, clocks,
electrical and macros, with antenna, routing, drc, lvs and levels open. Every miss is listed with its figure and cause in
[signoff/pending](signoff/pending).

The RTL is not frozen: the top's reduction misses setup by 0.143 ns in its second compare, which
may still call for an RTL change.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, lane, placed, ss 1.60 V 100 C, 5% OCV, 375 ps | WNS no worse than -0.63 ns at this stage | +0.557 ns | lane-place-4 | f4135c8 |
| clock, lane, after the clock tree | met at ss and ff | +0.332 ns setup, +0.089 ns hold | lane-grt-4 (its clock-tree stage) | f4135c8 |
| clock, lane, global route | met at ss and ff | -0.072 ns setup (scan_en paths, which sign-off holds at 0 in func), +0.127 ns hold | lane-grt-4 | f4135c8 |
| clock, top, placed, with the lane's timing views | WNS no worse than -0.63 ns at this stage | +0.272 ns | top-place-3 | 92ec133 |
| clock, top, after the clock tree | met at ss and ff | +0.157 ns setup, +0.090 ns hold | top-grt-8 (its clock-tree stage) | 92ec133 |
| clock, top, global route | met at ss and ff | +0.375 ns setup, +0.047 ns hold | top-grt-8 | 92ec133 |
| routing, lane, met1 to met4 | no overflow, no DRC | no overflow; 22 violations after twelve detailed passes | lane-grt-4, lane-route-3 | f4135c8, 92ec133 |
| routing, top, met1 to met5 | no overflow, no DRC | overflow 12,691 (7,351 on met5); 4,073 violations after twelve detailed passes | top-grt-8, top-route-3 | 92ec133 |
| antennas, top | none | 77 nets after repair, 62 of them lane inputs reached over met5 | top-grt-8 | 92ec133 |
| latency, first measurement word to command | at most 1,950 cycles | 1,130 cycles | bench run workload | 92ec133 |
| candidate interval | at most 12 cycles | 12 cycles | bench run workload | 92ec133 |
| last lane result to command port | at most 5 cycles | 4 cycles | make result-bound, and the RTL's assertion in every bench run | 018a74c |
| lane utilization | 50% | 49.5% | lane-place-4 with make floorplan-check | f4135c8 |
| top utilization | 45% | 44.9% | top-place-3 | 92ec133 |
| channels between lanes | at most 40 um, plain | 40.00 um, no cells | top-place-3 | 92ec133 |
| outline | 4:1 strip | 4,353.90 x 1,088.00 um die (4.00:1) | top-place-3 | 92ec133 |
| lane size | 16,000 cells planned | 15,743 cells at 4 multipliers after synthesis | lane-place-4 | f4135c8 |
| top size | 12,000 cells planned | 18,587 cells after synthesis | top-place-3 | 92ec133 |
| scan | full scan, ten chains | lane: chains of 1,297 and 1,298; top: two of 1,245; all ten shifted through the routed netlists by make scan-sim | lane-route-3, top-route-3 | 92ec133 |
| reset | no control output unknown after reset | 8 passed, 0 failed | scripts/reset_sim.sh | 8988753 |
| clock skew and insertion | registers within 0.3 ns of the mean (own script) | lane 3.25 ns insertion, registers within 0.427 ns; top 5.24 ns, within 0.650 ns (slow) | make floorplan-figures on lane-route-3 and top-route-3 | 92ec133 |
| layers | lane met1 to met4, top met1 to met5 | set in the flow and held by make floorplan-check | lane-place-4 | f4135c8 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.10% (1.8 mV); top 0.08% (1.4 mV); both by sign-off ir, fed at the supply pins | lane-route-3, top-route-3 | 92ec133 |
| lane, routed, sign-off timing at ss and ff, 5% OCV | met | -0.018 ns setup (one endpoint), +0.118 ns hold | lane-route-3 (signoff) | 92ec133 |
| lane power, workload | | 17.3 mW (SRAM 7.5 mW) | lane-route-3 (signoff) | 92ec133 |
| coverage | 90% of lines and branches | lane 100% and 100%; top passes | lane-route-3, top-route-3 (signoff) | 92ec133 |
| top, routed, sign-off timing at ss and ff, 5% OCV | met | -0.143 ns setup (2 endpoints, the reduction's second compare) | top-route-3 (signoff) | 92ec133 |
| flat timing, both levels, extracted | met | func: -0.142 ns setup at ss, +0.071 ns hold at ff; shift: met at ss | make flat-timing on lane-route-3 and top-route-3 | 92ec133 |

Run records are in [runs/](runs/README.rst). What is still open is listed in
[signoff/pending](signoff/pending).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/mpdtc_lane_schedule_pkg.sv` is generated by `tools/lane_schedule.py` |
| `model/` | the bit-accurate reference model and the generator of the bench cases |
| `tests/cases/` | generated bench inputs and expected outputs |
| `tb/` | the top-level testbench and the four-state reset bench |
| `constraints/` | SDC of both levels, one file per mode |
| `flow/` | our Tcl flow on Yosys and OpenROAD, per level, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface and the design review |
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
`make checks` with `make checks-bad` (scan shift through every chain, the result-to-command
figure, the floorplan figures and flat timing, each with a damaged input that must fail),
`scripts/run_bench.sh` (the bench alone in Verilator) and `scripts/reset_sim.sh` (the four-state
reset simulation in Icarus). `make signoff` builds both levels to GDS from a clean checkout, runs
the sign-off command on each and then `make checks`; it takes several hours.
