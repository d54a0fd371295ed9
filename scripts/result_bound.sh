#!/usr/bin/env bash
# Last lane result to command port, in cycles, over the testbench's runs: scripts/result_bound.sh [--bad] [run ...]
# RESULT_BOUND_DESIGN and RESULT_BOUND_CASES name another design file and case folder (the lane change's).
set -u -o pipefail
cd "$(dirname "$0")/.."

bad=0
if [ "${1:-}" = "--bad" ]; then
    bad=1
    shift
fi
runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(candidates ties infeasible workload config_swap ceiling long_length backpressure reset datapath)
fi
bound=${RESULT_BOUND:-5}
design=${RESULT_BOUND_DESIGN:-designs/mpdtc.json}
cases=${RESULT_BOUND_CASES:-tests/cases}
out=${RESULT_BOUND_DIR:-build/checks/bound}
cpus=${CHECK_CPUS:-12-14}
[ $bad -eq 1 ] && out="$out/bad"
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
    echo "FAIL PDK_ROOT does not hold sky130A"
    exit 1
fi

# Run-time models and design files
source scripts/sim_models.sh
sram_model "$out" || exit 1
clock_gate_models "$out" || exit 1
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
if [ ${#rtl[@]} -eq 0 ]; then
    echo "FAIL no design files in $design"
    exit 1
fi
echo "design $design, cases $cases"

# Damaged copy for --bad
# The result wires get two more register stages in front of the capture at the middle, as a
# pipelined wire from the outer lanes would. The commands stay correct and arrive two cycles later.
if [ $bad -eq 1 ]; then
    reduction=
    for n in "${!rtl[@]}"; do
        [ "${rtl[$n]##*/}" = mpdtc_reduce.sv ] && reduction=$n
    done
    if [ -z "$reduction" ]; then
        echo "FAIL $design has no mpdtc_reduce.sv to damage"
        exit 1
    fi
    damaged="$out/mpdtc_reduce.sv"
    python3 - "${rtl[$reduction]}" "$damaged" <<'EOF' || exit 1
import sys
source, damaged = sys.argv[1:3]
text = open(source).read()
stages = """  // Result wire stages
  logic [3:0]   wire_valid [2];
  logic [139:0] wire_data [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wire_valid[0] <= 4'd0;
      wire_valid[1] <= 4'd0;
    end else begin
      wire_valid[0] <= res_valid;
      wire_valid[1] <= wire_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    wire_data[0] <= res_data;
    wire_data[1] <= wire_data[0];
  end

  // Result capture at the middle"""
edits = [("  // Result capture at the middle", stages),
         ("      .enable(res_valid[k]),", "      .enable(wire_valid[1][k]),"),
         ("      result_q <= res_data[35 * k +: 35];", "      result_q <= wire_data[1][35 * k +: 35];"),
         ("      held_valid <= held_valid | res_valid;", "      held_valid <= held_valid | wire_valid[1];")]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"FAIL {source} no longer has exactly one '{old.strip()}'")
    text = text.replace(old, new)
open(damaged, "w").write(text)
EOF
    rtl[$reduction]="$damaged"
    echo "bad input: $damaged, the lane results pass two more register stages before the capture"
fi

# The reduction's own assertion of the bound would stop a damaged run before its figure, so it is
# switched off there to let the figure fail by itself.
run_options=()
[ $bad -eq 1 ] && run_options=(+verilator+noassert)

# Build
echo "building the bound bench in $out"
if ! taskset -c "$cpus" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module mpdtc_bound_tb -Mdir "$out/obj" -o mpdtc_bound_tb -j 3 \
        "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$out/sky130_fd_sc_hd__sdlclkp_1.v" \
        "${rtl[@]}" tb/mpdtc_bound_tb.sv > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "FAIL build, see $out/build.log"
    exit 1
fi

# Runs
worst=-1
failed=0
for run in "${runs[@]}"; do
    if [ ! -s "$cases/$run.stim" ] || [ ! -s "$cases/$run.expect" ]; then
        echo "FAIL run $run: no case files in $cases"
        failed=1
        continue
    fi
    taskset -c "$cpus" "$out/obj/mpdtc_bound_tb" "+test=$run" "+cases=$cases" "+bound=$bound" "${run_options[@]}" > "$out/$run.log" 2>&1
    line=$(grep -E '^RUN ' "$out/$run.log" | tail -n 1)
    if [ -n "$line" ]; then
        echo "$line"
        figure=$(echo "$line" | awk '{print $NF}')
        [ "$figure" -gt "$worst" ] && worst=$figure
    fi
    grep -E '^FAIL|%Error' "$out/$run.log"
    if ! grep -q '^BOUND PASS' "$out/$run.log"; then
        failed=1
    fi
done

if [ "$worst" -ge 0 ]; then
    echo "FIGURE result_to_command_cycles $worst"
fi
if [ $failed -eq 0 ] && [ "$worst" -ge 0 ] && [ "$worst" -le "$bound" ]; then
    echo "PASS result_to_command_cycles $worst, bound $bound"
    exit 0
fi
echo "FAIL result_to_command_cycles ${worst#-1}, bound $bound"
exit 1
