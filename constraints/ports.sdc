# ============================================================================
# ports.sdc : port budgets, drivers and loads
# ============================================================================

# Times in ps, loads in fF. Port delays count from the mean clock arrival at
# the registers, so the mode file sources this file after the clocks and the
# case analysis.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# The timing views set ideal_port_drivers, so that no driving cell's delay
# enters the arcs of the block's model.
if {![info exists ::ideal_port_drivers] || !$::ideal_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5.0 [all_outputs]

# Sign-off's SDC procedures for port budgets stand beside its command.
if {[info exists ::env(SIGNOFF_HOME)]} {
  set signoff_home $::env(SIGNOFF_HOME)
} else {
  set signoff_path [auto_execok signoff]
  while {[file type $signoff_path] eq "link"} {
    set signoff_path [file join [file dirname $signoff_path] [file readlink $signoff_path]]
  }
  set signoff_home [file dirname [file dirname $signoff_path]]
}
source $signoff_home/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set fab_outside  [at_mean_arrival clk_fab]

# ----------------------------------------------------------------------------
# Streams, clk_core
# ----------------------------------------------------------------------------

set stream_inputs  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid}]

set_input_delay  {*}$core_outside -max 330.0 $stream_inputs
set_input_delay  {*}$core_outside -min 0.0   $stream_inputs
set_output_delay {*}$core_outside -max 330.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0   $stream_outputs

# ----------------------------------------------------------------------------
# Entropy, clk_core
# ----------------------------------------------------------------------------

set entropy_inputs  [get_ports {entropy_data[*] entropy_valid}]
set entropy_outputs [get_ports entropy_ready]

set_input_delay  {*}$core_outside -max 260.0 $entropy_inputs
set_input_delay  {*}$core_outside -min 0.0   $entropy_inputs
set_output_delay {*}$core_outside -max 260.0 $entropy_outputs
set_output_delay {*}$core_outside -min 0.0   $entropy_outputs

# ----------------------------------------------------------------------------
# Install port, clk_core
# ----------------------------------------------------------------------------

set install_inputs  [get_ports install_ready]
set install_outputs [get_ports {install_data[*] install_valid}]

set_input_delay  {*}$core_outside -max 400.0 $install_inputs
set_input_delay  {*}$core_outside -min 0.0   $install_inputs
set_output_delay {*}$core_outside -max 400.0 $install_outputs
set_output_delay {*}$core_outside -min 0.0   $install_outputs

# ----------------------------------------------------------------------------
# AHB-Lite, clk_fab
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*]
                            ahb_hprot[*] ahb_hmastlock ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] ahb_irq}]

set_input_delay  {*}$fab_outside -max 800.0 $ahb_inputs
set_input_delay  {*}$fab_outside -min 0.0   $ahb_inputs
set_output_delay {*}$fab_outside -max 800.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0   $ahb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on clk_core and chain 15 on clk_fab. The tester gets
# 40% of the period on each side.
set core_scan_budget [expr {0.4 * $core_period}]
set fab_scan_budget  [expr {0.4 * $fab_period}]

set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_inputs  {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set fab_scan_inputs  [get_ports {scan_in[15]}]
set fab_scan_outputs [get_ports {scan_out[15]}]

set_input_delay  {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0               $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0               $core_scan_outputs
set_input_delay  {*}$fab_outside  -max $fab_scan_budget  $fab_scan_inputs
set_input_delay  {*}$fab_outside  -min 0.0               $fab_scan_inputs
set_output_delay {*}$fab_outside  -max $fab_scan_budget  $fab_scan_outputs
set_output_delay {*}$fab_outside  -min 0.0               $fab_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_core_n is asynchronous and enters a two-flop synchronizer. It must
# arrive within one clk_core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]

# rst_core_n is asynchronous, so hold has no meaning for it.
set_false_path -hold -from [get_ports rst_core_n]

# rst_fab_n is asynchronous and enters a two-flop synchronizer. It must
# arrive within one clk_fab period.
set_max_delay $fab_period -ignore_clock_latency -from [get_ports rst_fab_n]

# rst_fab_n is asynchronous, so hold has no meaning for it.
set_false_path -hold -from [get_ports rst_fab_n]
