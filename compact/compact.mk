# ==================================================================
# compact.mk : the compact outline of release 1.1 at 800 MHz
# ==================================================================

# The compact variant is the release flow run again in its own folder,
# on the RTL of release 1.1 (with the variant's patch, if any) and the
# release's constraints, with the variant's outline, channels and pins
# read over the release's floorplan settings. Every cmp-NAME target is
# the base target NAME with these variables.
CMP_DIR         = build/compact
CMP_SRC         = $(CMP_DIR)/src
CMP_DESIGN      = $(CMP_DIR)/design.json
CMP_SDC         = constraints/$(TOP)_func.sdc
CMP_SETTINGS    = compact/settings.mk
CMP_FLOORPLAN   = compact/floorplan_settings.tcl
CMP_LIMITS      = signoff/$(TOP)_compact.limits.toml
CMP_TOML        = signoff/$(TOP)_compact.toml
CMP_PATCHES     = $(wildcard compact/rtl.patch)
CMP_BENCH_PATCH = grade/bench.patch
CMP_THREADS     = 8

# The variant keeps the pins of release 1.0's floorplan, moved along
# each edge as one.
CMP_PIN_REFERENCE = build/layout/floorplan.def

CMP_RTL_FILES = $(shell python3 -c 'import json, sys; \
                  print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/models/" not in f))' $(CMP_DESIGN))

CMP_VARS = SETTINGS_FILES="flow/settings.mk $(CMP_SETTINGS)" LAYOUT_VARIANT_SETTINGS=$(CMP_FLOORPLAN) \
           LAYOUT_UTILIZATION=0.65 LAYOUT_PIN_REFERENCE=$(CMP_PIN_REFERENCE) TECH_DIR=$(CMP_DIR)/tech PNR_THREADS=$(CMP_THREADS) \
           SYNTH_DIR=$(CMP_DIR)/synth RTL_FILES="$(CMP_RTL_FILES)" FUNC_SDC=$(CMP_SDC) \
           LAYOUT_DIR=$(CMP_DIR)/layout CHECKS_DIR=$(CMP_DIR)/checks NETLIST_SIM_DIR=$(CMP_DIR)/netlist-sim \
           SIGNOFF_TOML=$(CMP_TOML) LAYOUT_LIMITS=$(CMP_LIMITS) SIGNOFF_OUT=build/signoff/$(TOP)_compact \
           CORRELATION_DIR=$(CMP_DIR)/correlation STAGE_MARGIN_DIR=$(CMP_DIR)/stage_margins \
           VIEWS_DIR=$(CMP_DIR)/views VIEWS_WORK=$(CMP_DIR)/views_work INTEGRATION_DIR=$(CMP_DIR)/integration \
           EQUIV_DIR=$(shell realpath -m $(CMP_DIR)/equiv) BENCH_OUT=$(CMP_DIR)/signoff-bench \
           EARLY_OUT=$(CMP_DIR)/signoff-early SIM_DESIGN=$(CMP_DESIGN) SIM_DIR=$(CMP_DIR)/sim

# ------------------------------------------------------------------
# Sources of the variant
# ------------------------------------------------------------------

# The RTL of release 1.1 and the variant's patch, and release 1.1's
# bench with the repair of its status-read test.
$(CMP_DIR)/src.sha256: $(ECO_DESIGN) FORCE
	$(call content_stamp,$(ECO_DESIGN) $(CMP_PATCHES) $(CMP_BENCH_PATCH) $(CMP_SDC) grade/design_json.py \
	  $(sort $(shell find $(ECO_SRC)/rtl $(ECO_SRC)/tb -type f)),$(CMP_PATCHES) $(CMP_BENCH_PATCH))

$(CMP_DESIGN): $(CMP_DIR)/src.sha256
	rm -rf $(CMP_SRC) $(CMP_DESIGN)
	mkdir -p $(CMP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(CMP_SRC)/
	for patch in $(CMP_PATCHES) $(CMP_BENCH_PATCH); do \
	  echo "cmp-src: $$patch"; \
	  patch -p1 -d $(CMP_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(CMP_SRC) -name '*.rej' -o -name '*.orig' | grep .
	python3 grade/design_json.py --design $(ECO_DESIGN) --rtl-from $(ECO_SRC)/rtl --rtl-to $(CMP_SRC)/rtl \
	  --sdc $(CMP_SDC) --clock core_clk --out $(CMP_DESIGN) \
	  --bench-from $(ECO_SRC)/tb --bench-to $(CMP_SRC)/tb

.PHONY: cmp-src

cmp-src: $(CMP_DESIGN)

# ------------------------------------------------------------------
# Base targets on the variant
# ------------------------------------------------------------------

cmp-%: $(CMP_DESIGN) FORCE
	$(MAKE) --no-print-directory $(CMP_VARS) $*

# ------------------------------------------------------------------
# Checks of the routed layout
# ------------------------------------------------------------------

# The base layout check on the routed DEF, and the equivalence of the
# final netlist, without fill and taps, with the variant's RTL.
CMP_LAYOUT_DIR    = $(CMP_DIR)/layout
CMP_EQUIV_NETLIST = $(CMP_DIR)/equiv_netlist/$(TOP).v

.PHONY: cmp-layout-check-routed cmp-equiv-final cmp-signoff

cmp-layout-check-routed: $(CMP_DESIGN)
	LAYOUT_VARIANT_SETTINGS=$(CMP_FLOORPLAN) python3 scripts/check_layout.py \
	  --floorplan   $(CMP_LAYOUT_DIR)/floorplan.def \
	  --placed      $(CMP_LAYOUT_DIR)/final.def --routed \
	  --chains      $(CMP_LAYOUT_DIR)/scan_chains.rpt \
	  --settings    flow/floorplan_settings.tcl \
	  --utilization 0.65 \
	  --reference-def $(CMP_PIN_REFERENCE) \
	  --tech        $(CMP_DIR)/tech \
	  --limits      $(CMP_LIMITS)

cmp-equiv-final: $(CMP_DESIGN)
	@mkdir -p $(dir $(CMP_EQUIV_NETLIST))
	grep -v -E '^[[:space:]]*(FILLER|TAPCELL)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' \
	  $(CMP_LAYOUT_DIR)/final.v > $(CMP_EQUIV_NETLIST).tmp
	! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(CMP_EQUIV_NETLIST).tmp
	mv $(CMP_EQUIV_NETLIST).tmp $(CMP_EQUIV_NETLIST)
	$(MAKE) --no-print-directory $(CMP_VARS) EQUIV_DIR=$(shell realpath -m $(CMP_DIR)/equiv_final) \
	  EQUIV_NETLIST=$(CMP_EQUIV_NETLIST) equiv-netlist

# The whole variant: its layout, the whole sign-off command with
# --record and the project's own checks.
CMP_OWN_CHECKS = cmp-layout-check-routed cmp-equiv-final cmp-hold-cost cmp-leakage

cmp-signoff: $(CMP_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory $(CMP_VARS) signoff-level || status=1; \
	for check in $(CMP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
