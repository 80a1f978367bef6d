# ============================================================================
# settings.tcl : layout settings of kex_engine, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit and libraries
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM_DIR)
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef
set build_dir  $::env(BUILD_DIR)
set top_name   kex_engine

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_64x256 fakeram_256x64 fakeram7_128x64}

# Vt flavours by Liberty tag and cell suffix
set vt_flavours {RVT R LVT L SLVT SL}
set lib_groups  {
  AO_*_nldm_211120.lib.gz
  OA_*_nldm_211120.lib.gz
  SIMPLE_*_nldm_211120.lib.gz
  INVBUF_*_nldm_220122.lib.gz
  SEQ_*_nldm_220123.lib
}

# The macros ship a typical view only, which is read at both corners.
set corner_tags {slow SS fast FF}

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*}
set tap_master     TAPCELL_ASAP7_75t_R
set tie_lo         {TIELOx1_ASAP7_75t_R L}
set site_name      asap7sc7p5t

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Cells plus macros over the core, with every flop counted as its scan twin.
# A trial netlist of another size can be laid out at the planned outline by
# setting START_UTILIZATION.
set start_utilization 0.57
if {[info exists ::env(START_UTILIZATION)]} {
  set start_utilization $::env(START_UTILIZATION)
}
set aspect_ratio      0.5
set die_margin        2.16

# Zones, in um. The west zone is as wide as its bank columns and channels,
# the east zone holds the install banks and their staging, and the lane
# channels share the rest equally. A lane's channel runs the full core
# height beside its four banks, so it needs less width than one facing two
# banks on each side: 36 um holds a lane's cells at the placement density
# with a fifth to spare for repair and spares.
set east_zone_width   25.0
set south_strip       15.0
set scheduler_width   12.0
set lane_channel_min  36.0
set macro_gap         1.0

# West zone. Where four banks fit in one column above the south strip, the
# nonce and transcript banks stand in columns of four back to back, else
# the nonce banks face each other in two columns of two.
set control_width     40.0
set stacked_strip     20.0
set hash_channel      30.0
set hash_gap          4.0
set nonce_channel     15.0

# Unit instance patterns on full instance names, which keep the RTL's
# hierarchy (g_lane[0].u_field_lane.g_bank[1].u_bank.u_macro, for example)
set lane_pattern {^[a-z_]*lane[^0-9./]*([0-9]+)\\?\]?[./]}
set macro_roles {
  lane       {lane[^0-9./]*([0-9]+).*bank[^0-9./]*([0-9]+)}
  nonce      {nonce.*bank[^0-9./]*([0-9]+)}
  transcript {hash.*transcript[^0-9./]*([0-9]+)}
  state      {hash.*state[^0-9./]*([0-9]+)}
  install    {install.*bank[^0-9./]*([0-9]+)}
}
set scheduler_pattern {^u_session_scheduler[./]}

# The install port's registers, moved beside the east pins after global
# placement
set east_pinned {
  u_install_stage.install_okm*
  u_install_stage.install_identity*
  u_install_stage.install_full*
  u_install_stage.install_taken*
  u_install_stage.install_moved*
}

# Registers half way between the west zone and install staging, the
# scheduler's start words, which its control in the middle loads from the
# staging banks in the east, its job masks and slot pointer, whose issue
# select revision B0 gates with the lanes' busy counts, and the core reset's
# synchronizer, which gates port handshakes on the west and east edges,
# moved to the middle of the die after global placement
set middle_pinned {
  u_install_stage.staged_okm*
  u_handshake_ctrl.stage_valid*
  u_handshake_ctrl.stage_write*
  u_handshake_ctrl.stage_row*
  u_handshake_ctrl.stage_mask*
  u_handshake_ctrl.stage_data*
  u_handshake_ctrl.stage_tag*
  u_handshake_ctrl.return_data*
  u_session_scheduler.start_scalar*
  u_session_scheduler.start_point*
  u_core_reset.stage*
  u_session_scheduler.keygen_wait*
  u_session_scheduler.shared_wait*
  u_session_scheduler.scan_slot*
}

# The unit gates of the lanes and the hash unit, which the core reset holds
# open. The other clock gates are register gates.
set unit_gates {g_lane*.u_gate.u_icg u_hash_gate.u_icg}

# The core reset synchronizer's last stage, whose gates stay beside it
set reset_sync_outputs {u_core_reset.stage2*}

# The lanes' busy counts, which revision B0 compares ahead of the issue
# select, moved beside the job masks that the select reads. A metal-only
# change cannot move them later, and run 18 left them 180 um apart (B0 then
# missed setup by 430 ps).
set issue_pinned {
  u_session_scheduler.busy_count*
}
set issue_anchor {
  u_session_scheduler.keygen_wait*
  u_session_scheduler.shared_wait*
}

