# ============================================================================
# procedures.tcl : procedures shared by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Liberty of one corner
# ----------------------------------------------------------------------------

# Cell and macro Liberty of one corner, by its file tag (SS, FF or TT).
# Stages that define corners pass -corner. The cells come first, since the
# first file sets the units (ps).
proc read_corner_liberty {tag args} {
  global lib_dir lib_groups vt_flavours macro_masters
  if {[llength $args] != 0 && ([llength $args] != 2 || [lindex $args 0] ne "-corner")} {
    error "read_corner_liberty: expected a tag and -corner NAME, got $tag $args"
  }
  foreach {vt suffix} $vt_flavours {
    foreach group $lib_groups {
      foreach file [glob $lib_dir/asap7sc7p5t_[string map [list * ${vt}_$tag] $group]] {
        read_liberty {*}$args $file
      }
    }
  }
  foreach master $macro_masters {
    read_liberty {*}$args $lib_dir/$master.lib
  }
}

# ----------------------------------------------------------------------------
# Open a stage
# ----------------------------------------------------------------------------

proc open_stage {previous} {
  global corner_tags macro_masters
  global build_dir platform dont_use_cells m8_resistance m9_resistance
  global tech_lef cell_lefs lef_dir top_name

  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    read_corner_liberty $tag -corner $corner
  }

  if {$previous eq "1_synth"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    foreach master $macro_masters {
      read_lef $lef_dir/$master.lef
    }
    read_verilog $build_dir/1_synth.v
    link_design $top_name
  } else {
    read_db $build_dir/$previous.odb
  }
  read_sdc $::env(SDC_FLOW)

  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use $dont_use_cells

  # Settings of the router in use, from the make include of the tools
  if {[info exists ::env(PNR_STAGE_HOOK)]} {
    source $::env(PNR_STAGE_HOOK)
  }
}

# ----------------------------------------------------------------------------
# Save a stage
# ----------------------------------------------------------------------------

proc save_stage {name} {
  global build_dir
  write_db  $build_dir/$name.odb
  write_def $build_dir/$name.def
}

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------

# The instances whose names match one of the patterns
proc matching_instances {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The combinational cells of the registers' cone, forward from their
# outputs or back from their data inputs, to the given depth, and the
# registers and macros where the cone ends, as two dicts by id
proc logic_cone {registers direction depth} {
  set seen [dict create]
  set ends [dict create]
  set front $registers
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI} || \
            ($direction eq "forward" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal])} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {($direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]) || \
              [dict exists $seen [$cell getId]]} {
            continue
          }
          if {[$cell findITerm CLK] ne "NULL" || [[$cell getMaster] isBlock]} {
            if {[[$other getMTerm] getName] ni {CLK SE SI}} {
              dict set ends [$cell getId] $cell
            }
            continue
          }
          dict set seen [$cell getId] $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return [list $seen $ends]
}

# ----------------------------------------------------------------------------
# Respin margin
# ----------------------------------------------------------------------------

# Revision B0 puts spare gates into the scheduler's issue select (run 22:
# -48.7 ps through an x1 spare) and in front of the STATUS[10] read data and
# interrupt registers (run 24: -14.5 ps). Repair therefore leaves the
# registers that the job queues feed, and those two, respin_setup_margin
# more setup slack than the rest, by a larger uncertainty at their clock
# pins while it runs. The constraints are not changed, and every report
# gives the plain slack.
proc respin_margin {state} {
  global respin_from_registers respin_beside_registers respin_setup_margin
  lassign [logic_cone [matching_instances $respin_from_registers] forward 32] cells ends
  foreach inst [matching_instances $respin_beside_registers] {
    dict set ends [$inst getId] $inst
  }
  set pins {}
  dict for {id inst} $ends {
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend pins [get_pins "[$inst getName]/CLK"]
    }
  }
  if {[llength $pins] == 0} {
    error "respin_margin: no register is fed from $respin_from_registers"
  }
  if {$state eq "on"} {
    set_clock_uncertainty -setup [expr {$::core_setup_uncertainty + $respin_setup_margin}] $pins
    puts "respin_margin: [llength $pins] registers"
  } else {
    unset_clock_uncertainty -setup $pins
  }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The port that clocks a pin, traced back through buffers, inverters and
