#!/usr/bin/env bash
# The gated RTL against release 1.1's, cycle by cycle at the ports: scripts/rtl_compare.sh [--bad]
#
# Release 1.2 adds clock gates whose enables are the registers' old load conditions, so every output
# port must carry the same value as in release 1.1 at every rising clock edge. Each run of the top's
# bench (tests/cases) and of the lane's bench (tests/lane_cases, at 4, 5 and 6 multipliers) is
# simulated in Verilator on both RTLs, with a trace module bound into the bench that writes every output
# port at each rising edge, and the two traces must be the same line for line. Release 1.1's RTL and
# file lists come from git (commit 3e81d55, the tag v1.1), so the check needs the repository's history.
# The bench's own verdict is not judged here: its expected cycles are those of four multipliers.
# With --bad, the gated copy's result gate never opens (its enable tied low), and the traces must differ.
set -u -o pipefail
cd "$(dirname "$0")/.."

bad=0
[ "${1:-}" = "--bad" ] && bad=1
reference=3e81d55
out=${RTL_COMPARE_DIR:-build/checks/rtl_compare}
[ $bad -eq 1 ] && out=$out/bad
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
    echo "FAIL PDK_ROOT does not hold sky130A"
    exit 1
fi
if ! git cat-file -e "$reference^{commit}" 2>/dev/null; then
    echo "FAIL release 1.1's commit $reference is not in this repository's history"
    exit 1
fi

source scripts/sim_models.sh
sram_model "$out" || exit 1
clock_gate_models "$out" || exit 1

# The two RTL trees: release 1.1's from git, the gated one from the work tree
rm -rf "$out/reference" "$out/gated"
mkdir -p "$out/reference" "$out/gated"
git archive "$reference" rtl designs | tar -x -C "$out/reference" || { echo "FAIL git archive of $reference"; exit 1; }
cp -r rtl designs "$out/gated/"
if [ $bad -eq 1 ]; then
    sed -i 's/\.enable      (finish),/.enable      (1'"'"'b0),/' "$out/gated/rtl/mpdtc_lane.sv"
    if ! grep -q "enable      (1'b0)," "$out/gated/rtl/mpdtc_lane.sv"; then
        echo "FAIL the damage found no result gate enable to tie low"
        exit 1
    fi
fi

# Trace modules, bound into each bench: every output port at every rising edge
cat > "$out/top_trace.sv" <<'TRACE'
module top_trace;
  integer file;
  string name;
  initial begin
    if (!$value$plusargs("trace=%s", name)) $fatal(1, "no +trace file");
    file = $fopen(name, "w");
  end
  always @(posedge mpdtc_tb.clk)
    $fdisplay(file, "%0d %b %b %h %b %h %b", mpdtc_tb.cycle, mpdtc_tb.in_ready, mpdtc_tb.status_valid,
              mpdtc_tb.status_data, mpdtc_tb.cmd_valid, mpdtc_tb.cmd_data, mpdtc_tb.scan_out);
endmodule
bind mpdtc_tb top_trace u_trace ();
TRACE
cat > "$out/lane_trace.sv" <<'TRACE'
module lane_trace;
  integer file;
  string name;
  initial begin
    if (!$value$plusargs("trace=%s", name)) $fatal(1, "no +trace file");
    file = $fopen(name, "w");
  end
  always @(posedge mpdtc_lane_tb.clk) begin
    $fdisplay(file, "%0d %b %h %b", mpdtc_lane_tb.cycle, mpdtc_lane_tb.res_valid, mpdtc_lane_tb.res_data,
              mpdtc_lane_tb.scan_out);
    if (mpdtc_lane_tb.cycle > mpdtc_lane_tb.last_listed_cycle + mpdtc_lane_tb.WATCHDOG_CYCLES) $finish;
  end
endmodule
bind mpdtc_lane_tb lane_trace u_trace ();
TRACE

