# ============================================================================
# layout.mk : revision B0 layout, netlist, GDS and base layer check
# ============================================================================

# Included at the end of the Makefile, whose layout and GDS variables the
# rules below use.
ifndef FLOW_SHARED
$(error eco/layout.mk is included before the Makefile sets FLOW_SHARED)
endif

B0_DIR         ?= $(BUILD_DIR)/b0
B0_LOG_DIR      = $(B0_DIR)/logs
A0_FINAL        = $(BUILD_DIR)/6_final
LAYER_MAP      ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

.PHONY: b0-layout b0-netlist b0-gds b0-xor b0-scan b0-final b0-checks b0-synth b0-equiv

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# A0's final database is read as it stands and is never remade from here,
# since B0 must start from the database that A0's masks were made from.
# Its hash is part of the stamp, so a new A0 layout makes B0 again.
$(B0_DIR)/stamps/layout: flow/eco_b0.tcl $(FLOW_SHARED) $(SDC_FILES) tools/tools.mk $(PNR_STAGE_HOOK) FORCE
	@test -f $(A0_FINAL).odb || { echo "FAIL $(A0_FINAL).odb, A0's final database, does not exist" >&2; exit 1; }
	$(call stamp,$(PNR_VERSION) $(PLATFORM_DIR) $$(sha256sum $(A0_FINAL).odb))

$(B0_DIR)/6_final.odb: $(B0_DIR)/stamps/layout
	@mkdir -p $(B0_LOG_DIR)
	@$(call PNR_RUN,$(B0_LOG_DIR)/eco_b0.log,flow/eco_b0.tcl); status=$$?; \
	  grep -h '^eco_b0: ' $(B0_LOG_DIR)/eco_b0.log | grep -v ' free '; exit $$status

$(B0_DIR)/6_final.def: $(B0_DIR)/6_final.odb
	@test -f $@

b0-layout: $(B0_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Netlist and GDS
# ----------------------------------------------------------------------------

$(B0_DIR)/6_final.v: $(B0_DIR)/6_final.odb scripts/final_netlist.tcl
	@mkdir -p $(B0_LOG_DIR)
	BUILD_DIR=$(B0_DIR) FINAL_NETLIST=$@ $(call CHECK_PNR_RUN,$(B0_LOG_DIR)/final_netlist.log,scripts/final_netlist.tcl)
	@grep -h '^final_netlist: ' $(B0_LOG_DIR)/final_netlist.log

b0-netlist: $(B0_DIR)/6_final.v

# As the Makefile's gds rule, with the technology file beside B0's DEF,
# since its LEF paths count from the DEF's folder
$(B0_DIR)/6_final.gds: $(B0_DIR)/6_final.def
	@mkdir -p $(B0_LOG_DIR)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(B0_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(B0_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(B0_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(B0_LOG_DIR)/6_gds.log 2>&1

b0-gds: $(B0_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every layer below M1 of B0's GDS against A0's. A0's GDS is not remade
# from here either, and the check fails if it is missing.
b0-xor: $(B0_DIR)/6_final.gds
	$(KLAYOUT_PYTHON) scripts/gds_xor.py --layer-map $(LAYER_MAP) --threads $(THREADS) $(A0_FINAL).gds $<

# B0's netlist flushed through every chain. The chain table is read from
# A0's final database, whose chains the ECO keeps, so a chain that B0's
# wiring broke fails the flush.
b0-scan: $(B0_DIR)/6_final.v
	@$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$< SCAN_DIR=$(B0_DIR)/sims/scan

# The final layout targets on B0's database, spare cells and chains among
# them, as check-final reads them on A0's
b0-final: $(B0_DIR)/6_final.odb
	@mkdir -p $(B0_LOG_DIR)
	@CHECK_DB=$< $(call PNR_RUN,$(B0_LOG_DIR)/check_final.log,scripts/check_floorplan.tcl); status=$$?; \
	  grep -E '^(pass|FAIL|skip) |passed, ' $(B0_LOG_DIR)/check_final.log; exit $$status

b0-checks:
	@status=0; for check in b0-xor b0-equiv b0-scan b0-final; do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Synthesis of the patched RTL. Its inner stages guide the equivalence
# checker from the patched RTL to B0's logic, where A0's stages reach only
# A0's, and sign-off proves B0's final netlist against its netlist.
B0_SYNTH_DIR = $(B0_DIR)/synth

$(B0_DIR)/stamps/synth: $(B0_DIR)/stamps/rtl $(B0_DIR)/rtl/files.f $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(PLATFORM_DIR))

$(B0_SYNTH_DIR)/1_synth.v: $(B0_DIR)/stamps/synth
	@mkdir -p $(B0_SYNTH_DIR)/logs
	BUILD_DIR=$(B0_SYNTH_DIR) RTL_LIST=$(B0_DIR)/rtl/files.f $(call SYNTH_RUN,$(B0_SYNTH_DIR)/logs/1_synth.log)

b0-synth: $(B0_SYNTH_DIR)/1_synth.v

$(B0_DIR)/eco_b0.rpt: $(B0_DIR)/6_final.odb
	@test -f $@

# B0's netlist against the patched RTL, with scan held off, as equiv-final
# does for A0. Each register that B0 adds is listed with the ECO stage's
# name for its spare flop, and the flop is found in the stage's report. The
# checker is then told which RTL register each such flop holds.
B0_EQUIV_NETLIST ?= $(B0_DIR)/6_final.v
B0_NEW_REGISTERS  = u_session_scheduler.lanes_crowded:lanes_crowded u_register_file.replay_flag:replay_flag

b0-equiv: $(B0_EQUIV_NETLIST) $(B0_DIR)/eco_b0.rpt $(B0_DIR)/rtl/files.f $(B0_SYNTH_DIR)/1_synth.v
	@mkdir -p $(B0_LOG_DIR)
	@names=; for pair in $(B0_NEW_REGISTERS); do \
	  spare=$$(sed -n "s/^change [0-9]*: \([^ ]*\) [^ ]* $${pair#*:},.*/\1/p" $(B0_DIR)/eco_b0.rpt); \
	  if [ $$(echo $$spare | wc -w) -ne 1 ]; then \
	    echo "b0-equiv: FAIL, no single spare flop named $${pair#*:} in $(B0_DIR)/eco_b0.rpt"; exit 1; fi; \
	  names="$$names $$spare=$${pair%%:*}"; \
	done; \
	EQUIV_REMOVED_PORTS=scan_out EQUIV_REGISTER_NAMES="$$names" RTL_LIST=$(B0_DIR)/rtl/files.f \
	  $(call EQUIV_RUN,$<,$(B0_SYNTH_DIR)/synth_stages,$(B0_DIR)/equiv,$(B0_LOG_DIR)/equiv.log); \
	  status=$$?; $(call EQUIV_VERDICT,$(B0_LOG_DIR)/equiv.log); \
	  if [ $$status -eq 0 ]; then echo "b0-equiv: pass"; \
	  else echo "b0-equiv: FAIL, exit $$status, see $(B0_LOG_DIR)/equiv.log"; exit 1; fi
