#!/usr/bin/env bash
# Four-state reset simulation of the whole design in Icarus: scripts/reset_sim.sh [--bad]
set -u -o pipefail
cd "$(dirname "$0")/.."

bad=0
case "${1:-}" in
    "") ;;
    --bad) bad=1 ;;
    *)
        echo "usage: scripts/reset_sim.sh [--bad]"
        exit 2
        ;;
esac

out=build/reset_sim
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
    echo "FAIL PDK_ROOT does not hold sky130A"
    exit 1
fi

# Run-time models and design files
source scripts/sim_models.sh
sram_model "$out" || exit 1
sram_copy="$out/sky130_sram_1kbyte_1rw1r_32x256_8.v"
clock_gate_models "$out" || exit 1
design_files || exit 1

# Damaged copy for --bad
# The lane's finish flag loses its reset, so res_valid is unknown until the first sample.
if [ $bad -eq 1 ]; then
    mkdir -p "$out/bad"
    damaged="$out/bad/mpdtc_lane_select.sv"
    sed '/^ *finish <= 1.b0;$/d' rtl/mpdtc_lane_select.sv > "$damaged"
    if [ "$(diff rtl/mpdtc_lane_select.sv "$damaged" | grep -c '^<')" -ne 1 ]; then
        echo "FAIL the damaged copy of rtl/mpdtc_lane_select.sv differs in other than one line"
        exit 1
    fi
    for n in "${!rtl[@]}"; do
        if [ "${rtl[$n]}" = rtl/mpdtc_lane_select.sv ]; then
            rtl[$n]="$damaged"
        fi
    done
    echo "bad input: $damaged without the reset of finish"
fi

# Build
vvp_file="$out/mpdtc_reset_tb.vvp"
rm -f "$vvp_file"
if ! iverilog -g2012 -o "$vvp_file" -s mpdtc_reset_tb \
        "$sram_copy" "$out/sky130_fd_sc_hd__sdlclkp_1.v" "${rtl[@]}" tb/mpdtc_reset_tb.sv \
        > "$out/build.log" 2>&1 || grep -qi 'error' "$out/build.log"; then
    grep -i -m 20 'error' "$out/build.log"
    echo "FAIL build, see $out/build.log"
    exit 1
fi

# Run
log="$out/run.log"
[ $bad -eq 1 ] && log="$out/run_bad.log"
vvp -n "$vvp_file" > "$log" 2>&1
grep -e '^PASS' -e '^FAIL' -e '^  ' -e 'passed, .* failed' "$log"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "FAIL the bench ended without a summary, see $log"
    exit 1
fi
[ "$(echo "$summary" | awk '{print $3}')" -eq 0 ]
