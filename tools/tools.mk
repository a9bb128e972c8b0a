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

# A metal-only change's logic mapped again onto the spare cell kinds:
# $(1) the cone's Verilog, $(2) the file of spare masters, $(3) the
# technology set-up and $(4) the netlist written.
SPARE_REMAP_SCRIPT = tools/spare_remap.tcl

define spare_remap
	$(SYNTH_TOOL) $(SPARE_REMAP_SCRIPT) cone=$(1) masters=$(2) tech=$(3) out=$(4) > $(4:.v=.log) 2>&1 \
	  || { tail -20 $(4:.v=.log); exit 1; }
	grep -q 'PROOF-001.*proved' $(4:.v=.log) || { echo "spare-remap: no self-check proof in $(4:.v=.log)"; exit 1; }
endef

# ------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------

PNR_TOOL       = laypnr
PNR_VERSION    = $(shell $(PNR_TOOL) -version 2>/dev/null)
PNR_THREADS    = 3

# Fails a layout stage whose log shows a constraint that matches nothing
PNR_LOG_CHECK  = tools/pnr_log_check.sh

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

SIM_TOOL       = poppy
SIM_SEED       = 1
SIM_THREADS    = 4

# Every run of design.json's bench, four-state, from the project root.
# $(1) is the file list, $(2) the plusargs of one run. The bench's table
# store probe is built in these runs only, since sign-off's bench check
# refuses a bind into the design.
SIM_RUN        = $(SIM_TOOL) sim -f $(1) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) -DENC_TB_STORE_PROBE \
                 $(2) +period_ns=$(BENCH_PERIOD_NS)

# The same, with the design's registers and memories started from a
# random two-state value drawn from seed $(3).
SIM_RANDOM_RUN = $(SIM_TOOL) sim -f $(1) --top $(BENCH_TOP) --seed $(3) --two-state=random:$(3) \
                 --two-state-module $(TOP) --threads $(SIM_THREADS) -DENC_TB_STORE_PROBE $(2) +period_ns=$(BENCH_PERIOD_NS)

# Options that dump every signal of a run, arrays included, to the
# value change file $(1)
SIM_DUMP       = -vcd $(1) +vcd_arrays

# A gate-level bench on the routed netlist, four-state from X, with the
# options of tools/netlist_sim.f. $(1) is the file list, $(2) the
# bench's top and $(3) its plusargs.
NETLIST_SIM_OPTIONS = tools/netlist_sim.f
NETLIST_SIM_RUN     = $(SIM_TOOL) sim -f $(NETLIST_SIM_OPTIONS) -f $(1) --top $(2) $(3)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_TOOL     = eqcheck
EQUIV_THREADS  = 4
EQUIV_WALL_S   = 600
EQUIV_JOB      = tools/equiv_job.yaml
EQUIV_NETLIST  = $(LAYOUT_DIR)/place.v
EQUIV_REMOVED_PORTS = scan_out

# eqcheck refuses a path through a symbolic link, so the folder is
# resolved, and build may be a link.
EQUIV_DIR      = $(shell realpath -m build/equiv)
EQUIV_STAGES   = $(EQUIV_DIR)/in/stages

# Synthesis runs again with the same words and its own output folder,
# to write the stages that guide the search. Without them eqcheck finds
# no relation between the registers of the placed netlist.
EQUIV_SYNTH_COMMAND = $(subst $(SYNTH_SCRIPT),tools/equiv_stages.tcl $(EQUIV_STAGES) $(SYNTH_SCRIPT),\
                        $(subst $(SYNTH_DIR),$(EQUIV_DIR)/synth,$(SYNTH_COMMAND)))

define EQUIV_COMMAND
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/synth $(EQUIV_DIR)/in
	$(EQUIV_SYNTH_COMMAND) > $(EQUIV_DIR)/synth.log 2>&1 || { tail -20 $(EQUIV_DIR)/synth.log; exit 1; }
	cmp $(EQUIV_DIR)/synth/$(TOP).v $(SYNTH_NETLIST) \
	  || { echo "equiv: the stages run gave another netlist than $(SYNTH_NETLIST)"; exit 1; }
	python3 tools/equiv.py --work $(EQUIV_DIR) --top $(TOP) --tech-mk $(TECH_DIR)/tech.mk \
	  --netlist $(EQUIV_NETLIST) --job $(EQUIV_JOB) --parameter MERGE_WIDTH=$(MERGE_WIDTH) \
	  $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	  --budget-wall-s $(EQUIV_WALL_S) --synth-tool $(SYNTH_TOOL) --equiv-tool $(EQUIV_TOOL) \
	  $(RTL_FILES)
endef

# A routed netlist against the synthesized netlist of the same RTL, for
# a layout ECO. Both sides are gate level, and both copies lose the flop
# type that synthesis appends to a register's name.
EQUIV_ECO_JOB  = tools/equiv_eco_job.yaml
EQUIV_GOLDEN_NETLIST =

define EQUIV_ECO_COMMAND
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	python3 tools/equiv.py --work $(EQUIV_DIR) --top $(TOP) --tech-mk $(TECH_DIR)/tech.mk \
	  --golden-netlist $(EQUIV_GOLDEN_NETLIST) --netlist $(EQUIV_NETLIST) --strip-flop-types \
	  --job $(EQUIV_ECO_JOB) $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --threads $(EQUIV_THREADS) \
	  --budget-wall-s $(EQUIV_WALL_S) --equiv-tool $(EQUIV_TOOL)
endef
