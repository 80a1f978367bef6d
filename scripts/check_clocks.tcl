# ============================================================================
# check_clocks.tcl : clock skew, insertion delay and SRAM offset
# ============================================================================

# One mode and one corner a session (CHECK_MODE, CHECK_CORNER), on the final
# DEF with sign-off's extracted parasitics of that corner.

set flow_dir [file dirname [file normalize [info script]]]/../flow
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set mode       $::env(CHECK_MODE)
set corner     $::env(CHECK_CORNER)
set layout     [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/6_final.def"}]
set spef       $::env(CHECK_SPEF_DIR)/$corner.spef

# Limits from the specification's clock budget
set skew_limit      30.0
set sram_early_min  0.0

set passed 0
set failed 0
proc verdict {name ok text} {
  global passed failed
  if {$ok} {
    puts "pass  $name: $text"
    incr passed
  } else {
    puts "FAIL  $name: $text"
    incr failed
  }
}

foreach needed [list $layout $spef] {
  if {![file exists $needed]} {
    puts "FAIL  inputs: $needed does not exist"
    puts "0 passed, 1 failed"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

read_corner_liberty $corner
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
read_def $layout

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $spef

# Insertion delay is read without on-chip variation.
unset_timing_derate

# ----------------------------------------------------------------------------
# Registers and SRAMs of each clock
# ----------------------------------------------------------------------------

foreach cell [get_cells *u_macro] {
  set is_sram([get_full_name $cell]/clk) 1
}

foreach clock [get_clocks *] {
  set clock_name [get_name $clock]
  set register_pins [all_registers -clock $clock -clock_pins]
  set arrivals {}
  set worst_slew 0.0
  set sram_arrivals {}
  foreach pin $register_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      continue
    }
    set slew [get_property $pin slew_max_rise]
    if {$slew ne "" && $slew > $worst_slew} {
      set worst_slew $slew
    }
    if {[info exists is_sram([get_full_name $pin])]} {
      lappend sram_arrivals $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    verdict $mode/$corner/$clock_name/registers 0 "no register clock pin has an arrival"
    continue
  }

  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest   [tcl::mathfunc::max {*}$arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew     [expr {$latest - $earliest}]
  puts [format "%s %s %s: %d registers, insertion %.1f / %.1f / %.1f ps (least, mean, most), worst clock pin slew %.1f ps" \
    $mode $corner $clock_name [llength $arrivals] $earliest $mean $latest $worst_slew]
  verdict $mode/$corner/$clock_name/skew [expr {$skew <= $skew_limit}] \
    [format "%.1f ps over the registers, limit %.1f ps" $skew $skew_limit]

  if {[llength $sram_arrivals] > 0} {
    set sram_latest   [tcl::mathfunc::max {*}$sram_arrivals]
    set sram_earliest [tcl::mathfunc::min {*}$sram_arrivals]
    set least_early   [expr {$mean - $sram_latest}]
    verdict $mode/$corner/$clock_name/sram_offset [expr {$least_early > $sram_early_min}] \
      [format "%d SRAMs %.1f to %.1f ps ahead of the register mean" \
        [llength $sram_arrivals] $least_early [expr {$mean - $sram_earliest}]]
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
