# ============================================================================
# Makefile : build, layout and sign-off of kex_engine
# ============================================================================

TOP            = kex_engine
BUILD_DIR     ?= build/$(TOP)
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
PYTHON        ?= python3
SIGNOFF_CONFIG = signoff/$(TOP).toml

include tools/tools.mk

RTL_LIST     = rtl/files.f
RTL_FILES    = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST))
MACRO_MODELS = $(wildcard rtl/macro_models/*.sv)
SDC_FLOW     = constraints/flow.sdc
SDC_FUNC     = constraints/func.sdc
SDC_SHIFT    = constraints/shift.sdc
SDC_FILES    = $(wildcard constraints/*.sdc)

LOG_DIR      = $(BUILD_DIR)/logs
STAMP_DIR    = $(BUILD_DIR)/stamps

# The constraints source sign-off's SDC procedures, which synthesis may read only
# from a folder that it is told of.
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))..)

export BUILD_DIR PLATFORM_DIR THREADS RTL_LIST SDC_FLOW SDC_FUNC SDC_SHIFT SIGNOFF_HOME

.DELETE_ON_ERROR:
.PHONY: placement-picture all model bench synth equiv floorplan place cts route eco route_results finish gds early test ci signoff checks check-floorplan check-final check-clocks check-bumps bump-sources clean FORCE

all: route

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs and the tool versions, and is
# rewritten only when they change. Stages depend on stamps, not on file
# times, so a fresh checkout does not redo a stage whose inputs are the same.
define stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@{ printf '%s\n' $(1); sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# ----------------------------------------------------------------------------
# Formal models and testbench
# ----------------------------------------------------------------------------

model:
	@if [ -f formal/Makefile ]; then $(MAKE) -C formal; else echo "model: formal/Makefile does not exist yet"; exit 1; fi

# Every run of design.json's bench on the RTL, in Verilator. The clock gate
# cell gets a plain latch model, written into the build folder.
# BENCH_LANES builds the bench at another lane count than the RTL default,
# in a folder of its own, for example make bench BENCH_LANES=2. The bench
# passes no parameter to the design, so the top level is built from a copy
# with that default, and the bench's own LANES is set to match.
BENCH_LANES ?=
BENCH_DIR    = $(BUILD_DIR)/bench$(if $(BENCH_LANES),_lanes$(BENCH_LANES))
BENCH_RTL    = $(if $(BENCH_LANES),$(filter-out rtl/kex_engine.sv,$(RTL_FILES)) $(BENCH_DIR)/kex_engine.sv,$(RTL_FILES))
design_value = $(shell $(PYTHON) -c "import json; d = json.load(open('design.json')); print($(1))")
BENCH_TOP    = $(call design_value,d['bench']['top'])
BENCH_FILES  = $(call design_value,' '.join(d['bench']['files']))
BENCH_RUNS   = $(call design_value,';'.join(d['bench']['plusargs']))
BENCH_CLOCK  = $(call design_value,d['clocks'][0]['period_ns'])

$(BENCH_DIR)/cell_models.sv:
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module ICGx2_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);' \
	  '  logic pass;' \
	  '  always_latch if (!CLK) pass = ENA | SE;' \
	  '  assign GCLK = CLK & pass;' \
	  'endmodule' > $@

$(BENCH_DIR)/kex_engine.sv: rtl/kex_engine.sv FORCE
	@mkdir -p $(@D)
	@sed -e 's/parameter int LANES = [0-9]*/parameter int LANES = $(BENCH_LANES)/' $< > $@
	@grep -q 'parameter int LANES = $(BENCH_LANES)$$' $@

bench: $(BENCH_DIR)/cell_models.sv $(if $(BENCH_LANES),$(BENCH_DIR)/kex_engine.sv)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(SIM_THREADS) --Mdir $(BENCH_DIR)/obj \
	  --top-module $(BENCH_TOP) -o $(BENCH_TOP) $(if $(BENCH_LANES),-GLANES=$(BENCH_LANES)) \
	  $(BENCH_DIR)/cell_models.sv $(MACRO_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1
	@failed=0; runs='$(BENCH_RUNS)'; IFS=';'; for run in $$runs; do \
	  name=$$(echo $$run | tr -d '+' | tr ' ' ','); \
	  IFS=' '; $(BENCH_DIR)/obj/$(BENCH_TOP) +verilator+seed+1 $$run +period_ns=$(BENCH_CLOCK) \
	    > $(BENCH_DIR)/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    echo "pass $$name"; else echo "FAIL $$name, see $(BENCH_DIR)/$$name.log"; failed=1; fi; \
	done; exit $$failed

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD_DIR)/1_synth.v

$(STAMP_DIR)/1_synth: $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(PLATFORM_DIR))

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/1_synth
	$(call SYNTH_RUN,$(LOG_DIR)/1_synth.log)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The synthesized netlist against the RTL, with scan held off
