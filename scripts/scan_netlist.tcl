# ============================================================================
# scan_netlist.tcl : final netlist and scan chain table
# ============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/procedures.tcl

set build_dir $::env(BUILD_DIR)
set out_dir   $::env(SCAN_DIR)
file mkdir $out_dir

read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Fill, tap and decap cells have no signal pins and no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v
puts "scan_netlist: [llength $physical] physical-only cell types left out"

# ----------------------------------------------------------------------------
# Chain table
# ----------------------------------------------------------------------------

# Each chain is traced back from its scan output, so that every net has one
# driver to follow: buffers and inverters to their input, scan flops to SI.
# The result lists the chain's start and its elements from the output back,
# each a scan flop name or the word "inverter".
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set elements {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $elements]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "undriven:[$net getName]" $elements]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$driver getMTerm] getName]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend elements $inst
      if {$pin eq "QN"} {
        lappend elements inverter
      }
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      lappend elements inverter
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "cell:$master/$pin" $elements]
    }
  }
  return [list "unconnected" $elements]
}

# chains.tsv has a row a chain, and cells.tsv a row a scan flop in shift
# order, with the polarity of its output against the chain's input.
set chain_file [open $out_dir/chains.tsv w]
set cell_file  [open $out_dir/cells.tsv w]
puts $chain_file "chain\tstart\tflops\tinverting\tclock\tfalling_edge"
puts $cell_file  "chain\tposition\tinverting\tinstance"
set chained 0
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  lassign [trace_chain $block $index] start elements
  set flops 0
  set inverting 0
  set falling 0
  set clocks {}
  foreach element [lreverse $elements] {
    if {$element eq "inverter"} {
      set inverting [expr {1 - $inverting}]
      continue
    }
    incr flops
    puts $cell_file [join [list $index $flops $inverting [$element getName]] \t]
    if {[string match SDFL* [[$element getMaster] getName]]} {
      incr falling
    }
    set clock [clock_root [$element findITerm CLK]]
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  set row [list $index $start $flops $inverting [join $clocks ,] $falling]
  puts $chain_file [join $row \t]
  puts "scan_netlist: chain [join $row { }]"
  incr chained $flops
}
close $chain_file
close $cell_file

# Scan flops that no chain reaches, such as the spare cells
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
puts "scan_netlist: $scan_flops scan flops in the block, $chained on chains"
