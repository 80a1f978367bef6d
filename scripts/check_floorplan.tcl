# ============================================================================
# check_floorplan.tcl : layout against floorplan and scan targets
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set floorplan_db $build_dir/2_floorplan.odb
set placed_db    $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set placed_db $::env(CHECK_DB)
}


set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

verdict settings/signal_layers [expr {$signal_layers eq {M2 M7}}] "signals on $signal_layers"
verdict settings/power_layers  [expr {$power_layers eq {M8 M9}}] "power alone on $power_layers"
verdict settings/utilization   [expr {$start_utilization == 0.57}] "start at $start_utilization"
verdict settings/scan_chains   [expr {$scan_chains_core == 15 && $scan_chains_fab == 1}] \
  "$scan_chains_core clk_core chains and $scan_chains_fab clk_fab chain"

# ----------------------------------------------------------------------------
# Starting utilization and outline
# ----------------------------------------------------------------------------

set netlist $build_dir/1_synth.v
if {![file exists $netlist] || ![file exists $placed_db]} {
  verdict inputs 0 "missing $netlist or $placed_db"
  puts "$passed passed, $failed failed"
  exit 1
}
read_db $placed_db
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

# The netlist's cells, each flop counted as its scan twin, and the macros.
# Kept modules are counted once for each instance.
array set leaf_area {}
array set children {}
set module ""
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> module]} {
    set leaf_area($module) {0.0 0.0}
    set children($module) {}
    continue
  }
  if {$module eq "" || ![regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> type]} {
    continue
  }
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    lappend children($module) $type
    continue
  }
  foreach {plain twin} $scan_swap {
    if {[string match $plain* $type]} {
      set master [$db findMaster $twin[string range $type [string length $plain] end]]
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  lassign $leaf_area($module) cells macros
  if {[$master isBlock]} {
    set leaf_area($module) [list $cells [expr {$macros + $area}]]
  } else {
    set leaf_area($module) [list [expr {$cells + $area}] $macros]
  }
}
close $file

proc module_area {module} {
  global leaf_area children
  lassign $leaf_area($module) cells macros
  foreach child $children($module) {
    if {[info exists leaf_area($child)]} {
      lassign [module_area $child] child_cells child_macros
      set cells  [expr {$cells + $child_cells}]
      set macros [expr {$macros + $child_macros}]
    }
  }
  return [list $cells $macros]
}
lassign [module_area $top_name] cell_area macro_area
set core [$block getCoreArea]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
verdict floorplan/utilization [expr {abs($utilization - $start_utilization) <= 0.01}] \
  [format "%.1f%% of %.0f x %.0f um (cells %.0f um2, macros %.0f um2)" \
    [expr {100 * $utilization}] $core_width $core_height $cell_area $macro_area]
verdict floorplan/outline [expr {abs($core_width / $core_height - 2.0) <= 0.02}] \
  [format "width over height %.3f" [expr {$core_width / $core_height}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]
}

set die [$block getDieArea]
set macros {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[string match CORE* [$master getType]]} {
    lappend cells $inst
  }
}

set bad {}
foreach macro $macros {
  if {[$macro getOrient] ni {R0 MY} || [$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend bad "[$macro getName] [$macro getOrient] [$macro getPlacementStatus]"
  }
}
verdict macros/orientation [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 2] ", "] : "[llength $macros] macros unrotated and fixed"}]

# The 5 um beyond each macro's pin edge (west in R0, east in MY) is free of
# other macros.
set reach [expr {round(5.0 * $dbu)}]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $reach}]
  } else {
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [$box xMin]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$other_box xMin] < $x1 && [$other_box xMax] > $x0 \
        && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      lappend bad [$macro getName]
    }
  }
}
verdict macros/pin_edges [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "pins face a macro: [join [lrange $bad 0 2] {, }]" : "every pin edge faces cells"}]

# ----------------------------------------------------------------------------
# Lane tiles
# ----------------------------------------------------------------------------

array set fence {}
foreach region [$block getRegions] {
  if {[regexp {^lane_([0-9]+)$} [$region getName] -> lane]} {
    set fence($lane) [lindex [$region getBoundaries] 0]
  }
}
set lanes [lsort -integer [array names fence]]

