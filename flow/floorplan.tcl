# ============================================================================
# floorplan.tcl : outline, macros, fences, pins and power grid
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)
open_stage 1_synth

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Flops are counted as their scan twins, which replace them before placement.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  foreach {plain twin} $scan_swap {
    if {[string match $plain* $name]} {
      set suffix [string range $name [string length $plain] end]
      set master [$db findMaster $twin$suffix]
    }
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set row_height 0.27
set site_width 0.054
set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_height [expr {round(sqrt($core_area * $aspect_ratio) / $row_height) * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height]

set core_x $die_margin
set core_y $die_margin
set die_width  [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $site_name
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro sizes
# ----------------------------------------------------------------------------

foreach master $macro_masters {
  set lef_master [$db findMaster $master]
  set width($master)  [um [$lef_master getWidth]]
  set height($master) [um [$lef_master getHeight]]
}
set bank_w  $width(fakeram7_64x256)
set bank_h  $height(fakeram7_64x256)
set nonce_w $width(fakeram_256x64)
set nonce_h $height(fakeram_256x64)

# ----------------------------------------------------------------------------
# West zone
# ----------------------------------------------------------------------------

# Stacked: nonce banks face west onto the stream logic, transcript banks
# east onto the hash channel, the two columns back to back. Paired: the
# nonce banks face each other across their own channel, and transcript
# bank 3 heads the state column.
set stacked [expr {4 * ($nonce_h + $macro_gap) + $south_strip <= $core_height}]
if {$stacked} {
  set nonce_x      [expr {$core_x + $stacked_strip}]
  set transcript_x [expr {$nonce_x + $nonce_w + 2 * $macro_gap}]
} else {
  set nonce_x      [expr {$core_x + $control_width}]
  set nonce_x2     [expr {$nonce_x + $nonce_w + $nonce_channel}]
  set transcript_x [expr {$nonce_x2 + $nonce_w + $hash_gap}]
}
set state_x         [expr {$transcript_x + $nonce_w + $hash_channel}]
set west_zone_width [expr {$state_x + $bank_w - $core_x}]

# ----------------------------------------------------------------------------
# Lane zone
# ----------------------------------------------------------------------------

# Lane tiles stand in one row, each a full-height column of four banks
# beside its channel. Even lanes keep their banks west of the channel (MY)
# and odd lanes east of it (R0). An even lane's channel thus faces the next
# lane's across the scheduler strip, and an odd lane's banks stand back to
# back with those of the lane after it. The channels share what the west
# and east zones leave.
set lane_count 0
foreach inst $macros {
  if {[regexp [dict get $macro_roles lane] [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
set strip_count [expr {$lane_count / 2}]
set column_w    [expr {$bank_w + 2 * $macro_gap}]
set column_h    [expr {4 * $bank_h + 5 * $macro_gap}]
set centre_x    [expr {$core_x + $west_zone_width}]
set centre_w    [expr {$core_width - $west_zone_width - $east_zone_width}]
set channel     [expr {($centre_w - $strip_count * $scheduler_width) / $lane_count - $column_w}]
set tile_w      [expr {$column_w + $channel}]
set column_y    [expr {$core_y + ($core_height - $column_h) / 2 + $macro_gap}]
puts [format "floorplan: %d lanes in one row, west zone %.2f um (%s), lane zone %.2f um, east zone %.2f um" \
  $lane_count $west_zone_width [expr {$stacked ? "stacked" : "paired"}] $centre_w $east_zone_width]
puts [format "floorplan: lane tile %.2f x %.2f um, channel %.2f um, scheduler strip %.2f um" \
  $tile_w $core_height $channel $scheduler_width]

if {$channel < $lane_channel_min} {
  error [format "floorplan: lane channel %.2f um, below %.2f um" $channel $lane_channel_min]
}
if {$column_h > $core_height} {
  error [format "floorplan: a bank column needs %.2f um, the core is %.2f um high" $column_h $core_height]
}

proc tile_x {lane} {
  global centre_x tile_w scheduler_width
  return [expr {$centre_x + $lane * $tile_w + (($lane + 1) / 2) * $scheduler_width}]
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Every macro keeps its pins (M4, west edge in R0) towards the logic that
# drives it: MY turns them east. None is rotated. Stacked macros stand a gap
# apart, because a pin 48 nm from the edge, accessed on M4, breaks the wide
# spacing to a neighbour's obstruction when the two abut.
set west_top  [expr {$core_y + $core_height - $macro_gap}]
set install_x [expr {$core_x + $core_width - $east_zone_width + $macro_gap}]
set install_y [expr {$core_y + $core_height / 2 - 2 * $height(fakeram7_128x64) - 1.5 * $macro_gap}]

set placed 0
foreach inst $macros {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  set role   ""
  foreach {candidate pattern} $macro_roles {
    if {[regexp $pattern $name -> first second]} {
      set role $candidate
      break
    }
  }
  switch $role {
    lane {
      set tile_x [tile_x $first]
      set y [expr {$column_y + $second * ($bank_h + $macro_gap)}]
      if {$first % 2 == 0} {
        set x [expr {$tile_x + $macro_gap}]
        set orientation MY
      } else {
        set x [expr {$tile_x + $tile_w - $macro_gap - $bank_w}]
        set orientation R0
      }
    }
    nonce {
      if {$stacked} {
        set x $nonce_x
        set y [expr {$west_top - ($first + 1) * ($nonce_h + $macro_gap)}]
        set orientation R0
      } else {
        set column [expr {$first / 2}]
        set x [expr {$column == 0 ? $nonce_x : $nonce_x2}]
        set y [expr {$west_top - ($first % 2 + 1) * ($nonce_h + $macro_gap)}]
        set orientation [expr {$column == 0 ? "MY" : "R0"}]
      }
    }
    transcript {
      if {$stacked || $first < 3} {
        set x $transcript_x
        set y [expr {$west_top - ($first + 1) * ($nonce_h + $macro_gap)}]
        set orientation MY
      } else {
        set x $state_x
        set y [expr {$west_top - $nonce_h - $macro_gap}]
        set orientation R0
      }
    }
    state {
      set head [expr {$stacked ? 0.0 : $nonce_h + $macro_gap}]
      set x $state_x
      set y [expr {$west_top - $head - ($first + 1) * ($height($master) + $macro_gap)}]
      set orientation R0
    }
    install {
      set x $install_x
      set y [expr {$install_y + $first * ($height($master) + $macro_gap)}]
      set orientation MY
    }
    default {
      error "floorplan: macro $name matches no unit pattern"
    }
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  incr placed
}
puts "floorplan: $placed macros placed"

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Lane fences
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> lane]} {
    lappend members($lane) $inst
  }
}
foreach lane [lsort -integer [array names members]] {
  set tile_x [tile_x $lane]
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($tile_x * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round(($tile_x + $tile_w) * $dbu)}] [expr {round(($core_y + $core_height) * $dbu)}]
  set group [odb::dbGroup_create $region lane_$lane]
  set logic 0
  foreach inst $members($lane) {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
      if {[$inst findITerm CLK] eq "NULL"} {
        incr logic
      }
    }
  }
  puts "floorplan: fence lane_$lane holds [llength [$group getInsts]] cells, $logic without a clock"

  # A netlist whose gates lost the lane's path would leave the lane's logic
  # outside its own fence.
  if {$logic == 0} {
    error "floorplan: no gate of lane $lane carries its path; synthesis must keep the lane's hierarchy in cell names"
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

dict for {side patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_name $port]
    }
  }
  set region $side:*
  if {$side eq "bottom"} {
    set region bottom:$core_x-$centre_x
  }
  set_io_pin_constraint -pin_names $names -region $region
}

# clk_core enters under the scheduler strip.
set clock_x [expr {$centre_x + $centre_w / 2}]
if {$lane_count > 1} {
  set clock_x [expr {[tile_x 1] - $scheduler_width / 2}]
}
set_io_pin_constraint -pin_names clk_core \
  -region bottom:[expr {$clock_x - 2}]-[expr {$clock_x + 2}]

place_pins \
  -hor_layers $pin_layer_horizontal \
  -ver_layers $pin_layer_vertical \
  -corner_avoidance 3 \
  -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# NIC tracks on M7
# ----------------------------------------------------------------------------

# Every third M7 track stays free for the NIC's buses, the full height of
# the block.
set nic_layer_db [[$db getTech] findLayer $nic_layer]
set half_width   [expr {$nic_track_width / 2}]
set reserved 0
for {set x $nic_track_offset} {$x + $half_width <= $die_width} {set x [expr {$x + $nic_track_pitch}]} {
  odb::dbObstruction_create $block $nic_layer_db \
    [expr {round(($x - $half_width) * $dbu)}] 0 \
    [expr {round(($x + $half_width) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr reserved
}
puts "floorplan: $reserved $nic_layer tracks reserved"

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

source $flow_dir/pdn.tcl

save_stage 2_floorplan