EQUIV_NETLIST ?= $(BUILD_DIR)/1_synth.v

equiv: $(EQUIV_NETLIST)
	$(call EQUIV_RUN,$(EQUIV_NETLIST),$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/equiv,$(LOG_DIR)/equiv.log)

# The final netlist against the RTL, with scan held off. The scan outputs
# are left out of both designs, because the RTL ties them low and the
# netlist drives them from the chains.
FINAL_NETLIST        = $(BUILD_DIR)/6_final.v
EQUIV_FINAL_NETLIST ?= $(FINAL_NETLIST)

.PHONY: equiv-final

$(FINAL_NETLIST): $(BUILD_DIR)/6_final.odb scripts/final_netlist.tcl
	@mkdir -p $(LOG_DIR)
	FINAL_NETLIST=$@ $(call CHECK_PNR_RUN,$(LOG_DIR)/final_netlist.log,scripts/final_netlist.tcl)
	@grep -h '^final_netlist: ' $(LOG_DIR)/final_netlist.log

equiv-final: $(EQUIV_FINAL_NETLIST)
	@EQUIV_REMOVED_PORTS=scan_out \
	  $(call EQUIV_RUN,$(EQUIV_FINAL_NETLIST),$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/equiv_final,$(LOG_DIR)/equiv_final.log); \
	  status=$$?; $(call EQUIV_VERDICT,$(LOG_DIR)/equiv_final.log); exit $$status

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage reads the previous stage's database and writes its own, with a
# DEF beside it.
STAGE_SCRIPTS = flow/floorplan.tcl flow/place.tcl flow/cts.tcl flow/route.tcl flow/eco.tcl flow/finish.tcl
FLOW_SHARED   = flow/settings.tcl flow/procedures.tcl flow/pdn.tcl flow/picture.tcl

# $(call layout_stage,stage,previous result,script)
define layout_stage
$$(STAMP_DIR)/$(1): $(2) $(3) $$(FLOW_SHARED) $$(SDC_FILES) tools/tools.mk $$(PNR_STAGE_HOOK) FORCE
	$$(call stamp,$$(PNR_VERSION) $$(PLATFORM_DIR))

$$(BUILD_DIR)/$(1).odb: $$(STAMP_DIR)/$(1)
	$$(call PNR_RUN,$$(LOG_DIR)/$(1).log,$(3))

$$(BUILD_DIR)/$(1).def: $$(BUILD_DIR)/$(1).odb
	@test -f $$@
endef

$(eval $(call layout_stage,2_floorplan,$(BUILD_DIR)/1_synth.v,flow/floorplan.tcl))
$(eval $(call layout_stage,3_place,$(BUILD_DIR)/2_floorplan.odb,flow/place.tcl))
$(eval $(call layout_stage,4_cts,$(BUILD_DIR)/3_place.odb,flow/cts.tcl))
$(eval $(call layout_stage,5_route,$(BUILD_DIR)/4_cts.odb,flow/route.tcl))
$(eval $(call layout_stage,5_eco,$(BUILD_DIR)/5_route.odb,flow/eco.tcl))
$(eval $(call layout_stage,6_final,$(BUILD_DIR)/5_eco.odb,flow/finish.tcl))

# Router DRC and extracted slack after the last repair, against signoff/pending
route_results: $(BUILD_DIR)/5_eco.odb
	$(call ROUTE_RESULTS,$(LOG_DIR)/5_eco.log)

floorplan: $(BUILD_DIR)/2_floorplan.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
route:     $(BUILD_DIR)/5_route.odb
eco:       $(BUILD_DIR)/5_eco.odb
finish:    $(BUILD_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The SRAM macros have no GDS in the kit, so their cells stay empty.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach sram,fakeram7_64x256 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lef/$(sram).lef)
GDS_CELLS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

gds: $(BUILD_DIR)/6_final.gds

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.def
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$< -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOG_DIR)/6_gds.log 2>&1

# ----------------------------------------------------------------------------
# Project checks: simulations
# ----------------------------------------------------------------------------

