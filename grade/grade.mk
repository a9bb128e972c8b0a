# ==================================================================
# grade.mk : the 900 MHz speed grade of release 1.1
# ==================================================================

# The grade is the release flow run again in its own folder, on the RTL
# of release 1.1 (with the grade's timing patch, if any), with the
# grade's constraints and settings. Every g900-NAME target is the base
# target NAME with these variables.
G900_DIR      = build/g900
G900_SRC      = $(G900_DIR)/src
G900_DESIGN   = $(G900_DIR)/design.json
G900_SDC      = constraints/$(TOP)_900_func.sdc
G900_SETTINGS = grade/settings.mk
G900_TOML     = signoff/$(TOP)_900.toml
G900_PATCHES  = $(wildcard grade/rtl.patch)
G900_BENCH_PATCH = grade/bench.patch
G900_THREADS  = 8

G900_RTL_FILES = $(shell python3 -c 'import json, sys; \
                   print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/models/" not in f))' $(G900_DESIGN))

G900_VARS = SETTINGS_FILES="flow/settings.mk $(G900_SETTINGS)" TECH_DIR=$(G900_DIR)/tech PNR_THREADS=$(G900_THREADS) \
            SYNTH_DIR=$(G900_DIR)/synth RTL_FILES="$(G900_RTL_FILES)" FUNC_SDC=$(G900_SDC) \
            LAYOUT_DIR=$(G900_DIR)/layout CHECKS_DIR=$(G900_DIR)/checks NETLIST_SIM_DIR=$(G900_DIR)/netlist-sim \
            SIGNOFF_TOML=$(G900_TOML) LAYOUT_LIMITS=signoff/$(TOP)_900.limits.toml SIGNOFF_OUT=build/signoff/$(TOP)_900 \
            CORRELATION_DIR=$(G900_DIR)/correlation STAGE_MARGIN_DIR=$(G900_DIR)/stage_margins \
            VIEWS_DIR=$(G900_DIR)/views VIEWS_WORK=$(G900_DIR)/views_work INTEGRATION_DIR=$(G900_DIR)/integration \
            EQUIV_DIR=$(shell realpath -m $(G900_DIR)/equiv) BENCH_OUT=$(G900_DIR)/signoff-bench \
            EARLY_OUT=$(G900_DIR)/signoff-early SIM_DESIGN=$(G900_DESIGN) SIM_DIR=$(G900_DIR)/sim

# ------------------------------------------------------------------
# Sources of the grade
# ------------------------------------------------------------------

# The RTL of release 1.1 and its timing patch, and release 1.1's bench
# with the repair of its status-read test. The cases and model stay
# those of release 1.1, and only the period of core_clk in the design
# description is the grade's, read from its constraints.
$(G900_DIR)/src.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) $(G900_PATCHES) $(G900_BENCH_PATCH) $(G900_SDC) grade/design_json.py \
	  $(sort $(shell find $(ECO_SRC)/rtl $(ECO_SRC)/tb -type f)),$(G900_PATCHES) $(G900_BENCH_PATCH))

$(G900_DESIGN): $(G900_DIR)/src.sha256
	rm -rf $(G900_SRC) $(G900_DESIGN)
	mkdir -p $(G900_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(G900_SRC)/
	for patch in $(G900_PATCHES) $(G900_BENCH_PATCH); do \
	  echo "g900-src: $$patch"; \
	  patch -p1 -d $(G900_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(G900_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 grade/design_json.py --design $(ECO_DESIGN) --rtl-from $(ECO_SRC)/rtl --rtl-to $(G900_SRC)/rtl \
	  --sdc $(G900_SDC) --clock core_clk --out $(G900_DESIGN) \
	  --bench-from $(ECO_SRC)/tb --bench-to $(G900_SRC)/tb

.PHONY: g900-src

g900-src: $(G900_DESIGN)

# ------------------------------------------------------------------
# Base targets on the grade
# ------------------------------------------------------------------

g900-%: $(G900_DESIGN) FORCE
	$(MAKE) --no-print-directory $(G900_VARS) $*

# ------------------------------------------------------------------
# Checks of the grade's routed layout
# ------------------------------------------------------------------

# The base layout check on the routed DEF, and the equivalence of the
# final netlist, without fill and taps, with the grade's RTL.
G900_LAYOUT_DIR    = $(G900_DIR)/layout
G900_EQUIV_NETLIST = $(G900_DIR)/equiv_netlist/$(TOP).v

.PHONY: g900-layout-check-routed g900-equiv-final g900-signoff

g900-layout-check-routed: $(G900_DESIGN)
	python3 scripts/check_layout.py \
	  --floorplan $(G900_LAYOUT_DIR)/floorplan.def \
	  --placed    $(G900_LAYOUT_DIR)/final.def --routed \
	  --chains    $(G900_LAYOUT_DIR)/scan_chains.rpt \
	  --settings  flow/floorplan_settings.tcl \
	  --tech      $(G900_DIR)/tech \
	  --limits    signoff/$(TOP)_900.limits.toml

g900-equiv-final: $(G900_DESIGN)
	@mkdir -p $(dir $(G900_EQUIV_NETLIST))
	grep -v -E '^[[:space:]]*(FILLER|TAPCELL)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' \
	  $(G900_LAYOUT_DIR)/final.v > $(G900_EQUIV_NETLIST).tmp
	! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(G900_EQUIV_NETLIST).tmp
	mv $(G900_EQUIV_NETLIST).tmp $(G900_EQUIV_NETLIST)
	$(MAKE) --no-print-directory $(G900_VARS) EQUIV_DIR=$(shell realpath -m $(G900_DIR)/equiv_final) \
	  EQUIV_NETLIST=$(G900_EQUIV_NETLIST) equiv-netlist

# The whole grade: its layout, the whole sign-off command with --record
# and the project's own checks.
G900_OWN_CHECKS = g900-layout-check-routed g900-equiv-final g900-hold-cost

g900-signoff: $(G900_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory $(G900_VARS) signoff-level || status=1; \
	for check in $(G900_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
