rtl/sync_flop.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_64x256.sv
rtl/sram_256x64.sv
rtl/sram_128x64.sv
rtl/priority_encoder.sv
rtl/round_robin_picker.sv
rtl/ahb_bridge.sv
rtl/register_file.sv
rtl/sha512_round.sv
rtl/hkdf_ctrl.sv
rtl/hash_unit.sv
rtl/field_multiplier.sv
rtl/field_addsub.sv
rtl/ladder_sequencer.sv
rtl/field_lane.sv
rtl/stream_rx.sv
rtl/stream_tx.sv
rtl/entropy_fifo.sv
rtl/nonce_filter.sv
rtl/install_stage.sv
rtl/session_scheduler.sv
rtl/handshake_ctrl.sv
rtl/kex_engine.sv
