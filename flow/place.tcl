# ============================================================================
# place.tcl : scan, placement, spare cells and timing repair
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)
open_stage 2_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach {plain twin} $scan_swap {
    if {![string match $plain* $master_name]} {
      continue
    }
    set suffix [string range $master_name [string length $plain] end]
    set twin_master [$db findMaster $twin$suffix]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set group [$inst getGroup]
    set name  [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    if {$group ne "NULL"} {
      $group addInst $scan_flop
    }
    incr swapped
  }
}
global_connect
puts "place: $swapped flops swapped for scan flops"

# ----------------------------------------------------------------------------
# Global placement and design repair
# ----------------------------------------------------------------------------

set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
global_placement -density $place_density -timing_driven -routability_driven

# The install port's registers go beside the east pins, and the staging
# registers of the paths between the west zone and install staging to the
# middle of the die, so that each half of such a path has its own cycle.
# The placer pulls each group towards its wide input, and the port budget
# or the crossing then fails; detailed placement legalizes them where they
# are put.
set block [ord::get_db_block]
set core [$block getCoreArea]

# Moves the registers that match to column x and returns them
proc pin_column {patterns x label {column_y ""}} {
  set pinned [matching_instances $patterns]
  foreach inst $pinned {
    lassign [$inst getLocation] old_x y
    if {$column_y ne ""} {
      set y $column_y
    }
    $inst setLocation $x $y
  }
  puts "place: [llength $pinned] $label"
  if {[llength $pinned] == 0} {
    error "place: no register found for $label"
  }
  return $pinned
}

set held [pin_column $east_pinned [expr {[$core xMax] - round($east_zone_width / 2 * $dbu)}] \
  "install port registers moved beside the east pins"]
lappend held {*}[pin_column $middle_pinned [expr {([$core xMin] + [$core xMax]) / 2}] \
  "staging registers moved to the middle of the die"]

# Moves the registers that match to the centre of the anchor registers
proc pin_beside {patterns anchors label} {
  set sum_x 0
  set sum_y 0
  set found [matching_instances $anchors]
  foreach inst $found {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  if {[llength $found] == 0} {
    error "place: no anchor register found for $label"
  }
  return [pin_column $patterns [expr {$sum_x / [llength $found]}] $label [expr {$sum_y / [llength $found]}]]
}

lappend held {*}[pin_beside $issue_pinned $issue_anchor "busy counts moved beside the job masks"]

# The gates that the core reset's synchronizer drives go with it. Left to
# the placer, the reset gate follows the west half's many reset loads, and
# the east port's gating then runs back across the die (run 29:
# install_valid -0.2 ps, after +55.1 ps on run 27).
set reset_gates {}
foreach flop [matching_instances $reset_sync_outputs] {
  lassign [$flop getLocation] x y
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isInputSignal] && [$gate findITerm CLK] eq "NULL"} {
      $gate setLocation $x $y
      lappend reset_gates $gate
    }
  }
}
if {[llength $reset_gates] == 0} {
  error "place: no gate found behind $reset_sync_outputs"
}
puts "place: [llength $reset_gates] reset gates moved beside their synchronizer"
lappend held {*}$reset_gates

# The moved registers' input logic stays where the first placement put it,
# half a die away (run 16: install_ready reached its register through two
# long hops, -170 ps). The moved registers are held while the rest is
# placed again from where it stands.
foreach inst $held {
  $inst setPlacementStatus FIRM
}
global_placement -incremental -density $place_density -timing_driven -routability_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The lanes' groups end with global placement, and only the fences'
# outlines stay. Buffers that repair adds join no group, and the legalizer
# kept them out of every fence (run 22: 306 of the scan enable buffers
# stood over 20 um from their registers, most at a fence's edge, and one
# reached its 17 registers through 136 um of wire round the lane's banks).
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}

# Every port gets a buffer of its own, so that the outside sees one known
# load or driver.
buffer_ports

estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Spare cell sites
# ----------------------------------------------------------------------------

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [box_of [$inst getBBox]]
  }
}

# Two columns in each lane channel
set sites {}
set pitch [expr {round($spare_pitch * $dbu)}]
set column_step [expr {round(($spare_pitch * 0.75) * $dbu)}]
# Spare columns go in the lane fences alone.
set lane_regions {}
foreach region [$block getRegions] {
  if {[string match lane_* [$region getName]]} {
    lappend lane_regions $region
  }
}
foreach region $lane_regions {
  set fence [lindex [$region getBoundaries] 0]
  lassign [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]] fx0 fy0 fx1 fy1
  set west $fx0
  set east $fx1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$mx0 >= $fx0 && $mx1 <= $fx1 && $my0 >= $fy0 && $my1 <= $fy1} {
      if {$mx1 < ($fx0 + $fx1) / 2} {
        set west [expr {max($west, $mx1)}]
      } else {
        set east [expr {min($east, $mx0)}]
      }
    }
  }
  foreach share {0.25 0.75} {
    set x [expr {round($west + $share * ($east - $west))}]
    for {set y [expr {$fy0 + $column_step / 2}]} {$y < $fy1} {incr y $column_step} {
      lappend sites [list $x $y]
    }
  }
}
set lane_sites [llength $sites]

# The centre lines of the cross between the lane tiles
set lane_boxes {}
foreach region $lane_regions {
  lappend lane_boxes [box_of [lindex [$region getBoundaries] 0]]
}
set cross_x_min [tcl::mathfunc::min {*}[lmap box $lane_boxes {lindex $box 0}]]
set cross_x_max [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 2}]]
set cross_y_min [tcl::mathfunc::min {*}[lmap box $lane_boxes {lindex $box 1}]]
set cross_y_max [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
set cross_x [expr {($cross_x_min + $cross_x_max) / 2}]
set cross_y [expr {($cross_y_min + $cross_y_max) / 2}]
for {set y [expr {$cross_y_min + $pitch / 2}]} {$y < $cross_y_max} {incr y $pitch} {
  lappend sites [list $cross_x $y]
}
for {set x [expr {$cross_x_min + $pitch / 2}]} {$x < $cross_x_max} {incr x $pitch} {
  if {abs($x - $cross_x) > $pitch / 2} {
    lappend sites [list $x $cross_y]
  }
}
set cross_sites [expr {[llength $sites] - $lane_sites}]

# A grid elsewhere, off the macros and the lane tiles
proc inside {x y boxes margin} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $margin && $x <= $x1 + $margin && $y >= $y0 - $margin && $y <= $y1 + $margin} {
      return 1
    }
  }
  return 0
}
set core [$block getCoreArea]
set keep_off [expr {round(2 * $dbu)}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {![inside $x $y $macro_boxes $keep_off] && ![inside $x $y $lane_boxes 0]} {
      lappend sites [list $x $y]
    }
  }
}

# The respin group stands at the median place of the cells between the
# job queues and the issue registers, which is the issue select.
set from_queue [lindex [logic_cone [matching_instances $respin_from_registers] forward 12] 0]
set to_issue   [lindex [logic_cone [matching_instances $respin_to_registers] backward 16] 0]
set select_x {}
set select_y {}
dict for {id inst} $from_queue {
  if {[dict exists $to_issue $id]} {
    lassign [$inst getLocation] x y
    lappend select_x $x
    lappend select_y $y
  }
}
if {[llength $select_x] == 0} {
  error "place: no cell between $respin_from_registers and $respin_to_registers"
}
set middle [expr {[llength $select_x] / 2}]
set respin_x [lindex [lsort -integer $select_x] $middle]
set respin_y [lindex [lsort -integer $select_y] $middle]
lappend sites [list $respin_x $respin_y $respin_spare_cells]
puts [format "place: respin group at %.1f %.1f um, the median of %d select cells" \
  [expr {$respin_x / double($dbu)}] [expr {$respin_y / double($dbu)}] [llength $select_x]]

