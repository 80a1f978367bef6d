# ============================================================================
# eco_b0.tcl : revision B0 changes wired into A0's spare cells
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

# A0's final database is the start, because its fill belongs to the base
# layers. Filling 5_eco again could place fill differently, and the layers
# below M1 would no longer match A0's masks.
set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 6_final

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set b0_dir $build_dir/b0
file mkdir $b0_dir

set max_spare_cells 30

# Report lines
set report {}

proc note {line} {
  global report
  puts "eco_b0: $line"
  lappend report $line
}

# ----------------------------------------------------------------------------
# Logic values
# ----------------------------------------------------------------------------

# Nets are valued over a set of patterns, one bit a pattern, from the
# Liberty function of each gate. A net that matches a target over every
# pattern is taken to compute it. Up to 20 variables, the patterns are all
# the cases. Over more, they are a sample, and a match is no proof.

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_registers {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [regexp "^${pattern}(\\$.*)?\$" [plain_name [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "eco_b0: no register matches $pattern"
  }
  return $found
}

proc find_register {pattern} {
  set found [find_registers $pattern]
  if {[llength $found] != 1} {
    error "eco_b0: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# The register's output net, + for Q and - for QN
proc register_output {inst} {
  foreach {pin polarity} {Q + QN -} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] $polarity]
    }
  }
  error "eco_b0: [$inst getName] drives no net"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_source {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master isSequential]}]
}

proc output_function {master pin} {
  global function_of
  set key $master/$pin
  if {![info exists function_of($key)]} {
    set text [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    if {$text eq ""} {
      error "eco_b0: $master/$pin has no Liberty function"
    }
    set text [string map {! ~ * & + |} $text]
    regsub -all {\m([A-Z][A-Z0-9]*)\M} $text {$in(\1)} text
    set function_of($key) $text
  }
  return $function_of($key)
}

# A gate's output, if its inputs are valued or constant
proc gate_value {inst output} {
  global value_of mask
  array set in {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists value_of([$net getId])]} {
      set constant [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$constant eq "" || ![string match TIE* [[[$constant getInst] getMaster] getName]]} {
        return ""
      }
      set value_of([$net getId]) [gate_value [$constant getInst] $constant]
    }
    set in([[$iterm getMTerm] getName]) $value_of([$net getId])
  }
  set value [expr [output_function [[$inst getMaster] getName] [[$output getMTerm] getName]]]
  return [expr {$value & $mask}]
}

# Values for the variables: every pattern of up to 20 variables, else one
# pattern with none set, one with each alone and 64 drawn at random.
# Variables are registers, port:NAME or net:NAME. Returns each variable's
# values.
proc set_patterns {variables} {
  global value_of mask pattern_count
  array unset value_of
  set count [llength $variables]
  set tables {}
  if {$count <= 20} {
    set width [expr {1 << $count}]
    for {set index 0} {$index < $count} {incr index} {
      set run [expr {1 << $index}]
      set table [expr {((1 << $run) - 1) << $run}]
      for {set span [expr {2 * $run}]} {$span < $width} {set span [expr {2 * $span}]} {
        set table [expr {$table | ($table << $span)}]
      }
      lappend tables $table
    }
  } else {
    set width [expr {$count + 65}]
    expr {srand(7)}
    for {set index 0} {$index < $count} {incr index} {
      set table [expr {1 << ($index + 1)}]
      for {set bit [expr {$count + 1}]} {$bit < $width} {incr bit} {
        if {rand() < 0.05} {
          set table [expr {$table | (1 << $bit)}]
        }
      }
      lappend tables $table
    }
  }
  set mask [expr {(1 << $width) - 1}]
  set pattern_count $width
  foreach variable $variables table $tables {
    if {[string match port:* $variable]} {
      set net [[[ord::get_db_block] findBTerm [string range $variable 5 end]] getNet]
      set value_of([$net getId]) $table
    } elseif {[string match net:* $variable]} {
      set net [[ord::get_db_block] findNet [string range $variable 4 end]]
      set value_of([$net getId]) $table
    } else {
      lassign [register_output $variable] net polarity
      set value_of([$net getId]) [expr {$polarity eq "+" ? $table : $mask ^ $table}]
    }
  }
  return $tables
}

# Values every net that the valued nets and constants alone drive
proc spread_values {} {
  global value_of
  set block [ord::get_db_block]
  set queue [lmap id [array names value_of] {odb::dbNet_getNet $block $id}]
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [is_source [$load getInst]]} {
        continue
      }
      set inst [$load getInst]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set out_net [$output getNet]
        if {[info exists value_of([$out_net getId])]} {
          continue
        }
        set value [gate_value $inst $output]
        if {$value ne ""} {
          set value_of([$out_net getId]) $value
          lappend queue $out_net
        }
      }
    }
  }
}