# The lanes' groups end with global placement, so that repair buffers can
# stand beside their loads. Only the fences' outlines stay, and the lane
# cells are held to them by name below.
verdict lanes/fences [expr {[llength $lanes] >= 1 && [llength [$block getGroups]] == 0}] \
  "fence outlines for lanes $lanes, [llength [$block getGroups]] groups left"

# A lane's banks, by name, and the channel that they face: from the pin
# edges of its MY banks, or the fence's west edge, to those of its R0 banks,
# or the fence's east edge.
array set banks {}
foreach macro $macros {
  if {[regexp [dict get $macro_roles lane] [$macro getName] -> lane]} {
    lappend banks($lane) $macro
  }
}
array set channel {}
set widths {}
set bad {}
foreach lane $lanes {
  set box $fence($lane)
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {![info exists banks($lane)]} {
    set banks($lane) {}
  }
  foreach macro $banks($lane) {
    set macro_box [$macro getBBox]
    if {[$macro_box xMin] < [$box xMin] || [$macro_box xMax] > [$box xMax] || \
        [$macro_box yMin] < [$box yMin] || [$macro_box yMax] > [$box yMax]} {
      lappend bad "[$macro getName] outside the tile of lane $lane"
    } elseif {[$macro getOrient] eq "MY"} {
      set x0 [expr {max($x0, [$macro_box xMax])}]
    } else {
      set x1 [expr {min($x1, [$macro_box xMin])}]
    }
  }
  set channel($lane) [list $x0 $x1]
  set width [expr {($x1 - $x0) / $dbu}]
  if {[llength $banks($lane)] != 4} {
    lappend bad "lane $lane has [llength $banks($lane)] banks"
  } elseif {$width < $lane_channel_min} {
    lappend bad [format "lane %d channel %.1f um" $lane $width]
  } else {
    lappend widths [format %.1f $width]
  }
}
verdict lanes/channels [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 2] ", "] : "banks face channels of [join $widths {, }] um, at least $lane_channel_min um"}]

# No two lanes share a bank column or a channel. Bank columns of two lanes
# may stand back to back, since the pin edge check keeps their pins apart.
set bad {}
set closest ""
foreach first $lanes {
  foreach second $lanes {
    if {$first >= $second} {
      continue
    }
    foreach a $banks($first) {
      foreach b $banks($second) {
        set a_box [$a getBBox]
        set b_box [$b getBBox]
        set gap_x [expr {max([$b_box xMin] - [$a_box xMax], [$a_box xMin] - [$b_box xMax]) / $dbu}]
        set gap_y [expr {max([$b_box yMin] - [$a_box yMax], [$a_box yMin] - [$b_box yMax]) / $dbu}]
        if {$gap_x < 0 && $gap_y < 0} {
          lappend bad "banks of lanes $first and $second overlap"
        } elseif {$gap_y < 0 && ($closest eq "" || $gap_x < $closest)} {
          set closest $gap_x
        }
      }
    }
    lassign $channel($first) a0 a1
    lassign $channel($second) b0 b1
    if {$a0 < $b1 && $b0 < $a1} {
      lappend bad "lanes $first and $second share a channel"
    }
  }
}
verdict lanes/separation [expr {[llength $bad] == 0 && [array size banks] == [llength $lanes]}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 2] ", "] : \
    "banks of two lanes side by side [expr {$closest eq {} ? {never} : [format {%.1f um apart} $closest]}]"}]

# Each channel is open at both ends: no macro stands in its width over the
# core's height.
set bad {}
foreach lane $lanes {
  lassign $channel($lane) x0 x1
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend bad "[$macro getName] in the channel of lane $lane"
    }
  }
}
verdict lanes/channel_ends [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 2] ", "] : "every lane channel open to the core's north and south"}]

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------

