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
