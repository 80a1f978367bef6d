# ============================================================================
# procedures.tcl : procedures shared by the layout stages
# ============================================================================

# ----------------------------------------------------------------------------
# Open a stage
# ----------------------------------------------------------------------------

proc open_stage {previous} {
  global lib_dir lib_groups vt_flavours corner_tags macro_masters
  global build_dir platform dont_use_cells m8_resistance m9_resistance
  global tech_lef cell_lefs lef_dir top_name

  define_corners {*}[dict keys $corner_tags]
  dict for {corner tag} $corner_tags {
    foreach {vt suffix} $vt_flavours {
      foreach group $lib_groups {
        set pattern [string map [list * ${vt}_${tag}] $group]
        foreach file [glob $lib_dir/asap7sc7p5t_$pattern] {
          read_liberty -corner $corner $file
        }
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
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
# Fences
# ----------------------------------------------------------------------------

# Buffers added by repair and by the tree join no group, and the legalizer
# would push them out of an exclusive fence. Each one that overlaps a fence
# is added to its group before legalization.
proc join_fences {} {
  set block [ord::get_db_block]
  set fences {}
  foreach region [$block getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex [$region getGroups] 0]]
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "join_fences: $joined cells added to fence groups"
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

# The nets of a clock tree from its root down through buffers, without the
# SRAM taps and without the branches behind clock gates.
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

# The tree net whose driver's arrival plus 0.5 ps a micron of wire to
# (x, y) comes closest to a target arrival, each micron costing another
# 0.2 ps.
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