# RESET_UNITS lists RTL files that stand in for those of the same name, and
# SCAN_NETLIST a netlist to flush in place of the one written from the final
# database.
SIM_DIR   ?= $(BUILD_DIR)/sims
RESET_DIR  = $(SIM_DIR)/reset
SCAN_DIR   = $(SIM_DIR)/scan

.PHONY: check-reset check-scan

check-reset:
	@RESET_DIR=$(RESET_DIR) \
	  RESET_SIM_COMMAND='$(call CHECK_SIM_RUN,$(RESET_DIR)/files.f,reset_xprop_tb)' \
	  bash scripts/check_reset.sh $(RESET_UNITS)

check-scan: $(BUILD_DIR)/6_final.odb
	@SCAN_DIR=$(SCAN_DIR) \
	  SCAN_NETLIST_COMMAND='$(call CHECK_PNR_RUN,$(SCAN_DIR)/netlist.log,scripts/scan_netlist.tcl)' \
	  SCAN_SIM_COMMAND='$(call NETLIST_SIM_RUN,$(SCAN_DIR)/files.f,scan_flush_tb,+chains=$(SCAN_DIR)/chains.hex +cells=$(SCAN_DIR)/cells.hex)' \
	  bash scripts/check_scan.sh $(SCAN_NETLIST)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(BUILD_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# The test command: sign-off checks on the sources beside the flow at full
# size, the early sign-off run and the floorplan check
test:
	bash scripts/test.sh

ci:
	bash .ci/run

# Both revisions from a clean checkout to GDS, then every sign-off check of
# A0 and of B0, each into its own folder, the project's own checks and B0's
# checks against A0 and the patched RTL.
# SIGNOFF_ARGS passes options such as -j 4 or --record to both runs.
# B0 is built by a second make after A0's final database exists, since its
# layout starts from it. A0 is still signed off when B0 cannot be built.
# make -n runs every recipe line that names $(MAKE), so the sign-off runs
# stand on lines of their own and pass their result on in a file.
SIGNOFF_FAILED = $(LOG_DIR)/signoff_failed

signoff: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	@rm -f $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory b0-gds b0-netlist b0-synth b0-design || echo "B0 not built" >> $(SIGNOFF_FAILED)
	@signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || echo "A0 sign-off" >> $(SIGNOFF_FAILED)
	@if grep -qs 'B0 not built' $(SIGNOFF_FAILED); then echo "FAIL B0 was not built and not signed off" >&2; \
	  else signoff run $(B0_SIGNOFF_CONFIG) --out $(B0_SIGNOFF_DIR) $(SIGNOFF_ARGS) || echo "B0 sign-off" >> $(SIGNOFF_FAILED); fi
	@$(MAKE) checks || echo "project checks" >> $(SIGNOFF_FAILED)
	@if ! grep -qs 'B0 not built' $(SIGNOFF_FAILED); then \
	  $(MAKE) --no-print-directory b0-checks || echo "B0 checks" >> $(SIGNOFF_FAILED); fi
	@if [ -f $(SIGNOFF_FAILED) ]; then echo "FAIL signoff:" $$(paste -sd, $(SIGNOFF_FAILED)) >&2; exit 1; fi

# IR feed points for sign-off, from the bump list that the power grid writes
BUMP_SOURCES = signoff/$(TOP).bumps.toml

bump-sources: $(BUILD_DIR)/2_floorplan.odb
	$(PYTHON) scripts/bump_sources.py $(BUILD_DIR)/bumps.csv $(BUMP_SOURCES)

check-bumps: $(BUILD_DIR)/2_floorplan.odb
	@$(PYTHON) scripts/bump_sources.py $(BUILD_DIR)/bumps.csv $(BUMP_SOURCES) --check

# The project's own checks on the layout
CHECKS ?= check-floorplan check-final check-bumps check-clocks check-reset check-scan

checks:
	@status=0; for check in $(CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Floorplan and scan targets on the placed design
check-floorplan: $(BUILD_DIR)/3_place.odb
	@mkdir -p $(LOG_DIR)
	@$(call PNR_RUN,$(LOG_DIR)/check_floorplan.log,scripts/check_floorplan.tcl); status=$$?; \
	  grep -E '^(pass|FAIL) |passed, ' $(LOG_DIR)/check_floorplan.log; exit $$status

# The same targets on the final layout: SLVT share, spares, chains, pins and
# the M7 reservation after the tree, repair and routing
check-final: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(BUILD_DIR)/6_final.odb \
	  $(call PNR_RUN,$(LOG_DIR)/check_final.log,scripts/check_floorplan.tcl); status=$$?; \
	  grep -E '^(pass|FAIL|skip) |passed, ' $(LOG_DIR)/check_final.log; exit $$status

# Skew, insertion delay and SRAM offset on the final layout, one mode and
# corner a session, with the parasitics of the last sign-off run
CHECK_SPEF_DIR ?= build/signoff/$(TOP)/parasitics

check-clocks: $(BUILD_DIR)/6_final.def
	@mkdir -p $(LOG_DIR)
	@status=0; for mode in func shift; do for corner in SS FF; do \
	  log=$(LOG_DIR)/check_clocks_$${mode}_$${corner}.log; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) \
	    $(call PNR_RUN,$$log,scripts/check_clocks.tcl) || status=1; \
	  grep -E '^(pass|FAIL) |registers, insertion|passed, ' $$log; \
	done; done; exit $$status

clean:
	rm -rf $(BUILD_DIR)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Liberty and SPEF come one corner a session. The SDC of each mode is
# written with the SS parasitics in place. Revision B0's views come from the
# same script in eco/views.mk.
VIEW_DIR     = $(BUILD_DIR)/views
VIEW_CORNERS = SS FF TT
VIEW_MODES   = func shift
VIEW_SCRIPTS = flow/views.tcl flow/settings.tcl flow/procedures.tcl
VIEW_NAMES   = $(TOP).lef $(TOP).v $(TOP)_pg.v \
               $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
               $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
VIEW_FILES   = $(addprefix $(VIEW_DIR)/,$(VIEW_NAMES))

.PHONY: views check-lef handoff handoff-a0

views: $(VIEW_FILES) check-lef

# The views of one revision and the copies of its hand-off folder.
# $(call revision_rules,view folder,layout folder,log folder,hand-off folder)
define revision_rules
$(1)/$(TOP).lef: $(2)/6_final.odb $$(VIEW_SCRIPTS)
	@mkdir -p $(3)
	VIEW_KIND=abstract VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(1) $$(call PNR_RUN,$(3)/views_abstract.log,flow/views.tcl)

$(1)/$(TOP).v $(1)/$(TOP)_pg.v &: $(2)/6_final.odb $$(VIEW_SCRIPTS)
	@mkdir -p $(3)
	VIEW_KIND=netlist VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(1) $$(call PNR_RUN,$(3)/views_netlist.log,flow/views.tcl)

$(1)/$(TOP)_%.lib $(1)/$(TOP)_%.spef: $(2)/6_final.odb $$(VIEW_SCRIPTS) $$(SDC_FILES)
	@mkdir -p $(3)
	VIEW_KIND=timing VIEW_CORNER=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(1) $$(call PNR_RUN,$(3)/views_$$*.log,flow/views.tcl)

$(1)/$(TOP)_%.sdc: $(1)/$(TOP)_SS.spef $$(VIEW_SCRIPTS) $$(SDC_FILES)
	@mkdir -p $(3)
	VIEW_KIND=constraints VIEW_CORNER=SS VIEW_MODE=$$* VIEW_DATABASE=$(2)/6_final.odb VIEW_DIR=$(1) $$(call PNR_RUN,$(3)/views_$$*.log,flow/views.tcl)

$(4)/%: $(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@

$(4)/$(TOP).def: $(2)/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(4)/$(TOP).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# The NIC's M7 tracks open and the block's own blocked, in the LEF
check-lef: $(VIEW_DIR)/$(TOP).lef
	@tclsh scripts/check_lef_tracks.tcl $<

# ----------------------------------------------------------------------------
# Hand-off folders
# ----------------------------------------------------------------------------

# One folder a revision, with the views, the DEF, the GDS and the reports of
# the revision's last whole sign-off run. Sign-off is never run from here.
HANDOFF_DIR     = $(BUILD_DIR)/handoff
HANDOFF_NAMES   = $(VIEW_NAMES) $(TOP).def $(TOP).gds
SIGNOFF_DIR     = build/signoff/$(TOP)
SIGNOFF_REPORTS = report.json timing/*/*/*.rpt drc/violations.txt routing/violations.txt
A0_HANDOFF      = $(HANDOFF_DIR)/A0

# Reports are taken only from a whole run on the DEF and GDS that are handed
# off. Sign-off records the hash of each input it read, which the check
# below compares with the copies.
define HANDOFF_CHECK_SCRIPT
import hashlib
import json
import os
import sys

revision, folder, top = sys.argv[1:]
with open(os.path.join(folder, 'signoff', 'report.json')) as source:
    report = json.load(source)

def digest(path):
    checksum = hashlib.sha256()
    with open(path, 'rb') as source:
        for block in iter(lambda: source.read(1 << 24), b''):
            checksum.update(block)
    return checksum.hexdigest()

verdict = report.get('verdict', 'missing')
if verdict not in ('PASS', 'OPEN', 'FAIL') or report.get('not_run'):
    sys.exit(f'FAIL {revision}: the sign-off report is not of a whole run (verdict {verdict}, '
             f'{len(report.get("not_run", []))} checks not run)')

signed = set(report.get('inputs', {}).values())
stale = [name for name in (top + '.def', top + '.gds') if digest(os.path.join(folder, name)) not in signed]
if stale:
    sys.exit(f'FAIL {revision}: the sign-off report was not made on the handed-off {" and ".join(stale)}')

statuses = {}
for name, check in report.get('checks', {}).items():
    statuses.setdefault(check.get('status', 'missing'), []).append(name)
summary = [f'{len(statuses.pop("pass", []))} passed']
summary += [f'{status} {", ".join(names)}' for status, names in sorted(statuses.items())]
print(f'handoff {revision}: SIGNOFF {verdict}, checks {"; ".join(summary)}')
endef
export HANDOFF_CHECK_SCRIPT

# $(call handoff_reports,revision,sign-off folder,hand-off folder)
define handoff_reports
	@rm -rf $(3)/signoff
	@mkdir -p $(3)/signoff
	@test -f $(2)/report.json || { echo "FAIL $(1): $(2)/report.json does not exist, run make signoff" >&2; exit 1; }
	@cp $(2)/report.json $(3)/signoff
	@$(PYTHON) -c "$$HANDOFF_CHECK_SCRIPT" $(1) $(3) $(TOP)
	@cd $(2) && cp --parents $(SIGNOFF_REPORTS) $(abspath $(3))/signoff
	@cd $(3) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "handoff $(1): $(words $(HANDOFF_NAMES)) files and $$(find $(3)/signoff -type f | wc -l) sign-off reports in $(3)"
endef

# Revision B0's folder comes from eco/views.mk.
handoff: handoff-a0 handoff-b0

handoff-a0: $(addprefix $(A0_HANDOFF)/,$(HANDOFF_NAMES)) check-lef
	$(call handoff_reports,A0,$(SIGNOFF_DIR),$(A0_HANDOFF))

$(eval $(call revision_rules,$(VIEW_DIR),$(BUILD_DIR),$(LOG_DIR),$(A0_HANDOFF)))

# ----------------------------------------------------------------------------
# Placement picture
# ----------------------------------------------------------------------------

# Placed cells coloured by unit, with the macros and lane fences outlined and
# the power grid left out
PLACEMENT_DEF ?= $(BUILD_DIR)/3_place.def

placement-picture: $(BUILD_DIR)/placement.png

$(BUILD_DIR)/placement.png: $(PLACEMENT_DEF) flow/placement_picture.py
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(PLACEMENT_DEF) -rd lef_files="$(GDS_LEFS)" \
	  -rd out_file=$@ -r flow/placement_picture.py > $(LOG_DIR)/placement_picture.log 2>&1
	@grep '^placement_picture: ' $(LOG_DIR)/placement_picture.log

# ----------------------------------------------------------------------------
# Congestion picture
# ----------------------------------------------------------------------------

# The open global router routes the clock tree stage's DEF with the route
# stage's layers and adjustments, and draws its congestion map over the
# layout. The clock tree stage is read because its clock nets carry their
# tree and rules, as the route stage sees them.
CONGESTION_DEF ?= $(BUILD_DIR)/4_cts.def

.PHONY: congestion

congestion: $(BUILD_DIR)/congestion.png

$(BUILD_DIR)/congestion.png $(BUILD_DIR)/congestion.txt &: $(CONGESTION_DEF) flow/congestion_picture.tcl flow/settings.tcl flow/procedures.tcl $(SDC_FILES)
	@mkdir -p $(LOG_DIR)
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(CONGESTION_DEF) \
	  openroad -threads $(THREADS) -no_splash -exit flow/congestion_picture.tcl > $(LOG_DIR)/congestion.log 2>&1
	@sed '/^Zone boxes/,$$d' $(BUILD_DIR)/congestion.txt

# ----------------------------------------------------------------------------
# Revision B0
# ----------------------------------------------------------------------------

# Patched sources, bench and design description, then the metal-only layout
# on A0's final database, its checks, its views and its hand-off folder.
# These come last, since they use the variables above.
include eco/b0.mk
include eco/layout.mk
include eco/views.mk
