# ============================================================================
# route.tcl : global routing, repair and detailed routing
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/procedures.tcl

set_thread_count $::env(THREADS)
set ::clock_tree_built 1
open_stage 4_cts

set report_dir $build_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# M8 and M9 carry power alone. The NIC's M7 tracks are held by the
# blockages of the floorplan.
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock M4-$top_layer
dict for {layer adjustment} $grt_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/congestion.rpt -verbose

# Slew and capacitance first, so that setup repair sizes the buffers that
# this adds on long nets. The margins cover what detailed routing and
# extraction add to the global router's estimate (run 19: 32 pins up to
# 21% over the slew limit at sign-off, with no margin here).
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
respin_margin on
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
respin_margin off
detailed_placement
check_placement -verbose

global_route -congestion_report_file $report_dir/congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 5_global

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

# The router stops once its count of violations no longer falls, and a
# further call goes on from its wires (run 25: 44 violations left after the
# first call, none after the second).
proc route_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

for {set call 1} {$call <= $route_calls} {incr call} {
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/route_drc.rpt \
    -verbose 1
  set violations [route_violations $report_dir/route_drc.rpt]
  puts "route: call $call leaves $violations violations"
  if {$violations == 0} {
    break
  }
}

save_stage 5_route
