# Top-level clock tree: trunk, lane branches and register tree, then setup and hold repair against it
source flow/top/setup.tcl
source flow/top/clock.tcl
open_stage $top_dir/3_place.odb
read_lane_views
read_constraints $flow_sdc
design_settings
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set clock_net [[$block findBTerm $clock_port] getNet]
set lanes [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} \
  [lmap inst [find_macros] { if {[[$inst getMaster] getName] eq "mpdtc_lane"} { set inst } else continue }]]
set srams [lmap inst [find_macros] { if {[string match sky130_sram_* [[$inst getMaster] getName]]} { set inst } else continue }]
set lane_names [lmap inst $lanes { $inst getName }]
set sram_names [lmap inst $srams { $inst getName }]

# Macro clock pins off the net
# The tree builder would put the lanes and SRAMs on a macro tree of their own, clocked apart from the
# registers, so their clock pins leave the net while the register tree is built.
foreach inst [concat $lanes $srams] {
  set pin [expr {$inst in $lanes ? $lane_clock_pin : $sram_clock_pin}]
  [$inst findITerm $pin] disconnect
}

# Register tree, with a branch behind each clock gate
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -dont_use_dummy_load

# The builder makes one tree for the registers and one for the clock gates, balanced against each other
# from the port, so both roots move behind the trunk together.
set tree_roots [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
puts "Tree roots: [lmap iterm $tree_roots { [$iterm getInst] getName }]"

# SRAM clock pins onto the ungated leaf that clocks the register nearest to each
foreach sram $srams {
  set pin [$sram findITerm $sram_clock_pin]
  set leaf [nearest_ungated_leaf $block $clock_port [$pin getBBox]]
  $pin connect $leaf
  puts "SRAM clock pin [$sram getName]/$sram_clock_pin joins leaf net [$leaf getName]"
}

# Trunk
# Root buffer in the port strip, repeater at the column's west edge, hub at the column's centre, all on
# the clock pin's row.
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set clock_y [expr {[[[lindex [$clock_net getBTerms] 0] getBBox] yMin] * $scale}]
set column_x0 [expr {[[[lindex $lanes 1] getBBox] xMax] * $scale}]
set column_x1 [expr {[[[lindex $lanes 2] getBBox] xMin] * $scale}]
set core_x0 [expr {[[$block getCoreArea] xMin] * $scale}]
set edge_inset [expr {$macro_halo + 2.0}]
set trunk_net [clock_buffer clk_trunk_root $trunk_buffer [expr {$core_x0 + 1.0}] $clock_y $clock_net clk_trunk]
set middle_net [clock_buffer clk_trunk_repeater $trunk_buffer [expr {$column_x0 + $edge_inset}] $clock_y $trunk_net clk_trunk_middle]
set hub_net [clock_buffer clk_hub $trunk_buffer [expr {($column_x0 + $column_x1) / 2.0}] $clock_y $middle_net clk_hub]
connect_tree_roots $tree_roots $hub_net

# The tree builder puts its root buffers between the port and the sinks, one over lane 1, where no
# row is. They move to the hub, from where the trees' first levels fan out.
set row 0
foreach root $tree_roots {
  [$root getInst] setLocation [dbu [expr {($column_x0 + $column_x1) / 2.0 + 10.0}]] [dbu [expr {$clock_y + 2.72 * [incr row]}]]
}

# Lane branches
# One buffer at each edge of the column, level with the lane clock pins, drives the two lanes on its side.
foreach side {west east} pair [list [lrange $lanes 0 1] [lrange $lanes 2 3]] {
  set pin_y [expr {[[[[lindex $pair 0] findITerm $lane_clock_pin] getBBox] yMin] * $scale}]
  set x [expr {$side eq "west" ? $column_x0 + $edge_inset : $column_x1 - $edge_inset - 10.0}]
  set branch [clock_buffer clk_lanes_$side $lane_branch_buffer $x $pin_y $hub_net clk_lanes_$side]
  foreach lane $pair { [$lane findITerm $lane_clock_pin] connect $branch }
}
detailed_placement

# Gated and free branches
# The builder balances its tree of clock gates against its register tree only coarsely: the gated
# registers came about 0.5 ns after the free ones at the slow corner. Delay buffers ahead of the earlier
# root even them out at the fast corner, where hold binds.
set ::clock_tree_built 1
read_constraints $flow_sdc
set heads $tree_roots
set samples [lmap root $tree_roots { branch_sample_pins $root }]
set balance_x [expr {($column_x0 + $column_x1) / 2.0 + 15.0}]
set extra 0
set step 0.12
set previous {}
while {[llength $heads] > 1} {
  estimate_parasitics -placement
  set means [lmap pins $samples { dict get [mean_pin_arrival $pins] fast }]
  if {[llength $previous]} { set step [expr {[lindex $means $early] - [lindex $previous $early]}] }
  set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
  puts [format "Branch balance %d: roots %s at %s ns fast" $extra [lmap root $tree_roots { [$root getInst] getName }] \
    [lmap mean $means { format %.3f $mean }]]
  if {$spread <= $step / 2.0 || $extra >= $max_delay_chain} break
  set early [lsearch -real $means [tcl::mathfunc::min {*}$means]]
  set previous $means
  incr extra
  lset heads $early [delay_branch [lindex $heads $early] clk_balance_$extra $balance_x [expr {$clock_y + 2.72 * $extra}]]
}

# Balance against the lanes
# Every lane register is clocked its insertion delay after its clock pin, as the lane's timing view
# states (the mean of its minimum and maximum clock tree paths). A chain of delay buffers ahead of the
# register tree brings the top's registers that much after the lane pins, so that single-cycle paths
# between a lane and the top see a balanced clock. Hold binds at the fast corner, so the chain grows
# until the offset there is within half a buffer's delay of the lane's.
set lane_insertion [dict create slow [lane_insertion $::env(LANE_LIB_SLOW)] fast [lane_insertion $::env(LANE_LIB_FAST)]]
set chain_input $hub_net
set chain_x [expr {($column_x0 + $column_x1) / 2.0 + 5.0}]
set chain_length 0
set step 0.0
while 1 {
  estimate_parasitics -placement
  set offset [clock_offset]
  if {$chain_length} { set step [expr {[dict get $offset fast] - $previous}] }
  set previous [dict get $offset fast]
  puts [format "Delay chain %d: top registers after lane pins by %.3f ns slow, %.3f ns fast (lane insertion %.3f, %.3f)" \
    $chain_length [dict get $offset slow] [dict get $offset fast] [dict get $lane_insertion slow] [dict get $lane_insertion fast]]
  if {[dict get $offset fast] >= [dict get $lane_insertion fast] - $step / 2.0 || $chain_length >= $max_delay_chain} break
  incr chain_length
  set chain_output [clock_buffer clk_delay_$chain_length $delay_buffer $chain_x [expr {$clock_y - 2.72 * $chain_length}] \
    $chain_input clk_delay_$chain_length]
  connect_tree_roots $heads $chain_output
  set chain_input $chain_output
}
detailed_placement
global_connect

# Port budgets against the built tree
read_constraints $flow_sdc
estimate_parasitics -placement
report_stage $reports cts_before_repair
report_clock_tree $reports/cts_clock_before_repair.txt

# Repair at both corners
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage $reports cts
report_clock_tree $reports/cts_clock.txt
report_design_area

save_stage $top_dir/4_cts.odb