# Nets equal to a target (+) or to its complement (-)
proc matching_nets {target} {
  global value_of mask
  spread_values
  set block [ord::get_db_block]
  set found {}
  foreach id [array names value_of] {
    if {$value_of($id) == $target} {
      lappend found [list [odb::dbNet_getNet $block $id] +]
    } elseif {$value_of($id) == ($mask ^ $target)} {
      lappend found [list [odb::dbNet_getNet $block $id] -]
    }
  }
  return $found
}

proc describe {candidates} {
  return [join [lmap candidate $candidates {
    lassign $candidate net polarity
    format "%s (%s)" [$net getName] $polarity
  }] ", "]
}

# Loads outside the valued cone. Nets that carry one variable alone, nets
# listed in skip and tied nets are passed by.
proc outside_loads {tables skip_name} {
  global value_of mask
  upvar $skip_name skip
  array set single_bit {}
  foreach table $tables {
    set single_bit($table) 1
    set single_bit([expr {$mask ^ $table}]) 1
  }
  set block [ord::get_db_block]
  set found {}
  foreach id [array names value_of] {
    if {[info exists single_bit($value_of($id))] || [info exists skip($id)]} {
      continue
    }
    set net [odb::dbNet_getNet $block $id]
    set driver [driver_of $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inside 0
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [info exists value_of([[$output getNet] getId])]} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend found [list $net $load]
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Places and ties
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc tied_low {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  return [expr {$driver ne "" && [string match TIELO* [[[$driver getInst] getMaster] getName]]}]
}

# The clock pin's path back to clk_core, through buffers and inverters only
proc ungated_core_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [expr {[[lindex $ports 0] getName] eq "clk_core"}]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Scan input driven and scan output read
proc in_chain {inst} {
  set scan_in [[$inst findITerm SI] getNet]
  set output  [[$inst findITerm QN] getNet]
  if {$scan_in eq "NULL" || $output eq "NULL" || [driver_of $scan_in] eq ""} {
    return 0
  }
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$output getBTerms]] > 0}]
}

# Free spares by kind: gates with every input tied low and no output net,
# and scan flops with D tied low, a clock straight from clk_core and a
# place in a chain
set spare_kinds {NAND2 NOR2 INV AOI22 OAI22 AO22 XOR2 SDFH}
set free_spares [dict create]
set passed_flops 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_[0-9]+_[0-9]+$} [$inst getName]]} {
    continue
  }
  regexp {^([A-Z]+[0-9]*)x} [[$inst getMaster] getName] -> kind
  if {$kind ni $spare_kinds} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "SDFH"} {
      if {$pin eq "D" && ![tied_low [$iterm getNet]]} {
        set free 0
      }
    } elseif {[$iterm isInputSignal] && ![tied_low [$iterm getNet]]} {
      set free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  if {$free && $kind eq "SDFH" && !([ungated_core_clock $inst] && [in_chain $inst])} {
    incr passed_flops
    set free 0
  }
  if {$free} {
    dict lappend free_spares $kind [concat [list $inst] [inst_centre $inst]]
  }
}
dict for {kind spares} $free_spares {
  note "[llength $spares] free $kind spares"
}
note "$passed_flops free spare flops passed by, on a gated clock or out of a chain"

# Nearest free spare. On A0's paths the faster spares of the respin groups
# are taken first, where one is within reach, since an x1 RVT gate in the
# issue select cost B0 48.7 ps on layout run 22.
proc take_spare {kind point {fast 0}} {
  global free_spares spare_reach dbu
  lassign $point x y
  set best -1
  set best_distance 1e30
  set index -1
  foreach spare [dict get $free_spares $kind] {
    incr index
    set distance [expr {abs([lindex $spare 1] - $x) + abs([lindex $spare 2] - $y)}]
    if {$fast && [string match *_R [[[lindex $spare 0] getMaster] getName]]} {
      set distance [expr {$distance + $spare_reach * $dbu}]
    }
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "eco_b0: no free $kind spare left"
  }
  set spare [lindex [dict get $free_spares $kind] $best]
  dict set free_spares $kind [lreplace [dict get $free_spares $kind] $best $best]
  return [lindex $spare 0]
}

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

# Spares and some repaired cells are dont_touch, which blocks connection
# edits, so the flag is lifted for each edit and put back.
proc rewire {iterm net} {
  global touched
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set touched([$old getId]) $old
    $iterm disconnect
  }
  $iterm connect $net
  set touched([$net getId]) $net
  $inst setDoNotTouch $kept
}

