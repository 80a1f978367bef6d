# ============================================================================
# views.tcl : hand-off views of the final layout
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)

set kind $::env(VIEW_KIND)
if {$kind ni {abstract netlist constraints timing}} {
  error "views: unknown VIEW_KIND $kind"
}
set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} {
  set view_dir $::env(VIEW_DIR)
}
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Each corner's model is written in a session of its own, with only that
# corner's Liberty loaded, so that no delay of another corner can enter it.
if {$kind in {constraints timing}} {
  set corner $::env(VIEW_CORNER)
  read_corner_liberty $corner
}

# A0's final layout unless another revision's database is given
set database $build_dir/6_final.odb
if {[info exists ::env(VIEW_DATABASE)]} {
  set database $::env(VIEW_DATABASE)
}
read_db $database
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$kind eq "abstract"} {
  set tech       [ord::get_db_tech]
  set m7         [$tech findLayer $nic_layer]
  set die        [$block getDieArea]
  set die_width  [$die xMax]
  set die_height [$die yMax]

  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set boxes [$master getObstructions]
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          lappend boxes {*}[$mpin getGeometry]
        }
      }
      foreach box $boxes {
        if {[$box getTechLayer] eq $m7} {
          error "views: [$master getName] has $nic_layer shapes, which the abstract does not place"
        }
      }
    }
  }

  # The block owns two of every three M7 tracks, and each of them is blocked
  # the full height at wire width, so the NIC's tracks keep their spacing.
  set track_pitch [expr {round($nic_track_pitch / 3 * $dbu)}]
  set track_start [expr {round($nic_track_offset * $dbu)}]
  set half_width  [expr {round($nic_track_width / 2 * $dbu)}]
  set own_boxes   {}
  for {set track 0} {$track_start + $track * $track_pitch + $half_width <= $die_width} {incr track} {
    set x [expr {$track_start + $track * $track_pitch}]
    if {$track % 3 != 0 && $x - $half_width >= 0} {
      lappend own_boxes [list [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_height]
    }
  }

  # M7 metal off the block's tracks, as drawn, in wires, vias and special
  # wires. None is expected, and any that exists is blocked where it lies.
  proc via_boxes {via placed layer} {
    set frame [$via getBBox]
    set dx [expr {[$placed xMin] - [$frame xMin]}]
    set dy [expr {[$placed yMin] - [$frame yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [expr {$dx + [$box xMin]}] [expr {$dy + [$box yMin]}] \
          [expr {$dx + [$box xMax]}] [expr {$dy + [$box yMax]}]]
      }
    }
    return $boxes
  }

  set m7_shapes {}
  set shape_iterator [odb::dbWireShapeItr]
  set shape          [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $shape_iterator begin $wire
      while {[$shape_iterator next $shape]} {
        if {![$shape isVia]} {
          if {[$shape getTechLayer] eq $m7} {
            lappend m7_shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend m7_shapes {*}[via_boxes $via $shape $m7]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          if {[$sbox getTechLayer] eq $m7} {
            lappend m7_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        lappend m7_shapes {*}[via_boxes $via $sbox $m7]
      }
    }
  }

  set off_track {}
  foreach box $m7_shapes {
    lassign $box x0 y0 x1 y1
    set track [expr {round((($x0 + $x1) / 2.0 - $track_start) / $track_pitch)}]
    set x     [expr {$track_start + $track * $track_pitch}]
    if {$track % 3 == 0 || $x0 < $x - $half_width || $x1 > $x + $half_width} {
      lappend off_track $box
    }
  }
  puts [format "views: %d own %s tracks blocked, %d %s shapes checked, %d off those tracks" \
    [llength $own_boxes] $nic_layer [llength $m7_shapes] $nic_layer [llength $off_track]]

  # The abstract blocks every layer in use over the whole die. Its M7
  # obstruction, a slab that also covers the NIC's tracks, is replaced by
  # the boxes above.
  set abstract $view_dir/$top_name.lef
  write_abstract_lef -bloat_occupied_layers $abstract.full

  set m7_lines [list "    LAYER $nic_layer ;"]
  foreach box [concat $own_boxes $off_track] {
    lappend m7_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      {*}[lmap value $box {expr {double($value) / $dbu}}]]
  }

  set source  [open $abstract.full]
  set written [open $abstract w]
  set section ""
  set skipping 0
  set placed 0
  while {[gets $source line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    set first [lindex $words 0]
    if {$section eq "OBS" && $first in {LAYER END}} {
      set skipping [expr {$first eq "LAYER" && [lindex $words 1] eq $nic_layer}]
    }
    if {$first eq "END" && $section eq "OBS"} {
      puts $written [join $m7_lines \n]
      set section ""
      set placed 1
    } elseif {$first eq "END" && [lindex $words 1] eq $top_name && !$placed} {
      puts $written "  OBS\n[join $m7_lines \n]\n  END"
      set placed 1
    } elseif {$first eq "OBS"} {
      set section OBS
    }
    if {!$skipping} {
      puts $written $line
    }
  }
  close $source
  close $written
  file delete $abstract.full
  if {!$placed} {
    file delete $abstract
    error "views: the abstract holds no macro $top_name"
  }
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The supplies have no terminals in the database, though the LEF shows them
# as pins, so they are given ports for the netlist with supplies.
if {$kind eq "netlist"} {
  write_verilog $view_dir/$top_name.v

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]] == 0} {
      set port [odb::dbBTerm_create $net [$net getName]]
      $port setIoType INOUT
      $port setSigType [$net getSigType]
    }
  }
  write_verilog -include_pwr_gnd $view_dir/${top_name}_pg.v
}

# ----------------------------------------------------------------------------
# Parasitics and timing model
# ----------------------------------------------------------------------------

# The extraction rules hold one model, so every corner's SPEF carries the
# same resistances and capacitances.
if {$kind eq "timing"} {
  set spef $view_dir/${top_name}_$corner.spef
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef

  # Inputs are left without a driving cell, so that none of its delay
  # enters the model's arcs.
  set ::clock_tree_built 1
  set ::ideal_port_drivers 1
  read_sdc constraints/func.sdc
  write_timing_model -library_name ${top_name}_$corner $view_dir/${top_name}_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets follow the mean clock arrival, so the SDC is read with the
# corner's parasitics in place and written with the values it resolved.
if {$kind eq "constraints"} {
  set mode $::env(VIEW_MODE)
  read_spef $view_dir/${top_name}_$corner.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $view_dir/${top_name}_$mode.sdc
}
