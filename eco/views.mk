# ============================================================================
# views.mk : revision B0 hand-off views and folder
# ============================================================================

# Included after eco/layout.mk, whose B0 folders the rules below use, and
# after the Makefile's view and hand-off variables.
ifndef B0_LOG_DIR
$(error eco/views.mk is included before eco/layout.mk sets B0_LOG_DIR)
endif

B0_VIEW_DIR       = $(B0_DIR)/views
B0_VIEW_FILES     = $(addprefix $(B0_VIEW_DIR)/,$(VIEW_NAMES))
B0_SIGNOFF_CONFIG = signoff/$(TOP)_b0.toml
B0_SIGNOFF_DIR    = build/signoff/$(TOP)_b0
B0_HANDOFF        = $(HANDOFF_DIR)/B0

.PHONY: b0-views b0-check-lef handoff-b0

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# As A0's, from B0's final database, by the Makefile's revision rules
b0-views: $(B0_VIEW_FILES) b0-check-lef

b0-check-lef: $(B0_VIEW_DIR)/$(TOP).lef
	@tclsh scripts/check_lef_tracks.tcl $<

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# B0 changes only metal under the abstract's obstructions, so its LEF must
# equal A0's, byte for byte. A chip that placed A0 then takes B0 unchanged.
handoff-b0: $(addprefix $(B0_HANDOFF)/,$(HANDOFF_NAMES)) b0-check-lef $(VIEW_DIR)/$(TOP).lef
	@cmp -s $(B0_VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP).lef && echo "handoff B0: LEF equal to A0's" \
	  || { echo "FAIL B0: $(B0_VIEW_DIR)/$(TOP).lef differs from A0's $(VIEW_DIR)/$(TOP).lef" >&2; exit 1; }
	$(call handoff_reports,B0,$(B0_SIGNOFF_DIR),$(B0_HANDOFF))

$(eval $(call revision_rules,$(B0_VIEW_DIR),$(B0_DIR),$(B0_LOG_DIR),$(B0_HANDOFF)))
