# Top-level synthesis: flat, lanes kept as the hardened partition, mapped for delay at the slow corner
yosys -import

set top mpdtc
set out $::env(TOP_DIR)
set liberty $::env(LIB_SLOW)

# Leaf cells
read_liberty -lib $liberty
read_liberty -lib $::env(SRAM_LIB)

# The lane is hardened on its own, so only its ports are read here.
read_slang --top $top --blackboxed-module mpdtc_lane --ignore-assertions {*}$::env(TOP_RTL)
hierarchy -check -top $top

# Generic synthesis
# Carry chains are mapped as Kogge-Stone prefix trees. Yosys's default lookahead unit is a ripple
# chain of majority gates, which ABC keeps, and the predictor's accumulators then missed the period by 14 ns.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Flip-flops take the name of the register they hold
splitnets
yosys rename -wire t:\$_*DFF*

# Flip-flops with a scan twin only
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }
dfflibmap {*}$dont_use -liberty $liberty
opt

# Mapping for delay
# ABC's default script maps the adders for area once its own estimate meets the target, which left the
# accumulators well over the period after placement. The library's delay script (map, then buffering
# and sizing against the Liberty, with the driver and load below) met every register path before placement.
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__inv_2"
puts $handle "set_load 0.01"
close $handle
abc -script flow/lib/abc_delay.script -constr $constraints {*}$dont_use -liberty $liberty

# Constants and clean-up
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
splitnets
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert

# Netlist and cell count
file mkdir $out/reports
tee -o $out/reports/synth_stat.txt stat -liberty $liberty -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp

# The lane instances carry no parameter override in the RTL, but the black box lists the lane's
# parameters and localparams, which the netlist reader rejects. They are dropped from the netlist.
set netlist [open $out/1_synth.v.tmp]
set text [read $netlist]
close $netlist
set dropped [regsub -all {mpdtc_lane #\(\n(    \.[A-Za-z_0-9]+\([^\n]*\n)+  \) } $text {mpdtc_lane } text]
if {$dropped != 4} { error "expected four lane instances with parameters, found $dropped" }
set netlist [open $out/1_synth.v.tmp w]
puts -nonewline $netlist $text
close $netlist
file rename -force $out/1_synth.v.tmp $out/1_synth.v