# And one beside each register where change 2 joins A0's paths
set beside [matching_instances $respin_beside_registers]
if {[llength $beside] != [llength $respin_beside_registers]} {
  error "place: [llength $beside] registers match $respin_beside_registers"
}
foreach inst $beside {
  lassign [$inst getLocation] x y
  lappend sites [list $x $y $respin_spare_cells]
  puts "place: respin group beside [$inst getName]"
}

# And one at the lanes' busy counts for change 1's compare. Taken from a
# group 12 to 14 um away, the compare loaded a busy count's output with
# 3.4 fF and cost B0 36 ps on the count's path to context_found (run 32:
# -0.9 ps on the flow's extraction).
set compare_registers [matching_instances $respin_compare_registers]
if {[llength $compare_registers] == 0} {
  error "place: no register matches $respin_compare_registers"
}
set sum_x 0
set sum_y 0
foreach inst $compare_registers {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set compare_x [expr {$sum_x / [llength $compare_registers]}]
set compare_y [expr {$sum_y / [llength $compare_registers]}]
lappend sites [list $compare_x $compare_y $respin_compare_cells]
puts [format "place: respin group at %.1f %.1f um, beside %d busy count registers" \
  [expr {$compare_x / double($dbu)}] [expr {$compare_y / double($dbu)}] [llength $compare_registers]]

# Sites for cells that are still out of reach. Groups are centred on their
# site, and 2 um are kept for legalization and later repair.
set reach  [expr {($spare_reach - 2.0) * $dbu}]
set bucket [expr {round($spare_reach * $dbu)}]
array set near_sites {}
foreach site $sites {
  lassign $site x y
  lappend near_sites([expr {$x / $bucket}],[expr {$y / $bucket}]) [list $x $y]
}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend cells [list [expr {$x + [$master getWidth] / 2}] $y]
}
foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $cells]] {
  lassign $cell x y
  set bx [expr {$x / $bucket}]
  set by [expr {$y / $bucket}]
  set covered 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [expr {$bx + $dx}],[expr {$by + $dy}]
      if {![info exists near_sites($key)]} {
        continue
      }
      foreach site $near_sites($key) {
        if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
          set covered 1
          break
        }
      }
    }
  }
  if {!$covered} {
    lappend sites [list $x $y]
    lappend near_sites($bx,$by) [list $x $y]
  }
}
puts "place: [llength $sites] spare groups, $lane_sites in lane channels, $cross_sites on the cross"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare flop takes the clock of the nearest register on clk_core itself or
# behind a unit gate, which the core reset holds open. Behind a register
# gate, which opens only when its group loads, a spare flop keeps its value
# through a reset, and sign-off's equivalence check could not decide the
# next state of 47 such spares (run 31).
set unit_gate_ids {}
foreach gate [matching_instances $unit_gates] {
  dict set unit_gate_ids [$gate getId] 1
}
if {[dict size $unit_gate_ids] == 0} {
  error "place: no unit gate matches $unit_gates"
}
set core_flops {}
set behind_register_gates 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$inst findITerm SE] eq "NULL" || [clock_root $clock] ne "clk_core"} {
    continue
  }
  set register_gate 0
  foreach driver [[$clock getNet] getITerms] {
    set gate [$driver getInst]
    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
        && ![dict exists $unit_gate_ids [$gate getId]]} {
      set register_gate 1
    }
  }
  if {$register_gate} {
    incr behind_register_gates
  } else {
    lappend core_flops [concat [$inst getLocation] [list [$clock getNet]]]
  }
}
puts "place: spare flops clocked like [llength $core_flops] registers, not like $behind_register_gates behind register gates"

