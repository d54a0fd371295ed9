# Run-time simulation models and the design's file list, sourced by the simulation scripts.
# Nothing of the kit is kept in the repository: the copies go into the caller's build folder.

# The kit's SRAM model, quiet, with a time unit and its memory declared ahead of its first use,
# which Icarus 13 needs: sram_model FOLDER
sram_model() {
    local source="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    local copy="$1/sky130_sram_1kbyte_1rw1r_32x256_8.v"
    {
        echo '`timescale 1ns / 1ps'
        awk '/^ *reg +\[DATA_WIDTH-1:0\] +mem +\[/ { next }
             /^ *reg +csb0_reg;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
             { print }' "$source" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/'
    } > "$copy" || return 1
    if [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$copy")" -ne 1 ] || ! grep -q 'parameter VERBOSE = 0' "$copy"; then
        echo "FAIL the run-time SRAM model could not be prepared from $source"
        return 1
    fi
}

# Clock gate cells: the latch is open while CLK is low: clock_gate_models FOLDER
clock_gate_models() {
    local size
    for size in 1 2 4; do
        cat > "$1/sky130_fd_sc_hd__sdlclkp_$size.v" <<MODEL || return 1
\`timescale 1ns / 1ps
module sky130_fd_sc_hd__sdlclkp_$size (input CLK, input GATE, input SCE, output GCLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL
    done
}

# The design's RTL files, packages first, into the array rtl
design_files() {
    mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/mpdtc.json"))["files"]))')
    if [ ${#rtl[@]} -eq 0 ]; then
        echo "FAIL no design files in designs/mpdtc.json"
        return 1
    fi
}
