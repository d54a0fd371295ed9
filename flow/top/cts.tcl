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
foreach lane $lanes {
  [$lane findITerm $lane_clock_pin] disconnect
}

# Each SRAM is clocked through a clock gate of its own, so the gate's clock pin leaves the net instead,
# and the SRAM's clock pin stays on the gate's output.
set sram_gate_pins {}
foreach sram $srams {
  set gated_net [[$sram findITerm $sram_clock_pin] getNet]
  set gate [lindex [lmap iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} { $iterm getInst } else continue
  }] 0]
  if {$gate eq ""} { error "[$sram getName]/$sram_clock_pin is not driven by a clock gate" }
  set pin [$gate findITerm CLK]
  $pin disconnect
  lappend sram_gate_pins $pin
}

# Register tree, with a branch behind each clock gate
# The builder gives the root net of every tree a double-spacing rule by default. With a tree behind each
# of the top's clock gates that is about a hundred short root nets, most of them among the coefficient
# path's gates and leaf buffers at the column's centre, and 104 of the 133 markers left after the thirteenth
# pass of run top-route-17's detailed route were on such nets. The roots run a few tens of um there, so
# they are built on default rules.
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers -dont_use_dummy_load -apply_ndr none

# The builder makes one tree for the registers and one for the clock gates, balanced against each other
# from the port, so both roots move behind the trunk together.
set tree_roots [lmap iterm [$clock_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
puts "Tree roots: [lmap iterm $tree_roots { [$iterm getInst] getName }]"

# SRAM clock gates onto the ungated leaf that clocks the register nearest to each
# The SRAM's clock arrives one gate delay after that leaf's registers. Its inputs gain that much setup
# margin and lose as much hold margin, and its read data, launched by the falling edge, has that much
# less of the half cycle to reach its capture register.
foreach sram $srams pin $sram_gate_pins {
  set leaf [nearest_ungated_leaf $block $clock_port [$pin getBBox]]
  $pin connect $leaf
  puts "SRAM clock gate [[$pin getInst] getName] of [$sram getName] joins leaf net [$leaf getName]"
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
# When the builder balances latency it also puts a chain of delay buffers behind a root, at the root's
# old place over lane 1, beyond the legalizer's reach (DPL-0036 on delaybuf_10_clk, the gated RTL with
# the lane's views after its tree). Every clock buffer that stands over a lane follows the roots.
foreach inst [$block getInsts] {
  if {![regexp {__(clkbuf|clkdlybuf4s[0-9]+|buf)_} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  foreach lane $lanes {
    set box [$lane getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    $inst setLocation [dbu [expr {($column_x0 + $column_x1) / 2.0 + 10.0}]] [dbu [expr {$clock_y + 2.72 * [incr row]}]]
    puts "Clock buffer [$inst getName] moves from over [$lane getName] to the hub"
    break
  }
}

# Lane branches
# Each lane's clock pin has a buffer of its own at the column's edge, level with the pin, so that the
# edge at the pin meets the lane's transition budget. The inner lanes' pins face the column; the outer
# lanes' pins face the plain channels, where no cell may stand, so their buffers stand one row above the
# inner lanes' and drive across the inner lanes on met5.
foreach lane $lanes index {0 1 2 3} {
  set pin_y [expr {[[[$lane findITerm $lane_clock_pin] getBBox] yMin] * $scale}]
  set x [expr {$index < 2 ? $column_x0 + $edge_inset : $column_x1 - $edge_inset - 10.0}]
  set y [expr {$index in {1 2} ? $pin_y : $pin_y + 2.72}]
  set branch [clock_buffer clk_[$lane getName] $lane_branch_buffer $x $y $hub_net clk_[$lane getName]]
  [$lane findITerm $lane_clock_pin] connect $branch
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

# Gated branches against the register mean (flow/lib/clock_tree.tcl)
level_gated_branches $block $level_tolerance $level_buffer $max_level_rounds clk_level $level_ungated $late_tolerance
detailed_placement

# Lane pins against each other
# The outer lanes' clock crosses an inner lane, so it reaches their pins later. Delay buffers ahead of a
# lane's branch buffer bring its pin level with the latest of the others, as long as each one brings it
# nearer at the corner that is further off, slow or fast.
set lane_delays 0
foreach lane $lane_names index {0 1 2 3} {
  set head [[$block findInst clk_$lane] findITerm A]
  set best_gap inf
  while 1 {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach name $lane_names { dict set arrivals $name [pin_clock_arrival $name/$lane_clock_pin] }
    set gaps [lmap corner {slow fast} {
      set latest [tcl::mathfunc::max {*}[lmap name $lane_names {
        if {$name eq $lane} continue
        dict get $arrivals $name $corner
      }]]
      expr {[dict get $arrivals $lane $corner] - $latest}
    }]
    set gap [tcl::mathfunc::max {*}[lmap value $gaps { expr {abs($value)} }]]
    puts [format "Lane pin balance: %s %+.3f ns slow, %+.3f ns fast from the latest other lane pin" $lane {*}$gaps]
    if {$gap >= $best_gap} {
      remove_clock_buffer [$block findInst clk_${lane}_delay_$lane_delays]
      incr lane_delays -1
      break
    }
    set best_gap $gap
    set x [expr {$index < 2 ? $column_x0 + $edge_inset + 12.0 : $column_x1 - $edge_inset - 22.0}]
    set y [expr {[lindex [[$head getInst] getLocation] 1] / double([$block getDbUnitsPerMicron]) - 2.72}]
    set head [delay_branch $head clk_${lane}_delay_[incr lane_delays] $x $y $lane_delay_buffer]
  }
}

# Balance against the lanes
# Every lane register is clocked its insertion delay after its clock pin, as the lane's timing view states
# it behind the budget edge (the mean of its minimum and maximum clock tree paths), less what flat timing
# measured it shorter at the edge the top delivers (flow/top/clock.tcl). A chain of delay
# buffers ahead of the register tree brings the top's registers that much after the lane pins. The
# buffers scale unlike the lanes' trees from corner to corner, so the chain grows while one more buffer
# brings the top's registers nearer the lanes' at the corner that is further off, slow or fast.
set lane_insertion [dict create \
  slow [expr {[lane_insertion $::env(LANE_LIB_SLOW)] - [dict get $lane_insertion_edge_correction slow]}] \
  fast [expr {[lane_insertion $::env(LANE_LIB_FAST)] - [dict get $lane_insertion_edge_correction fast]}]]
set chain_input $hub_net
set chain_x [expr {($column_x0 + $column_x1) / 2.0 + 5.0}]
set chain_length 0
set best_error inf
while 1 {
  estimate_parasitics -placement
  set offset [clock_offset]
  set error [dict map {corner value} $offset { expr {$value - [dict get $lane_insertion $corner]} }]
  set worst_error [tcl::mathfunc::max {*}[lmap value [dict values $error] { expr {abs($value)} }]]
  puts [format "Delay chain %d: top registers after lane pins by %.3f ns slow, %.3f ns fast (lane insertion %.3f, %.3f)" \
    $chain_length [dict get $offset slow] [dict get $offset fast] [dict get $lane_insertion slow] [dict get $lane_insertion fast]]
  if {$worst_error >= $best_error} {
    remove_clock_buffer [$block findInst clk_delay_$chain_length]
    set chain_input $chain_previous
    incr chain_length -1
    puts "Delay chain $chain_length kept: the last buffer took the top's registers further from the lanes'"
    break
  }
  set best_error $worst_error
  if {$chain_length >= $max_delay_chain} break
  incr chain_length
  set chain_previous $chain_input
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
