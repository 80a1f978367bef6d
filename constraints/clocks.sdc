# ============================================================================
# clocks.sdc : clocks, clock crossings and derates
# ============================================================================

# Times in ps. The mode file sets the periods and setup uncertainties.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab  -period $fab_period  [get_ports clk_fab]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup $fab_setup_uncertainty  [get_clocks clk_fab]
set_clock_uncertainty -hold  8.0                     [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_fab
# ----------------------------------------------------------------------------

set crossing_bound $core_period

# clk_fab to clk_core is asynchronous. The request toggle and the held
# address and write data must arrive within one clk_core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]

# clk_fab to clk_core is asynchronous, so hold has no meaning there.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# clk_core to clk_fab is asynchronous. The acknowledge toggle, the response,
# the core reset and the interrupt must arrive within one clk_core period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]

# clk_core to clk_fab is asynchronous, so hold has no meaning there.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros come with a typical view only, so they get twice the
# derate of the standard cells.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