# build TREE DESIGN BENCH_TOP BENCH_FILE TRACE_FILE NAME [MULTIPLIERS]
build() {
    local tree=$1 design=$2 top=$3 bench=$4 trace=$5 name=$6 multipliers=${7:-}
    local files
    mapfile -t files < <(python3 -c "import json,sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" \
        "$out/$tree/designs/$design.json")
    [ ${#files[@]} -gt 0 ] || { echo "FAIL no files in $tree/designs/$design.json"; return 1; }
    # The lane bench instantiates mpdtc_lane without parameters, so the count is set in a copy of the tree.
    if [ -n "$multipliers" ]; then
        rm -rf "$out/${tree}_$multipliers"
        cp -r "$out/$tree" "$out/${tree}_$multipliers"
        tree=${tree}_$multipliers
        sed -i "s/parameter int MULTIPLIERS = 4/parameter int MULTIPLIERS = $multipliers/" "$out/$tree/rtl/mpdtc_lane.sv"
        grep -q "parameter int MULTIPLIERS = $multipliers" "$out/$tree/rtl/mpdtc_lane.sv" || \
            { echo "FAIL $tree: no multiplier count to set"; return 1; }
    fi
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module "$top" -Mdir "$out/obj_$name" -o sim -j 4 \
            "$out/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$out"/sky130_fd_sc_hd__sdlclkp_*.v \
            "${files[@]/#/$out/$tree/}" "$bench" "$trace" > "$out/build_$name.log" 2>&1; then
        grep -m 10 '%Error' "$out/build_$name.log"
        echo "FAIL build $name, see $out/build_$name.log"
        return 1
    fi
}

top_runs=(config_swap candidates infeasible ties framing unconfigured reset ceiling long_length backpressure workload datapath)
lane_runs=$(ls tests/lane_cases/*.stim | xargs -n1 basename | sed 's/\.stim$//')
compared=0
differ=0
failed=0

# compare NAME SIM_REFERENCE SIM_GATED ARGS...
compare() {
    local name=$1 reference_sim=$2 gated_sim=$3
    shift 3
    "$reference_sim" "$@" "+trace=$out/$name.reference.trace" > "$out/$name.reference.log" 2>&1
    "$gated_sim" "$@" "+trace=$out/$name.gated.trace" > "$out/$name.gated.log" 2>&1
    local lines
    lines=$(wc -l < "$out/$name.reference.trace" 2>/dev/null || echo 0)
    if [ "$lines" -lt 10 ] || [ ! -s "$out/$name.gated.trace" ]; then
        echo "FAIL $name: a trace is missing or short ($lines lines)"
        failed=$((failed + 1))
        return
    fi
    compared=$((compared + 1))
    if cmp -s "$out/$name.reference.trace" "$out/$name.gated.trace"; then
        echo "same $name: $lines cycles"
    else
        local first
        first=$(diff "$out/$name.reference.trace" "$out/$name.gated.trace" | grep -m1 '^[<>]')
        echo "DIFFER $name: first at cycle ${first#? }"
        differ=$((differ + 1))
    fi
}

build reference mpdtc mpdtc_tb tb/mpdtc_tb.sv "$out/top_trace.sv" top_reference || exit 1
build gated mpdtc mpdtc_tb tb/mpdtc_tb.sv "$out/top_trace.sv" top_gated || exit 1
for run in "${top_runs[@]}"; do
    compare "top_$run" "$out/obj_top_reference/sim" "$out/obj_top_gated/sim" "+test=$run" "+period_ns=12.5"
done
# The lane bench's expected cycles are those of four multipliers, and it stops at its first miss, so at
# five and six it runs from a copy whose fail task only reports the miss and lets the run go on; the
# trace module then ends the run at the bench's own watchdog limit.
perl -0pe 's/(task automatic fail\(input string reason\);\n).*?(endtask)/$1    \$display("BENCH MISS %s (run %s, cycle %0d)", reason, test_name, cycle);\n  $2/s' \
    tb/mpdtc_lane_tb.sv > "$out/mpdtc_lane_tb_relaxed.sv"
if ! grep -q 'BENCH MISS' "$out/mpdtc_lane_tb_relaxed.sv" || grep -q 'BENCH FAIL' "$out/mpdtc_lane_tb_relaxed.sv"; then
    echo "FAIL the lane bench's fail task could not be relaxed"
    exit 1
fi
for multipliers in 4 5 6; do
    bench=tb/mpdtc_lane_tb.sv
    [ $multipliers -ne 4 ] && bench=$out/mpdtc_lane_tb_relaxed.sv
    build reference mpdtc_lane mpdtc_lane_tb "$bench" "$out/lane_trace.sv" lane_reference_$multipliers $multipliers || exit 1
    build gated mpdtc_lane mpdtc_lane_tb "$bench" "$out/lane_trace.sv" lane_gated_$multipliers $multipliers || exit 1
    for run in $lane_runs; do
        compare "lane${multipliers}_$run" "$out/obj_lane_reference_$multipliers/sim" "$out/obj_lane_gated_$multipliers/sim" \
            "+test=$run" "+period_ns=12.5"
    done
done

echo "$compared runs compared, $differ differ, $failed not compared"
if [ $failed -eq 0 ] && [ $differ -eq 0 ] && [ $compared -gt 0 ]; then
    echo "RTL COMPARE PASS"
    exit 0
fi
echo "RTL COMPARE FAIL"
exit 1
