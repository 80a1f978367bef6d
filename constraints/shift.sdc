# ============================================================================
# shift.sdc : scan shift mode, for sign-off
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and margins, ps
# ----------------------------------------------------------------------------

set core_period            5000.0
set fab_period             5000.0
set core_setup_uncertainty 150.0
set fab_setup_uncertainty  150.0

source constraints/clocks.sdc

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input and every clock gate is
# open.
set_case_analysis 1 [get_ports scan_en]

# Shift mode: the reset synchronizers hold their resets inactive and the
# SRAMs are disabled.
set_case_analysis 1 [get_ports test_mode]

source constraints/ports.sdc
