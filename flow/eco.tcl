# ============================================================================
# eco.tcl : repair on extracted parasitics of the routed design
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 5_route

set report_dir $build_dir/reports
file mkdir $report_dir
set rc_rules $platform/rcx_patterns.rules

lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
dict for {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc extract_and_report {name} {
  global build_dir rc_rules
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/$name.spef
  read_spef $build_dir/$name.spef

  # Port budgets count from the registers' mean clock arrival, which the
  # constraints find as they are read, so they are read again on the
  # extracted parasitics.
  read_sdc $::env(SDC_FLOW)
  puts "eco: timing of $name on extracted parasitics"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

proc route_changes {drc_report} {
  global bottom_layer top_layer
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $drc_report \
    -verbose 1
}

# ----------------------------------------------------------------------------
# Timing of the routed design
# ----------------------------------------------------------------------------

extract_and_report 5_route

# ----------------------------------------------------------------------------
# Clock gate branches
# ----------------------------------------------------------------------------

# The tree builder balances the branches behind the clock gates on
# estimated wires. Routed, a gate's registers came out up to 35 ps from the
# mean of the ungated ones, so each gate's clock input moves to the tree net
# whose arrival takes its registers' mean to the ungated mean.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_root [[$block findBTerm clk_core] getNet]

proc branch_gate {net} {
  global branch_of
  set path {}
  set gate ""
  while {$net ne "NULL"} {
    set id [$net getId]
    if {[info exists branch_of($id)]} {
      set gate $branch_of($id)
      break
    }
    lappend path $id
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach id $path {
    set branch_of($id) $gate
  }
  return $gate
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Two passes, because the first move is judged on estimated wires.
for {set pass 1} {$pass <= $gate_balance_passes} {incr pass} {
  array unset branch_of
  set branch_arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk_core] -edge_triggered] -filter "is_register_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      dict lappend branch_arrivals [branch_gate [$iterm getNet]] $arrival
    }
  }
  set ungated_mean [mean [dict get $branch_arrivals ""]]
  puts [format "eco: ungated registers' mean clock arrival %.1f ps" $ungated_mean]

  global_route -start_incremental
  dict for {gate arrivals} $branch_arrivals {
    if {$gate eq ""} {
      continue
    }
    set offset [expr {[mean $arrivals] - $ungated_mean}]
    puts [format "eco: %s: %d registers, %+.1f ps from the ungated mean" $gate [llength $arrivals] $offset]
    if {abs($offset) < $gate_balance_min} {
      continue
    }
    set inst   [$block findInst $gate]
    set clock  [$inst findITerm CLK]
    set source [$clock getNet]
    lassign [$inst getLocation] x y
    $source setDoNotTouch 0

    # A late branch takes an earlier tree net. An early one gets buffers in
    # front of its gate, since the later nets of the tree lie in other zones.
    if {$offset > 0} {
      set target [expr {[pin_arrival $inst CLK] - $offset}]
      lassign [best_tap $clock_root $x $y $target] tap_net cost distance arrival
      $tap_net setDoNotTouch 0
      $clock disconnect
      $clock connect $tap_net
      $tap_net setDoNotTouch 1
      puts [format "eco: %s clock input moved to %s (%.1f ps, %.0f um away)" $gate [$tap_net getName] $arrival $distance]
    } else {
      set count [expr {max(1, round(-$offset / $gate_delay_step))}]
      set net $source
      for {set index 0} {$index < $count} {incr index} {
        set name   gate_delay_${pass}_${index}_[$inst getId]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_delay_buffer] $name]
        set output [odb::dbNet_create $block ${name}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net $output
      }
      $clock disconnect
      $clock connect $net
      puts [format "eco: %s clock input delayed by %d %s" $gate $count $gate_delay_buffer]
    }
    $source setDoNotTouch 1
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  route_changes $report_dir/eco_gates_drc.rpt
  extract_and_report 5_gates_$pass
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The tree stays as built. Only new and resized cells move, and only the
# nets that they touch are routed again.
set_dont_touch [get_nets -quiet {clknet_* sram_clock_*}]
set_dont_touch [get_cells -quiet {clkbuf_* sram_clock_buffer_*}]

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Hold buffers and the cells that make room for them lengthen some routes,
# so slew is checked once more.
repair_design -slew_margin $eco_slew_margin
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental
route_changes $report_dir/eco_drc.rpt

# ----------------------------------------------------------------------------
# Timing after the repair
# ----------------------------------------------------------------------------

extract_and_report 5_eco

save_stage 5_eco
