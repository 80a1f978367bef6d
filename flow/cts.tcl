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
# Clock trees
# ----------------------------------------------------------------------------

# CTS_ARGS adds options of the tree builder in use, for skew and clock pin
# slew.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_sink_cluster \
  -balance_levels \
  {*}$cts_args

set ::clock_tree_built 1
read_sdc $::env(SDC_FLOW)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# Each SRAM gets a buffer beside its clock pin, so that its 25 fF load
# slows no tree net. The buffer's input takes the tree net, behind the
# SRAM's former clock net, whose arrival plus 0.5 ps a micron of wire comes
# closest to an aim, each micron costing another 0.2 ps. The aim starts at
# the registers' mean less the early offset and the buffer, and three passes
# correct it by what the SRAM missed.
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock==1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend register_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set target [expr {$mean_arrival - $sram_clock_lead}]
puts [format "cts: register mean arrival %.1f ps, SRAM target %.1f ps" $mean_arrival $target]

set db [ord::get_db]
set tap_master [$db findMaster $sram_tap_buffer]
set index 0
foreach tap $sram_taps {
  lassign $tap inst root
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
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set aim [expr {$target - $sram_tap_delay}]
  lassign [best_tap $root $x $y $aim] tap_net
  [$buffer findITerm A] connect $tap_net
  lappend sram_buffers [list $inst $buffer $root $x $y $aim]
  incr index
}
global_connect

for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set updated {}
  foreach entry $sram_buffers {
    lassign $entry inst buffer root x y aim
    set arrival [pin_arrival $inst clk]
    if {$arrival ne ""} {
      set aim [expr {$aim - ($arrival - $target)}]
      [$buffer findITerm A] disconnect
      lassign [best_tap $root $x $y $aim] tap_net
      [$buffer findITerm A] connect $tap_net
    }
    lappend updated [list $inst $buffer $root $x $y $aim]
  }
  set sram_buffers $updated
}
estimate_parasitics -placement

set sram_arrivals {}
foreach entry $sram_buffers {
  lassign $entry inst buffer
  lappend sram_arrivals [pin_arrival $inst clk]
}
puts [format "cts: SRAM clock arrivals %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]]

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Repair keeps off the tree, which it would otherwise rebalance, moving the
# SRAM taps back.
set_dont_touch [get_nets -quiet {clknet_* sram_clock_*}]
set_dont_touch [get_cells -quiet {clkbuf_* sram_clock_buffer_*}]

# Tree buffers inside a fence join its group before repair, which
# legalizes as it goes.
join_fences
detailed_placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
join_fences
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