# Port sides. The south ports stand under the west zone, except the scan
# ports of the clk_core chains, which the stitching moves along the south
# edge beside their chains.
set pin_sides {
  left   {s_axis_* m_axis_*}
  right  {install_*}
  bottom {ahb_* entropy_* test_mode scan_* clk_fab rst_*}
}
set pin_layer_horizontal M4
set pin_layer_vertical   M3

# Routing layers, and the NIC's share of M7
set signal_layers     {M2 M7}
set power_layers      {M8 M9}
set nic_layer         M7
set nic_track_offset  0.016
set nic_track_pitch   0.192
set nic_track_width   0.032

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set m5_width         0.120
set m5_pitch         5.4
set m6_width         0.160
set m6_pitch         5.4
set m7_landing_pitch 0.768
set m8_width         1.6
set m8_pitch         16.2
set m9_width         1.6
set m9_pitch         5.4
set bump_pitch       50.0
set bump_pad         16.0
set bump_feed_step   3.0
set bump_east_margin 12.7
set strip_strap_step 0.9

# The kit gives M8 and M9 no resistance; the values are the extraction rules'.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Times in ps, the libraries' unit
set place_density   0.62
set tap_distance    25
set macro_halo      1.0
set hold_margin     10.0
set setup_margin    0.0
set slvt_share_max  0.28

# Spare groups, one tie cell each
set spare_pitch     20.0
set spare_reach     15.0
set spare_cells {
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R
  INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R
  AO22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
}

# Revision B0's changes: groups of faster spares at the issue select,
# between the job queues and the issue registers, and beside the STATUS[10]
# read data and interrupt registers, and a setup margin, in ps, that repair
# leaves at the registers that the queues feed and at those two
set respin_from_registers   {u_session_scheduler.keygen_wait* u_session_scheduler.shared_wait*}
set respin_to_registers     u_session_scheduler.start_session*
set respin_beside_registers {u_ahb_bridge.resp_data*10* u_register_file.irq$*}
set respin_spare_cells {
  AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_L
  AO22x2_ASAP7_75t_L AO22x2_ASAP7_75t_L AOI22x1_ASAP7_75t_L NAND2x2_ASAP7_75t_L
  NAND2x2_ASAP7_75t_L INVx3_ASAP7_75t_L  INVx3_ASAP7_75t_L
}
set respin_setup_margin 60.0

# Change 1's compare of the lanes' busy counts: three gates a lane, the AND
# over the lanes and the reset, the flag's flop and the inverter that
# drives its output to the select, in a group beside the counts
set respin_compare_registers u_session_scheduler.busy_count*
set respin_compare_cells {
  NOR2x1_ASAP7_75t_L  NOR2x1_ASAP7_75t_L  NOR2x1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L AO22x2_ASAP7_75t_L
  INVx3_ASAP7_75t_L   SDFHx1_ASAP7_75t_R
}

# Scan
set scan_chains_core 15

# Width of the columns that a scan strip runs through, in um
set scan_column_width 10.0

# Least distance of a scan port from the other south pins, in um
set scan_pin_spacing 1.0
set scan_chains_fab  1
set scan_swap {
  DFFHQNx1_ASAP7_75t_ SDFHx1_ASAP7_75t_
  DFFHQNx2_ASAP7_75t_ SDFHx2_ASAP7_75t_
  DFFHQNx3_ASAP7_75t_ SDFHx3_ASAP7_75t_
  DFFLQNx1_ASAP7_75t_ SDFLx1_ASAP7_75t_
  DFFLQNx2_ASAP7_75t_ SDFLx2_ASAP7_75t_
  DFFLQNx3_ASAP7_75t_ SDFLx3_ASAP7_75t_
}
set sync_first_stage {[./]stage1}
set scan_port_buffer  BUFx4_ASAP7_75t_R
set pin_buffer_offset 2.5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set cts_buffers        {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer    BUFx16f_ASAP7_75t_L
set cts_sink_cluster   20
set leaf_reach         10.0
set clock_gate_cell    ICGx5_ASAP7_75t_L
set sram_tap_buffer    BUFx8_ASAP7_75t_L

# Trunk and branch balance; times in ps, the centre's reach in um
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trim_buffer  BUFx4_ASAP7_75t_L
set clock_trim_step    25.0
set clock_balance_gain 5.0
set clock_centre_reach 60.0

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------

set grt_adjustment  {M2 0.3 M3 0.15 M4 0.15 M5 0.15 M6 0.1 M7 0.15}

# Slew and capacitance held in hand at global routing, in percent
set route_slew_margin 20
set route_cap_margin  10

# Calls of the detailed router while violations are left
set route_calls 3

# Repair on extracted parasitics of the routed design, in ps
set eco_setup_margin 15.0
set eco_hold_margin  5.0
set eco_repair_rounds 4

# Slew held in hand by the routed repair stage, in percent
set eco_slew_margin 10

# Rounds of clock branch balance on the routed design
set branch_balance_passes 4

set fill_cells      {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
