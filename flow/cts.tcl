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
# Clock trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $cts_sink_cluster \
  -balance_levels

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
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match sram_clock_* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend queue [$output getNet]
      }
    }
  }
  return $nets
}

proc pin_arrival {inst pin} {
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

proc best_tap {root x y target} {
  global dbu
  set candidates {}
  foreach net [tree_nets $root] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set arrival [pin_arrival $driver [[$iterm getMTerm] getName]]
      if {$arrival eq ""} {
        continue
      }
      lassign [$driver getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
      lappend candidates [list $net 0.0 $distance $arrival]
    }
  }
  set best [list $root 1e30 0.0 0.0]
  foreach candidate $candidates {
    lassign $candidate net error distance arrival
    set cost [expr {abs($arrival + 0.5 * $distance - $target) + 0.2 * $distance}]
    if {$cost < [lindex $best 1]} {
      set best [list $net $cost $distance $arrival]
    }
  }
  return $best
}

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
