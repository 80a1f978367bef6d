# ============================================================================
# check_lef_tracks.tcl : NIC's M7 tracks left open in the LEF
# ============================================================================

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl

set lef_file [expr {$argc > 0 ? [lindex $argv 0] : "$build_dir/views/$top_name.lef"}]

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

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# ----------------------------------------------------------------------------
# LEF reading
# ----------------------------------------------------------------------------

# Lengths are kept in whole nanometres.
proc nm {value} {
  return [expr {round($value * 1000.0)}]
}

proc lef_tokens {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regsub -all {"[^"]*"} $text {""} text
  regsub -all {#[^\n]*} $text {} text
  return [regexp -inline -all {;|[^\s;]+} $text]
}

# The tokens from index to the next semicolon, which is skipped
proc statement {tokens indexVar} {
  upvar $indexVar index
  set end [lsearch -start $index -exact $tokens {;}]
  if {$end < 0} {
    set end [llength $tokens]
  }
  set words [lrange $tokens $index [expr {$end - 1}]]
  set index [expr {$end + 1}]
  return $words
}

proc skip_block {tokens indexVar name} {
  upvar $indexVar index
  while {$index < [llength $tokens]} {
    if {[lindex $tokens $index] eq "END" && [lindex $tokens $index+1] eq $name} {
      incr index 2
      return 1
    }
    incr index
  }
  return 0
}

# A via's shapes on one layer, relative to its origin, from its rectangles
# or from the parameters of a generated via.
proc via_shapes {words_list layer} {
  set shapes {}
  set current ""
  array set rule {ROWCOL {1 1} CUTSPACING {0 0} ORIGIN {0 0} OFFSET {0 0 0 0} LAYERS {}}
  foreach words $words_list {
    set keyword [lindex $words 0]
    set values  [lrange $words 1 end]
    if {[lindex $values 0] eq "MASK"} {
      set values [lrange $values 2 end]
    }
    switch -- $keyword {
      LAYER { set current [lindex $values 0] }
      RECT {
        if {$current eq $layer} {
          lassign [lmap value $values {nm $value}] x0 y0 x1 y1
          lappend shapes [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
      }
      POLYGON {
        if {$current eq $layer} {
          set xs [lmap {x y} $values {nm $x}]
          set ys [lmap {x y} $values {nm $y}]
          lappend shapes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
      }
      VIARULE - CUTSIZE - LAYERS - CUTSPACING - ENCLOSURE - ROWCOL - ORIGIN - OFFSET {
        set rule($keyword) $values
      }
      RESISTANCE - PATTERN - PROPERTY {}
      default { return -code error "via statement $keyword" }
    }
  }
  set position [lsearch -exact $rule(LAYERS) $layer]
  if {[info exists rule(VIARULE)] && $position in {0 2}} {
    lassign $rule(CUTSIZE) cut_width cut_height
    lassign $rule(CUTSPACING) space_x space_y
    lassign $rule(ROWCOL) rows columns
    lassign [lrange $rule(ENCLOSURE) $position [expr {$position + 1}]] enclosure_x enclosure_y
    lassign [lrange $rule(OFFSET) $position [expr {$position + 1}]] offset_x offset_y
    lassign $rule(ORIGIN) origin_x origin_y
    set half_x [expr {($columns * $cut_width + ($columns - 1) * $space_x) / 2.0 + $enclosure_x}]
    set half_y [expr {($rows * $cut_height + ($rows - 1) * $space_y) / 2.0 + $enclosure_y}]
    set center_x [expr {$origin_x + $offset_x}]
    set center_y [expr {$origin_y + $offset_y}]
    lappend shapes [list [nm [expr {$center_x - $half_x}]] [nm [expr {$center_y - $half_y}]] \
      [nm [expr {$center_x + $half_x}]] [nm [expr {$center_y + $half_y}]]]
  }
  return $shapes
}

# Via definitions ahead of any macro: name to its list of statements
proc read_vias {tokens} {
  set vias {}
  set limit [lsearch -exact $tokens MACRO]
  if {$limit >= 0} {
    set tokens [lrange $tokens 0 [expr {$limit - 1}]]
  }
  set index 0
  while {[set index [lsearch -start $index -exact $tokens VIA]] >= 0} {
    set name [lindex $tokens $index+1]
    set index [expr {$index + 2}]
    if {[string toupper [lindex $tokens $index]] in {DEFAULT GENERATED}} {
      incr index
    }
    set statements {}
    while {$index < [llength $tokens] && [lindex $tokens $index] ne "END"} {
      lappend statements [statement $tokens index]
    }
    if {[lindex $tokens $index+1] eq $name} {
      dict set vias $name $statements
    }
    incr index 2
  }
  return $vias
}

# ----------------------------------------------------------------------------
# M7 spacing and the kit's vias
# ----------------------------------------------------------------------------

foreach needed [list $tech_lef $lef_file] {
  if {![file exists $needed]} {
    verdict inputs 0 "$needed does not exist"
    finish
  }
}

set tech_tokens [lef_tokens $tech_lef]
set layer_start [lsearch -exact $tech_tokens LAYER]
while {$layer_start >= 0 && [lindex $tech_tokens $layer_start+1] ne $nic_layer} {
  set layer_start [lsearch -start [expr {$layer_start + 1}] -exact $tech_tokens LAYER]
}
set min_spacing ""
set spacing_rows {}
if {$layer_start >= 0} {
  set index [expr {$layer_start + 2}]
  while {$index < [llength $tech_tokens] && [lindex $tech_tokens $index] ne "END"} {
    set words [statement $tech_tokens index]
    if {[lindex $words 0] eq "SPACING" && [llength $words] == 2} {
      set min_spacing [nm [lindex $words 1]]
    }
    if {[lindex $words 0] eq "SPACINGTABLE" && [lindex $words 1] eq "PARALLELRUNLENGTH"} {
      set table   [lrange $words 2 end]
      set columns [lsearch -exact $table WIDTH]
      for {set row $columns} {$row < [llength $table]} {incr row [expr {$columns + 2}]} {
        lappend spacing_rows [list [nm [lindex $table $row+1]] [nm [lindex $table [expr {$row + 1 + $columns}]]]]
      }
    }
  }
}
if {$min_spacing eq ""} {
  verdict inputs 0 "no $nic_layer spacing in $tech_lef"
  finish
}

# Reserved tracks run the full height, so the longest parallel run applies.
proc required_spacing {width} {
  global min_spacing spacing_rows
  set spacing $min_spacing
  foreach row $spacing_rows {
    lassign $row row_width row_spacing
    if {$width >= $row_width} {
      set spacing [expr {max($min_spacing, $row_spacing)}]
    }
  }
  return $spacing
}

set vias [read_vias $tech_tokens]

# ----------------------------------------------------------------------------
# The block's M7 shapes
# ----------------------------------------------------------------------------

set tokens [lef_tokens $lef_file]
set vias [dict merge $vias [read_vias $tokens]]

# Each shape is its kind (OBS or the pin's name), box and required spacing.
set shapes     {}
set unparsed   {}
set die_width  ""
set die_height ""
set origin     {0 0}

proc geometry {tokens indexVar kind} {
  upvar $indexVar index
  global shapes unparsed vias nic_layer origin
  set layer ""
  set path_width 0
  set rule_width ""
  set given_spacing ""
  while {$index < [llength $tokens] && [lindex $tokens $index] ne "END"} {
    set words   [statement $tokens index]
    set keyword [lindex $words 0]
    set values  [lrange $words 1 end]
    if {[lindex $values 0] eq "MASK"} {
      set values [lrange $values 2 end]
    }
    if {[lindex $values 0] eq "ITERATE"} {
      lappend unparsed "$kind: $keyword ITERATE"
      continue
    }
    lassign $origin origin_x origin_y
    set boxes {}
    switch -- $keyword {
      LAYER {
        set layer [lindex $values 0]
        set rule_width ""
        set given_spacing ""
        foreach {word value} [lrange $values 1 end] {
          switch -- $word {
            DESIGNRULEWIDTH { set rule_width [nm $value] }
            SPACING         { set given_spacing [nm $value] }
          }
        }
      }
      WIDTH { set path_width [nm [lindex $values 0]] }
      CLASS {}
      RECT - POLYGON - PATH {
        if {$layer eq $nic_layer} {
          set xs [lmap {x y} $values {expr {[nm $x] + [nm $origin_x]}}]
          set ys [lmap {x y} $values {expr {[nm $y] + [nm $origin_y]}}]
          set grow [expr {$keyword eq "PATH" ? $path_width / 2 : 0}]
          lappend boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
            [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
        }
      }
      VIA {
        lassign $values x y name
        if {![dict exists $vias $name]} {
          lappend unparsed "$kind: via $name is not defined"
          continue
        }
        if {[catch {via_shapes [dict get $vias $name] $nic_layer} via_boxes]} {
          lappend unparsed "$kind: via $name, $via_boxes"
          continue
        }
        foreach box $via_boxes {
          lassign $box x0 y0 x1 y1
          set dx [expr {[nm $x] + [nm $origin_x]}]
          set dy [expr {[nm $y] + [nm $origin_y]}]
          lappend boxes [list [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]]
        }
      }
      default {
        lappend unparsed "$kind: $keyword"
      }
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set width [expr {min($x1 - $x0, $y1 - $y0)}]
      if {$keyword ne "VIA" && $rule_width ne ""} {
        set width $rule_width
      }
      set spacing [expr {$keyword ne "VIA" && $given_spacing ne "" ? $given_spacing : [required_spacing $width]}]
      lappend shapes [list $kind $box $spacing]
    }
  }
  incr index
}

set index 0
set macros 0
while {$index < [llength $tokens]} {
  set keyword [lindex $tokens $index]
  switch -- $keyword {
    VERSION - BUSBITCHARS - DIVIDERCHAR - NAMESCASESENSITIVE - MANUFACTURINGGRID - USEMINSPACING - CLEARANCEMEASURE {
      statement $tokens index
    }
    UNITS - PROPERTYDEFINITIONS {
      incr index
      skip_block $tokens index $keyword
    }
    VIA {
      skip_block $tokens index [lindex $tokens $index+1]
    }
    MACRO {
      set name [lindex $tokens $index+1]
      incr macros
      incr index 2
      while {$index < [llength $tokens] && !([lindex $tokens $index] eq "END" && [lindex $tokens $index+1] eq $name)} {
        set word [lindex $tokens $index]
        switch -- $word {
          PIN {
            set pin [lindex $tokens $index+1]
            incr index 2
            while {$index < [llength $tokens] && [lindex $tokens $index] ne "END"} {
              set word [lindex $tokens $index]
              if {$word eq "PORT"} {
                incr index
                geometry $tokens index $pin
                continue
              }
              if {$word ni {DIRECTION USE SHAPE TAPERRULE MUSTJOIN NETEXPR SUPPLYSENSITIVITY GROUNDSENSITIVITY PROPERTY}
                  && ![string match ANTENNA* $word]} {
                lappend unparsed "$pin: $word"
              }
              statement $tokens index
            }
            incr index 2
          }
          OBS {
            incr index
            geometry $tokens index OBS
          }
          SIZE {
            lassign [statement $tokens index] word die_width by die_height
            set die_width  [nm $die_width]
            set die_height [nm $die_height]
          }
          ORIGIN {
            set origin [lrange [statement $tokens index] 1 2]
          }
          CLASS - FOREIGN - SYMMETRY - SITE - PROPERTY - SOURCE - EEQ - FIXEDMASK {
            statement $tokens index
          }
          default {
            lappend unparsed "macro $name: $word"
            statement $tokens index
          }
        }
      }
      incr index 2
    }
    END {
      if {[lindex $tokens $index+1] ne "LIBRARY"} {
        lappend unparsed "END [lindex $tokens $index+1]"
      }
      incr index 2
    }
    default {
      lappend unparsed $keyword
      statement $tokens index
    }
  }
}

set detail "$macros macro, [llength $shapes] $nic_layer shapes"
if {[llength $unparsed] > 0} {
  append detail ", [llength $unparsed] statements not understood: [join [lrange $unparsed 0 4] {; }]"
}
verdict lef/read [expr {[llength $unparsed] == 0 && $macros == 1 && $die_width ne ""}] $detail
if {$macros != 1 || $die_width eq ""} {
  finish
}

# ----------------------------------------------------------------------------
# Reserved tracks open
# ----------------------------------------------------------------------------

# A shape closer to a reserved track than the layer's spacing makes the
# track unusable, so the spacing counts as part of the track.
set track_start [nm $nic_track_offset]
set track_pitch [nm $nic_track_pitch]
set half_width  [expr {[nm $nic_track_width] / 2}]
set last_track  [expr {($die_width - $half_width - $track_start) / $track_pitch}]

foreach kind {obstructions pins} {
  set covered($kind) {}
}
foreach shape $shapes {
  lassign $shape kind box spacing
  lassign $box x0 y0 x1 y1
  if {$x1 <= $x0 || $y1 <= $y0} {
    continue
  }
  set reach [expr {$half_width + $spacing}]
  set first [expr {max(0, int(ceil(double($x0 - $reach - $track_start) / $track_pitch)))}]
  set last  [expr {min($last_track, int(floor(double($x1 + $reach - $track_start) / $track_pitch)))}]
  for {set track $first} {$track <= $last} {incr track} {
    set x [expr {$track_start + $track * $track_pitch}]
    if {$x0 < $x + $reach && $x1 > $x - $reach} {
      set group [expr {$kind eq "OBS" ? "obstructions" : "pins"}]
      lappend covered($group) [format "%s at %.3f to %.3f um covers the track at %.3f um" \
        $kind [expr {$x0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$x / 1000.0}]]
    }
  }
}
set reserved [expr {$last_track + 1}]
foreach kind {obstructions pins} {
  set detail "$reserved reserved $nic_layer tracks, [llength $covered($kind)] blocked by $kind"
  if {[llength $covered($kind)] > 0} {
    append detail ", such as [join [lrange $covered($kind) 0 2] {; }]"
  }
  verdict reserved/$kind [expr {[llength $covered($kind)] == 0}] $detail
}

# ----------------------------------------------------------------------------
# The block's own tracks blocked
# ----------------------------------------------------------------------------

# Every other M7 track belongs to the block and must be blocked the full
# height, or the chip's router could route over the block's wires.
set own_pitch [expr {$track_pitch / 3}]
array set spans {}
foreach shape $shapes {
  lassign $shape kind box
  lassign $box x0 y0 x1 y1
  if {$kind ne "OBS"} {
    continue
  }
  set first [expr {int(ceil(double($x0 + $half_width - $track_start) / $own_pitch))}]
  set last  [expr {int(floor(double($x1 - $half_width - $track_start) / $own_pitch))}]
  for {set track $first} {$track <= $last} {incr track} {
    lappend spans($track) [list $y0 $y1]
  }
}
set open_tracks {}
set own_count 0
for {set track 0} {$track_start + $track * $own_pitch + $half_width <= $die_width} {incr track} {
  if {$track % 3 == 0} {
    continue
  }
  incr own_count
  set reached 0
  if {[info exists spans($track)]} {
    foreach span [lsort -integer -index 0 $spans($track)] {
      lassign $span y0 y1
      if {$y0 > $reached} {
        break
      }
      set reached [expr {max($reached, $y1)}]
    }
  }
  if {$reached < $die_height} {
    lappend open_tracks [format "%.3f" [expr {($track_start + $track * $own_pitch) / 1000.0}]]
  }
}
set detail "$own_count own $nic_layer tracks, [llength $open_tracks] not blocked the full height"
if {[llength $open_tracks] > 0} {
  append detail ", at [join [lrange $open_tracks 0 4] {, }] um"
}
verdict own/blocked [expr {[llength $open_tracks] == 0}] $detail

finish