set lane_x0 [tcl::mathfunc::min {*}[lmap lane $lanes {$fence($lane) xMin}]]
set lane_x1 [tcl::mathfunc::max {*}[lmap lane $lanes {$fence($lane) xMax}]]
set lane_y0 [tcl::mathfunc::min {*}[lmap lane $lanes {$fence($lane) yMin}]]
set lane_y1 [tcl::mathfunc::max {*}[lmap lane $lanes {$fence($lane) yMax}]]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  foreach {role pattern} $macro_roles {
    if {![regexp $pattern [$macro getName]]} {
      continue
    }
    if {$role in {nonce transcript state} && [$box xMax] > $lane_x0} {
      lappend bad "[$macro getName] east of the lane zone's west edge"
    } elseif {$role eq "install" && [$box xMin] < $lane_x1} {
      lappend bad "[$macro getName] west of the lane zone's east edge"
    }
    break
  }
}
verdict zones/macros [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? [join [lrange $bad 0 2] ", "] : "hash and nonce banks west of the lanes, install banks east"}]

# The scheduler is centred on the lane zone. Its control sits in the strip
# between lanes 0 and 1, its operand registers by the install banks whose
# unregistered read data they load, and its job interface by the handshake
# control, so the check is on the centre of its cells.
if {[llength $lanes] > 1} {
  set count 0
  set sum_x 0.0
  array set zone {west 0 strip 0 east 0 lanes 0}
  set strip_x0 [$fence(0) xMax]
  set strip_x1 [$fence(1) xMin]
  foreach inst $cells {
    if {![regexp $scheduler_pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    if {$x < $lane_x0} {
      incr zone(west)
    } elseif {$x >= $strip_x0 && $x < $strip_x1} {
      incr zone(strip)
    } elseif {$x >= $lane_x1} {
      incr zone(east)
    } else {
      incr zone(lanes)
    }
  }
  if {$count == 0} {
    verdict zones/scheduler 0 "no cell matches $scheduler_pattern"
  } else {
    set mean_x [expr {$sum_x / $count}]
    verdict zones/scheduler [expr {$mean_x >= $lane_x0 && $mean_x < $lane_x1}] \
      [format "%d cells centred at x %.1f um, lane zone x %.1f to %.1f um; %d in the strip, %d by the lanes, %d east, %d west" \
        $count [expr {$mean_x / $dbu}] [expr {$lane_x0 / $dbu}] [expr {$lane_x1 / $dbu}] \
        $zone(strip) $zone(lanes) $zone(east) $zone(west)]
  }
} else {
  puts "skip  zones/scheduler: a single lane tile leaves no strip between lanes"
}

# The fences end with global placement, so legalization and repair may move
# a lane cell a little past its tile's edge, and into the next tile where
# two tiles abut. No lane cell may stand farther from its own tile than the
# width of the scheduler strip, the widest gap between neighbouring tiles.
# Buffers that repair adds on a lane's nets are not counted.
set strip_width 0
foreach first $lanes {
  set next_gap ""
  foreach second $lanes {
    set gap [expr {[$fence($second) xMin] - [$fence($first) xMax]}]
    if {$first != $second && $gap >= 0 && ($next_gap eq "" || $gap < $next_gap)} {
      set next_gap $gap
    }
  }
  if {$next_gap ne "" && $next_gap > $strip_width} {
    set strip_width $next_gap
  }
}
set outside 0
set farthest 0
set strays {}
foreach inst $cells {
  if {![regexp $lane_pattern [$inst getName] -> lane] || ![info exists fence($lane)] || [is_repeater $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set box $fence($lane)
  set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax], [$box yMin] - $y, $y - [$box yMax])}]
  if {$distance == 0} {
    continue
  }
  incr outside
  set farthest [expr {max($farthest, $distance)}]
  set stray [expr {$distance > $strip_width}]
  if {$stray} {
    lappend strays [$inst getName]
  }
}
verdict lanes/cells [expr {[llength $strays] == 0}] \
  [format "%d lane cells past their tile's edge, at most %.1f um, against a %.1f um strip; %d past the strip%s" \
    $outside [expr {$farthest / double($dbu)}] [expr {$strip_width / double($dbu)}] [llength $strays] \
    [expr {[llength $strays] ? ", such as [lindex $strays 0]" : ""}]]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo  [expr {round($macro_halo * $dbu) - 1}]
