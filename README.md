# Phalaborwa-MPDTC

Phalaborwa-MPDTC is the model predictive direct torque control engine of a three-level NPC
medium-voltage drive. In every 25 us sample it takes the front end's measurements, predicts the
machine one step ahead, evaluates every admissible two-step switching sequence in four identical
lanes and sends the winning switch state to the gate-drive timer as an 8-bit command, with a
32-bit status word back to the front end. It is built in sky130hd at 80 MHz: four hardened lane
partitions (`mpdtc_lane`) under the top level (`mpdtc`), with six 256x32 SRAMs.

![Top level after detailed routing (run top-route-5)](runs/top-route-5.png)

The lanes sit west to east in a 4:1 strip with the top's own logic and its two coefficient SRAMs
in the middle column. The stream comes in and the status goes out on the north edge, the command
leaves on the south edge, and clock, reset and scan enter at the west end.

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

The design is not signed off. Both levels are routed to GDS, and the sign-off command has run on
each (runs/signoff-2.rst). Global routing has no overflow at either level. The lane's detailed
routing leaves 25 violations in one knot, the top's 95 where crossing buses meet the met5 supply
pairs over lanes 1 and 2 (runs/lane-routing-3.rst, runs/top-routing-3.rst). Every miss is listed
with its figure and cause in [signoff/pending](signoff/pending).

The lane passes 21 of sign-off's checks and the top 25 (runs/signoff-2.rst). Open at the lane:
routing, drc and lvs (one knot of 25 router markers), antenna (151 nets after detailed routing),
electrical (56 slew and 11 capacitance pins at ss), clocks (3 clock pins over 150 ps at tt) and
mutants (12 of 20 control mutants). Open at the top: routing, drc and lvs (95 router markers at the
met5 supply pairs over lanes 1 and 2), antenna (34 nets) and levels (the lane's own sign-off). Its
slack, clocks, electrical and macros checks now pass. The project's own clock figure misses its
0.3 ns bound inside the lane (0.420 ns at ss).

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock, lane, placed, ss 1.60 V 100 C, 5% OCV, 375 ps | WNS no worse than -0.63 ns at this stage | +0.741 ns with scan_en at 0, as func (an STA session on the placed database); -1.246 ns on the flow's constraints, all on scan_en paths | lane-place-5 | e21ed52 |
| clock, lane, after the clock tree | met at ss and ff | +0.655 ns setup (scan_en at 0, as func), +0.085 ns hold | lane-grt-6 (its clock-tree stage) | e21ed52 |
| clock, lane, global route | met at ss and ff | +0.447 ns setup (scan_en at 0), +0.090 ns hold | lane-grt-6 | e21ed52 |
| clock, lane, routed, extracted (flow) | met at ss and ff | +0.298 ns setup (scan_en at 0), +0.116 ns hold | lane-route-5 | c426502 |
| clock, top, placed, with the lane's timing views | WNS no worse than -0.63 ns at this stage | -0.039 ns | top-place-5 | 17accff |
| clock, top, after the clock tree | met at ss and ff | +0.129 ns setup, +0.091 ns hold | top-grt-11 (its clock-tree stage) | 17accff |
| clock, top, global route | met at ss and ff | +0.595 ns setup, +0.080 ns hold | top-grt-11 | 17accff |
| clock, top, routed, extracted (flow) | met at ss and ff | +0.048 ns setup, +0.084 ns hold | top-route-5 | c426502 |
| routing, lane, met1 to met4 | no overflow, no DRC | no overflow; 25 violations after twelve detailed passes | lane-grt-6, lane-route-5 | e21ed52, c426502 |
| routing, top, met1 to met5 | no overflow, no DRC | no overflow; 95 violations after twelve detailed passes | top-grt-11, top-route-5 | 17accff, c426502 |
| antennas | none | global route: none at either level; detailed route: lane 151 nets, top 34 | lane-route-5, top-route-5 | c426502 |
| latency, first measurement word to command | at most 1,950 cycles | 1,130 cycles | bench run workload | 92ec133 |
| candidate interval | at most 12 cycles | 12 cycles | bench run workload | 92ec133 |
| last lane result to command port | at most 5 cycles | 4 cycles | make result-bound, and the RTL's assertion in every bench run | 018a74c |
| lane utilization | 50% | 49.6% | lane-route-5 with make floorplan-check | c426502 |
| top utilization | 45% | 44.9% | top-place-5 | 17accff |
| channels between lanes | at most 40 um, plain | 40.00 um, no cells | top-place-5 | 17accff |
| outline | 4:1 strip | 4,353.90 x 1,088.00 um die (4.00:1) | top-place-5 | 17accff |
| lane size | 16,000 cells planned | 15,743 cells at 4 multipliers after synthesis | lane-route-5 | f4135c8 |
| top size | 12,000 cells planned | 18,587 cells after synthesis | top-route-5 | f4135c8 |
| scan | full scan, ten chains | lane: chains of 1,297 and 1,298; top: two of 1,245; all ten shifted through the routed netlists by make scan-sim | lane-route-5, top-route-5 | c426502 |
| reset | no control output unknown after reset | 8 passed, 0 failed | scripts/reset_sim.sh | 8988753 |
| clock skew and insertion | registers within 0.3 ns of the mean (own script) | lane 3.372 ns insertion, registers within 0.420 ns (ss) and 0.150 ns (ff); top 5.049 ns, within 0.160 ns, lane clocks within 0.075 ns | make floorplan-figures on lane-route-5 and top-route-5 | c426502 |
| layers | lane met1 to met4, top met1 to met5 | set in the flow and held by make floorplan-check | lane-route-5 | c426502 |
| static IR drop | 1.0% lane, 2.0% top | lane 0.10% (1.8 mV); top 0.08% (1.4 mV); both by sign-off ir, fed at the supply pins | lane-route-5, top-route-5 (signoff) | c426502 |
| lane, routed, sign-off timing at ss and ff, 5% OCV | met | +0.298 ns setup, +0.117 ns hold | lane-route-5 (signoff) | c426502 |
| lane power, workload | | 17.3 mW | lane-route-5 (signoff) | c426502 |
| coverage | 90% of lines and branches | lane 100% and 100%; top 99.8% and 99.4% | lane-route-5, top-route-5 (signoff) | c426502 |
| top, routed, sign-off timing at ss and ff, 5% OCV | met | +0.047 ns setup, +0.083 ns hold | top-route-5 (signoff) | c426502 |
| top power, workload | | 24.8 mW | top-route-5 (signoff) | c426502 |
| flat timing, both levels, extracted | met | func: +0.048 ns setup at ss, +0.084 ns hold at ff; shift: met at both | make flat-timing on lane-route-5 and top-route-5 | c426502 |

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
`make layout-images` (pictures of both routed layouts), `scripts/run_bench.sh` (the bench alone in Verilator) and `scripts/reset_sim.sh` (the four-state
reset simulation in Icarus). `make signoff` builds both levels to GDS from a clean checkout, runs
the sign-off command on each and then `make checks`; it takes several hours.
