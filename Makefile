# ==================================================================
# Makefile : enargite_enc build from RTL to sign-off
# ==================================================================

TOP           = enargite_enc
TECH_DIR      = build/tech
SYNTH_DIR     = build/synth
FUNC_SDC      = constraints/$(TOP)_func.sdc
SHIFT_SDC     = constraints/$(TOP)_shift.sdc
CONSTRAINTS   = $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
SIGNOFF_TOML  = signoff/$(TOP).toml
SIGNOFF_CORES = 8

# A variant of the flow adds its own settings file after the release's,
# and a layout variant its floorplan settings, which every layout
# script reads over the release's.
SETTINGS_FILES = flow/settings.mk
LAYOUT_VARIANT_SETTINGS ?=
export LAYOUT_VARIANT_SETTINGS

include flow/settings.mk
include tools/tools.mk

PLATFORM_DIR  = $(FLOW_HOME)/platforms/$(PLATFORM)
KIT_FILES     = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/*.lib* $(PLATFORM_DIR)/lef/*.lef \
                 $(PLATFORM_DIR)/gds/*.gds $(PDK_ROOT)/$(PLATFORM)/netlist/*.cdl) \
                 $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/rcx_patterns.rules)
RTL_FILES     = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("rtl/models/")))' 2>/dev/null)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

.DELETE_ON_ERROR:
.PHONY: all setup synth layout early clean-tech clean-synth FORCE

all: synth layout

# A stamp holds the command and the hashes of its inputs. It is written
# again only when they change, so make rebuilds on content, not on dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new.$$$$$$$$ \
	  && if cmp -s $@.new.$$$$$$$$ $@; then rm $@.new.$$$$$$$$; else mv $@.new.$$$$$$$$ $@; fi
endef

# ------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------

$(TECH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,flow/tech_setup.py $(SETTINGS_FILES) flow/layer_rc_fit.tsv $(KIT_FILES),$(FLOW_HOME) $(PDK_ROOT))

TECH_FILES = $(addprefix $(TECH_DIR)/,cells.tsv dont_use_synthesis.txt dont_use_layout.txt \
               cell_list.txt tech.tcl tech.mk layer_rc.tcl settings.tcl settings.json)

$(TECH_FILES) &: $(TECH_DIR)/inputs.sha256
	python3 flow/tech_setup.py $(addprefix --settings ,$(SETTINGS_FILES)) --out $(TECH_DIR)

setup: $(TECH_FILES)

# The production cell list is committed, so that it can be read without
# running the flow. cell-list fails when the set-up writes another list
# than the committed one, and cell-list-update replaces the committed one.
CELL_LIST = flow/cell_list.txt

.PHONY: cell-list cell-list-update

cell-list: $(TECH_DIR)/cell_list.txt
	@cmp -s $< $(CELL_LIST) || { diff -u $(CELL_LIST) $< | head -40; \
	  echo "cell-list: $(CELL_LIST) differs from the set-up's $<; run make cell-list-update and commit it"; exit 1; }
	@echo "cell-list: $(CELL_LIST) is the set-up's list"

cell-list-update: $(TECH_DIR)/cell_list.txt
	cp $< $(CELL_LIST)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_INPUTS = $(SYNTH_SCRIPT) $(RTL_FILES) $(CONSTRAINTS) $(TECH_DIR)/inputs.sha256 \
               $(addprefix $(TECH_DIR)/,tech.tcl settings.tcl layer_rc.tcl dont_use_synthesis.txt)

$(SYNTH_DIR)/inputs.sha256: $(TECH_FILES) FORCE
	$(if $(RTL_FILES),,$(error design.json names no RTL files))
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_COMMAND))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@rm -f $@ $(SYNTH_DIR)/cells.txt
	$(SYNTH_COMMAND) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# flow/layout.mk adds its targets to LAYOUT_TARGETS and may point
# EARLY_INPUT at its placed DEF.
LAYOUT_TARGETS =
EARLY_INPUT    = $(SYNTH_NETLIST)

-include flow/layout.mk

layout: $(LAYOUT_TARGETS)

# ------------------------------------------------------------------
# Early sign-off of the constraints
# ------------------------------------------------------------------

EARLY_OUT = build/signoff-early

early: $(EARLY_INPUT)
	signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_TOML) --early $(EARLY_INPUT) --out $(EARLY_OUT)

# ------------------------------------------------------------------
# Function: bench and mutants on the RTL
# ------------------------------------------------------------------

.PHONY: bench ci

BENCH_CHECKS = lock,design,bench,coverage,mutants
BENCH_CORES  = 12
BENCH_OUT    = build/signoff-bench

bench:
	signoff run -j $(BENCH_CORES) $(SIGNOFF_TOML) --only $(BENCH_CHECKS) --out $(BENCH_OUT)

# The same runs in the team's simulator, in four states.
BENCH_TOP       = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["bench"]["top"])')
BENCH_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("$(SIM_DESIGN)"))["clocks"][0]["period_ns"])')
SIM_DIR         = build/sim
SIM_DESIGN      = design.json
# The resets run also starts from random register and memory contents.
RANDOM_START_SEEDS = 1 2 3

.PHONY: sim

sim:
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; d = json.load(open("$(SIM_DESIGN)")); \
	  print("\n".join(d["files"] + ["rtl/models/" + m + ".sv" for m in d["macros"]] + d["bench"]["files"]))' \
	  > $(SIM_DIR)/files.f
	python3 -c 'import json; print("\n".join(json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]))' \
	  > $(SIM_DIR)/runs.txt
	@while IFS= read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' /' ',_'); \
	  $(call SIM_RUN,$(SIM_DIR)/files.f,$$run) > $(SIM_DIR)/$$name.log 2>&1; \
	  if tail -1 $(SIM_DIR)/$$name.log | grep -qx 'BENCH PASS'; then echo "pass  $$run"; \
	  else echo "FAIL  $$run (see $(SIM_DIR)/$$name.log)"; exit 1; fi; \
	done < $(SIM_DIR)/runs.txt
	@run=$$(grep -m 1 -E '^\+test=resets( |$$)' $(SIM_DIR)/runs.txt) || { echo "FAIL  the bench has no resets run"; exit 1; }; \
	for seed in $(RANDOM_START_SEEDS); do \
	  $(call SIM_RANDOM_RUN,$(SIM_DIR)/files.f,$$run,$$seed) > $(SIM_DIR)/resets_random_$$seed.log 2>&1; \
	  if tail -1 $(SIM_DIR)/resets_random_$$seed.log | grep -qx 'BENCH PASS'; then echo "pass  $$run from random start $$seed"; \
	  else echo "FAIL  $$run from random start $$seed (see $(SIM_DIR)/resets_random_$$seed.log)"; exit 1; fi; \
	done

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

.PHONY: signoff signoff-level

SIGNOFF_FULL_CORES = 8

# The whole level, both modes, on the routed layout and its GDS, then the
# project's own checks of the targets that the command does not measure.
# The run records its main figures in runs/signoff.csv, which is then
# committed. The correlation check reads the extraction that the run
# leaves. Every part runs, and a failure of any one fails the target.
OWN_CHECKS = own-checks scan-sim reset-xcheck correlation

signoff-level: layout
	@status=0; \
	signoff run -j $(SIGNOFF_FULL_CORES) --record $(SIGNOFF_TOML) || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# Release 1.0, the ECO of release 1.1 on it, the 900 MHz grade, the
# compact variant, the low-power variant, the spare variant and release
# 1.6, the metal-only change on the spare layout. The rehearsal change
# keeps its own target, spare-eco-signoff. The layouts are built one
# after another, and each whole sign-off run
# starts once its layout and the run before it are done, so that a
# layout is built beside the sign-off run of the level before. Two whole
# runs never overlap, since each needs most of the memory, and each step
# runs its own targets one at a time. Every step runs to its end and
# leaves its log and exit code in SIGNOFF_STATUS, and the target fails
# when any step failed.
SIGNOFF_LEVELS           = base eco g900 cmp lp spare metal
SIGNOFF_STATUS           = build/signoff-status
SIGNOFF_LAYOUT_base      = layout
SIGNOFF_LAYOUT_eco       = eco-layout-all
SIGNOFF_LAYOUT_g900      = g900-layout
SIGNOFF_LAYOUT_cmp       = cmp-layout
SIGNOFF_LAYOUT_lp        = lp-layout
SIGNOFF_LAYOUT_spare     = spare-layout
SIGNOFF_LAYOUT_metal     = spare-eco1
SIGNOFF_RUN_base         = signoff-level
SIGNOFF_RUN_eco          = eco-signoff
SIGNOFF_RUN_g900         = g900-signoff
SIGNOFF_RUN_cmp          = cmp-signoff
SIGNOFF_RUN_lp           = lp-signoff
SIGNOFF_RUN_spare        = spare-signoff
SIGNOFF_RUN_metal        = spare-eco1-signoff

# Each level's layout waits for the layout of the level before, and
# each level's run for its layout and for the run before.
signoff-layout-eco:       signoff-layout-base
signoff-layout-g900:      signoff-layout-eco
signoff-layout-cmp:       signoff-layout-g900
signoff-layout-lp:        signoff-layout-cmp
signoff-layout-spare:     signoff-layout-lp
signoff-layout-metal:     signoff-layout-spare
signoff-run-eco:          signoff-run-base
signoff-run-g900:         signoff-run-eco
signoff-run-cmp:          signoff-run-g900
signoff-run-lp:           signoff-run-cmp
signoff-run-spare:        signoff-run-lp
signoff-run-metal:        signoff-run-spare

.PHONY: signoff $(addprefix signoff-layout-,$(SIGNOFF_LEVELS)) $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

# $(1) is the step, layout or run, and $(2) the level.
define signoff_step
signoff-$(1)-$(2):
	@mkdir -p $$(SIGNOFF_STATUS)
	@echo "signoff: $(1) $(2) started $$$$(date -u +%H:%M:%S)"
	@$$(MAKE) -j 1 --no-print-directory $$(SIGNOFF_$(call uppercase,$(1))_$(2)) > $$(SIGNOFF_STATUS)/$(1)-$(2).log 2>&1; \
	  echo $$$$? > $$(SIGNOFF_STATUS)/$(1)-$(2).exit
	@echo "signoff: $(1) $(2) ended $$$$(date -u +%H:%M:%S), exit $$$$(cat $$(SIGNOFF_STATUS)/$(1)-$(2).exit)"
endef
uppercase = $(subst layout,LAYOUT,$(subst run,RUN,$(1)))

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_step,layout,$(level))))
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_step,run,$(level))))
$(foreach level,$(SIGNOFF_LEVELS),$(eval signoff-run-$(level): signoff-layout-$(level)))

signoff:
	@rm -rf $(SIGNOFF_STATUS)
	@$(MAKE) --no-print-directory -j 2 $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  for step in layout run; do \
	    code=$$(cat $(SIGNOFF_STATUS)/$$step-$$level.exit 2>/dev/null || echo missing); \
	    echo "signoff: $$step $$level exit $$code, log $(SIGNOFF_STATUS)/$$step-$$level.log"; \
	    [ "$$code" = 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Gate-level checks of the routed netlist
# ------------------------------------------------------------------

# Both checks read the routed netlist and chain report as they stand and
# leave their rebuild to make layout. The kit models RVT cells only, so
# each other flavour gets a renamed run-time copy.
.PHONY: scan-sim reset-xcheck

ROUTED_NETLIST      = $(LAYOUT_DIR)/final.v
SCAN_CHAIN_REPORT   = $(LAYOUT_DIR)/scan_chains.rpt
SCAN_CHAIN_COUNT    = 8
NETLIST_SIM_DIR     = build/netlist-sim
CHECKS_DIR          = build/checks
NETLIST_SIM_LIMIT_S = 120
CELL_MODELS         = $(addprefix $(NETLIST_SIM_DIR)/cells/asap7_,R.v L.v SL.v)
MACRO_MODELS        = $(shell python3 -c 'import json; print(" ".join("rtl/models/" + m + ".sv" for m in json.load(open("design.json"))["macros"]))')
NETLIST_SIM_CHECK   = python3 scripts/netlist_sim_check.py --limit-s $(NETLIST_SIM_LIMIT_S) --input $(ROUTED_NETLIST)

$(CELL_MODELS) &: scripts/cell_models.py $(wildcard $(PLATFORM_DIR)/verilog/stdcell/*.v)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell --out $(NETLIST_SIM_DIR)/cells

# Every chain shifts a flush and a random stream at 100 MHz in shift
# mode, and each flop of the report is read at the end of each segment.
SCAN_SIM_DIR = $(NETLIST_SIM_DIR)/scan-sim
SCAN_SIM_TOP = scan_shift_tb

scan-sim: $(CELL_MODELS) tb/$(SCAN_SIM_TOP).sv
	@mkdir -p $(SCAN_SIM_DIR) $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/scan-sim.txt $(CHECKS_DIR)/scan-sim.rpt
	python3 scripts/scan_chains.py --report $(SCAN_CHAIN_REPORT) --chains $(SCAN_CHAIN_COUNT) \
	  --scope $(SCAN_SIM_TOP).dut --out $(SCAN_SIM_DIR)/scan_chain_table.sv \
	  || { echo "FAIL scan-sim: the chain report $(SCAN_CHAIN_REPORT) was not read" > $(CHECKS_DIR)/scan-sim.txt; exit 1; }
	printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(ROUTED_NETLIST) \
	  $(SCAN_SIM_DIR)/scan_chain_table.sv tb/$(SCAN_SIM_TOP).sv > $(SCAN_SIM_DIR)/files.f
	$(NETLIST_SIM_CHECK) --name scan-sim --input $(SCAN_CHAIN_REPORT) --pass-line 'SCAN SHIFT PASS' --fail-line 'SCAN SHIFT FAIL' \
	  --log $(SCAN_SIM_DIR)/sim.log --report $(CHECKS_DIR)/scan-sim.rpt --verdict $(CHECKS_DIR)/scan-sim.txt \
	  -- $(call NETLIST_SIM_RUN,$(SCAN_SIM_DIR)/files.f,$(SCAN_SIM_TOP),+report=$(CHECKS_DIR)/scan-sim.rpt)

# From X, both resets, the core's alone, the ring's alone and both again,
# each at the minimum length, in functional mode.
RESET_XCHECK_DIR = $(NETLIST_SIM_DIR)/reset-xcheck
RESET_XCHECK_TOP = reset_xcheck_tb

reset-xcheck: $(CELL_MODELS) tb/$(RESET_XCHECK_TOP).sv
	@mkdir -p $(RESET_XCHECK_DIR) $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/reset-xcheck.txt $(CHECKS_DIR)/reset-xcheck.rpt
	printf '%s\n' $(MACRO_MODELS) $(CELL_MODELS) $(ROUTED_NETLIST) \
	  tb/$(RESET_XCHECK_TOP).sv > $(RESET_XCHECK_DIR)/files.f
	$(NETLIST_SIM_CHECK) --name reset-xcheck --pass-line 'RESET XCHECK PASS' --fail-line 'RESET XCHECK FAIL' \
	  --log $(RESET_XCHECK_DIR)/sim.log --report $(CHECKS_DIR)/reset-xcheck.rpt --verdict $(CHECKS_DIR)/reset-xcheck.txt \
	  -- $(call NETLIST_SIM_RUN,$(RESET_XCHECK_DIR)/files.f,$(RESET_XCHECK_TOP),+report=$(CHECKS_DIR)/reset-xcheck.rpt)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The RTL checks of every release and of the low-power variant, with
# the variant's macro clock check, and for release 1.0 and the spare
# variant the flow through placement with its own checks, the
# equivalence of the placed netlist and the early constraint checks.
# The spare variant has the low-power variant's RTL, and release 1.6
# that RTL with its patch. The compact variant shares the grade's RTL
# and bench, and the placements of the grade, the compact and the
# low-power variant run in make signoff only.
#
# The RTL checks, in two groups, and the placements run side by side,
# each group one target at a time, once the sources and set-ups that
# they share are built, so that no two makes build the same file.
CI_RTL_CHECKS_A  = bench sim eco-bench eco-sim g900-bench
CI_RTL_CHECKS_B  = lp-bench lp-sim lp-clock-duty lp-clock-duty-mutant spare-eco1-bench spare-eco1-sim
CI_LAYOUT_CHECKS = cell-list synth place layout-check equiv early spare-place spare-layout-check spare-equiv spare-early
CI_BENCH_CORES   = 7

.PHONY: ci-sources ci-rtl-a ci-rtl-b ci-layout

ci-sources: $(TECH_FILES) $(ECO_DESIGN) $(LP_DESIGN) $(SPARE_ECO1_DESIGN)

ci-rtl-a:
	@for check in $(CI_RTL_CHECKS_A); do $(MAKE) --no-print-directory BENCH_CORES=$(CI_BENCH_CORES) $$check || exit 1; done

ci-rtl-b:
	@for check in $(CI_RTL_CHECKS_B); do $(MAKE) --no-print-directory BENCH_CORES=$(CI_BENCH_CORES) $$check || exit 1; done

ci-layout:
	@for check in $(CI_LAYOUT_CHECKS); do $(MAKE) --no-print-directory $$check || exit 1; done

ci: ci-sources
	$(MAKE) --no-print-directory -j 3 ci-rtl-a ci-rtl-b ci-layout

# ------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# ------------------------------------------------------------------

# Scan enable and scan mode are held at 0, and the scan outputs are left
# out on both sides. Only a full proof passes.
.PHONY: equiv equiv-netlist

equiv: $(LAYOUT_DIR)/place.odb
	$(EQUIV_COMMAND)

# The same proof on EQUIV_NETLIST as it stands, which its caller builds
equiv-netlist:
	$(EQUIV_COMMAND)

# ------------------------------------------------------------------
# Cleaning
# ------------------------------------------------------------------

clean-tech:
	rm -rf $(TECH_DIR)

clean-synth:
	rm -rf $(SYNTH_DIR)

include eco/eco.mk
include grade/grade.mk
include compact/compact.mk
include lp/lp.mk
include spare/spare.mk
include tools/survivors.mk
include verif/verif.mk
