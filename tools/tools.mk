# ============================================================================
# tools.mk : command lines of the implementation tools
# ============================================================================

THREADS     ?= 8
SIM_THREADS ?= 2

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# $(call SYNTH_RUN,log)
SYNTH_RUN = gatesyn $(SYNTH_SCRIPT) > $(1) 2>&1

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

PNR_VERSION = $(shell laypnr --version)

# Options of the tree builder's own, read by flow/cts.tcl: a bound on skew
# within the specification's 30 ps budget (the builder otherwise spends skew
# on timing), a clock pin slew aim under sign-off's 60 ps, in ps, and no
# wide-spaced rule on the tree's upper nets. With the rule, the lane's
# branch came out 40 ps later than the rest once routed.
export CTS_ARGS = -max_skew 25 -max_sink_slew 55 -apply_ndr none

# Router commands of its own, sourced by each stage as it opens
export PNR_STAGE_HOOK = tools/stage_hook.tcl

# $(call PNR_RUN,log,script)
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit -log $(1) $(2) > /dev/null

# $(call ROUTE_RESULTS,route log)
ROUTE_RESULTS = bash tools/route_results.sh $(1)

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------

SIM_VERSION   = $(shell poppy --version)
SIM           = poppy sim --threads $(SIM_THREADS)

EQUIV_VERSION = $(shell eqcheck --version)
EQUIV         = eqcheck --threads $(THREADS)

# $(call EQUIV_RUN,netlist,synthesis stages,work folder,log)
EQUIV_RUN = bash tools/equiv.sh $(1) $(2) $(3) > $(4) 2>&1

# $(call EQUIV_VERDICT,log): the checker's verdict line
EQUIV_VERDICT = grep -h 'Verdict: ' $(1)

# ----------------------------------------------------------------------------
# Simulation checks
# ----------------------------------------------------------------------------

# $(call CHECK_SIM_RUN,file list,top,plusargs)
CHECK_SIM_RUN   = $(SIM) --build-threads $(SIM_THREADS) --seed 1 --top $(2) -f $(1) $(3)

# Netlists run in zero delay, with the cells' specify blocks off.
# $(call NETLIST_SIM_RUN,file list,top,plusargs)
NETLIST_SIM_RUN = $(SIM) --build-threads $(SIM_THREADS) -nospecify --seed 1 --top $(2) -f $(1) $(3)

# $(call CHECK_PNR_RUN,log,script)
CHECK_PNR_RUN   = laypnr -threads $(SIM_THREADS) -no_splash -exit -log $(1) $(2) > /dev/null
