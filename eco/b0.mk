# ============================================================================
# b0.mk : revision B0 sources, bench runs and design description
# ============================================================================

# Included at the end of the Makefile, since the prerequisites below use its
# RTL variables and the recipes its stamp macro.
ifndef RTL_FILES
$(error eco/b0.mk is included before the Makefile sets RTL_FILES)
endif

B0_DIR            = $(BUILD_DIR)/b0
B0_RTL_PATCHES   := $(sort $(wildcard eco/change*_rtl.patch))
B0_BENCH_PATCHES := $(sort $(wildcard eco/change*_bench.patch))
B0_TB_SOURCES    := $(sort $(shell find tb -type f))
B0_MACRO_MODELS   = $(addprefix $(B0_DIR)/,$(MACRO_MODELS))
B0_RUNS_FILE      = eco/bench_b0_runs.txt
B0_BENCH_RUNS     = $(shell grep -v '^\#' $(B0_RUNS_FILE) | paste -sd';')

.PHONY: b0-rtl b0-tb b0-bench b0-design

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# Each copy is made afresh in a work folder that holds only its own tree,
# so that a patch cannot reach the other tree, and is moved into place once
# every patch has applied. Patches must apply exactly (no fuzz), in name
# order, and one that does not apply, or was applied already, stops the
# build.
# $(call b0_apply,work folder,patches)
define b0_apply
	@for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d $(1) < $$patch \
	    || { echo "FAIL $$patch does not apply to the copy in $(1)" >&2; exit 1; }; \
	done
endef

b0-rtl: $(B0_DIR)/rtl/files.f

$(B0_DIR)/stamps/rtl: $(RTL_LIST) $(RTL_FILES) $(MACRO_MODELS) $(B0_RTL_PATCHES) eco/b0.mk FORCE
	$(call stamp,$(B0_RTL_PATCHES))

# The list keeps the order of rtl/files.f, as the patches leave it, with
# paths from the project's root, so that it can stand as RTL_LIST.
$(B0_DIR)/rtl/files.f: $(B0_DIR)/stamps/rtl
	@rm -rf $(B0_DIR)/rtl $(B0_DIR)/rtl_work
	@test -n "$(B0_RTL_PATCHES)" || { echo "FAIL no eco/change*_rtl.patch to apply" >&2; exit 1; }
	@mkdir -p $(B0_DIR)/rtl_work
	@cp --parents $(RTL_FILES) $(MACRO_MODELS) $(B0_DIR)/rtl_work
	@cp $(RTL_LIST) $(B0_DIR)/rtl_work/rtl/files.f
	$(call b0_apply,$(B0_DIR)/rtl_work,$(B0_RTL_PATCHES))
	@mv $(B0_DIR)/rtl_work/rtl $(B0_DIR)/rtl
	@rm -rf $(B0_DIR)/rtl_work
	@{ echo '// Written by eco/b0.mk from rtl/files.f and the RTL patches'; \
	  sed -e 's|//.*||' -e 's|#.*||' -e '/^[[:space:]]*$$/d' -e 's|[[:space:]]*$$||' \
	    -e 's|^[[:space:]]*|$(B0_DIR)/|' $(B0_DIR)/rtl/files.f; \
	} > $@.new
	@for file in $$(sed -e '/^\/\//d' $@.new); do \
	  test -f $$file || { echo "FAIL $$file is listed but not in the copy" >&2; exit 1; }; done
	@mv -f $@.new $@
	@echo "b0-rtl: $$(grep -vc '^//' $@) files listed in $@, patched by $(B0_RTL_PATCHES)"

b0-tb: $(B0_DIR)/stamps/tb_copy

$(B0_DIR)/stamps/tb: $(B0_TB_SOURCES) $(B0_BENCH_PATCHES) eco/b0.mk FORCE
	$(call stamp,$(B0_BENCH_PATCHES))

# Bench patches are optional, but every one that exists is applied.
$(B0_DIR)/stamps/tb_copy: $(B0_DIR)/stamps/tb
	@rm -rf $(B0_DIR)/tb $(B0_DIR)/tb_work
	@mkdir -p $(B0_DIR)/tb_work
	@cp -R tb $(B0_DIR)/tb_work/tb
	$(call b0_apply,$(B0_DIR)/tb_work,$(B0_BENCH_PATCHES))
	@mv $(B0_DIR)/tb_work/tb $(B0_DIR)/tb
	@rm -rf $(B0_DIR)/tb_work
	@echo "b0-tb: tb copied to $(B0_DIR)/tb, patched by $(or $(B0_BENCH_PATCHES),no bench patch)"
	@touch $@

# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# The Makefile's bench target on the copies, at the RTL's own lane count,
# with B0's run list
b0-bench: b0-rtl b0-tb
	@$(MAKE) --no-print-directory bench BENCH_LANES= BENCH_DIR=$(B0_DIR)/bench BENCH_RUNS='$(B0_BENCH_RUNS)' \
	  RTL_LIST=$(B0_DIR)/rtl/files.f MACRO_MODELS='$(B0_MACRO_MODELS)' \
	  BENCH_FILES='$(addprefix $(B0_DIR)/,$(BENCH_FILES))'

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------

# design.json with the RTL list of the patched copy, the bench files of the
# bench copy and B0's run list. Every other entry is kept.
define B0_DESIGN_SCRIPT
import json
import os
import sys

design_path, rtl_list, copy_dir, runs_file, output = sys.argv[1:]
with open(design_path) as source:
    design = json.load(source)

with open(rtl_list) as source:
    rtl_files = [line.strip() for line in source if line.strip() and not line.startswith('//')]
bench_files = [os.path.join(copy_dir, path) for path in design['bench']['files']]

missing = [path for path in rtl_files + bench_files if not os.path.isfile(path)]
if missing:
    sys.exit('FAIL missing from the B0 copy: ' + ' '.join(missing))

with open(runs_file) as source:
    runs = [line.strip() for line in source if line.strip() and not line.startswith('#')]
if not runs:
    sys.exit('FAIL no bench run listed in ' + runs_file)

design['files'] = rtl_files
design['bench']['files'] = bench_files
design['bench']['plusargs'] = runs
with open(output + '.new', 'w') as target:
    json.dump(design, target, indent=2)
    target.write('\n')
os.replace(output + '.new', output)
endef
export B0_DESIGN_SCRIPT

b0-design: $(B0_DIR)/design.json

$(B0_DIR)/design.json: design.json $(B0_DIR)/rtl/files.f $(B0_DIR)/stamps/tb_copy $(B0_RUNS_FILE)
	@$(PYTHON) -c "$$B0_DESIGN_SCRIPT" design.json $(B0_DIR)/rtl/files.f $(B0_DIR) $(B0_RUNS_FILE) $@
	@echo "b0-design: $@"
