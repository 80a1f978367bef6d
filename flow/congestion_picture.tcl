# ============================================================================
# congestion_picture.tcl : global route congestion map of a stage's DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set picture_file  $build_dir/congestion.png
set summary_file  $build_dir/congestion.txt
set map_file      $build_dir/congestion_map.csv
set marker_file   $build_dir/congestion_markers.rpt
set hot_level     90.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Slow libraries and constraints, by which the router tells clock nets
read_corner_liberty [dict get $corner_tags slow]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $::env(CONGESTION_DEF)
read_sdc $::env(SDC_FLOW)
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Layers and adjustments of the route stage
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
dict for {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is allowed, so that the map shows where it lies.
file delete -force $marker_file
tee -variable route_log [list global_route -allow_congestion -congestion_report_file $marker_file -verbose]

# ----------------------------------------------------------------------------
# Overflow by layer
# ----------------------------------------------------------------------------

set layer_rows {}
set in_table 0
foreach line [split $route_log \n] {
  regexp {GRT-0019\] Found (\d+) clock nets} $line -> clock_nets
  regexp {GRT-0018\] Total wirelength: (\d+) um} $line -> wirelength
  if {[string match *GRT-0096* $line]} {
    set in_table 1
  } elseif {$in_table && [regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} \
      $line -> layer resource demand usage over_h over_v overflow]} {
    lappend layer_rows [list $layer $resource $demand $usage $over_h $over_v $overflow]
    if {$layer eq "Total"} {
      set in_table 0
    }
  }
}
if {[lindex $layer_rows end 0] ne "Total" || ![info exists wirelength]} {
  error "congestion: no complete congestion table in the router's output"
}
if {![info exists clock_nets] || $clock_nets == 0} {
  error "congestion: the router found no clock nets"
}

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Wires, tracks and the NIC's blockages would hide the map.
set display_options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend display_options -display_option [list Layers/[$layer getName] false]
  }
}
gui::set_heatmap Routing ShowLegend 1
file delete -force $picture_file
save_image -width 1200 {*}$display_options \
  -display_option {{Heat Maps/Routing Congestion} true} \
  $picture_file
if {![file exists $picture_file] || [file size $picture_file] == 0} {
  error "congestion: no picture written"
}

# The map is filled only once it has been drawn.
file delete -force $map_file
gui::dump_heatmap Routing $map_file

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Lane tiles
set tiles {}
foreach region [$block getRegions] {
  if {![string match lane_* [$region getName]]} {
    continue
  }
  foreach boundary [$region getBoundaries] {
    lappend tiles [box_um $boundary]
  }
}
if {$tiles eq {}} {
  error "congestion: the DEF has no lane fence"
}
set centre_x0 [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 0}]]
set centre_x1 [tcl::mathfunc::max {*}[lmap tile $tiles {lindex $tile 2}]]
set centre_y0 [tcl::mathfunc::min {*}[lmap tile $tiles {lindex $tile 1}]]

# Bank columns by role, west or east of their channel
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  lappend macro_boxes $box
  lassign $box x0 y0 x1 y1
  set role ""
  foreach {candidate pattern} $macro_roles {
    if {[regexp $pattern [$inst getName] -> first second]} {
      set role $candidate
      break
    }
  }
  switch $role {
    lane {
      set side [expr {$second < 2 ? "west" : "east"}]
      lappend lane_banks($first,$side) $x0 $x1
      lappend lane_banks($first,y) $y0 $y1
    }
    transcript - state {
      set side [expr {[$inst getOrient] eq "MY" ? "west" : "east"}]
      lappend hash_banks($side) $x0 $x1
    }
    nonce {
      lappend nonce_banks $x0 $x1
    }
  }
}

# Lane channels between the bank columns
set channels {}
foreach key [array names lane_banks *,west] {
  set lane [lindex [split $key ,] 0]
  foreach tile $tiles {
    lassign $tile x0 y0 x1 y1
    if {[tcl::mathfunc::min {*}$lane_banks($lane,y)] >= $y0 && [tcl::mathfunc::max {*}$lane_banks($lane,y)] <= $y1} {
      lappend channels [list [tcl::mathfunc::max {*}$lane_banks($lane,west)] $y0 \
        [tcl::mathfunc::min {*}$lane_banks($lane,east)] $y1]
    }
  }
}
set hash_x0    [tcl::mathfunc::min {*}$hash_banks(west) {*}$hash_banks(east)]
set hash_x1    [tcl::mathfunc::max {*}$hash_banks(west) {*}$hash_banks(east)]
set hash_west  [tcl::mathfunc::max {*}$hash_banks(west)]
set hash_east  [tcl::mathfunc::min {*}$hash_banks(east)]
set nonce_x0   [tcl::mathfunc::min {*}$nonce_banks]
set nonce_x1   [tcl::mathfunc::max {*}$nonce_banks]
set install_x0 [expr {$core_x1 - $east_zone_width}]

