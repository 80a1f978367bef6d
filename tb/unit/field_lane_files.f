// ============================================================================
// field_lane_files.f : sources of the field lane testbench
// ============================================================================
rtl/macro_models/fakeram7_64x256.sv
rtl/sram_64x256.sv
rtl/field_multiplier.sv
rtl/field_addsub.sv
rtl/ladder_sequencer.sv
rtl/field_lane.sv
tb/unit/field_lane_tb.sv