set bin   [expr {round(10.0 * $dbu)}]
array set cells_in {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend cells_in([expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]) $inst
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![info exists cells_in($bx,$by)]} {
        continue
      }
      foreach inst $cells_in($bx,$by) {
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
          incr intruders
        }
      }
    }
  }
}
verdict keepouts/macro_halo [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Every third M7 track is blocked over the full height, and no supply
# shape on M7 comes within a spacing of a blocked track.
set nic     [[$db getTech] findLayer $nic_layer]
set pitch   [expr {round($nic_track_pitch * $dbu)}]
set offset  [expr {round($nic_track_offset * $dbu)}]
set width   [expr {round($nic_track_width * $dbu)}]
set track_pitch [$nic getPitch]
verdict keepouts/nic_pitch [expr {$pitch == 3 * $track_pitch}] \
  "reserved pitch $nic_track_pitch um, layer pitch [expr {$track_pitch / $dbu}] um"
array set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $nic && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    set blocked([expr {([$box xMin] + [$box xMax]) / 2}]) [expr {[$box xMax] - [$box xMin]}]
  }
}
set missing 0
set tracks 0
for {set x $offset} {$x + $width / 2 <= [$die xMax]} {incr x $pitch} {
  incr tracks
  if {![info exists blocked($x)] || $blocked($x) < $width} {
    incr missing
  }
}
verdict keepouts/nic_tracks [expr {$missing == 0}] "$missing of $tracks reserved tracks not blocked"

set spacing [expr {round(0.032 * $dbu)}]
set clashes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $nic} {
        continue
      }
      set k [expr {([$box xMin] - $offset - $width / 2 - $spacing) / $pitch}]
      for {} {$k * $pitch + $offset - $width / 2 - $spacing < [$box xMax]} {incr k} {
        set centre [expr {$k * $pitch + $offset}]
        if {[$box xMin] < $centre + $width / 2 + $spacing && [$box xMax] > $centre - $width / 2 - $spacing} {
          incr clashes
        }
      }
    }
  }
}
verdict keepouts/nic_supply [expr {$clashes == 0}] "$clashes supply shapes on M7 near reserved tracks"

set upper_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $power_layers} {
        incr upper_signal
      }
    }
  }
}
verdict layers/power_only [expr {$upper_signal == 0}] "$upper_signal signal shapes on $power_layers"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set wrong {}
set clock_x ""
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box  [$bterm getBBox]
  set side none
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  }
  set expected none
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$name eq "clk_core"} {
    set expected bottom
    set clock_x [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {$side ne $expected} {
    lappend wrong "$name on $side"
  }
}
verdict pins/sides [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] pins off their side, such as [lindex $wrong 0]" : "every pin on its side"}]

# The clk_core chains' scan ports stand below their chains instead.
set bad {}
foreach pattern [dict get $pin_sides bottom] {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> kind chain] && $chain < $scan_chains_core} {
      continue
    }
    if {[string match $pattern $name] && [[$bterm getBBox] xMax] > $lane_x0} {
      lappend bad $name
    }
  }
}
verdict pins/south_zone [expr {[llength $bad] == 0}] \
  [expr {[llength $bad] ? "[llength $bad] south ports east of the west zone, such as [lindex $bad 0]" : "south ports under the west zone, the clk_core chains' scan ports below their chains"}]

# clk_core enters under the scheduler strip, between the fences of lanes 0
# and 1, or under the middle of a single lane.
if {[llength $lanes] > 1} {
  set strip [expr {([$fence(0) xMax] + [$fence(1) xMin]) / 2}]
} else {
  set strip [expr {([$fence(0) xMin] + [$fence(0) xMax]) / 2}]
}
verdict pins/clock [expr {$clock_x ne "" && abs($clock_x - $strip) <= 5 * $dbu}] \
  "clk_core [expr {$clock_x eq {} ? {missing} : [format %.1f [expr {$clock_x / $dbu}]]}] um, scheduler strip at [format %.1f [expr {$strip / $dbu}]] um"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst $cells {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    lappend scan_flops $inst
  }
}
set unscanned 0
foreach inst $cells {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] eq "NULL" && \
      [regexp {^DFF} [[$inst getMaster] getName]]} {
    incr unscanned
  }
}
verdict scan/flops [expr {$unscanned == 0}] "[llength $scan_flops] scan flops, $unscanned plain flops"

