# ==================================================================
# lp.mk : the low-power compact variant at 800 MHz
# ==================================================================

# The low-power variant is the compact variant with the power patch
# over release 1.1's RTL and its own flow settings read over the
# compact variant's. Every lp-NAME target is the base target NAME with
# these variables.
LP_DIR          = build/lp
LP_SRC          = $(LP_DIR)/src
LP_DESIGN       = $(LP_DIR)/design.json
LP_SDC          = constraints/$(TOP)_func.sdc
LP_SETTINGS     = compact/settings.mk lp/settings.mk
LP_FLOORPLAN    = lp/floorplan_settings.tcl
LP_LIMITS       = signoff/$(TOP)_lp.limits.toml
LP_TOML         = signoff/$(TOP)_lp.toml
LP_PATCHES      = lp/rtl.patch
LP_BENCH_PATCH  = grade/bench.patch
LP_THREADS      = 8

# The variant keeps the pins of release 1.0's floorplan, moved along
# each edge as one.
LP_PIN_REFERENCE = build/layout/floorplan.def

LP_RTL_FILES    = $(shell python3 -c 'import json, sys; \
                  print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/models/" not in f))' $(LP_DESIGN))

LP_VARS         = SETTINGS_FILES="flow/settings.mk $(LP_SETTINGS)" LAYOUT_VARIANT_SETTINGS=$(LP_FLOORPLAN) \
           FLOORPLAN_SETTINGS="flow/floorplan_settings.tcl compact/floorplan_settings.tcl $(LP_FLOORPLAN)" \
           LAYOUT_UTILIZATION=0.65 LAYOUT_PIN_REFERENCE=$(LP_PIN_REFERENCE) TECH_DIR=$(LP_DIR)/tech PNR_THREADS=$(LP_THREADS) \
           SYNTH_DIR=$(LP_DIR)/synth RTL_FILES="$(LP_RTL_FILES)" FUNC_SDC=$(LP_SDC) \
           LAYOUT_DIR=$(LP_DIR)/layout CHECKS_DIR=$(LP_DIR)/checks NETLIST_SIM_DIR=$(LP_DIR)/netlist-sim \
           SIGNOFF_TOML=$(LP_TOML) LAYOUT_LIMITS=$(LP_LIMITS) SIGNOFF_OUT=build/signoff/$(TOP)_lp \
           CORRELATION_DIR=$(LP_DIR)/correlation STAGE_MARGIN_DIR=$(LP_DIR)/stage_margins \
           VIEWS_DIR=$(LP_DIR)/views VIEWS_WORK=$(LP_DIR)/views_work INTEGRATION_DIR=$(LP_DIR)/integration \
           EQUIV_DIR=$(shell realpath -m $(LP_DIR)/equiv) BENCH_OUT=$(LP_DIR)/signoff-bench \
           EARLY_OUT=$(LP_DIR)/signoff-early SIM_DESIGN=$(LP_DESIGN) SIM_DIR=$(LP_DIR)/sim

# ------------------------------------------------------------------
# Sources of the variant
# ------------------------------------------------------------------

# The RTL of release 1.1 and the variant's patch, and release 1.1's
# bench with the repair of its status-read test.
$(LP_DIR)/src.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) $(LP_PATCHES) $(LP_BENCH_PATCH) $(LP_SDC) grade/design_json.py \
	  $(sort $(shell find $(ECO_SRC)/rtl $(ECO_SRC)/tb -type f)),$(LP_PATCHES) $(LP_BENCH_PATCH))

