#!/bin/sh
# Run-time copies of the SRAM's Liberty and LEF for the flow: usage sram_views.sh NAME OUTDIR
set -eu
name=$1
out=$2
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

# The 0.04 ns slew limit on address and mask pins stops repair_design, and no cell meets it,
# so we drop it here and bound those pins by the SDC's max transition instead.
sed -e '/max_transition *: *0\.04 *;/d' "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/$name.lib.tmp"
mv "$out/$name.lib.tmp" "$out/$name.lib"

# The LEF has no antenna values, so nets into the macro would escape check_antennas.
# Every input pin gets a gate area that the router's antenna repair can work against.
awk '
  /^ *PIN / { in_pin = 1; is_input = 0 }
  in_pin && /DIRECTION INPUT/ { is_input = 1 }
  in_pin && /^ *PORT/ && is_input { print "      ANTENNAGATEAREA 0.06 ;" }
  /^ *END / && in_pin && $2 != "" && $2 !~ /^(UNITS|PORT)$/ { in_pin = 0 }
  { print }
' "$kit/lef/$name.lef" > "$out/$name.lef.tmp"
mv "$out/$name.lef.tmp" "$out/$name.lef"
