// ============================================================================
// bench.f : testbench file list of kex_engine
// ============================================================================

tb/bench_host.sv
tb/kex_engine_tb.sv