# Spares used, by change
proc record_spare {inst name point} {
  global change used_cells dbu
  lassign [inst_centre $inst] x y
  set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / double($dbu)}]
  dict lappend used_cells $change [list $inst $name $distance]
}

# A spare gate of the kind near the change, its named pins on the given
# nets, a faster one if asked. The other inputs stay tied low. Returns the
# new output net.
proc add_gate {kind name connections {fast 0}} {
  global block change_point levels
  set inst [take_spare $kind $change_point $fast]
  record_spare $inst $name $change_point
  set output [odb::dbNet_create $block b0_$name]
  set depth 0
  foreach {pin net} $connections {
    rewire [$inst findITerm $pin] $net
    set depth [expr {max($depth, [gate_levels $net])}]
  }
  set levels([$output getId]) [expr {$depth + 1}]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm $output
    }
  }
  return $output
}

# Spare gates between a net and A0's logic
proc gate_levels {net} {
  global levels
  set id [$net getId]
  return [expr {[info exists levels($id)] ? $levels($id) : 0}]
}

# The candidates that are no buffered or inverted copy of another
proc first_nets {candidates} {
  set found {}
  foreach candidate $candidates {
    set driver [driver_of [lindex $candidate 0]]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      lappend found $candidate
    }
  }
  return $found
}

