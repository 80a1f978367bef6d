# ============================================================================
# synth.tcl : gatesyn synthesis of kex_engine at SS
# ============================================================================

set platform    $::env(PLATFORM_DIR)
set lib_dir     $platform/lib/NLDM
set lef_dir     $platform/lef
set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
set top_name    kex_engine
set sram_names  {fakeram7_64x256 fakeram_256x64 fakeram7_128x64}

file mkdir $report_dir
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the SRAMs, whose views are in ns
# and pF, come last.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach sram $sram_names {
  read_liberty $lib_dir/$sram.lib
}

# Scan flops are swapped in after the floorplan, so only flops with a scan
# twin are used, and no latch. ICG cells come only from the clock_gate
# wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_names {
  read_lef $lef_dir/$sram.lef
}
flow_source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity and none are merged, so that
# sign-off can pair the netlist with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_files {}
set list_file [open $::env(RTL_LIST)]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line] && ![string match "//*" $line]} {
    lappend rtl_files $line
  }
}
close $list_file

# Every cell keeps its module's path in its name, so that the floorplan can
# fence each lane's logic. Logic is still optimized across module borders.
set_keep_hierarchy -all -across

read_rtl -top $top_name {*}$rtl_files
read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SDC_FLOW)

# Port delays count from the mean clock arrival at the registers, so the
# estimated clock tree must not be charged to the port paths.
set_clock_latency 0 [all_clocks]

# The clock gates stay as instantiated, also where their enable is
# constant in some configuration.
set clock_gates [get_cells -hierarchical *u_icg]
set_dont_touch $clock_gates
puts "synth: [llength $clock_gates] clock gates kept"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The inner stages guide the equivalence checker and leave the netlist as it
# is. High effort took 4,394 cells off release 1.0's netlist and 29 ps off
# its worst setup estimate, for three times the run time.
file delete -force $build_dir/synth_stages
synthesize -effort high -stages $build_dir/synth_stages

write_netlist -flat -paths $build_dir/1_synth.v

report_results                    > $report_dir/synth_results.rpt
report_cell_usage -flat           > $report_dir/synth_cells.rpt
report_design_area                > $report_dir/synth_area.rpt
report_estimate -path_count 4     > $report_dir/synth_estimate.rpt
report_checks -path_count 20      > $report_dir/synth_timing.rpt
report_self_check                 > $report_dir/synth_self_check.rpt
write_register_record $report_dir/synth_registers.tsv