$(LP_DESIGN): $(LP_DIR)/src.sha256
	rm -rf $(LP_SRC) $(LP_DESIGN)
	mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(LP_SRC)/
	for patch in $(LP_PATCHES) $(LP_BENCH_PATCH); do \
	  echo "lp-src: $$patch"; \
	  patch -p1 -d $(LP_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(LP_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 grade/design_json.py --design $(ECO_DESIGN) --rtl-from $(ECO_SRC)/rtl --rtl-to $(LP_SRC)/rtl \
	  --sdc $(LP_SDC) --clock core_clk --out $(LP_DESIGN) \
	  --bench-from $(ECO_SRC)/tb --bench-to $(LP_SRC)/tb

.PHONY: lp-src

lp-src: $(LP_DESIGN)

# ------------------------------------------------------------------
# Base targets on the variant
# ------------------------------------------------------------------

lp-%: $(LP_DESIGN) FORCE
	$(MAKE) --no-print-directory $(LP_VARS) $*

# ------------------------------------------------------------------
# Checks of the routed layout
# ------------------------------------------------------------------

# The base layout check on the routed DEF, and the equivalence of the
# final netlist, without fill and taps, with the variant's RTL.
LP_LAYOUT_DIR   = $(LP_DIR)/layout
LP_EQUIV_NETLIST = $(LP_DIR)/equiv_netlist/$(TOP).v

.PHONY: lp-layout-check-routed lp-equiv-final lp-signoff

lp-layout-check-routed: $(LP_DESIGN) $(LP_PIN_REFERENCE)
	LAYOUT_VARIANT_SETTINGS=$(LP_FLOORPLAN) python3 scripts/check_layout.py \
	  --floorplan   $(LP_LAYOUT_DIR)/floorplan.def \
	  --placed      $(LP_LAYOUT_DIR)/final.def --routed \
	  --chains      $(LP_LAYOUT_DIR)/scan_chains.rpt \
	  --settings    flow/floorplan_settings.tcl \
	  --utilization 0.65 \
	  --reference-def $(LP_PIN_REFERENCE) \
	  --tech        $(LP_DIR)/tech \
	  --limits      $(LP_LIMITS)

lp-equiv-final: $(LP_DESIGN)
	@mkdir -p $(dir $(LP_EQUIV_NETLIST))
	grep -v -E '^[[:space:]]*(FILLER|TAPCELL)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' \
	  $(LP_LAYOUT_DIR)/final.v > $(LP_EQUIV_NETLIST).tmp
	! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(LP_EQUIV_NETLIST).tmp
	mv $(LP_EQUIV_NETLIST).tmp $(LP_EQUIV_NETLIST)
	$(MAKE) --no-print-directory $(LP_VARS) EQUIV_DIR=$(shell realpath -m $(LP_DIR)/equiv_final) \
	  EQUIV_NETLIST=$(LP_EQUIV_NETLIST) equiv-netlist

# The whole variant: its layout, the whole sign-off command with
# --record and the project's own checks.
LP_OWN_CHECKS   = lp-layout-check-routed lp-equiv-final lp-hold-cost lp-leakage lp-clock-duty lp-clock-duty-mutant

lp-signoff: $(LP_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory $(LP_VARS) signoff-level || status=1; \
	for check in $(LP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

include lp/clock_duty.mk

# ------------------------------------------------------------------
# Power table of release 1.3
# ------------------------------------------------------------------

# Power by group, macro clock duty and register banks of the compact
# layout from its last whole sign-off run, with the share of cycles in
# which each register takes a new value from a dump of release 1.1's
# workload run.
POWER_TABLE_DIR    = build/power-table
POWER_TABLE_SOURCE = build/signoff/$(TOP)_compact

.PHONY: lp-power-table

lp-power-table: SIM_DESIGN = $(ECO_DESIGN)
lp-power-table: $(ECO_DESIGN)
	@mkdir -p $(POWER_TABLE_DIR)
	python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); \
	  print("\n".join(d["files"] + ["rtl/models/" + m + ".sv" for m in d["macros"]] + d["bench"]["files"]))' \
	  > $(POWER_TABLE_DIR)/files.f
	$(call SIM_RUN,$(POWER_TABLE_DIR)/files.f,+test=workload +cases=$(ECO_SRC)/tests/cases) \
	  $(call SIM_DUMP,$(POWER_TABLE_DIR)/workload.vcd) > $(POWER_TABLE_DIR)/workload_sim.log 2>&1
	grep -q 'BENCH PASS' $(POWER_TABLE_DIR)/workload_sim.log
	python3 scripts/register_shares.py --vcd $(POWER_TABLE_DIR)/workload.vcd \
	  --instances $(POWER_TABLE_SOURCE)/power/instances.tsv --out $(POWER_TABLE_DIR)/register_shares.tsv
	rm -f $(POWER_TABLE_DIR)/workload.vcd
	python3 scripts/power_table.py --instances $(POWER_TABLE_SOURCE)/power/instances.tsv \
	  --report $(POWER_TABLE_SOURCE)/report.json --activity $(POWER_TABLE_SOURCE)/activity/activity.tcl \
	  --limits $(CMP_LIMITS) --macro-lib $(POWER_TABLE_SOURCE)/power/macro*.lib \
	  --shares $(POWER_TABLE_DIR)/register_shares.tsv --out $(POWER_TABLE_DIR)
