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
# Clock branch balance
# ----------------------------------------------------------------------------

# The trim chains in front of the branch roots were set on estimated wires.
# Routed, the branches drift apart by a few trim steps, so the chains are
# set again on extracted parasitics and only the touched nets are routed
# again. Each pass after the first takes, for each branch, the step that it
# saw a trim buffer add there, since routed trims are slower than estimated
# ones and slowest in front of the lane gates.
set block [ord::get_db_block]
set trim_steps {}
for {set pass 1} {$pass <= $branch_balance_passes} {incr pass} {
  set ::trim_touched {}
  set before [branch_means]
  set counts [dict map {root mean} $before {trim_count $root}]
  global_route -start_incremental
  if {[balance_branches "eco: pass $pass" $trim_steps $clock_trim_step] == 0} {
    global_route -end_incremental
    break
  }
  foreach name [lsort -unique $::trim_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  detailed_placement
  global_route -end_incremental
  route_changes $report_dir/eco_branches_drc.rpt
  extract_and_report 5_branches_$pass

  set trim_steps [trim_steps_seen $trim_steps $before $counts [branch_means]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The tree stays as built. Only new and resized cells move, and only the
# nets that they touch are routed again.
set_dont_touch [get_nets -quiet {clknet_* sram_clock_* clock_*}]
set_dont_touch [get_cells -quiet {clkbuf_* sram_clock_buffer_* clock_*}]

# Slew is repaired at global routing with a margin, and what routing adds
# on the longest nets is repaired here on the extracted wires (run 22: 46
# pins on 25 nets, each with two to three times its span in wire). The small
# margin here covers sign-off's extraction, which read one such net 5% above
# the flow's (run 26: 328.8 ps against 313.1 ps), and touches only the few
# nets near the limit. Buffers that repair adds are placed on estimated
# wires, so a round can leave a new miss on the nets it made. Run 16
# repaired slew here with no margin at global routing, and the buffers that
# it put on long nets across the die cost the start words 130 ps.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin
  respin_margin on
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  respin_margin off
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_changes $report_dir/eco_drc.rpt
  extract_and_report 5_eco_$round

  # Slew buffers are placed on estimated wires and can cost setup that the
  # round's own repair does not see (run 28: +15.0 ps after the first
  # round, -45.5 ps after the second), so the rounds go on until slew,
  # setup and hold are all met.
  set slew_misses [sta::max_slew_violation_count]
  set setup_slack [sta::worst_slack -max]
  set hold_slack  [sta::worst_slack -min]
  puts [format "eco: round %d leaves %d pins over the slew limit, setup %.1f ps, hold %.1f ps" \
    $round $slew_misses $setup_slack $hold_slack]
  if {$slew_misses == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    break
  }
}

# Nets still over the slew limit after the rounds are routed again from
# scratch. The incremental router keeps a detour that it once took round the
# channel beside the banks (run 30: 15 um of M2 jogs in front of an 87 um
# crossing, 328 ps at the far buffer), and a fresh route of the net takes
# the upper layers at once.
if {$slew_misses > 0} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set rerouted {}
  foreach line [split $slew_report \n] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      error "eco: slew violator $inst_name not found"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {[lsearch -exact $rerouted $net] < 0} {
      lappend rerouted $net
    }
  }
  if {[llength $rerouted] != $slew_misses} {
    puts "eco: [llength $rerouted] nets for $slew_misses pins over the slew limit"
  }
  global_route -start_incremental
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_changes $report_dir/eco_drc.rpt
  extract_and_report 5_eco_reroute
  puts [format "eco: %d nets routed again leave %d pins over the slew limit, setup %.1f ps, hold %.1f ps" \
    [llength $rerouted] [sta::max_slew_violation_count] [sta::worst_slack -max] [sta::worst_slack -min]]
}

save_stage 5_eco