# Zones in order of precedence
set zones [list \
  "SRAM macros"        $macro_boxes \
  "lane channel"       $channels \
  "lane tile, sides"   $tiles \
  "south strip"        [list [list $centre_x0 $core_y0 $centre_x1 $centre_y0]] \
  "install edge"       [list [list $install_x0 $core_y0 $core_x1 $core_y1]] \
  "hash channel"       [list [list $hash_west $core_y0 $hash_east $core_y1]] \
  "hash zone, columns" [list [list $hash_x0 $core_y0 $hash_x1 $core_y1]] \
  "nonce zone"         [list [list $nonce_x0 $core_y0 $nonce_x1 $core_y1]] \
  "west strip"         [list [list $core_x0 $core_y0 $nonce_x0 $core_y1]] \
  "west zone, other"   [list [list $core_x0 $core_y0 $centre_x0 $core_y1]] \
  "core edge"          [list [list -1e9 -1e9 1e9 1e9]]]

# ----------------------------------------------------------------------------
# Map by zone
# ----------------------------------------------------------------------------

foreach {zone boxes} $zones {
  set count($zone) 0
  set total($zone) 0.0
  set hot($zone)   0
  set full($zone)  0
}

set map [open $map_file]
gets $map header
set bin_size ""
while {[gets $map line] >= 0} {
  if {![regexp {^([-\d.e+]+),([-\d.e+]+),([-\d.e+]+),([-\d.e+]+),([-\d.e+]+)$} $line -> x0 y0 x1 y1 value]} {
    close $map
    error "congestion: unparsed line in $map_file: $line"
  }
  if {$bin_size eq ""} {
    set bin_size [expr {$x1 - $x0}]
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach {zone boxes} $zones {
    set inside 0
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x >= $bx0 && $x < $bx1 && $y >= $by0 && $y < $by1} {
        set inside 1
        break
      }
    }
    if {$inside} {
      incr count($zone)
      set total($zone) [expr {$total($zone) + $value}]
      if {$value >= $hot_level} {
        incr hot($zone)
      }
      if {$value >= 100.0} {
        incr full($zone)
      }
      break
    }
  }
}
close $map
if {$bin_size eq ""} {
  error "congestion: the congestion map is empty"
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $summary_file w]
puts $summary "Global route of $::env(CONGESTION_DEF)"
puts $summary "Layers $bottom_layer to $top_layer, clock nets M4 to $top_layer, adjustments $grt_adjustment"
puts $summary "Clock nets $clock_nets, wirelength $wirelength um"
puts $summary ""
puts $summary "Overflow by layer, in tracks"
puts $summary [format "%-7s %10s %10s %8s %11s %11s %9s" Layer Resource Demand Usage "Overflow H" "Overflow V" Overflow]
foreach row $layer_rows {
  lassign $row layer resource demand usage over_h over_v overflow
  puts $summary [format "%-7s %10d %10d %7.2f%% %11d %11d %9d" $layer $resource $demand $usage $over_h $over_v $overflow]
}
puts $summary ""
puts $summary [format "Congestion map by zone, gcells of %.2f um" $bin_size]
puts $summary [format "%-20s %8s %8s %8s %8s" Zone Gcells "Mean %" ">= [expr {round($hot_level)}]%" ">= 100%"]
foreach {zone boxes} $zones {
  if {$count($zone) == 0} {
    continue
  }
  puts $summary [format "%-20s %8d %8.1f %8d %8d" $zone $count($zone) \
    [expr {$total($zone) / $count($zone)}] $hot($zone) $full($zone)]
}
puts $summary ""
puts $summary "Zone boxes, in um"
foreach {zone boxes} [lrange $zones 0 end-2] {
  foreach box $boxes {
    puts $summary [format "%-20s %8.2f %8.2f %8.2f %8.2f" $zone {*}$box]
  }
}
close $summary
