# ============================================================================
# final_netlist.tcl : logical netlist of the final database
# ============================================================================

read_db $::env(BUILD_DIR)/6_final.odb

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

set netlist $::env(FINAL_NETLIST)
file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist.new
file rename -force $netlist.new $netlist

set written 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $physical} {
    incr written
  }
}
puts "final_netlist: $written cells written, [llength $physical] physical-only cell types left out"
