# ============================================================================
# flow.sdc : one constraint set for synthesis and layout
# ============================================================================

# Functional periods with scan_en and test_mode left free, so that the
# layout repairs hold on the shift paths as well. Sign-off holds them by
# case analysis in func.sdc and shift.sdc.

# ----------------------------------------------------------------------------
# Periods and margins, ps
# ----------------------------------------------------------------------------

set core_period            740.7
set fab_period             2000.0
set core_setup_uncertainty 22.2
set fab_setup_uncertainty  60.0

source constraints/clocks.sdc
source constraints/ports.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

set shift_period 5000.0
set test_inputs  [get_ports {scan_en test_mode}]

# scan_en and test_mode change only between tester cycles, so they must
# reach every flop and clock gate within one shift period.
set_max_delay $shift_period -ignore_clock_latency -from $test_inputs

# scan_en and test_mode are static while the clocks run, so hold has no
# meaning for them.
set_false_path -hold -from $test_inputs
