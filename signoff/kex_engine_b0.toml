# ============================================================================
# kex_engine_b0.toml : sign-off configuration of kex_engine, revision B0
# ============================================================================

# Revision B0 is A0 with two changes in metal. The limits are A0's, the
# design description is the copy with the patched RTL, and the layout must
# keep A0's cells, places, clock tree, pins, outline and base layers.
include  = ["signoff/kex_engine.limits.toml", "signoff/kex_engine.bumps.toml", "signoff/kex_engine.common.toml"]
design   = "$build/b0/design.json"
patience = 3

[vars]
build = "build/kex_engine"

# synth is the synthesis of the patched RTL, so that equiv proves the
# ECO's netlist against B0's own logic, and size counts that synthesis.
[files]
synth = "$build/b0/synth/1_synth.v"
def   = "$build/b0/6_final.def"
gds   = "$build/b0/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen against A0
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/6_final.def"
keep   = ["placement", "base_layers", "clock_tree", "pins", "outline"]
reason = "a metal-only respin: the changes use spare cells that A0 placed, tied and clocked, and only their nets are routed again"
