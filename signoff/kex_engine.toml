# ============================================================================
# kex_engine.toml : sign-off configuration of kex_engine, revision A0
# ============================================================================

include  = ["signoff/kex_engine.limits.toml", "signoff/kex_engine.bumps.toml", "signoff/kex_engine.common.toml"]
design   = "design.json"
patience = 3

[files]
synth = "build/kex_engine/1_synth.v"
def   = "build/kex_engine/6_final.def"
gds   = "build/kex_engine/6_final.gds"
