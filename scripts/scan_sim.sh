#!/usr/bin/env bash
# Scan shift simulation of the lane and top-level netlists in Icarus: scripts/scan_sim.sh [--bad]
set -u -o pipefail
cd "$(dirname "$0")/.."

bad=0
case "${1:-}" in
    "") ;;
    --bad) bad=1 ;;
    *)
        echo "usage: scripts/scan_sim.sh [--bad]"
        exit 2
        ;;
esac

lane_netlist=${LANE_NETLIST:-build/mpdtc_lane/3_place.v}
lane_chains=${LANE_CHAINS:-build/mpdtc_lane/scan_chains.txt}
top_netlist=${TOP_NETLIST:-build/mpdtc/3_place.odb}
top_chains=${TOP_CHAINS:-build/mpdtc/reports/scan_chains.txt}
out=${SCAN_SIM_DIR:-build/checks/scan}
cpus=${CHECK_CPUS:-12-14}
mkdir -p "$out"

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/sky130A" ]; then
    echo "FAIL PDK_ROOT does not hold sky130A"
    exit 1
fi
for file in "$lane_netlist" "$lane_chains" "$top_netlist" "$top_chains"; do
    if [ ! -s "$file" ]; then
        echo "FAIL missing or empty: $file"
        exit 1
    fi
done
cell_models=("$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
             "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")

# Netlist of a database
# A database is written out as Verilog first, so that the placed top level can be simulated too.
netlist_of() {
    local source=$1 name=$2
    case "$source" in
        *.odb)
            echo "read_db $source" > "$out/$name.tcl"
            echo "write_verilog $out/$name.v" >> "$out/$name.tcl"
            if ! taskset -c "$cpus" openroad -no_init -exit -threads 1 "$out/$name.tcl" > "$out/$name.log" 2>&1 \
                    || [ ! -s "$out/$name.v" ]; then
                echo "FAIL could not write a netlist from $source, see $out/$name.log" >&2
                return 1
            fi
            echo "$out/$name.v"
            ;;
        *) echo "$source" ;;
    esac
}

# Chain lengths from a chain order file, as plusargs
lengths_of() {
    local file=$1 prefix=$2
    shift 2
    local chain count
    for chain in "$@"; do
        count=$(awk -v chain="$chain" '!/^#/ && $1 == chain' "$file" | wc -l)
        if [ "$count" -eq 0 ]; then
            echo "FAIL chain $chain has no flops in $file" >&2
            return 1
        fi
        echo "+$prefix$chain=$count"
    done
}

# Run-time SRAM model
source scripts/sim_models.sh
sram_model "$out" || exit 1
sram_copy="$out/sky130_sram_1kbyte_1rw1r_32x256_8.v"

# Build and run one level: simulate NAME TOP_PARAMETER PLUSARGS FILES...
simulate() {
    local name=$1 top=$2 plusargs=$3
    shift 3
    local vvp_file="$out/$name.vvp"
    rm -f "$vvp_file"
    echo "$name: building"
    if ! taskset -c "$cpus" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$vvp_file" -s mpdtc_scan_tb \
            -P mpdtc_scan_tb.TOP="$top" "${cell_models[@]}" "$sram_copy" "$@" tb/mpdtc_scan_tb.sv \
            > "$out/$name.build.log" 2>&1 || [ ! -s "$vvp_file" ]; then
        grep -i -m 20 'error' "$out/$name.build.log"
        echo "FAIL $name: build, see $out/$name.build.log"
        return 1
    fi
    echo "$name: shifting ($plusargs)"
    # shellcheck disable=SC2086
    taskset -c "$cpus" vvp -n "$vvp_file" $plusargs > "$out/$name.log" 2>&1
    grep -E '^(PASS|FAIL|SCAN)' "$out/$name.log"
    grep -q '^SCAN PASS' "$out/$name.log"
}

lane_v=$(netlist_of "$lane_netlist" mpdtc_lane) || exit 1
lane_lengths=$(lengths_of "$lane_chains" length 0 1 | tr "\n" " ") || exit 1

# Damaged copy for --bad
# One SCD pin in the middle of lane chain 1 is moved to the net of its predecessor's SCD, so the
# chain skips one flop and must come out one cycle early.
if [ $bad -eq 1 ]; then
    damaged="$out/bad/mpdtc_lane.v"
    mkdir -p "$out/bad"
    python3 - "$lane_v" "$lane_chains" "$damaged" <<'EOF' || exit 1
import re, sys
netlist, chains, damaged = sys.argv[1:4]
order = [line.split()[2].replace("\\", "") for line in open(chains) if line.split()[:1] == ["1"]]
text = open(netlist).read()
def scd(name):
    match = re.search(r"\\" + re.escape(name) + r" +\((.*?)\);", text, re.S)
    pin = re.search(r"\.SCD\(([^()]*)\)", match.group(1)) if match else None
    if not pin:
        sys.exit(f"FAIL no SCD pin of {name} in {netlist}")
    return match, pin
victim, predecessor = order[len(order) // 2], order[len(order) // 2 - 1]
new_net = scd(predecessor)[1].group(1)
match, pin = scd(victim)
start = match.start(1) + pin.start(1)
text = text[:start] + new_net + text[match.start(1) + pin.end(1):]
open(damaged, "w").write(text)
print(f"bad input: {damaged}, SCD of {victim} moved from {pin.group(1).strip()} to {new_net.strip()}")
EOF
    simulate lane_bad 0 "$lane_lengths" "$damaged"
    exit $?
fi

# Lane, both chains through its own flops
status=0
simulate lane 0 "$lane_lengths" "$lane_v" || status=1

# Top level: chains 8 and 9 through its own flops, chains 0 to 7 through the lanes' scan view
top_v=$(netlist_of "$top_netlist" mpdtc) || exit 1
top_lengths=$(lengths_of "$top_chains" length 8 9 | tr "\n" " ") || exit 1
lane_count_0=$(awk '!/^#/ && $1 == 0' "$lane_chains" | wc -l)
lane_count_1=$(awk '!/^#/ && $1 == 1' "$lane_chains" | wc -l)
for chain in 0 1 2 3 4 5 6 7; do
    count=$lane_count_0
    [ $((chain % 2)) -eq 1 ] && count=$lane_count_1
    top_lengths="$top_lengths +length$chain=$count"
done
top_lengths="$top_lengths +lane_length0=$lane_count_0 +lane_length1=$lane_count_1"
simulate top 1 "$top_lengths" "$top_v" tb/mpdtc_lane_scan_view.sv || status=1

if [ $status -eq 0 ]; then
    echo "scan-sim: every chain of both levels shifts through its chain order"
else
    echo "scan-sim: FAILED"
fi
exit $status
