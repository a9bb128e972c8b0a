# ==================================================================
# tools.mk : the team's tools, their versions and options
# ==================================================================

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_TOOL     = gatesyn
SYNTH_VERSION  = $(shell $(SYNTH_TOOL) --version 2>/dev/null)
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_THREADS  = 3
SYNTH_EFFORT   = medium

# Instances of the two reset synchronizers, whose cells stay apart
RESET_SYNCHRONIZERS = u_core_reset u_ring_reset

# The constraints source the sign-off helper for port budgets.
SYNTH_SDC_DIR  = /opt/signoff

SYNTH_COMMAND  = $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
                 top=$(TOP) tech=$(TECH_DIR) out=$(SYNTH_DIR) \
                 sdc=$(FUNC_SDC) sdc_dir=$(SYNTH_SDC_DIR) \
                 threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) \
                 parameter_MERGE_WIDTH=$(MERGE_WIDTH) \
                 "reset_synchronizers=$(RESET_SYNCHRONIZERS)" \
                 $(RTL_FILES)

# ------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------

PNR_TOOL       = laypnr
PNR_VERSION    = $(shell $(PNR_TOOL) -version 2>/dev/null)
PNR_THREADS    = 3

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

SIM_TOOL       = poppy

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_TOOL     = eqcheck
