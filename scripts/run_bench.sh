#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs it: scripts/run_bench.sh [run ...]
set -u -o pipefail
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=(config_swap candidates infeasible ties framing unconfigured reset ceiling long_length backpressure workload datapath)
fi
period_ns=12.5
out=build/bench
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
    echo "PDK_ROOT does not hold sky130A"
    exit 1
fi

# Run-time models and design files
source scripts/sim_models.sh
sram_model "$out" || exit 1
clock_gate_models "$out" || exit 1
design_files || exit 1

# Build
echo "building the bench in $out"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module mpdtc_tb -Mdir "$out/obj" -o mpdtc_tb -j 0 \
        "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$out"/sky130_fd_sc_hd__sdlclkp_*.v \
        "${rtl[@]}" tb/mpdtc_tb.sv > "$out/build.log" 2>&1; then
    grep -m 20 '%Error' "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
    start=$(date +%s.%N)
    "$out/obj/mpdtc_tb" "+test=$run" "+period_ns=$period_ns" > "$out/$run.log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$out/$run.log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$out/$run.log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-14s %6.2f s  %s\n' "$run" "$seconds" "$last"
done
printf 'total %.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
