# ============================================================================
# pdn.tcl : power grid, M1 rails to the M8 and M9 mesh
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Each M8 strap lies over an M6 strap of its own net. M9 carries nothing
# but power, so its straps are as dense as the wide-metal spacing allows,
# and the bumps feed them directly. M8 straps on every third M6 strap of
# their net feed the M6 straps between them through M5 over at most 8 um.
# On the pitch of M6 they put metal over most of M7 and cost 80 ps of clock
# insertion and 25 ps of setup (layout run 10); on every fifth, the M5 and
# M6 path read 6.7% of drop with the rest (run 18).
set m5_offset 0.3
set m6_offset 1.0
set m8_offset [expr {$m6_offset + $m6_width / 2 - $m8_width / 2 + $m6_pitch}]
set m9_offset 1.0

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2 - $m5_width}] -offset $m5_offset
# Install port strip
# The rows between the east staging banks and the core's edge hold the
# install port's registers and their clock buffers, the densest current of
# the block, on rail stubs that the banks cut short. The strip gets straps
# of both nets in turn every strip_strap_step, clear of the main straps
# (run 18: 45 mV there against 20 mV elsewhere).
set core_right [expr {$core_x + $core_width}]
set strip_left $core_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_right [expr {[[$inst getBBox] xMax] / double($dbu) + $macro_halo}]
    if {$macro_right > $strip_left && $macro_right < $core_right - 1.0} {
      set strip_left $macro_right
    }
  }
}
set main_straps {}
for {set x [expr {$core_x + $m5_offset}]} {$x < $core_right} {set x [expr {$x + $m5_pitch / 2}]} {
  lappend main_straps $x
}
set strip_nets {VDD VSS}
set strip_straps 0
for {set x [expr {$strip_left + $m5_width}]} {$x < $core_right - $m5_width} {set x [expr {$x + $strip_strap_step}]} {
  set clear 1
  foreach main $main_straps {
    if {abs($main - $x) < 0.4} {
      set clear 0
    }
  }
  if {!$clear} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch \
    -offset [expr {$x - $m5_width / 2 - $core_x}] -number_of_straps 1 \
    -nets [lindex $strip_nets [expr {$strip_straps % 2}]]
  incr strip_straps
}
puts "pdn: $strip_straps M5 straps in the install port strip from x $strip_left"

add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch \
  -spacing [expr {$m6_pitch / 2 - $m6_width}] -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2 - $m8_width}] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2 - $m9_width}] -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The macros' supply pins run east to west on M4, under the M5 straps.
define_pdn_grid -name sram -macro -default -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# M6 to M8 stacks
# ----------------------------------------------------------------------------

# The generator builds no stack from M6 to M8, and no M7 strap may cross the
# NIC's tracks. Single-cut stacks are dropped where an M8 strap overlies an
# M6 strap of its net, each on a free M7 track. The M7 landing is drawn
# 72 nm tall to meet the layer's minimum area.
set tech      [$db getTech]
set via_67    [$tech findVia VIA67]
set via_78    [$tech findVia VIA78]
set m7        [$tech findLayer M7]
set landing_x [expr {round(($nic_track_offset + $nic_track_pitch / 3) * $dbu)}]
set step      [expr {round($m7_landing_pitch * $dbu)}]
set half_w    [expr {round($nic_track_width / 2 * $dbu)}]
set half_h    [expr {round(0.036 * $dbu)}]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_boxes {}
  set m8_boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        M8 { lappend m8_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }
  set swire [lindex [$net getSWires] 0]
  set stacks 0
  foreach upper $m8_boxes {
    lassign $upper ux0 uy0 ux1 uy1
    foreach lower $m6_boxes {
      lassign $lower lx0 ly0 lx1 ly1
      if {$ly0 < $uy0 || $ly1 > $uy1} {
        continue
      }
      set y  [expr {($ly0 + $ly1) / 2}]
      set x0 [expr {max($ux0, $lx0) + 2 * $half_h}]
      set x1 [expr {min($ux1, $lx1) - 2 * $half_h}]
      set x  [expr {$landing_x + (($x0 - $landing_x + $step - 1) / $step) * $step}]
      for {} {$x <= $x1} {incr x $step} {
        odb::dbSBox_create $swire $via_67 $x $y STRIPE
        odb::dbSBox_create $swire $via_78 $x $y STRIPE
        odb::dbSBox_create $swire $m7 [expr {$x - $half_w}] [expr {$y - $half_h}] \
          [expr {$x + $half_w}] [expr {$y + $half_h}] STRIPE
        incr stacks
      }
    }
  }
  puts "pdn: $stacks M6 to M8 stacks on $net_name"
}

# ----------------------------------------------------------------------------
# Bumps and checks
# ----------------------------------------------------------------------------

# The bumps of both nets stand in columns 50 um apart, power bumps on rows
# 50 um apart and ground bumps on the rows between. The rows are centred as
# one set, so that each net has a row within 37 um of the north and south
# edges. The last column stands bump_east_margin inside the east edge, over
# the install port strip, and the west edge, where the current is lowest,
# takes the rest of the spare width. Each 16 um pad feeds the M9 straps of
# its net that it covers, at points 3 um apart along them. The list of feed
# points is the IR check's.
set columns [expr {int($core_width / $bump_pitch) + 1}]
set rows    [expr {int($core_height / $bump_pitch) + 1}]
set first_x [expr {$core_x + $core_width - $bump_east_margin - ($columns - 1) * $bump_pitch}]
set first_y [expr {$core_y + ($core_height - ($rows - 0.5) * $bump_pitch) / 2}]
set feed_reach [expr {floor(($bump_pad - $m9_width) / 2 / $bump_feed_step) * $bump_feed_step}]

set bump_file [open $build_dir/bumps.csv w]
puts $bump_file "net,layer,x_um,y_um"
foreach {net_name row_shift} {VDD 0.0 VSS 0.5} {
  # M9 straps as drawn, since the generator trims them past the last M8
  # strap that they meet
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  set points 0
  for {set row -1} {$row <= $rows} {incr row} {
    set y [expr {$first_y + ($row + $row_shift) * $bump_pitch}]
    if {$y - $bump_pad / 2 < $core_y || $y + $bump_pad / 2 > $core_y + $core_height} {
      continue
    }
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$first_x + $column * $bump_pitch}]
      foreach strap $straps {
        lassign $strap strap_x strap_bottom strap_top
        if {abs($strap_x - $x) > ($bump_pad - $m9_width) / 2} {
          continue
        }
        for {set feed [expr {-$feed_reach}]} {$feed <= $feed_reach} {set feed [expr {$feed + $bump_feed_step}]} {
          set feed_y [expr {$y + $feed}]
          if {$feed_y - $m9_width / 2 < $strap_bottom || $feed_y + $m9_width / 2 > $strap_top} {
            continue
          }
          puts $bump_file [format "%s,M9,%.3f,%.3f" $net_name $strap_x $feed_y]
          incr points
        }
      }
    }
  }
  puts "pdn: $points feed points on $net_name"
}
close $bump_file

check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
