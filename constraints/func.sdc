# ============================================================================
# func.sdc : functional mode, for sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and margins, ps
# ----------------------------------------------------------------------------

set core_period            740.7
set fab_period             2000.0
set core_setup_uncertainty 22.2
set fab_setup_uncertainty  60.0

source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off.
set_case_analysis 0 [get_ports scan_en]

# Functional mode: the reset synchronizers and the SRAMs work normally.
set_case_analysis 0 [get_ports test_mode]

source constraints/ports.sdc