set tie_master [$db findMaster [lindex $tie_lo 0]]
set index 0
foreach site $sites {
  lassign $site x y site_cells
  if {$site_cells eq ""} {
    set site_cells $spare_cells
  }
  set tie [odb::dbInst_create $block $tie_master spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_low]
  [$tie findITerm [lindex $tie_lo 1]] connect $tie_net
  set members [list $tie]

  set nearest ""
  set best 1e30
  foreach flop $core_flops {
    set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [lindex $flop 2]
    }
  }

  set slot 0
  foreach cell_name $site_cells {
    set cell [odb::dbInst_create $block [$db findMaster $cell_name] spare_${index}_$slot]
    foreach iterm [$cell getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK     { $iterm connect $nearest }
        SE      { $iterm connect $scan_en_net }
        SI      {}
        default { $iterm connect $tie_net }
      }
    }
    if {[$cell findITerm CLK] eq "NULL"} {
      $cell setDoNotTouch 1
    }
    lappend members $cell
    incr slot
  }
  $tie setDoNotTouch 1

  set span 0
  foreach member $members {
    incr span [[$member getMaster] getWidth]
  }
  set offset [expr {-$span / 2}]
  foreach member $members {
    $member setLocation [expr {$x + $offset}] $y
    $member setPlacementStatus PLACED
    incr offset [[$member getMaster] getWidth]
  }
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains are cut by domain, then by location: clk_core flops into vertical
# strips of equal count. A strip runs north and south in turn through an even
# number of columns about scan_column_width wide, so that both ends lie near
# the south pins and no hop is wider than a column. Run 29 ran each strip
# north on its west half and south on its east half, which joined flops on
# both sides of the banks between two lanes: 460 hops of 30 to 90 um, whose
# slew buffers stood on the far side of the banks.
set domain_flops(clk_core) {}
set domain_flops(clk_fab)  {}
set unchained 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![info exists domain_flops($root)]} {
    incr unchained
    continue
  }
  lassign [$inst getLocation] x y
  lappend domain_flops($root) [list $x $y $inst]
}
if {$unchained > 0} {
  error "place: $unchained scan flops have no clock from a port"
}

proc scan_columns {members width} {
  set low  [lindex $members 0 0]
  set high [lindex $members end 0]
  set count [expr {2 * max(1, round(($high - $low) / (2.0 * $width)))}]
  set step [expr {max(1.0, double($high - $low + 1) / $count)}]
  set columns [lrepeat $count {}]
  foreach entry $members {
    set index [expr {min($count - 1, int(([lindex $entry 0] - $low) / $step))}]
    lset columns $index [concat [lindex $columns $index] [list $entry]]
  }
  return $columns
}

set chains {}
set core_list [lsort -integer -index 0 $domain_flops(clk_core)]
set count [llength $core_list]
set column_width [expr {round($scan_column_width * $dbu)}]
for {set strip 0} {$strip < $scan_chains_core} {incr strip} {
  set first [expr {$strip * $count / $scan_chains_core}]
  set last  [expr {($strip + 1) * $count / $scan_chains_core - 1}]
  set chain {}
  set north 1
  foreach column [scan_columns [lrange $core_list $first $last] $column_width] {
    if {$north} {
      lappend chain {*}[lsort -integer -index 1 $column]
    } else {
      lappend chain {*}[lsort -integer -decreasing -index 1 $column]
    }
    set north [expr {!$north}]
  }
  lappend chains $chain
}
set fab_list [lsort -integer -index 1 $domain_flops(clk_fab)]
lappend chains $fab_list

proc pin_clear {x taken spacing} {
  foreach other $taken {
    if {abs($other - $x) < $spacing} {
      return 0
    }
  }
  return 1
}