set bad_enable 0
foreach inst $scan_flops {
  if {[clock_root [$inst findITerm SE]] ne "scan_en"} {
    incr bad_enable
  }
}
verdict scan/enable [expr {$bad_enable == 0}] "$bad_enable scan enables not driven from scan_en"

array set on_chain {}
set problems {}
set lengths(clk_core) {}
set lengths(clk_fab)  {}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_fab} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$scan_in getNet]
  set members {}
  set domains {}
  set ended ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend problems "chain $chain forks or stops after [llength $members] flops ([llength $loads] loads)"
      break
    }
    set load [lindex $loads 0]
    if {[string match scan_out* $load]} {
      set ended $load
      break
    }
    if {[info exists on_chain($load)]} {
      lappend problems "chain $chain meets [$load getName] twice"
      break
    }
    set on_chain($load) $chain
    lappend members $load
    set domain [clock_root [$load findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$load findITerm QN] getNet]
    if {$net eq "NULL"} {
      lappend problems "chain $chain stops at [$load getName]"
      break
    }
  }
  if {$ended ne "scan_out\[$chain\]"} {
    lappend problems "chain $chain ends at '$ended'"
  }
  if {[llength $domains] != 1} {
    lappend problems "chain $chain crosses domains $domains"
  } else {
    lappend lengths([lindex $domains 0]) [llength $members]
  }
  if {[llength $members] > 0 && [regexp $sync_first_stage [[lindex $members end] getName]]} {
    lappend problems "chain $chain ends on synchronizer stage [[lindex $members end] getName]"
  }
}
set stray [expr {[llength $scan_flops] - [array size on_chain]}]
if {$stray != 0} {
  lappend problems "$stray scan flops on no chain"
}
if {[llength $lengths(clk_core)] != $scan_chains_core || [llength $lengths(clk_fab)] != $scan_chains_fab} {
  lappend problems "[llength $lengths(clk_core)] clk_core and [llength $lengths(clk_fab)] clk_fab chains"
}
verdict scan/chains [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join [lrange $problems 0 3] "; "] : "clk_core lengths $lengths(clk_core), clk_fab $lengths(clk_fab)"}]
if {[llength $lengths(clk_core)] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths(clk_core)]
  set longest  [tcl::mathfunc::max {*}$lengths(clk_core)]
  verdict scan/balance [expr {$longest <= 1.1 * $shortest}] "clk_core chains of $shortest to $longest flops"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set reach  [expr {$spare_reach * $dbu}]
set bucket [expr {round($spare_reach * $dbu)}]
array set spares_in {}
set spare_count 0
set logic_count 0
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  incr logic_count
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    lassign [$inst getLocation] x y
    lappend spares_in([expr {$x / $bucket}],[expr {$y / $bucket}]) [list $x $y]
  }
}
set far 0
set example ""
foreach inst $cells {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set covered 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![info exists spares_in([expr {$bx + $dx}],[expr {$by + $dy}])]} {
        continue
      }
      foreach spare $spares_in([expr {$bx + $dx}],[expr {$by + $dy}]) {
        if {hypot([lindex $spare 0] - $x, [lindex $spare 1] - $y) <= $reach} {
          set covered 1
          break
        }
      }
    }
  }
  if {!$covered} {
    incr far
    set example [$inst getName]
  }
}
verdict spares/reach [expr {$far == 0}] \
  [expr {$far ? "$far cells farther than $spare_reach um from a spare, such as $example" : "every cell within $spare_reach um of a spare"}]
set share [expr {100.0 * $spare_count / $logic_count}]
verdict spares/share [expr {$share >= 1.0 && $share <= 3.0}] \
  [format "%d spare cells, %.1f%% of %d" $spare_count $share $logic_count]

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------

set slvt 0
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE" && [string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set share [expr {double($slvt) / $logic_count}]
verdict cells/slvt [expr {$share <= $slvt_share_max}] \
  [format "%.1f%% SLVT cells, limit %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_share_max}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
