# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and repair
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)
open_stage 3_place
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers. Their clock pins are taken off and hung on the
# register tree once it stands.
set sram_taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    lappend sram_taps [list $inst [$clock_pin getNet]]
    $clock_pin disconnect
  }
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The RTL's gates are the kit's ICGx2, too weak to drive the root of a
# subtree of several thousand registers: routed, the hash unit's gate output
# reached 305 ps of slew and put its registers 120 ps behind the rest.
# Each gate becomes the strongest plain ICG before the tree is built.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] && $master ne $clock_gate_cell} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "cts: $resized clock gates resized to $clock_gate_cell"

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# clk_core has one branch for each clock gate (a lane or the hash unit) and
# one for each zone of ungated registers (west of the lanes, between them,
# east of them). A trunk of placed buffers feeds the branch roots from the
# clock pin, and the tree builder builds only the branches.
set clock_net  [[$block findBTerm clk_core] getNet]
set trunk_cell [[ord::get_db] findMaster $clock_trunk_buffer]

proc sink_centroid {iterms} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

# A clock cell that would land on a macro goes to the nearer side of it,
# so that legalization moves it by no more than a site or two.
proc place_clock_cell {inst x y} {
  global block dbu macro_halo
  set margin [expr {round(($macro_halo + 1.0) * $dbu)}]
  set width  [[$inst getMaster] getWidth]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    if {$x + $width > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
      set left  [expr {[$box xMin] - $margin - $width}]
      set right [expr {[$box xMax] + $margin}]
      set x [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_cell {master name input output x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_clock_cell $inst $x $y
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Lane and hash gates stand at their registers' centroid.
set branches {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks {}
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend sinks $load
    }
  }
  lassign [sink_centroid $sinks] x y
  place_clock_cell $inst $x $y
  lappend branches [list [$inst getName] $iterm $x $y]
}

# Ungated registers by zone, with the lane banks' outer edges as bounds
set lane_left  1e12
set lane_right -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp $lane_pattern [$inst getName]]} {
    set lane_left  [expr {min($lane_left, [[$inst getBBox] xMin])}]
    set lane_right [expr {max($lane_right, [[$inst getBBox] xMax])}]
  }
}
set zone_sinks {west {} middle {} east {}}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  set zone [expr {$x < $lane_left ? "west" : ($x > $lane_right ? "east" : "middle")}]
  dict lappend zone_sinks $zone $iterm
}
dict for {zone sinks} $zone_sinks {
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [sink_centroid $sinks] x y
  set net [clock_net clock_zone_${zone}_out]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  set input [clock_net clock_zone_${zone}_in]
  set inst [clock_cell $trunk_cell clock_zone_$zone $input $net $x $y]
  lappend branches [list [$inst getName] [$inst findITerm A] $x $y]
  puts "cts: zone $zone, [llength $sinks] ungated registers"
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# The root buffer stands over the pin and drives a centre buffer at the
# core's middle height. The centre feeds the branch roots within
# clock_centre_reach of it, and one spine buffer for each side feeds the
# farther roots on that side. A spine stands halfway between the centre and
# its roots' mean, which halves the wire delay of the trunk's long legs.
# That delay is the same at every corner, so it made the far branches late
# at FF once the branches were balanced at SS (run 37: 35 ps of wire from
# the centre to the east spine, and three of the four east branches 11 to
# 17 ps behind the register mean at FF).
set pin_box   [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core_box  [$block getCoreArea]
set centre_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre_y  [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set root_net  [clock_net clock_trunk_root]
set centre_net [clock_net clock_trunk_centre]
$clock_net setSigType CLOCK
set root_inst [odb::dbInst_create $block $trunk_cell clock_root]
[$root_inst findITerm A] connect $clock_net
[$root_inst findITerm Y] connect $root_net
place_clock_cell $root_inst $centre_x [expr {[$core_box yMin] + round(2 * $dbu)}]
clock_cell $trunk_cell clock_centre $root_net $centre_net $centre_x $centre_y

set reach [expr {round($clock_centre_reach * $dbu)}]
foreach side {centre west east} {
  set roots {}
  foreach branch $branches {
    lassign $branch name iterm x y
    set near [expr {abs($x - $centre_x) <= $reach}]
    if {($side eq "centre" && $near) || (!$near && ($side eq "west") == ($x < $centre_x) && $side ne "centre")} {
      lappend roots $branch
    }
  }
  if {[llength $roots] == 0} {
    continue
  }
  if {$side eq "centre"} {
    set feed_net $centre_net
  } else {
    set mean_x  [expr {[tcl::mathop::+ {*}[lmap root $roots {lindex $root 2}]] / double([llength $roots])}]
    set spine_x [expr {round(($centre_x + $mean_x) / 2.0)}]
    set feed_net [clock_net clock_spine_${side}_out]
    clock_cell $trunk_cell clock_spine_$side $centre_net $feed_net $spine_x $centre_y
  }
  foreach root $roots {
    lassign $root name iterm
    $iterm disconnect
    $iterm connect $feed_net
  }
  puts "cts: [$feed_net getName] feeds [join [lmap root $roots {lindex $root 0}] {, }]"
}

# ----------------------------------------------------------------------------
# Branch trees
# ----------------------------------------------------------------------------

# CTS_ARGS adds options of the tree builder in use, for skew and clock pin
# slew. Only the branches and clk_fab are built, so the trunk stays as
# placed.
set branch_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend branch_nets [[$inst findITerm GCLK] getNet]
  } elseif {[string match clock_zone_* [$inst getName]]} {
    lappend branch_nets [[$inst findITerm Y] getNet]
  }
}
lappend branch_nets [[$block findBTerm clk_fab] getNet]
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis \
  -clk_nets [lmap net $branch_nets {$net getName}] \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_sink_cluster \
  -balance_levels \
  {*}$cts_args

# ----------------------------------------------------------------------------
# Tree buffers beside their loads
# ----------------------------------------------------------------------------

# The tree builder puts a buffer where its branch point falls and then moves
# it to the nearest legal place, which can be across a bank column from its
# loads (run 19: leaves of lane 0 stood 37 um west of their registers, 30 ps
# after the others). From the leaves up, a tree buffer farther than
# leaf_reach from the centre of its loads moves there, or beside the macro
# that covers it, so that each level follows the one below it.
set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    dict set tree_buffers [$inst getName] $inst
  }
}
set level {}
set pending [dict keys $tree_buffers]
while {[llength $pending] > 0} {
  set next {}
  foreach name $pending {
    set inst [dict get $tree_buffers $name]
    set deepest -1
    set known 1
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {$load eq $name || ![dict exists $tree_buffers $load]} {
        continue
      }
      if {![dict exists $level $load]} {
        set known 0
        break
      }
      set deepest [expr {max($deepest, [dict get $level $load])}]
    }
    if {$known} {
      dict set level $name [expr {$deepest + 1}]
    } else {
      lappend next $name
    }
  }
  if {[llength $next] == [llength $pending]} {
    error "cts: the tree buffers' levels do not resolve"
  }
  set pending $next
}
set moved 0
foreach entry [lsort -integer -index 1 [lmap {name depth} $level {list $name $depth}]] {
  set inst  [dict get $tree_buffers [lindex $entry 0]]
  set loads [lsearch -all -inline -not [[[$inst findITerm Y] getNet] getITerms] [$inst findITerm Y]]
  if {[llength $loads] == 0} {
    continue
  }
  lassign [sink_centroid $loads] centre_x centre_y
  lassign [$inst getLocation] x y
  if {hypot($x - $centre_x, $y - $centre_y) > $leaf_reach * $dbu} {
    place_clock_cell $inst $centre_x $centre_y
    incr moved
  }
}
puts "cts: $moved of [dict size $level] tree buffers moved beside their loads"
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer beside its clock pin, so that its 25 fF load
# slows no tree net. The buffer takes its clock from the net of its own
# branch's root, which reaches every register of the branch, so the wire
# that it adds there delays the whole branch alike. A tap on a deeper net
# slowed only part of a lane (100 ps at one level in run 16). The branch
# balance puts its trims between the root and the tree, behind the taps,
# so each SRAM is ahead of its registers by the branch's depth and trims.

