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
set lane_area  0.0
set east_area  0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set in_lane [regexp $lane_pattern [$inst getName]]
  if {[$master isBlock]} {
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set macro_area [expr {$macro_area + $area}]
    if {$in_lane} {
      set lane_area [expr {$lane_area + $area}]
    } elseif {[regexp [dict get $macro_roles install] [$inst getName]]} {
      set east_area [expr {$east_area + $area}]
    }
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
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {$in_lane} {
    set lane_area [expr {$lane_area + $area}]
  }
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
# Macro sizes and zones
# ----------------------------------------------------------------------------

foreach master $macro_masters {
  set lef_master [$db findMaster $master]
  set width($master)  [um [$lef_master getWidth]]
  set height($master) [um [$lef_master getHeight]]
}
set bank_w $width(fakeram7_64x256)
set bank_h $height(fakeram7_64x256)

# Lane tiles stand two abreast, or alone for a single lane.
set lane_count 0
foreach inst $macros {
  if {[regexp [dict get $macro_roles lane] [$inst getName] -> lane]} {
    set lane_count [expr {max($lane_count, $lane + 1)}]
  }
}
set tile_columns [expr {$lane_count > 1 ? 2 : 1}]
set tile_rows    [expr {($lane_count + 1) / 2}]

set lane_share [expr {($core_width - $east_zone_width) * $lane_area / ($cell_area + $macro_area - $east_area)}]
set lane_least [expr {$tile_columns * (2 * $bank_w + 2 * $macro_gap + $lane_channel_min) + ($tile_columns - 1) * $cross_width}]
set west_zone_width [expr {$core_width - $east_zone_width - max($lane_share, $lane_least)}]
set centre_x [expr {$core_x + $west_zone_width}]
set centre_w [expr {$core_width - $west_zone_width - $east_zone_width}]
set tile_w   [expr {($centre_w - ($tile_columns - 1) * $cross_width) / $tile_columns}]
set south_h  $south_strip
set tile_h   [expr {($core_height - $south_h - ($tile_rows - 1) * $cross_width) / $tile_rows}]
set channel  [expr {$tile_w - 2 * $bank_w - 2 * $macro_gap}]
puts [format "floorplan: %d lanes, west zone %.2f um, lane tile %.2f x %.2f um, channel %.2f um, south strip %.2f um" \
  $lane_count $west_zone_width $tile_w $tile_h $channel $south_h]
if {$channel < $lane_channel_min || $tile_h < 2 * $bank_h + 3 * $macro_gap} {
  error "floorplan: the core is too small for the lane tiles"
}

proc tile_origin {lane} {
  global centre_x core_y south_h tile_w tile_h cross_width tile_columns
  set column [expr {$lane % $tile_columns}]
  set row    [expr {$lane / $tile_columns}]
  return [list \
    [expr {$centre_x + $column * ($tile_w + $cross_width)}] \
    [expr {$core_y + $south_h + $row * ($tile_h + $cross_width)}]]
}

# ----------------------------------------------------------------------------
# Macro placement
# ----------------------------------------------------------------------------

# Every macro keeps its pins (M4, west edge in R0) towards the logic that
# drives it: MY turns them east. None is rotated. Stacked macros stand a gap
# apart, because a pin 48 nm from the edge, accessed on M4, breaks the wide
# spacing to a neighbour's obstruction when the two abut.
set west_top     [expr {$core_y + $core_height - $macro_gap}]
set nonce_w      $width(fakeram_256x64)
set nonce_h      $height(fakeram_256x64)
set nonce_x      [expr {$core_x + $control_width}]
set nonce_x2     [expr {$nonce_x + $nonce_w + $nonce_channel}]
set transcript_x [expr {$nonce_x2 + $nonce_w + $hash_gap}]
set hash_x2      [expr {$transcript_x + $nonce_w + $hash_channel}]
set install_x    [expr {$core_x + $core_width - $east_zone_width + $macro_gap}]
set install_y    [expr {$core_y + $core_height / 2 - 2 * $height(fakeram7_128x64) - 1.5 * $macro_gap}]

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
      lassign [tile_origin $first] tile_x tile_y
      set slot [expr {$second % 2}]
      set y [expr {$tile_y + ($tile_h - 2 * $bank_h - $macro_gap) / 2 + $slot * ($bank_h + $macro_gap)}]
      if {$second < 2} {
        set x [expr {$tile_x + $macro_gap}]
        set orientation MY
      } else {
        set x [expr {$tile_x + $tile_w - $macro_gap - $bank_w}]
        set orientation R0
      }
    }
    nonce {
      # Two columns face each other across the filter's logic
      set column [expr {$first / 2}]
      set x [expr {$column == 0 ? $nonce_x : $nonce_x2}]
      set y [expr {$west_top - ($first % 2 + 1) * ($nonce_h + $macro_gap)}]
      set orientation [expr {$column == 0 ? "MY" : "R0"}]
    }
    transcript {
      # Three banks west of the hash channel, the fourth heads the east column
      if {$first < 3} {
        set x $transcript_x
        set y [expr {$west_top - ($first + 1) * ($nonce_h + $macro_gap)}]
        set orientation MY
      } else {
        set x $hash_x2
        set y [expr {$west_top - $nonce_h - $macro_gap}]
        set orientation R0
      }
    }
    state {
      set x $hash_x2
      set y [expr {$west_top - $nonce_h - $macro_gap - ($first + 1) * ($height($master) + $macro_gap)}]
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
  lassign [tile_origin $lane] tile_x tile_y
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region \
    [expr {round($tile_x * $dbu)}] [expr {round($tile_y * $dbu)}] \
    [expr {round(($tile_x + $tile_w) * $dbu)}] [expr {round(($tile_y + $tile_h) * $dbu)}]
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
  set_io_pin_constraint -pin_names $names -region $side:*
}

# clk_core enters at the south centre of the lane zone.
set clock_x [expr {$centre_x + $centre_w / 2}]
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