# A net of the wanted polarity among the candidates, nearest to the change;
# a spare inverter where only the other polarity exists.
proc literal {name candidates polarity} {
  global change_point
  lassign $change_point x y
  set best ""
  set best_distance 1e30
  foreach candidate $candidates {
    lassign $candidate net net_polarity
    if {$net_polarity ne $polarity} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    lassign [inst_centre [$driver getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    return $best
  }
  if {[llength $candidates] == 0} {
    error "eco_b0: no net carries $name"
  }
  set other [lindex $candidates 0 0]
  return [add_gate INV ${name}_[expr {$polarity eq "+" ? "high" : "low"}] [list A $other]]
}

# Mean place of instances
proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# ----------------------------------------------------------------------------
# Frozen state
# ----------------------------------------------------------------------------

# Every instance with its master, place and status, and every clock net
# with the pins that it joins. Both are compared after routing.
proc frozen_state {} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set clocks {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set pins [lmap iterm [$net getITerms] {format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
      lappend clocks [list [$net getName] [lsort $pins]]
    }
  }
  return [list [lsort -index 0 $cells] [lsort -index 0 $clocks]]
}

# State before the edits
set frozen_before [frozen_state]
note "[llength [lindex $frozen_before 0]] instances and [llength [lindex $frozen_before 1]] clock nets recorded"

# Routing layers, as in the route stage
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
dict for {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set used_cells [dict create]
array set touched {}

# ----------------------------------------------------------------------------
# Change 1: shared secret first when every lane was above 12
# ----------------------------------------------------------------------------

set change 1

# lanes_crowded, a spare flop, holds every lane above 12 from the cycle
# before, and while it and shared_pending are both set a waiting shared
# secret goes first. The issue logic reads the key-generation queue as
# keygen_pending and keygen_wait[scan_slot], which synthesis and repair may
# split into ORs of groups of its bits, and synthesis is free to use one as
# a bound on another: no keygen_wait bit is set while keygen_pending is low.
# Every such net is therefore replaced, at every gate outside the queue that
# reads it, by its value with the queue empty whenever lanes_crowded &
# shared_pending. The issue logic then sees A0's case of an empty
# key-generation queue and issues the shared secret. The queue's own next
# state reads its bits alone and is left as it is.
set keygen_wait [find_registers {u_session_scheduler\.keygen_wait\[[0-9]+\]}]
set scan_slot   [find_registers {u_session_scheduler\.scan_slot\[[0-9]+\]}]
set tables [set_patterns [concat $keygen_wait $scan_slot]]
set keygen_tables [lrange $tables 0 [llength $keygen_wait]-1]
set slot_tables   [lrange $tables [llength $keygen_wait] end]
spread_values
array set no_skip {}
set frontier [outside_loads $tables no_skip]
array set full_value [array get value_of]

# keygen_pending and keygen_wait[scan_slot] over the patterns
set any_waiting 0
foreach table $keygen_tables {
  set any_waiting [expr {$any_waiting | $table}]
}
set waiting_at_slot 0
for {set pattern 0} {$pattern < $pattern_count} {incr pattern} {
  set slot 0
  foreach inst $scan_slot table $slot_tables {
    regexp {scan_slot\[([0-9]+)\]} [plain_name [$inst getName]] -> bit
    set slot [expr {$slot | ((($table >> $pattern) & 1) << $bit)}]
  }
  foreach inst $keygen_wait table $keygen_tables {
    regexp {keygen_wait\[([0-9]+)\]} [plain_name [$inst getName]] -> index
    if {$index == $slot && (($table >> $pattern) & 1)} {
      set waiting_at_slot [expr {$waiting_at_slot | (1 << $pattern)}]
    }
  }
}
set pending [matching_nets $any_waiting]
set at_slot [matching_nets $waiting_at_slot]
note "keygen_pending over [llength $keygen_wait] keygen_wait registers: [describe $pending]"
note "keygen_wait\[scan_slot\]: [describe $at_slot]"

# The same cone with the queue empty. A net read outside that keeps its
# values is a decode of scan_slot alone and is passed by.
array unset value_of
foreach inst [concat $keygen_wait $scan_slot] table [concat [lmap table $keygen_tables {expr 0}] $slot_tables] {
  lassign [register_output $inst] net polarity
  set value_of([$net getId]) [expr {$polarity eq "+" ? $table : $mask ^ $table}]
}
spread_values

set readers {}
foreach entry $frontier {
  lassign $entry net load
  set id [$net getId]
  if {$value_of($id) == $full_value($id)} {
    continue
  }
  if {$value_of($id) == 0} {
    set polarity +
  } elseif {$value_of($id) == $mask} {
    set polarity -
  } else {
    error "eco_b0: [$net getName], read by [[$load getInst] getName], is not constant with the key-generation queue empty"
  }
  if {$full_value($id) == $any_waiting || $full_value($id) == ($mask ^ $any_waiting)} {
    set kind pending
  } elseif {$full_value($id) == $waiting_at_slot || $full_value($id) == ($mask ^ $waiting_at_slot)} {
    set kind slot
  } else {
    set kind group
  }
  lappend readers [list $load $polarity $kind $net]
}
if {[llength $readers] == 0} {
  error "eco_b0: the key-generation queue has no reader outside it"
}
set reader_insts [lmap reader $readers {[lindex $reader 0] getInst}]
note "readers: [join [lmap reader $readers {format "%s/%s (%s %s)" [[[lindex $reader 0] getInst] getName] [[[lindex $reader 0] getMTerm] getName] [lindex $reader 2] [lindex $reader 1]}] {, }]"

# shared_pending as the OR of nets that each carry the OR of a group of
# shared_wait bits, fewest first, since synthesis may leave no net that
# carries it whole. The patterns with one bit set give each net's group.
set shared_wait [find_registers {u_session_scheduler\.shared_wait\[[0-9]+\]}]
if {[llength $shared_wait] <= 20} {
  error "eco_b0: [llength $shared_wait] shared_wait registers, where the groups are read from patterns with one bit set"
}
set tables [set_patterns $shared_wait]
spread_values
set groups {}
foreach id [array names value_of] {
  set value $value_of($id)
  set polarity [expr {$value & 1 ? "-" : "+"}]
  set high [expr {$polarity eq "-" ? $mask ^ $value : $value}]
  set group {}
  set any 0
  for {set index 0} {$index < [llength $tables]} {incr index} {
    if {($high >> ($index + 1)) & 1} {
      lappend group $index
      set any [expr {$any | [lindex $tables $index]}]
    }
  }
  if {[llength $group] > 1 && $any == $high} {
    lappend groups [list [odb::dbNet_getNet $block $id] $polarity $group]
  }
}
set shared_parts {}
set missing {}
for {set index 0} {$index < [llength $tables]} {incr index} {
  lappend missing $index
}
while {[llength $missing] > 0} {
  set best ""
  set best_count 0
  foreach candidate [first_nets $groups] {
    set count 0
    foreach index [lindex $candidate 2] {
      if {$index in $missing} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "eco_b0: no net carries shared_wait bits $missing in a group"
  }
  lappend shared_parts [lrange $best 0 1]
  set remaining {}
  foreach index $missing {
    if {$index ni [lindex $best 2]} {
      lappend remaining $index
    }
  }
  set missing $remaining
}
note "shared_pending from [llength $shared_parts] nets: [describe $shared_parts]"

# Busy counts by lane and bit
set busy_insts [find_registers {u_session_scheduler\.busy_count\[[0-9]+\]\[[0-9]+\]}]
set busy [dict create]
foreach inst $busy_insts {
  regexp {busy_count\[([0-9]+)\]\[([0-9]+)\]} [plain_name [$inst getName]] -> lane bit
  dict set busy $lane $bit $inst
}
set lanes [lsort -integer [dict keys $busy]]
foreach lane $lanes {
  if {[lsort -integer [dict keys [dict get $busy $lane]]] ne {0 1 2 3 4}} {
    error "eco_b0: lane $lane has busy count bits [dict keys [dict get $busy $lane]]"
  }
}
note "busy counts of lanes $lanes"

# rst_state, the reset of the scheduler and the register file: rst &
# rst_held, where rst = stage2 & ~test_mode
set core_stage [find_register {u_core_reset\.stage2}]
set reset_held [find_register {rst_held}]
lassign [set_patterns [list $core_stage $reset_held port:test_mode]] stage held test
set reset [matching_nets [expr {$stage & $held & ($mask ^ $test)}]]
note "rst_state: [llength $reset] nets"

# The flag's flop stands beside the busy counts, so that the compare and the
# late reset need no long wire before the flop's D. A fast inverter of the
# compare group beside it drives the flag to the readers, which can stand
# far away (117 um on run 35, where the flop's own output took 257 ps over
# that wire).
set compare_point [centre_of $busy_insts]
set crowded_flop  [take_spare SDFH $compare_point]
set crowded_low   [[$crowded_flop findITerm QN] getNet]
set flop_point    [inst_centre $crowded_flop]
record_spare $crowded_flop lanes_crowded $compare_point
note "lanes_crowded in [$crowded_flop getName], output [$crowded_low getName]"

set change_point $compare_point

# A count of 13 or more on five bits: bit 4, or bits 3 and 2 with bit 1 or
# bit 0. Each lane gives below = not (bits 3, 2 and 1 or 0), and the lane
# is at 12 or fewer when bit 4 is low and below is high.
set free_terms {}
foreach lane $lanes {
  foreach bit {0 1 2 3 4} {
    set low($bit) [literal busy_count_${lane}_$bit [list [register_output [dict get $busy $lane $bit]]] -]
  }
  set upper [add_gate NOR2 lane${lane}_bits_3_2 [list A $low(3) B $low(2)]]
  set lower [add_gate NAND2 lane${lane}_bits_1_0 [list A $low(1) B $low(0)]]
  set below [add_gate NAND2 lane${lane}_below_13 [list A $upper B $lower]]
  lappend free_terms [list $low(4) $below]
}

# The flag's next state: no lane at 12 or fewer and no reset. AOI22s take
# the lane terms and the reset two at a time, and AO22s with their B inputs
# left tied low AND the results.
set reset_high [literal rst_state $reset +]
lappend free_terms [list $reset_high $reset_high]
set parts {}
foreach {first second} $free_terms {
  if {$second eq ""} {
    lappend parts [add_gate NAND2 none_free_[llength $parts] [list A [lindex $first 0] B [lindex $first 1]]]
  } else {
    lappend parts [add_gate AOI22 none_free_[llength $parts] [list A1 [lindex $first 0] A2 [lindex $first 1] \
      B1 [lindex $second 0] B2 [lindex $second 1]]]
  }
}
set joins 0
while {[llength $parts] > 1} {
  set joined {}
  foreach {first second} $parts {
    if {$second eq ""} {
      lappend joined $first
    } else {
      lappend joined [add_gate AO22 none_free_and_[incr joins] [list A1 $first A2 $second]]
    }
  }
  set parts $joined
}
set crowded_next [lindex $parts 0]
rewire [$crowded_flop findITerm D] $crowded_next
set rewired [list [list [$crowded_flop findITerm D] + flag]]

# The flag's true output, driven across the die from beside the flop
set change_point $flop_point
set crowded_high [add_gate INV lanes_crowded_high [list A $crowded_low] 1]
set change_point [centre_of $reader_insts]

# shared_pending beside the readers, from its parts: a NAND2 where they are
# two complemented nets, else an OR tree of NAND2s and NOR2s, with an
# inverter to even out a mixed pair or the last polarity. keep_view below
# needs it only where the parts are not one or two complemented nets.
set parts_complemented [expr {[llength $shared_parts] <= 2 && [lsearch -index 1 $shared_parts +] < 0}]
if {$parts_complemented && [lsearch -index 1 $readers -] < 0} {
  set terms {}
} else {
  set terms $shared_parts
}
set joins 0
while {[llength $terms] > 1} {
  lassign [lindex $terms 0] first first_polarity
  lassign [lindex $terms 1] second second_polarity
  if {$first_polarity ne $second_polarity} {
    set second [add_gate INV shared_pending_part_[incr joins] [list A $second]]
  }
  if {$first_polarity eq "-"} {
    set joined [list [add_gate NAND2 shared_pending_[incr joins] [list A $first B $second] 1] +]
  } else {
    set joined [list [add_gate NOR2 shared_pending_[incr joins] [list A $first B $second] 1] -]
  }
  set terms [concat [list $joined] [lrange $terms 2 end]]
}
if {[llength $terms] == 1} {
  lassign [lindex $terms 0] shared_high shared_polarity
  if {$shared_polarity eq "-"} {
    set shared_high [add_gate INV shared_pending [list A $shared_high] 1]
  }
}

# Each reader takes the net that it reads in A0 with the queue shown empty
# while lanes_crowded & shared_pending, from an AO22: a net that is 1 with
# the queue empty ORed with lanes_crowded & shared_pending, and one that is
# 0 ANDed with keep_view, their complement. keep_view is an AO22 of the
# complemented parts of shared_pending and the flag's complement, inverted
# again beside the readers, where the parts are one or two complemented
# nets, and else a NAND2.
foreach reader [lsort -index 1 $readers] {
  lassign $reader load polarity kind net
  set key [$net getId]
  if {![info exists masked($key)]} {
    set name ${kind}_[incr masked_count($kind)]
    if {$polarity eq "+"} {
      if {![info exists keep_view]} {
        if {$parts_complemented} {
          set crowded_near [add_gate INV lanes_crowded_low [list A $crowded_high] 1]
          set keep_view [add_gate AO22 keygen_queue_shown [list A1 [lindex $shared_parts 0 0] \
            A2 [lindex $shared_parts end 0] B1 $crowded_near B2 $crowded_near] 1]
        } else {
          set keep_view [add_gate NAND2 keygen_queue_shown [list A $crowded_high B $shared_high] 1]
        }
      }
      set masked($key) [add_gate AO22 ${name}_b0 [list A1 $net A2 $keep_view] 1]
    } else {
      set masked($key) [add_gate AO22 ${name}_b0_low [list A1 $net A2 $net B1 $crowded_high B2 $shared_high] 1]
    }
  }
  rewire $load $masked($key)
  lappend rewired [list $load $polarity $kind $net]
}

# Spare gates on each side of the flop
set reader_levels [lmap entry [lrange $rewired 1 end] {gate_levels [[lindex $entry 0] getNet]}]
note "change 1: [gate_levels $crowded_next] spare gate levels from the busy counts to the flop's D,\
  [tcl::mathfunc::max {*}$reader_levels] from its output to A0's logic"

# ----------------------------------------------------------------------------
# Change 2: sticky replay flag in STATUS[10]
# ----------------------------------------------------------------------------

set change 2

set request     [find_register {u_ahb_bridge\.u_sync_req\.stage2}]
set acknowledge [find_register {u_ahb_bridge\.ack_toggle}]
set write       [find_register {u_ahb_bridge\.req_write}]
set wdata_10    [find_register {u_ahb_bridge\.req_wdata\[10\]}]
set replay      [find_register {u_handshake_ctrl\.event_replay}]
set enable_10   [find_register {u_register_file\.irq_enable\[10\]}]
set irq         [find_register {u_register_file\.irq}]
set read_data   [find_register {u_ahb_bridge\.resp_data\[10\]}]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [find_register "u_ahb_bridge\\.req_addr\\\[$bit\\\]"]
}

# reg_valid = (request ^ acknowledge) & ~rst
lassign [set_patterns [list $request $acknowledge $core_stage port:test_mode]] pending_request acknowledged stage test
set valid [matching_nets [expr {($pending_request ^ $acknowledged) & ($mask ^ ($stage & ($mask ^ $test)))}]]
note "reg_valid: [describe $valid]"

# The STATUS address, word 2
set tables [set_patterns $address]
set status_word $mask
foreach table $tables bit {0 1 0 0 0 0 0 0 0 0} {
  set status_word [expr {$status_word & ($bit ? $table : $mask ^ $table)}]
}
set status_address [matching_nets $status_word]
note "STATUS address: [describe $status_address]"

# The spare flop nearest the register file's flags and read port
set change_point [centre_of [list $replay $enable_10 $irq $read_data $write $wdata_10]]
set flag [take_spare SDFH $change_point]
set flag_low [[$flag findITerm QN] getNet]
record_spare $flag replay_flag $change_point
note "replay flag in [$flag getName], output [$flag_low getName]"

# A0's inputs of the interrupt and read data registers
set irq_input  [[$irq findITerm D] getNet]
set read_input [[$read_data findITerm D] getNet]

# STATUS access and write of bit 10
set address_low  [add_gate NAND2 status_access_low [list \
  A [literal status_address $status_address +] B [literal reg_valid $valid +]]]
set address_high [add_gate INV status_access [list A $address_low]]
set write_one    [add_gate NOR2 status_write_bit_10 [list \
  A [literal reg_write [list [register_output $write]] -] \
  B [literal reg_wdata_10 [list [register_output $wdata_10]] -]]]

# The flag is set by a replay, and cleared by a write of 1 unless a replay
# comes in the same cycle.
set flag_cleared [add_gate AO22 replay_flag_cleared [list \
  A1 $flag_low A2 $flag_low B1 $address_high B2 $write_one]]
set flag_next [add_gate AOI22 replay_flag_next [list \
  A1 [literal event_replay [list [register_output $replay]] -] A2 $flag_cleared \
  B1 [literal reset $reset +] B2 [literal reset $reset +]]]
rewire [$flag findITerm D] $flag_next

# STATUS[10] read data
set flag_read [add_gate NOR2 replay_flag_read [list A $address_low B $flag_low]]
set read_next [add_gate AO22 read_data_10_next [list A1 $flag_read A2 $flag_read B1 $read_input B2 $read_input] 1]
rewire [$read_data findITerm D] $read_next

# Interrupt register input
set flag_raised [add_gate NOR2 replay_flag_enabled [list \
  A [literal irq_enable_10 [list [register_output $enable_10]] -] B $flag_low]]
set irq_next [add_gate AO22 irq_next [list \
  A1 $flag_raised A2 [literal reset $reset -] B1 $irq_input B2 $irq_input] 1]
rewire [$irq findITerm D] $irq_next

# ----------------------------------------------------------------------------
# Spare cells used
# ----------------------------------------------------------------------------

set over 0
foreach change {1 2} {
  set cells [dict get $used_cells $change]
  set flops 0
  foreach cell $cells {
    lassign $cell inst name distance
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
    note [format "change %d: %s %s %s, %.1f um from the logic" $change [$inst getName] \
      [[$inst getMaster] getName] $name $distance]
  }
  note "change $change: [llength $cells] spare cells, [expr {[llength $cells] - $flops}] gates and $flops flops"
  if {[llength $cells] > $max_spare_cells} {
    set over 1
  }
}
if {$over} {
  error "eco_b0: a change takes more than $max_spare_cells spare cells"
}

# Every input of every spare is on a net, used or tied low
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "eco_b0: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# ----------------------------------------------------------------------------
# Check of the new logic
# ----------------------------------------------------------------------------

# Each rewired input is valued over every pattern of the registers that it
# reads, with the net that it read in A0 as a variable where that net's own
# cone is wide, and must equal the RTL's expression of B0.
proc check_logic {name net target} {
  global value_of mask pattern_count
  spread_values
  if {![info exists value_of([$net getId])] || $value_of([$net getId]) != $target} {
    error "eco_b0: $name differs from B0's expression"
  }
  note "$name matches B0's expression over all $pattern_count patterns"
}

# Patterns where a count is at most the limit
proc count_at_most {bits limit} {
  global mask
  set any 0
  for {set count 0} {$count <= $limit} {incr count} {
    set match $mask
    for {set bit 0} {$bit < [llength $bits]} {incr bit} {
      set table [lindex $bits $bit]
      set match [expr {$match & ((($count >> $bit) & 1) ? $table : $mask ^ $table)}]
    }
    set any [expr {$any | $match}]
  }
  return $any
}

# Change 1: the flag's next state, ~rst_state & every lane above 12, over
# every count of every lane
set variables {}
foreach lane $lanes {
  foreach bit {0 1 2 3 4} {
    lappend variables [dict get $busy $lane $bit]
  }
}
set tables [set_patterns [concat $variables [list $core_stage $reset_held port:test_mode]]]
lassign [lrange $tables end-2 end] stage held test
set crowded_value [expr {$mask ^ ($stage & $held & ($mask ^ $test))}]
for {set first 0} {$first < [llength $variables]} {incr first 5} {
  set crowded_value [expr {$crowded_value & ($mask ^ [count_at_most [lrange $tables $first [expr {$first + 4}]] 12])}]
}
check_logic "lanes_crowded input" $crowded_next $crowded_value

# Each rewired input: the net that it read in A0, with 0 or 1 in its place
# while lanes_crowded & shared_pending, over every pattern of the flop, that
# net and the parts of shared_pending.
foreach entry [lrange $rewired 1 end] {
  lassign $entry load polarity kind signal_net
  set variables [list $crowded_flop net:[$signal_net getName]]
  foreach part $shared_parts {
    lappend variables net:[[lindex $part 0] getName]
  }
  set tables [set_patterns $variables]
  lassign $tables crowded_value signal_value
  set shared_value 0
  foreach part $shared_parts table [lrange $tables 2 end] {
    set shared_value [expr {$shared_value | ([lindex $part 1] eq "-" ? $mask ^ $table : $table)}]
  }
  set shown_empty [expr {$crowded_value & $shared_value}]
  if {$polarity eq "+"} {
    set expected [expr {$signal_value & ($mask ^ $shown_empty)}]
  } else {
    set expected [expr {$signal_value | $shown_empty}]
  }
  set pin [[$load getInst] getName]/[[$load getMTerm] getName]
  check_logic "[$signal_net getName] ($kind) at $pin" [$load getNet] $expected
}

# Change 2: the flag's next state, with rst_core = stage2 & ~test_mode
set tables [set_patterns [concat [list $replay $flag $write $wdata_10 $request $acknowledge $core_stage $reset_held port:test_mode] $address]]
lassign $tables event flag_value write_value wdata_value pending_request acknowledged stage held test
set status_word $mask
foreach table [lrange $tables 9 end] bit {0 1 0 0 0 0 0 0 0 0} {
  set status_word [expr {$status_word & ($bit ? $table : $mask ^ $table)}]
}
set core_reset [expr {$stage & ($mask ^ $test)}]
set reset_value [expr {$core_reset & $held}]
set valid_value [expr {($pending_request ^ $acknowledged) & ($mask ^ $core_reset)}]
set clear [expr {$valid_value & $write_value & $status_word & $wdata_value}]
check_logic "replay flag input" $flag_next \
  [expr {($mask ^ $reset_value) & ($event | ($flag_value & ($mask ^ $clear)))}]

# The interrupt and read data inputs, with A0's input as a variable
set tables [set_patterns [list $flag $enable_10 $core_stage $reset_held port:test_mode net:[$irq_input getName]]]
lassign $tables flag_value enable_value stage held test old
set reset_value [expr {$stage & ($mask ^ $test) & $held}]
check_logic "irq input" $irq_next [expr {$old | (($mask ^ $reset_value) & $enable_value & $flag_value)}]

set tables [set_patterns [concat [list $flag $request $acknowledge $core_stage port:test_mode net:[$read_input getName]] $address]]
lassign $tables flag_value pending_request acknowledged stage test old
set status_word $mask
foreach table [lrange $tables 6 end] bit {0 1 0 0 0 0 0 0 0 0} {
  set status_word [expr {$status_word & ($bit ? $table : $mask ^ $table)}]
}
set valid_value [expr {($pending_request ^ $acknowledged) & ($mask ^ ($stage & ($mask ^ $test)))}]
check_logic "STATUS\[10\] read data input" $read_next [expr {$old | ($valid_value & $status_word & $flag_value)}]

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach id [array names touched] {
  set net $touched($id)
  if {[$net getSigType] eq "CLOCK"} {
    error "eco_b0: clock net [$net getName] was touched"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "$rerouted nets to route"

global_route -end_incremental

set drc_report $b0_dir/eco_b0_drc.rpt
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $drc_report \
  -verbose 1

# Router violations
set file [open $drc_report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco_b0: $drc_report holds no violation in a form that is known"
}
note "$violations router violations"

# ----------------------------------------------------------------------------
# Frozen state after routing
# ----------------------------------------------------------------------------

lassign $frozen_before cells_before clocks_before
lassign [frozen_state] cells_after clocks_after
if {[llength $cells_after] != [llength $cells_before]} {
  error "eco_b0: [llength $cells_before] instances before and [llength $cells_after] after"
}
foreach before $cells_before after $cells_after {
  if {$before ne $after} {
    error "eco_b0: instance changed from {$before} to {$after}"
  }
}
foreach before $clocks_before after $clocks_after {
  if {$before ne $after} {
    error "eco_b0: clock net [lindex $before 0] changed its pins"
  }
}
note "instances, masters, places and clock nets equal A0's"

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $b0_dir/6_final.spef
read_spef $b0_dir/6_final.spef
read_sdc $::env(SDC_FLOW)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Paths through the changes
foreach entry [lrange $rewired 1 end] {
  set iterm [lindex $entry 0]
  set pin [get_pins [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]]
  report_checks -through $pin -path_delay max -digits 1
}
report_checks -from [get_pins [$crowded_flop getName]/CLK] -path_delay max -digits 1
foreach inst [list $crowded_flop $flag $irq $read_data] {
  report_checks -to [get_pins [$inst getName]/D] -path_delay max -digits 1
  report_checks -to [get_pins [$inst getName]/D] -path_delay min -digits 1
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage b0/6_final

set file [open $b0_dir/eco_b0.rpt w]
puts $file [join $report \n]
close $file

if {$violations > 0} {
  error "eco_b0: $violations router violations"
}
