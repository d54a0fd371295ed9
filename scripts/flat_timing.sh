#!/usr/bin/env bash
# Flat timing of both levels in OpenSTA, each mode and corner in its own session: scripts/flat_timing.sh [--estimate]
set -u -o pipefail
cd "$(dirname "$0")/.."

estimate=0
case "${1:-}" in
    "") ;;
    --estimate) estimate=1 ;;
    *)
        echo "usage: scripts/flat_timing.sh [--estimate]"
        exit 2
        ;;
esac

lane_dir=${LANE_DIR:-build/mpdtc_lane}
top_dir=${TOP_DIR:-build/mpdtc}
out=${FLAT_DIR:-build/checks/flat}
cpus=${CHECK_CPUS:-12-14}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow typical fast}
mkdir -p "$out"

for variable in LIB_SLOW LIB_TYPICAL LIB_FAST SRAM_LIB PLATFORM_DIR; do
    if [ -z "${!variable:-}" ]; then
        echo "FAIL $variable is not set (run through make)"
        exit 1
    fi
done

# Placed data: both levels' netlists and parasitics are written from the placed databases in one session each.
if [ $estimate -eq 1 ]; then
    reports="$out/estimate"
    mkdir -p "$reports"
    for level in mpdtc_lane mpdtc; do
        database="$lane_dir/3_place.odb"
        [ $level = mpdtc ] && database="$top_dir/3_place.odb"
        if [ ! -s "$database" ]; then
            echo "FAIL missing or empty: $database"
            exit 1
        fi
        rm -f "$reports/${level}_estimate.spef" "$reports/${level}_estimate.v"
        ESTIMATE_ODB=$database ESTIMATE_SPEF="$reports/${level}_estimate.spef" ESTIMATE_NETLIST="$reports/${level}_estimate.v" \
            taskset -c "$cpus" openroad -no_init -exit -threads 1 scripts/estimate_spef.tcl > "$reports/${level}_estimate.log" 2>&1
    done
    lane_netlist=${FLAT_LANE_NETLIST:-$reports/mpdtc_lane_estimate.v}
    top_netlist=${FLAT_TOP_NETLIST:-$reports/mpdtc_estimate.v}
    lane_spef=${FLAT_LANE_SPEF-$reports/mpdtc_lane_estimate.spef}
    top_spef=${FLAT_TOP_SPEF-$reports/mpdtc_estimate.spef}
else
    reports="$out/final"
    mkdir -p "$reports"
    lane_netlist=${FLAT_LANE_NETLIST:-$lane_dir/6_final.v}
    top_netlist=${FLAT_TOP_NETLIST:-$top_dir/6_final.v}
fi

# Sessions
failed=0
summary="$reports/summary.txt"
: > "$summary"
for mode in $modes; do
    for corner in $corners; do
        if [ $estimate -eq 0 ]; then
            lane_spef=${FLAT_LANE_SPEF:-$lane_dir/6_final_$corner.spef}
            top_spef=${FLAT_TOP_SPEF:-$top_dir/6_final_$corner.spef}
        fi
        log="$reports/${mode}_$corner.log"
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_ESTIMATE=$estimate FLAT_REPORTS="$reports" \
            FLAT_LANE_NETLIST="$lane_netlist" FLAT_TOP_NETLIST="$top_netlist" \
            FLAT_LANE_SPEF="$lane_spef" FLAT_TOP_SPEF="$top_spef" \
            taskset -c "$cpus" sta -no_init -no_splash -threads 3 -exit scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        grep -E '^(FIGURE|FAIL|worst|hold WNS|lane pins|Flat timing|These figures|FLAT TIMING)' "$log" | tee -a "$summary"
        if [ $status -ne 0 ] || ! grep -q '^FLAT TIMING PASSED' "$log"; then
            failed=1
            grep -q -E '^(FAIL|FLAT TIMING)' "$log" || { echo "FAIL $mode $corner ended early, see $log"; tail -n 5 "$log"; } | tee -a "$summary"
        fi
    done
done

if [ $failed -eq 0 ]; then
    echo "flat-timing: every mode and corner met"
else
    echo "flat-timing: FAILED, reports in $reports"
fi
exit $failed