# clock gates; empty if the trace ends elsewhere.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        set pin [[$input getMTerm] getName]
        if {[$input isInputSignal] && $pin in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock tree taps
# ----------------------------------------------------------------------------

proc pin_arrival {inst pin} {
  set arrival [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    return ""
  }
  return $arrival
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# A branch root is a clock gate or a zone buffer of the clock trunk. The
# clock arrivals of each root's registers, in a dict by root name, as the
# least, mean and most of the late arrivals (slow corner) and then of the
# early ones (fast corner).
proc branch_spans {} {
  set block [ord::get_db_block]
  array set root_of {}
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks clk_core] -edge_triggered] -filter "is_register_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || ![string is double -strict $early] || abs($early) > 1e6} {
      continue
    }
    set net [$iterm getNet]
    set path {}
    set root ""
    while {$net ne "NULL"} {
      set id [$net getId]
      if {[info exists root_of($id)]} {
        set root $root_of($id)
        break
      }
      lappend path $id
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set name [$driver getName]
      if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_zone_* $name]} {
        set root $name
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    foreach id $path {
      set root_of($id) $root
    }
    if {$root ne ""} {
      dict lappend arrivals $root [list $late $early]
    }
  }
  set spans {}
  dict for {root values} $arrivals {
    set span {}
    foreach index {0 1} {
      set list [lmap value $values {lindex $value $index}]
      lappend span [tcl::mathfunc::min {*}$list] \
        [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}] \
        [tcl::mathfunc::max {*}$list]
    }
    dict set spans $root $span
  }
  return $spans
}

proc branch_means {} {
  return [dict map {root span} [branch_spans] {lindex $span 1}]
}

proc branch_root_output {inst} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  return [[$inst findITerm $pin] getNet]
}

# Trim buffers stand in a chain between a branch root and its tree, beside
# the root. The SRAM taps stay on the root's own net, ahead of the chain, so
# an SRAM is early on its registers by the trims as well as by the tree.
# The chain grows at the tree's end to count buffers.
proc set_trim {root count} {
  global clock_trim_buffer
  set block   [ord::get_db_block]
  set inst    [$block findInst $root]
  set present [trim_count $root]
  set source  [trim_end $root]

  set loads {}
  foreach iterm [$source getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match sram_clock_buffer_* [$load getName]]} {
      lappend loads [list $iterm [$load isDoNotTouch]]
      $load setDoNotTouch 0
    }
  }
  $source setDoNotTouch 0
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  lappend ::trim_touched [$source getName]

  set master [[ord::get_db] findMaster $clock_trim_buffer]
  lassign [$inst getLocation] x y
  set added {}
  for {set index $present} {$index < $count} {incr index} {
    set name   clock_trim_[trim_prefix $root]_$index
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer $output
    set source $output
  }
  foreach load $loads {
    lassign $load iterm held
    $iterm connect $source
    [$iterm getInst] setDoNotTouch $held
  }
  foreach held [concat $inst $added] {
    $held setDoNotTouch 1
  }
}

# The larger of the slow and the fast corner's register skew, with extra
# trim buffers on each branch as given, each adding the branch's step at the
# slow corner and fast_ratio of it at the fast one.
proc trimmed_skew {spans extra steps fast_ratio} {
  set bounds {}
  dict for {root span} $spans {
    lassign $span slow_min slow_mean slow_max fast_min fast_mean fast_max
    set shift [expr {[dict get $extra $root] * [dict get $steps $root]}]
    lappend bounds [list [expr {$slow_min + $shift}] [expr {$slow_max + $shift}] \
      [expr {$fast_min + $shift * $fast_ratio}] [expr {$fast_max + $shift * $fast_ratio}]]
  }
  set skews {}
  foreach {low high} {0 1 2 3} {
    lappend skews [expr {[tcl::mathfunc::max {*}[lmap bound $bounds {lindex $bound $high}]] - [tcl::mathfunc::min {*}[lmap bound $bounds {lindex $bound $low}]]}]
  }
  return [tcl::mathfunc::max {*}$skews]
}