# A gated SRAM belongs to its gate, an ungated one to its zone.
proc sram_branch {inst former_net} {
  global block lane_left lane_right
  foreach iterm [$former_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  set x [[$inst getBBox] xMin]
  set zone [expr {$x < $lane_left ? "west" : ($x > $lane_right ? "east" : "middle")}]
  return [$block findInst clock_zone_$zone]
}

set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set index 0
set sram_buffers {}
foreach tap $sram_taps {
  lassign $tap inst former_net
  set root [sram_branch $inst $former_net]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[$box xMax] + round($macro_halo * $dbu)}]
  } else {
    set x [expr {[$box xMin] - round($macro_halo * $dbu) - [$tap_master getWidth]}]
  }
  set y [expr {[$box yMax] - round(2 * $dbu)}]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$inst findITerm clk] connect $net
  [$buffer findITerm A] connect [branch_root_output $root]
  place_clock_cell $buffer $x $y
  lappend sram_buffers $inst
  incr index
}
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# Each branch root gets a chain of trim buffers in front of it that brings
# its registers' mean arrival to that of the latest branch. The first pass
# takes the step from the settings, and later passes the step seen on each
# branch.
set trim_steps {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set before [branch_means]
  set counts [dict map {root mean} $before {trim_count $root}]
  if {[balance_branches "cts: pass $pass" $trim_steps $clock_trim_step] == 0} {
    break
  }
  estimate_parasitics -placement
  set trim_steps [trim_steps_seen $trim_steps $before $counts [branch_means]]
}
dict for {root mean} [branch_means] {
  puts [format "cts: branch %s mean arrival %.1f ps with %d trim buffers" $root $mean [trim_count $root]]
}

# SRAM offsets after the balance
set register_mean [expr {[tcl::mathop::+ {*}[dict values [branch_means]]] / double([dict size [branch_means]])}]
set sram_ahead {}
foreach inst $sram_buffers {
  lappend sram_ahead [expr {$register_mean - [pin_arrival $inst clk]}]
}
puts [format "cts: SRAM clocks %.1f to %.1f ps ahead of the branches' mean" \
  [tcl::mathfunc::min {*}$sram_ahead] [tcl::mathfunc::max {*}$sram_ahead]]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair keeps off the tree, which it would otherwise rebalance, moving the
# SRAM taps back.
set_dont_touch [get_nets -quiet {clknet_* sram_clock_* clock_*}]
set_dont_touch [get_cells -quiet {clkbuf_* sram_clock_buffer_* clock_*}]

detailed_placement

respin_margin on
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
respin_margin off
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

save_stage 4_cts
