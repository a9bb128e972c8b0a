# ==================================================================
# spare.mk : the low-power variant with spare cells
# ==================================================================

# The spare variant is the low-power variant's RTL and flow settings
# with clusters of spare cells placed by the flow. It shares the
# low-power variant's sources and design file, and builds everything
# else in its own folder. Every spare-NAME target is the base target
# NAME with these variables.
SPARE_DIR        = build/spare
SPARE_FLOORPLAN  = spare/floorplan_settings.tcl
SPARE_LIMITS     = signoff/$(TOP)_spare.limits.toml
SPARE_TOML       = signoff/$(TOP)_spare.toml
SPARE_THREADS    = 8

SPARE_VARS       = $(LP_VARS) LAYOUT_VARIANT_SETTINGS=$(SPARE_FLOORPLAN) \
           FLOORPLAN_SETTINGS="flow/floorplan_settings.tcl compact/floorplan_settings.tcl $(LP_FLOORPLAN) $(SPARE_FLOORPLAN)" \
           TECH_DIR=$(SPARE_DIR)/tech PNR_THREADS=$(SPARE_THREADS) SYNTH_DIR=$(SPARE_DIR)/synth \
           LAYOUT_DIR=$(SPARE_DIR)/layout CHECKS_DIR=$(SPARE_DIR)/checks NETLIST_SIM_DIR=$(SPARE_DIR)/netlist-sim \
           SIGNOFF_TOML=$(SPARE_TOML) LAYOUT_LIMITS=$(SPARE_LIMITS) SIGNOFF_OUT=build/signoff/$(TOP)_spare \
           CORRELATION_DIR=$(SPARE_DIR)/correlation STAGE_MARGIN_DIR=$(SPARE_DIR)/stage_margins \
           VIEWS_DIR=$(SPARE_DIR)/views VIEWS_WORK=$(SPARE_DIR)/views_work INTEGRATION_DIR=$(SPARE_DIR)/integration \
           EQUIV_DIR=$(shell realpath -m $(SPARE_DIR)/equiv) BENCH_OUT=$(SPARE_DIR)/signoff-bench \
           EARLY_OUT=$(SPARE_DIR)/signoff-early SIM_DIR=$(SPARE_DIR)/sim

# ------------------------------------------------------------------
# Base targets on the variant
# ------------------------------------------------------------------

spare-%: $(LP_DESIGN) FORCE
	$(MAKE) --no-print-directory $(SPARE_VARS) $*

# ------------------------------------------------------------------
# Checks of the routed layout
# ------------------------------------------------------------------

# The base layout check on the routed DEF, and the equivalence of the
# final netlist, without fill and taps, with the variant's RTL. The
# spares' tie cells and open outputs are part of that netlist.
SPARE_LAYOUT_DIR    = $(SPARE_DIR)/layout
SPARE_EQUIV_NETLIST = $(SPARE_DIR)/equiv_netlist/$(TOP).v

.PHONY: spare-layout-check-routed spare-equiv-final spare-report spare-picture spare-signoff

spare-layout-check-routed: $(LP_DESIGN)
	LAYOUT_VARIANT_SETTINGS=$(SPARE_FLOORPLAN) python3 scripts/check_layout.py \
	  --floorplan   $(SPARE_LAYOUT_DIR)/floorplan.def \
	  --placed      $(SPARE_LAYOUT_DIR)/final.def --routed \
	  --chains      $(SPARE_LAYOUT_DIR)/scan_chains.rpt \
	  --settings    flow/floorplan_settings.tcl \
	  --utilization 0.65 \
	  --reference-def $(LP_PIN_REFERENCE) \
	  --tech        $(SPARE_DIR)/tech \
	  --limits      $(SPARE_LIMITS)

spare-equiv-final: $(LP_DESIGN)
	@mkdir -p $(dir $(SPARE_EQUIV_NETLIST))
	grep -v -E '^[[:space:]]*(FILLER|TAPCELL)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' \
	  $(SPARE_LAYOUT_DIR)/final.v > $(SPARE_EQUIV_NETLIST).tmp
	! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(SPARE_EQUIV_NETLIST).tmp
	mv $(SPARE_EQUIV_NETLIST).tmp $(SPARE_EQUIV_NETLIST)
	$(MAKE) --no-print-directory $(SPARE_VARS) EQUIV_DIR=$(shell realpath -m $(SPARE_DIR)/equiv_final) \
	  EQUIV_NETLIST=$(SPARE_EQUIV_NETLIST) equiv-netlist

# Each cluster's place and content, the free spares by kind and each
# unit's farthest logic from its nearest cluster, which may be at most
# two grid pitches
SPARE_REPORT_DEF   = $(SPARE_LAYOUT_DIR)/final.def
SPARE_REPORT_OUT   = $(SPARE_DIR)/checks/spare_report.rpt
SPARE_REACH_MAX_UM = 40

spare-report: $(LP_DESIGN)
	@mkdir -p $(dir $(SPARE_REPORT_OUT))
	python3 scripts/spare_report.py --def $(SPARE_REPORT_DEF) --settings $(SPARE_FLOORPLAN) \
	  --tech $(SPARE_DIR)/tech --max-reach-um $(SPARE_REACH_MAX_UM) --out $(SPARE_REPORT_OUT)

