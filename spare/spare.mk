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

spare-layout-check-routed: $(LP_DESIGN) $(LP_PIN_REFERENCE)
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
SPARE_ECO_EDIT    = $(SPARE_ECO_CHANGE)/edit.tcl
SPARE_ECO_SETTINGS =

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
	$(call content_stamp,flow/spare_eco.tcl flow/extract.tcl $(SPARE_ECO_EDIT) $(SPARE_ECO_SETTINGS) $(LATE_SCRIPTS) \
	  $(SPARE_LAYOUT_DIR)/final.def $(CONSTRAINTS) $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,\
	  $(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(SPARE_ECO_LAYOUT)/final.odb: $(SPARE_ECO_LAYOUT)/spare_eco.sha256
	$(LAYOUT_ENV) LAYOUT_DIR=$(SPARE_ECO_LAYOUT) LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  LAYOUT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LAYOUT_EXTRACTOR=$(OPENROAD) \
	  SPARE_ECO_BASE_DB=$(SPARE_LAYOUT_DIR)/final.odb SPARE_ECO_EDIT=$(SPARE_ECO_EDIT) \
	  SPARE_ECO_SETTINGS=$(SPARE_ECO_SETTINGS) \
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

# ------------------------------------------------------------------
# Release 1.6: status field blocks_expanded in metal
# ------------------------------------------------------------------

# The change's patches go over the spare variant's RTL and bench and
# over release 1.1's model and cases generator, in a copy of their own.
# Its netlist edit is not written by hand: it is derived from the
# synthesis of the patched RTL and the spare layout (spare-eco1-map).
SPARE_ECO1_DIR      = build/spare_eco1
SPARE_ECO1_SRC      = $(SPARE_ECO1_DIR)/src
SPARE_ECO1_DESIGN   = $(SPARE_ECO1_DIR)/design.json
SPARE_ECO1_CHANGE   = spare/eco1
SPARE_ECO1_PATCHES  = $(wildcard $(foreach name,rtl model tests bench,$(SPARE_ECO1_CHANGE)/$(name).patch))
SPARE_ECO1_PLUSARGS = +test=expanded
SPARE_ECO1_TOML     = signoff/$(TOP)_spare_eco1.toml
SPARE_ECO1_RTL_FILES = $(shell python3 -c 'import json, sys; \
                       print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/models/" not in f))' \
                       $(SPARE_ECO1_DESIGN))

.PHONY: spare-eco1-src spare-eco1-bench spare-eco1-sim

$(SPARE_ECO1_DIR)/src.sha256: $(LP_DESIGN) $(ECO_DESIGN) FORCE
	$(call content_stamp,$(SPARE_ECO1_PATCHES) spare/design_json.py $(LP_DESIGN) \
	  $(sort $(shell find $(LP_SRC)/rtl $(LP_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json -type f \
	    -not -path '*/__pycache__/*' -not -path '*/tests/cases/*')),$(SPARE_ECO1_PATCHES) $(SPARE_ECO1_PLUSARGS))

$(SPARE_ECO1_DESIGN): $(SPARE_ECO1_DIR)/src.sha256
	rm -rf $(SPARE_ECO1_SRC) $@
	mkdir -p $(SPARE_ECO1_SRC)
	cp -r $(LP_SRC)/rtl $(LP_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_SRC)/design.json $(SPARE_ECO1_SRC)/
	rm -rf $(SPARE_ECO1_SRC)/tests/cases
	find $(SPARE_ECO1_SRC) -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(SPARE_ECO1_PATCHES); do \
	  echo "spare-eco1-src: $$patch"; \
	  patch -p1 -d $(SPARE_ECO1_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(SPARE_ECO1_SRC) -name '*.rej' -o -name '*.orig' | grep .
	cd $(SPARE_ECO1_SRC) && python3 tests/gen_cases.py --out tests/cases > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	python3 spare/design_json.py --design $(LP_DESIGN) --move $(LP_SRC)=$(SPARE_ECO1_SRC) \
	  --move $(ECO_SRC)=$(SPARE_ECO1_SRC) $(addprefix --plusarg ,$(SPARE_ECO1_PLUSARGS)) --out $@

spare-eco1-src: $(SPARE_ECO1_DESIGN)

# Release 1.6 ships the patched RTL, so CI runs its RTL checks beside
# those of the releases before.
spare-eco1-bench: $(SPARE_ECO1_DESIGN)
	signoff run -j $(BENCH_CORES) $(SPARE_ECO1_TOML) --only $(BENCH_CHECKS) --out $(SPARE_ECO1_DIR)/signoff-bench

spare-eco1-sim: $(SPARE_ECO1_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(SPARE_ECO1_DESIGN) SIM_DIR=$(SPARE_ECO1_DIR)/sim

# Synthesis of the patched RTL as the spare variant's, in the change's
# own folder. Its netlist is the one that sign-off's equivalence reads.
SPARE_ECO1_SYNTH = $(SPARE_ECO1_DIR)/synth

.PHONY: spare-eco1-synth

spare-eco1-synth: $(SPARE_ECO1_DESIGN)
	$(MAKE) --no-print-directory $(SPARE_VARS) SYNTH_DIR=$(SPARE_ECO1_SYNTH) RTL_FILES="$(SPARE_ECO1_RTL_FILES)" synth

# The netlist edit: the cone of the registers that the change adds, cut
# from the patched synthesis back to registers that the layout has, is
# mapped again onto the spare kinds alone, and each of its gates takes
# the nearest free spare of its kind to the point that its connections
# pull it to.
SPARE_ECO1_MAP    = $(SPARE_ECO1_DIR)/map
SPARE_ECO1_NETLIST = $(SPARE_ECO1_SYNTH)/$(TOP).v

$(SPARE_ECO1_MAP)/map.sha256: FORCE
	$(call content_stamp,scripts/spare_map.py $(SPARE_REMAP_SCRIPT) $(SPARE_ECO1_CHANGE)/registers.txt \
	  $(SPARE_ECO1_NETLIST) $(SPARE_LAYOUT_DIR)/final.v $(SPARE_LAYOUT_DIR)/final.def $(SPARE_DIR)/tech/tech.tcl,\
	  $(SYNTH_VERSION))

$(SPARE_ECO1_MAP)/edit.tcl: $(SPARE_ECO1_MAP)/map.sha256
	rm -f $@
	python3 scripts/spare_map.py cone --tech $(SPARE_DIR)/tech --base-netlist $(SPARE_LAYOUT_DIR)/final.v \
	  --synth $(SPARE_ECO1_NETLIST) --registers $(SPARE_ECO1_CHANGE)/registers.txt --out-dir $(SPARE_ECO1_MAP)
	$(call spare_remap,$(SPARE_ECO1_MAP)/cone.v,$(SPARE_ECO1_MAP)/spare_masters.txt,$(SPARE_DIR)/tech,$(SPARE_ECO1_MAP)/mapped.v)
	python3 scripts/spare_map.py edit --tech $(SPARE_DIR)/tech --base-netlist $(SPARE_LAYOUT_DIR)/final.v \
	  --base-def $(SPARE_LAYOUT_DIR)/final.def --mapped $(SPARE_ECO1_MAP)/mapped.v --prefix eco1 --out-dir $(SPARE_ECO1_MAP)

.PHONY: spare-eco1-map spare-eco1

spare-eco1-map: spare-eco1-synth
	$(MAKE) --no-print-directory $(SPARE_VARS) $(SPARE_LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory $(SPARE_ECO1_MAP)/edit.tcl

# The change on a copy of the spare layout's final database, its stream
# and routed picture
SPARE_ECO1_STAGE = SPARE_ECO_DIR=$(SPARE_ECO1_DIR) SPARE_ECO_CHANGE=$(SPARE_ECO1_CHANGE) \
                   SPARE_ECO_EDIT=$(SPARE_ECO1_MAP)/edit.tcl SPARE_ECO_SETTINGS=$(SPARE_ECO1_CHANGE)/settings.tcl

spare-eco1: spare-eco1-equiv-edit
	$(MAKE) --no-print-directory $(SPARE_VARS) $(SPARE_ECO1_STAGE) spare-eco-stage

# ------------------------------------------------------------------
# Sign-off of release 1.6
# ------------------------------------------------------------------

# The base targets on the changed layout, each in the change's folders.
# The change adds no register and leaves every scan connection as it
# is, so the spare layout's chain report holds for it. The change runs
# no global route of its own, so the correlation stays the spare
# layout's.
SPARE_ECO1_LAYOUT = $(SPARE_ECO1_DIR)/layout
SPARE_ECO1_OUT    = build/signoff/$(TOP)_spare_eco1
SPARE_ECO1_VARS   = $(SPARE_VARS) LAYOUT_DIR=$(SPARE_ECO1_LAYOUT) CHECKS_DIR=$(SPARE_ECO1_DIR)/checks \
                    NETLIST_SIM_DIR=$(SPARE_ECO1_DIR)/netlist-sim SIGNOFF_OUT=$(SPARE_ECO1_OUT) \
                    SIGNOFF_TOML=$(SPARE_ECO1_TOML) VIEWS_DIR=$(SPARE_ECO1_DIR)/views \
                    VIEWS_WORK=$(SPARE_ECO1_DIR)/views_work INTEGRATION_DIR=$(SPARE_ECO1_DIR)/integration
SPARE_ECO1_BUILT  = $(foreach file,final.odb final.def final.v $(TOP).gds,-o $(SPARE_ECO1_LAYOUT)/$(file))
SPARE_ECO1_CHECKS = own-checks scan-sim reset-xcheck hold-cost leakage

.PHONY: spare-eco1-signoff spare-eco1-own-checks spare-eco1-clock-duty spare-eco1-views

$(SPARE_ECO1_LAYOUT)/scan_chains.rpt: $(SPARE_LAYOUT_DIR)/scan_chains.rpt
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_ECO1_LAYOUT)/floorplan.def: $(SPARE_LAYOUT_DIR)/floorplan.def
	@mkdir -p $(@D)
	cp $< $@

# The routed layout check compares the pins with release 1.0's
# floorplan, which the own checks build first where a clean build has
# not made it yet.
#
# The macro clock duty on the patched RTL, with the bounds of the
# low-power variant
spare-eco1-clock-duty: SIM_DESIGN = $(LP_DESIGN)
spare-eco1-clock-duty: lp-src $(SPARE_ECO1_DESIGN)
	@mkdir -p $(SPARE_ECO1_DIR)/clock-duty
	@$(LP_CLOCK_DUTY_WORKLOAD); \
	echo "bench run $$run on $(SPARE_ECO1_SRC)"; \
	$(call lp_clock_duty_run,$(SPARE_ECO1_SRC),$(SPARE_ECO1_DIR)/clock-duty)

spare-eco1-own-checks: $(SPARE_ECO1_LAYOUT)/scan_chains.rpt $(SPARE_ECO1_LAYOUT)/floorplan.def
	@status=0; \
	for check in $(SPARE_ECO1_CHECKS); do \
	  $(MAKE) --no-print-directory $(SPARE_ECO1_VARS) $(SPARE_ECO1_BUILT) $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory floorplan || status=1; \
	$(MAKE) --no-print-directory SPARE_LAYOUT_DIR=$(SPARE_ECO1_LAYOUT) spare-layout-check-routed || status=1; \
	$(MAKE) --no-print-directory spare-eco1-equiv-final || status=1; \
	$(MAKE) --no-print-directory spare-report SPARE_REPORT_DEF=$(SPARE_ECO1_LAYOUT)/final.def \
	  SPARE_REPORT_OUT=$(SPARE_ECO1_DIR)/checks/spare_report.rpt || status=1; \
	$(MAKE) --no-print-directory spare-eco1-clock-duty || status=1; \
	exit $$status

# A netlist of the changed layout, without fill and taps, against the
# patched RTL, by the base equivalence target with the change's RTL and
# synthesis. The equivalence checker pairs registers by name, so the
# copy that it reads gives the taken-over registers the names of the
# patched RTL. Arguments: netlist, work folder.
define spare_eco1_equiv
	@mkdir -p $(2)
	grep -v -E '^[[:space:]]*(FILLER|TAPCELL)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' \
	  $(1) > $(2)/$(TOP).v.tmp
	! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $(2)/$(TOP).v.tmp
	python3 scripts/rename_registers.py --pairs $(SPARE_ECO1_CHANGE)/registers.txt \
	  --netlist $(2)/$(TOP).v.tmp --out $(2)/$(TOP).v
	rm $(2)/$(TOP).v.tmp
	$(MAKE) --no-print-directory $(SPARE_VARS) SYNTH_DIR=$(SPARE_ECO1_SYNTH) RTL_FILES="$(SPARE_ECO1_RTL_FILES)" \
	  EQUIV_DIR=$(shell realpath -m $(2)/proof) EQUIV_NETLIST=$(2)/$(TOP).v equiv-netlist
endef

.PHONY: spare-eco1-equiv-edit spare-eco1-equiv-final

# Before routing: the spare layout's netlist with the edit applied. A
# wrong join, such as a cone input taken from a register that the
# patched synthesis stores inverted, fails here, not after the route.
SPARE_ECO1_EDIT_DIR = $(SPARE_ECO1_DIR)/equiv_edit

spare-eco1-equiv-edit: spare-eco1-map
	@mkdir -p $(SPARE_ECO1_EDIT_DIR)
	python3 scripts/spare_edit_netlist.py --netlist $(SPARE_LAYOUT_DIR)/final.v --edit $(SPARE_ECO1_MAP)/edit.tcl \
	  --out $(SPARE_ECO1_EDIT_DIR)/edited.v
	$(call spare_eco1_equiv,$(SPARE_ECO1_EDIT_DIR)/edited.v,$(SPARE_ECO1_EDIT_DIR))

# After routing: the final netlist
spare-eco1-equiv-final: $(SPARE_ECO1_DESIGN)
	$(call spare_eco1_equiv,$(SPARE_ECO1_LAYOUT)/final.v,$(SPARE_ECO1_DIR)/equiv_final)

# The whole sign-off command with --record, then the project's own checks
spare-eco1-signoff: spare-eco1
	@status=0; \
	signoff run -j $(SIGNOFF_FULL_CORES) --record $(SPARE_ECO1_TOML) --out $(SPARE_ECO1_OUT) || status=1; \
	$(MAKE) --no-print-directory spare-eco1-own-checks || status=1; \
	exit $$status

# Hand-off views of the changed layout, read back, and its abstract
# against the spare layout's: the same size and pins, and obstructions
# that differ on the re-cut layers only
SPARE_ECO1_HELD = M5,M6,M7,M8,M9

spare-eco1-views:
	$(MAKE) --no-print-directory $(SPARE_ECO1_VARS) $(SPARE_ECO1_BUILT) views
	python3 scripts/lef_compare.py --base $(SPARE_DIR)/views/$(TOP).lef --changed $(SPARE_ECO1_DIR)/views/$(TOP).lef \
	  --held-layers $(SPARE_ECO1_HELD) --report $(SPARE_ECO1_DIR)/checks/lef_compare.rpt

# The north-west corner of the changed layout with the spare clusters,
# the spares that the change took (highlighted) and the nets that it
# added or routed again
SPARE_ECO1_PICTURE_AREA = 0 165 140 218.16

$(SPARE_ECO1_LAYOUT)/change.png: $(SPARE_ECO1_LAYOUT)/final.def flow/picture_change.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(SPARE_DIR)/tech LAYOUT_PICTURE_DEF=$< \
	  LAYOUT_PICTURE_OBJECTS=$(SPARE_ECO1_LAYOUT)/spare_eco_objects.txt \
	  LAYOUT_PICTURE_AREA="$(SPARE_ECO1_PICTURE_AREA)" LAYOUT_PICTURE=$@ \
	  $(OPENROAD) -no_init -exit flow/picture_change.tcl > $(SPARE_ECO1_LAYOUT)/change_picture.log 2>&1 \
	  || { tail -20 $(SPARE_ECO1_LAYOUT)/change_picture.log; exit 1; }

.PHONY: spare-eco1-picture

spare-eco1-picture: $(SPARE_ECO1_LAYOUT)/change.png