# Trim buffers added to the branches to bring the register skew down at
# both corners. A trim buffer is taken at the step that steps holds for its
# branch, else at the default, and at the fast corner at the ratio that the
# present chains show. The counts start from the best common latest arrival
# at the slow corner and are then changed one at a time while that lowers
# the skew. Chains only grow, because a step read too large on one branch
# would otherwise pull the others back with it. A gain under
# clock_balance_gain is left, because trims added for it only trade places
# between branches from one routed round to the next (run 20: the spread
# read 19, 20 and 24 ps in rounds 2 to 4, while the insertion grew by
# 25 ps). Prints each branch and returns the number of branches changed.
proc balance_branches {label steps default} {
  global clock_balance_gain
  set spans [branch_spans]
  set root_steps {}
  set none {}
  dict for {root span} $spans {
    dict set root_steps $root [expr {[dict exists $steps $root] ? [dict get $steps $root] : $default}]
    dict set none $root 0
  }
  set fast_ratio [trim_fast_ratio]

  # Best common latest arrival at the slow corner
  set best $none
  set best_skew [trimmed_skew $spans $none $root_steps $fast_ratio]
  set present_skew $best_skew
  dict for {root span} $spans {
    for {set count 0} {$count <= 8} {incr count} {
      set ceiling [expr {[lindex $span 2] + $count * [dict get $root_steps $root]}]
      set extra {}
      dict for {other other_span} $spans {
        set step [dict get $root_steps $other]
        dict set extra $other [expr {max(0, int(floor(($ceiling - [lindex $other_span 2]) / $step + 1e-6)))}]
      }
      set extra [without_common_trims $extra]
      set skew [trimmed_skew $spans $extra $root_steps $fast_ratio]
      if {$skew < $best_skew} {
        set best $extra
        set best_skew $skew
      }
    }
  }

  # One branch at a time
  set improved 1
  while {$improved} {
    set improved 0
    dict for {root count} $best {
      foreach change {1 -1} {
        if {$count + $change < 0} {
          continue
        }
        set trial [without_common_trims [dict replace $best $root [expr {$count + $change}]]]
        set skew [trimmed_skew $spans $trial $root_steps $fast_ratio]
        if {$skew < $best_skew - 0.5} {
          set best $trial
          set best_skew $skew
          set improved 1
          break
        }
      }
      if {$improved} {
        break
      }
    }
  }

  puts [format "%s: register skew %.1f ps at the worse corner, %.1f ps with the trims below (fast step ratio %.2f)" \
    $label $present_skew $best_skew $fast_ratio]
  if {$present_skew - $best_skew < $clock_balance_gain} {
    puts [format "%s: gain under %.1f ps, trims stay as they are" $label $clock_balance_gain]
    return 0
  }
  set changed 0
  dict for {root span} $spans {
    lassign $span slow_min slow_mean slow_max fast_min fast_mean fast_max
    set present [trim_count $root]
    set count [expr {$present + [dict get $best $root]}]
    puts [format "%s: branch %s slow %.1f / %.1f / %.1f ps, fast %.1f / %.1f / %.1f ps, trim %d to %d at %.1f ps" \
      $label $root $slow_min $slow_mean $slow_max $fast_min $fast_mean $fast_max $present $count [dict get $root_steps $root]]
    if {$count != $present} {
      set_trim $root $count
      incr changed
    }
  }
  return $changed
}

# Trims that every branch would get are left out. They move the whole
# clock, and the small differences between the branches' steps that they
# would seem to trim are within what one routed round changes.
proc without_common_trims {extra} {
  set common [tcl::mathfunc::min {*}[dict values $extra]]
  return [dict map {root count} $extra {expr {$count - $common}}]
}

# The fast corner's delay over the slow corner's through the trim chains
# that stand, or 0.6 before there are any
proc trim_fast_ratio {} {
  set slow 0.0
  set fast 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_trim_* [$inst getName]]} {
      continue
    }
    set input  [get_pins [$inst getName]/A]
    set output [get_pins [$inst getName]/Y]
    set slow [expr {$slow + [get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
    set fast [expr {$fast + [get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
  }
  return [expr {$slow > 0.0 ? $fast / $slow : 0.6}]
}

# The delay that one trim buffer was seen to add to each branch whose chain
# changed between two measurements, net of the shift of the branches whose
# chains stayed as they were. A branch's step is the mean of all that were
# seen on it, since one rerouted chain can read 25 ps or 55 ps.
proc trim_steps_seen {steps before counts after} {
  global trim_seen
  set steady {}
  dict for {root mean} $after {
    if {[trim_count $root] == [dict get $counts $root]} {
      lappend steady [expr {$mean - [dict get $before $root]}]
    }
  }
  set common [expr {[llength $steady] ? [tcl::mathop::+ {*}$steady] / double([llength $steady]) : 0.0}]
  dict for {root mean} $after {
    set added [expr {[trim_count $root] - [dict get $counts $root]}]
    if {$added != 0} {
      set step [expr {($mean - [dict get $before $root] - $common) / $added}]
      if {$step > 5.0} {
        lappend trim_seen($root) $step
        dict set steps $root [expr {[tcl::mathop::+ {*}$trim_seen($root)] / double([llength $trim_seen($root)])}]
      }
    }
  }
  return $steps
}

proc trim_prefix {root} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $root _] _]
}

# The trim chain of a root, from the root's net to the net that drives the
# tree
proc trim_chain {root} {
  set net   [branch_root_output [[ord::get_db_block] findInst $root]]
  set chain {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clock_trim_* [$load getName]]} {
        set next $load
      }
    }
    if {$next eq ""} {
      return [list $chain $net]
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

proc trim_count {root} {
  return [llength [lindex [trim_chain $root] 0]]
}

proc trim_end {root} {
  return [lindex [trim_chain $root] 1]
}
