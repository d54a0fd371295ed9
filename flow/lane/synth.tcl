# Lane synthesis: flat, mapped for delay at the slow corner
yosys -import

set top mpdtc_lane
set out $::env(LANE_DIR)
set liberty $::env(LIB_SLOW)

# Leaf cells
read_liberty -lib $liberty
read_liberty -lib $::env(SRAM_LIB)

read_slang --top $top -G MULTIPLIERS=$::env(MULTIPLIERS) --ignore-assertions {*}$::env(LANE_RTL)
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -noabc
opt_clean -purge

# Flip-flops take the name of the register they hold, so scan and timing reports read in RTL terms.
splitnets
yosys rename -wire t:\$_*DFF*

# Flip-flops with a scan twin only
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) { lappend dont_use -dont_use $cell }
dfflibmap {*}$dont_use -liberty $liberty
opt

# ABC's default script maps the adders as maj3 carry chains whatever the target. Structural choices (&dch) with
# the delay-constrained mapper (&nf), then buffering and sizing, give fast adders at about the plan's cell count.
set constr $out/abc.constr
set fh [open $constr w]
puts $fh "set_driving_cell sky130_fd_sc_hd__inv_2"
puts $fh "set_load 0.01"
close $fh
abc -script flow/lib/abc_nf.script -constr $constr {*}$dont_use -liberty $liberty

# Constants and clean-up
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
opt_clean -purge
insbuf -buf sky130_fd_sc_hd__buf_4 A X
check -assert

file mkdir $out/reports
tee -o $out/reports/synth_stat.txt stat -liberty $liberty -liberty $::env(SRAM_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v.tmp
file rename -force $out/1_synth.v.tmp $out/1_synth.v
