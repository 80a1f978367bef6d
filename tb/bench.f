// ============================================================================
// bench.f : testbench file list of kex_engine
// ============================================================================

tb/kex_engine_tb.sv