# The spare clusters among the macros, every other cell left out
$(SPARE_LAYOUT_DIR)/spares.png: $(SPARE_LAYOUT_DIR)/final.def flow/picture_spares.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(SPARE_DIR)/tech LAYOUT_PICTURE_DEF=$< \
	  LAYOUT_PICTURE=$@ $(OPENROAD) -no_init -exit flow/picture_spares.tcl > $(SPARE_LAYOUT_DIR)/spares_picture.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT_DIR)/spares_picture.log; exit 1; }

spare-picture: $(SPARE_LAYOUT_DIR)/spares.png

# The whole variant: its layout, the whole sign-off command with
# --record and the project's own checks. The RTL is the low-power
# variant's, so its macro clock duty check is that variant's.
SPARE_OWN_CHECKS = spare-layout-check-routed spare-equiv-final spare-hold-cost spare-leakage spare-report lp-clock-duty

spare-signoff: $(LP_DESIGN)
	@status=0; \
	$(MAKE) --no-print-directory $(SPARE_VARS) signoff-level || status=1; \
	for check in $(SPARE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# ------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------

# A change is a folder with a patch over the variant's RTL and a netlist
# edit on the spares. The patched RTL is built and synthesized as the
# low-power variant is, in the change's own folder, and the edit runs on
# a copy of the spare layout's final database. The rehearsal change is
# not released.
SPARE_ECO_DIR     = build/spare_eco
SPARE_ECO_CHANGE  = spare/rehearsal
SPARE_ECO_TOML    = signoff/$(TOP)_spare_eco.toml
SPARE_ECO_LP      = LP_DIR=$(SPARE_ECO_DIR) LP_PATCHES="$(LP_PATCHES) $(SPARE_ECO_CHANGE)/rtl.patch"
SPARE_ECO_LAYOUT  = $(SPARE_ECO_DIR)/layout

.PHONY: spare-eco spare-eco-synth spare-eco-stage spare-eco-signoff

spare-eco-synth:
	$(MAKE) --no-print-directory $(SPARE_ECO_LP) lp-synth

# The stage, the stream and the routed picture of the changed layout.
# The stage writes into its own folder, so its recipe names that folder
# rather than the base flow's layout folder.
spare-eco: spare-eco-synth
	$(MAKE) --no-print-directory $(SPARE_VARS) $(SPARE_LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory $(SPARE_VARS) spare-eco-stage

$(SPARE_ECO_LAYOUT)/spare_eco.sha256: FORCE
	$(call content_stamp,flow/spare_eco.tcl flow/extract.tcl $(SPARE_ECO_CHANGE)/edit.tcl $(LATE_SCRIPTS) \
	  $(SPARE_LAYOUT_DIR)/final.def $(CONSTRAINTS) $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,\
	  $(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(SPARE_ECO_LAYOUT)/final.odb: $(SPARE_ECO_LAYOUT)/spare_eco.sha256
	$(LAYOUT_ENV) LAYOUT_DIR=$(SPARE_ECO_LAYOUT) LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  LAYOUT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LAYOUT_EXTRACTOR=$(OPENROAD) \
	  SPARE_ECO_BASE_DB=$(SPARE_LAYOUT_DIR)/final.odb SPARE_ECO_EDIT=$(SPARE_ECO_CHANGE)/edit.tcl \
	  $(PNR) -exit flow/spare_eco.tcl > $(SPARE_ECO_LAYOUT)/spare_eco.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_LAYOUT)/spare_eco.log; exit 1; }
	$(PNR_LOG_CHECK) $(SPARE_ECO_LAYOUT)/spare_eco.log

$(SPARE_ECO_LAYOUT)/final.def $(SPARE_ECO_LAYOUT)/final.v: $(SPARE_ECO_LAYOUT)/final.odb

$(SPARE_ECO_LAYOUT)/$(TOP).gds: $(SPARE_ECO_LAYOUT)/final.def flow/gds.py $(TECH_DIR)/tech.mk
	$(PYTHON_EXE) flow/gds.py --def $< --top $(TOP) --tech-mk $(TECH_DIR)/tech.mk \
	  --platform $(PLATFORM_DIR) --out $@ > $(SPARE_ECO_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_LAYOUT)/gds.log; exit 1; }

$(SPARE_ECO_LAYOUT)/routed.png: $(SPARE_ECO_LAYOUT)/final.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(TECH_DIR) LAYOUT_PICTURE_DEF=$< \
	  LAYOUT_PICTURE=$@ $(OPENROAD) -no_init -exit flow/picture_routed.tcl > $(SPARE_ECO_LAYOUT)/routed_picture.log 2>&1 \
	  || { tail -20 $(SPARE_ECO_LAYOUT)/routed_picture.log; exit 1; }

spare-eco-stage: $(SPARE_ECO_LAYOUT)/$(TOP).gds $(SPARE_ECO_LAYOUT)/routed.png

# The whole sign-off command on the changed layout, without --record,
# since the rehearsal is not a release, and the spare report of the
# changed layout, which lists the spares that the change took
spare-eco-signoff: spare-eco
	@status=0; \
	signoff run -j $(SIGNOFF_FULL_CORES) $(SPARE_ECO_TOML) --out build/signoff/$(TOP)_spare_eco || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(SPARE_ECO_LAYOUT)/final.def \
	  SPARE_REPORT_OUT=$(SPARE_ECO_DIR)/checks/spare_report.rpt || status=1; \
	exit $$status