set chain_index 0
foreach chain $chains {
  set flops [lmap entry $chain {lindex $entry 2}]

  # No chain may end on the first stage of a synchronizer.
  set tail [expr {[llength $flops] - 1}]
  while {$tail > 0 && [regexp $sync_first_stage [[lindex $flops $tail] getName]]} {
    incr tail -1
  }
  set flops [concat [lrange $flops 0 [expr {$tail - 1}]] [lrange $flops [expr {$tail + 1}] end] [list [lindex $flops $tail]]]

  # A clk_core chain's scan ports move along the south edge to its first
  # and last flops. Under the west zone, the east chains' scan inputs ran
  # 250 um to their first flops and missed the port budget (run 18: -1.5 ps
  # at scan_in[14]).
  # A port keeps scan_pin_spacing from every other south pin, which
  # place_pin does not check (run 30: scan_in[3] on an AHB pin).
  if {$chain_index < $scan_chains_core} {
    set die_bottom [expr {[[$block getDieArea] yMin] / double($dbu)}]
    foreach {port flop} [list scan_in [lindex $flops 0] scan_out [lindex $flops end]] {
      set name "$port\[$chain_index\]"
      set taken {}
      foreach bterm [$block getBTerms] {
        if {[$bterm getName] eq $name} {
          continue
        }
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          if {[$box yMin] == [[$block getDieArea] yMin]} {
            lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          }
        }
      }
      set pin_x [expr {[lindex [$flop getLocation] 0] / double($dbu)}]
      set step 1
      while {![pin_clear $pin_x $taken $scan_pin_spacing]} {
        set pin_x [expr {$pin_x + ($step % 2 ? 1 : -1) * $step * $scan_pin_spacing / 2.0}]
        incr step
      }
      place_pin -pin_name $name -layer $pin_layer_vertical \
        -location [list $pin_x $die_bottom] -force_to_die_boundary
    }
  }

  # The scan input was unconnected when the ports got their buffers, so it
  # gets one now, at its pin, to drive the way to the chain's first flop.
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block scan_in_$chain_index]
    $scan_in connect $port_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_port_buffer] scan_in_buffer_$chain_index]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain_index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous
  set pin_box [$scan_in getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + round($pin_buffer_offset * $dbu)}]
  $buffer setPlacementStatus PLACED
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_${chain_index}_$position]
      $output connect $previous
    }
    incr position
  }

  # The scan output's driver, a buffer of a constant, now takes the chain.
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set out_net  [$scan_out getNet]
  set driver   ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set input ""
  if {$driver ne ""} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
  }
  if {$input ne ""} {
    $input disconnect
    $input connect $previous
    set pin_box [$scan_out getBBox]
    $driver setLocation [$pin_box xMin] [$core yMin]
  } else {
    if {$driver ne ""} {
      foreach iterm [$driver getITerms] {
        if {[$iterm getNet] eq $out_net} {
          $iterm disconnect
        }
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain_index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    set pin_box [$scan_out getBBox]
    $buffer setLocation [$pin_box xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
  }
  puts "place: chain $chain_index has [llength $flops] flops"
  incr chain_index
}
global_connect

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

detailed_placement

unset_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}
set_dont_use $dont_use_cells
estimate_parasitics -placement
respin_margin on
repair_timing -setup -setup_margin $setup_margin
respin_margin off

# Lane cells back into their tiles
# With the fences gone, repair and legalization can pull a lane cell out of
# its tile (run 36: a lane 0 flop whose D logic synthesis shares with the
# other two lanes stood 28 um into the next tile). Every lane cell but a
# repeater that stands outside its tile goes to the nearest place inside,
# and the legalizer then finds it a site there.
foreach region $lane_regions {
  regexp {([0-9]+)$} [$region getName] -> lane
  set tile($lane) [lindex [$region getBoundaries] 0]
}
set returned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || [regexp {^(BUF|INV|HB)} [$master getName]]} {
    continue
  }
  if {![regexp $lane_pattern [$inst getName] -> lane] || ![info exists tile($lane)]} {
    continue
  }
  set box $tile($lane)
  lassign [$inst getLocation] x y
  set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
  set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
  if {$inside_x != $x || $inside_y != $y} {
    $inst setLocation $inside_x $inside_y
    incr returned
  }
}
puts "place: $returned lane cells put back into their tiles"

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

set cells 0
set slvt  0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "place: %d cells, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

save_stage 3_place
