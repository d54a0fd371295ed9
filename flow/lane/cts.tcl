# Lane clock tree, then setup and hold repair against the built tree
source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lane/setup.tcl
source flow/lane/clock.tcl

open_stage $lane_dir/3_place.odb
read_constraints $flow_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The tree builder would give the SRAM a macro tree of its own, clocked apart from the registers,
# so the clock pin of the SRAM's own gate leaves the net while the tree is built and joins a register
# leaf afterwards. The SRAM's clock pin stays on the gate's output.
set sram [lindex [find_macros] 0]
set sram_clock [$sram findITerm $sram_clock_pin]
set sram_gate ""
foreach iterm [[$sram_clock getNet] getITerms] {
  if {[$iterm isOutputSignal]} { set sram_gate [$iterm getInst] }
}
if {$sram_gate eq "" || ![regexp {__sdlclkp_} [[$sram_gate getMaster] getName]]} {
  error "the SRAM's clock pin is not driven by a clock gate"
}
set sram_gate_clock [$sram_gate findITerm CLK]
$sram_gate_clock disconnect

# The clock pin's antenna diode leaves the net too, and returns to the port's net after the tree.
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
set clock_diodes {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
    lappend clock_diodes $iterm
    $iterm disconnect
  }
}

# Tree, with a branch behind each clock gate
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter -balance_levels -dont_use_dummy_load
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
move_branch_registers [ord::get_db_block]

# SRAM gate onto the ungated leaf that clocks the register nearest to the SRAM's clock pin
set leaf [nearest_ungated_leaf [ord::get_db_block] $clock_port [$sram_clock getBBox]]
$sram_gate_clock connect $leaf
puts "SRAM gate [$sram_gate getName] joins leaf net [$leaf getName]"
foreach iterm $clock_diodes { $iterm connect [[[ord::get_db_block] findBTerm $clock_port] getNet] }

# Gated branches against the register mean (flow/lib/clock_tree.tcl)
# The tree stage of run lane-route-16 spread the registers from 0.315 ns before their mean to 0.257 ns
# after it at ss, beyond the 0.3 ns of the clock plan.
set ::clock_tree_built 1
read_constraints $flow_sdc
level_gated_branches [ord::get_db_block] $level_tolerance $level_buffer $max_level_rounds clk_level
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement
report_stage $reports cts_before_repair

# Repair at both corners
repair_design
repair_setup_functional $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $reports cts
report_functional_setup $reports cts
report_clock_tree $reports/cts_clock.txt
report_clock_branches $reports/cts_clock_branches.txt
report_design_area

save_stage $lane_dir/4_cts.odb
