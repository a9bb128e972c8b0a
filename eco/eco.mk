# ==================================================================
# eco.mk : functional ECO 1 on the release 1.0 layout
# ==================================================================

ECO_DIR        = build/eco1
ECO_SRC        = $(ECO_DIR)/src
ECO_DESIGN     = $(ECO_DIR)/design.json
ECO_SYNTH_DIR  = $(ECO_DIR)/synth
ECO_NETLIST    = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_BASE_DIR   = build/layout

# The patches apply in this order, and a patch of another name stops
# the build rather than being left out.
ECO_PATCH_ORDER = rtl model tests
ECO_PATCHES     = $(wildcard $(foreach name,$(ECO_PATCH_ORDER),eco/$(name).patch))
ECO_UNORDERED   = $(filter-out $(ECO_PATCHES),$(wildcard eco/*.patch))
ECO_COPIED      = rtl model tb tests

.PHONY: eco eco-src eco-synth eco-derive eco-layout eco-layout-all eco-equiv

eco: eco-layout-all

# ------------------------------------------------------------------
# Patched copy of the sources
# ------------------------------------------------------------------

$(ECO_DIR)/src.sha256: FORCE
	$(if $(ECO_UNORDERED),$(error eco: $(ECO_UNORDERED) not in the patch order $(ECO_PATCH_ORDER)))
	$(call content_stamp,$(ECO_PATCHES) design.json eco/design_json.py \
	  $(sort $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')),$(ECO_PATCHES))

$(ECO_DESIGN): $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch -p1 -d $(ECO_SRC) --batch --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	! find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep .
	rm -rf $(ECO_SRC)/tests/cases
	cd $(ECO_SRC) && python3 tests/gen_cases.py --out tests/cases > gen_cases.log 2>&1 \
	  || { tail -20 gen_cases.log; exit 1; }
	python3 eco/design_json.py --design $(ECO_SRC)/design.json --source $(ECO_SRC) --out $@

eco-src: $(ECO_DESIGN)

# ------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------

# The base command with the copy's RTL and its own output folder
ECO_RTL_FILES     = $(shell python3 -c 'import json, sys; \
                      print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if "/rtl/models/" not in f))' $(ECO_DESIGN))
ECO_SYNTH_COMMAND = $(subst $(RTL_FILES),$(ECO_RTL_FILES),$(subst $(SYNTH_DIR),$(ECO_SYNTH_DIR),$(SYNTH_COMMAND)))

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DESIGN) $(TECH_FILES) FORCE
	$(call content_stamp,$(SYNTH_SCRIPT) $(ECO_RTL_FILES) $(CONSTRAINTS) $(TECH_DIR)/inputs.sha256 \
	  $(addprefix $(TECH_DIR)/,tech.tcl settings.tcl layer_rc.tcl dont_use_synthesis.txt),\
	  $(SYNTH_VERSION) $(ECO_SYNTH_COMMAND))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	@rm -f $@ $(ECO_SYNTH_DIR)/cells.txt
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-synth: $(ECO_DESIGN) names no RTL files"; exit 1; }
	$(ECO_SYNTH_COMMAND) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	@cat $(ECO_SYNTH_DIR)/cells.txt

eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------
# Netlist change
# ------------------------------------------------------------------

# New registers, the registers whose data moves, and the cones of both
# down to registers, ports and macros that the base layout holds
ECO_CHANGE = $(ECO_DIR)/change.tcl

$(ECO_DIR)/change.json $(ECO_CHANGE) $(ECO_DIR)/change.rpt &: $(ECO_NETLIST) $(SYNTH_NETLIST) \
    $(ECO_BASE_DIR)/final.odb eco/derive.py
	python3 eco/derive.py --base $(SYNTH_NETLIST) --patched $(ECO_NETLIST) --layout $(ECO_BASE_DIR)/final.v \
	  --tech-mk $(TECH_DIR)/tech.mk --out $(ECO_DIR)

eco-derive: $(ECO_CHANGE)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The ECO stage edits the final database of the base layout and leaves
# a routed database, which the base flow's ECO and finishing stages
# then take in the ECO's own folder.
ECO_LAYOUT_TARGETS = $(addprefix $(ECO_LAYOUT_DIR)/,route.odb eco.odb final.odb)
ECO_STAGE_ENV      = LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                     LAYOUT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LAYOUT_EXTRACTOR=$(OPENROAD)

$(ECO_LAYOUT_TARGETS) $(addprefix $(ECO_LAYOUT_DIR)/,$(TOP).gds routed.png): private LAYOUT_DIR = $(ECO_LAYOUT_DIR)
$(ECO_LAYOUT_TARGETS): private LAYOUT_ENV += $(ECO_STAGE_ENV)

$(ECO_LAYOUT_DIR)/eco1.sha256: $(ECO_CHANGE) $(ECO_BASE_DIR)/final.odb FORCE
	$(call content_stamp,eco/eco1.tcl $(ECO_CHANGE) $(ECO_BASE_DIR)/final.def $(ECO_BASE_DIR)/scan_chains.rpt \
	  $(LATE_SCRIPTS) flow/extract.tcl $(CONSTRAINTS) $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,\
	  $(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(ECO_LAYOUT_DIR)/route.odb: $(ECO_LAYOUT_DIR)/eco1.sha256
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) ECO_BASE_DB=$(ECO_BASE_DIR)/final.odb ECO_BASE_CHAINS=$(ECO_BASE_DIR)/scan_chains.rpt \
	  ECO_CHANGE=$(ECO_CHANGE) $(PNR) -exit eco/eco1.tcl > $(LAYOUT_DIR)/eco1.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/eco1.log; exit 1; }
	$(PNR_LOG_CHECK) $(LAYOUT_DIR)/eco1.log

$(addprefix $(ECO_LAYOUT_DIR)/,route.def scan_chains.rpt eco1.rpt): $(ECO_LAYOUT_DIR)/route.odb

eco-layout: $(ECO_LAYOUT_DIR)/route.odb

# The base flow's timing ECO, which must leave every cell of the base
# layout where it stands
$(ECO_LAYOUT_DIR)/eco.sha256: $(ECO_LAYOUT_DIR)/route.odb FORCE
	$(call content_stamp,flow/eco.tcl flow/extract.tcl $(LATE_SCRIPTS) $(ECO_LAYOUT_DIR)/route.def $(CONSTRAINTS) \
	  $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(ECO_LAYOUT_DIR)/eco.odb: $(ECO_LAYOUT_DIR)/eco.sha256
	$(call layout_stage,eco)
	python3 eco/check_kept.py --report $(LAYOUT_DIR)/eco.rpt --base $(ECO_BASE_DIR)/final.def \
	  || { rm -f $@; exit 1; }

$(ECO_LAYOUT_DIR)/final.sha256: $(ECO_LAYOUT_DIR)/eco.odb FORCE
	$(call content_stamp,flow/finish.tcl flow/extract.tcl $(LATE_SCRIPTS) $(ECO_LAYOUT_DIR)/eco.def $(CONSTRAINTS) \
	  $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_LAYOUT_DIR)/final.sha256
	$(call layout_stage,finish)

$(addprefix $(ECO_LAYOUT_DIR)/,final.def final.v final.spef): $(ECO_LAYOUT_DIR)/final.odb

# Stream and picture, as for the base layout
$(ECO_LAYOUT_DIR)/$(TOP).gds: $(ECO_LAYOUT_DIR)/final.def flow/gds.py $(TECH_DIR)/tech.mk
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) --tech-mk $(TECH_DIR)/tech.mk \
	  --platform $(PLATFORM_DIR) --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

$(ECO_LAYOUT_DIR)/routed.png: $(ECO_LAYOUT_DIR)/final.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(TECH_DIR) LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/final.def \
	  LAYOUT_PICTURE=$@ $(OPENROAD) -no_init -exit flow/picture_routed.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }

eco-layout-all: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/$(TOP).gds $(ECO_LAYOUT_DIR)/routed.png

# ------------------------------------------------------------------
# Equivalence of the ECO netlist and the patched RTL
# ------------------------------------------------------------------

# Two proofs in a chain: the synthesized patched RTL against that RTL,
# as the base target does it, then the ECO's final netlist against that
# synthesis. The ECO netlist keeps all but about 300 cells of the base
# layout, so the stages of the patched synthesis do not guide a direct
# proof against the RTL, which stayed undecided at its time limit.
.PHONY: eco-equiv-synth eco-equiv-layout

eco-equiv: eco-equiv-synth eco-equiv-layout

# Patched synthesis against the patched RTL
eco-equiv-synth: private SYNTH_DIR     = $(ECO_SYNTH_DIR)
eco-equiv-synth: private RTL_FILES     = $(ECO_RTL_FILES)
eco-equiv-synth: private EQUIV_DIR     = $(shell realpath -m $(ECO_DIR)/equiv_synth)
eco-equiv-synth: private EQUIV_NETLIST = $(ECO_NETLIST)

eco-equiv-synth: $(ECO_NETLIST)
	$(EQUIV_COMMAND)

# ECO netlist against the patched synthesis. The final netlist holds
# fill and taps, which have no function, so the check reads a copy
# without them.
ECO_EQUIV_NETLIST = $(ECO_DIR)/equiv_netlist/$(TOP).v

$(ECO_EQUIV_NETLIST): $(ECO_LAYOUT_DIR)/final.odb
	@mkdir -p $(@D)
	grep -v -E '^[[:space:]]*(FILLER|TAPCELL)[A-Za-z0-9_]*[[:space:]]+[^[:space:]]+[[:space:]]*\(\);' \
	  $(ECO_LAYOUT_DIR)/final.v > $@.tmp
	! grep -q -E '^[[:space:]]*(FILLER|TAPCELL)' $@.tmp
	mv $@.tmp $@

eco-equiv-layout: private EQUIV_DIR            = $(shell realpath -m $(ECO_DIR)/equiv_layout)
eco-equiv-layout: private EQUIV_NETLIST        = $(ECO_EQUIV_NETLIST)
eco-equiv-layout: private EQUIV_GOLDEN_NETLIST = $(ECO_NETLIST)

eco-equiv-layout: $(ECO_EQUIV_NETLIST) $(ECO_NETLIST)
	$(EQUIV_ECO_COMMAND)

# ------------------------------------------------------------------
# Gate-level checks of the ECO netlist
# ------------------------------------------------------------------

# The base targets on the ECO's netlist and chain report, each with its
# own folders, so that the base layout's reports stay as they are
ECO_CHECK_VARS = ROUTED_NETLIST=$(ECO_LAYOUT_DIR)/final.v SCAN_CHAIN_REPORT=$(ECO_LAYOUT_DIR)/scan_chains.rpt \
                 CHECKS_DIR=$(ECO_DIR)/checks NETLIST_SIM_DIR=$(ECO_DIR)/netlist-sim

.PHONY: eco-scan-sim eco-reset-xcheck

eco-scan-sim eco-reset-xcheck: eco-%: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/scan_chains.rpt
	$(MAKE) --no-print-directory $* $(ECO_CHECK_VARS)

# ------------------------------------------------------------------
# Function of the patched copy
# ------------------------------------------------------------------

ECO_SIGNOFF_TOML = signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_OUT  = build/signoff/$(TOP)_eco1

.PHONY: eco-bench eco-sim

# Release 1.1 ships the patched RTL, so CI runs its RTL checks beside
# the base's.
eco-bench: $(ECO_DESIGN)
	signoff run -j $(BENCH_CORES) $(ECO_SIGNOFF_TOML) --only $(BENCH_CHECKS) --out $(ECO_DIR)/signoff-bench

eco-sim: $(ECO_DESIGN)
	$(MAKE) --no-print-directory sim SIM_DESIGN=$(ECO_DESIGN) SIM_DIR=$(ECO_DIR)/sim

# ------------------------------------------------------------------
# Sign-off of the ECO layout
# ------------------------------------------------------------------

# The base targets on the ECO layout, each in its own folders. The ECO
# runs no global route of its own, so the correlation stays the base
# layout's.
ECO_LAYOUT_VARS = LAYOUT_DIR=$(ECO_LAYOUT_DIR) CHECKS_DIR=$(ECO_DIR)/checks SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                  VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work
ECO_BUILT       = -o $(ECO_LAYOUT_DIR)/final.odb -o $(ECO_LAYOUT_DIR)/$(TOP).gds
ECO_OWN_CHECKS  = eco-own-checks eco-layout-check eco-scan-sim eco-reset-xcheck eco-equiv

.PHONY: eco-signoff eco-own-checks eco-layout-check eco-views eco-integration-figures

# The ECO keeps the base floorplan, which the utilization check reads.
$(ECO_LAYOUT_DIR)/floorplan.def: $(ECO_BASE_DIR)/floorplan.def
	@mkdir -p $(@D)
	cp $< $@

eco-own-checks: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/floorplan.def
	$(MAKE) --no-print-directory $(ECO_BUILT) own-checks $(ECO_LAYOUT_VARS)

# The placement rules of the base layout, held on the ECO's final DEF
eco-layout-check: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/scan_chains.rpt
	python3 scripts/check_layout.py \
	  --floorplan $(ECO_BASE_DIR)/floorplan.def \
	  --placed    $(ECO_LAYOUT_DIR)/final.def --routed \
	  --chains    $(ECO_LAYOUT_DIR)/scan_chains.rpt \
	  --settings  flow/floorplan_settings.tcl \
	  --tech      $(TECH_DIR) \
	  --limits    signoff/$(TOP).limits.toml

eco-views: $(ECO_LAYOUT_DIR)/final.odb $(ECO_LAYOUT_DIR)/$(TOP).gds
	$(MAKE) --no-print-directory $(ECO_BUILT) views views-check $(ECO_LAYOUT_VARS)

eco-integration-figures: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) --no-print-directory $(ECO_BUILT) integration-figures $(ECO_LAYOUT_VARS) INTEGRATION_DIR=$(ECO_DIR)/integration

eco-signoff: eco-layout-all
	@status=0; \
	signoff run -j $(SIGNOFF_FULL_CORES) --record $(ECO_SIGNOFF_TOML) || status=1; \
	for check in $(ECO_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status
# ------------------------------------------------------------------
# Picture of the ECO's changes
# ------------------------------------------------------------------

# Cells added and nets rerouted between the base and ECO final DEFs
ECO_CHANGES = $(addprefix $(ECO_LAYOUT_DIR)/eco_changes,.rpt _cells.txt _nets.txt)

$(ECO_CHANGES) &: $(ECO_BASE_DIR)/final.def $(ECO_LAYOUT_DIR)/final.def scripts/eco_changes.py
	python3 scripts/eco_changes.py --base $(ECO_BASE_DIR)/final.def --eco $(ECO_LAYOUT_DIR)/final.def \
	  --cells $(ECO_LAYOUT_DIR)/eco_changes_cells.txt --nets $(ECO_LAYOUT_DIR)/eco_changes_nets.txt \
	  --report $(ECO_LAYOUT_DIR)/eco_changes.rpt

# The highlight commands act only in a GUI session, so the script runs
# with -gui on the offscreen platform, and -exit ends it on an error.
# A failed save_image is only a warning, hence the test for the file.
$(ECO_LAYOUT_DIR)/eco_changes.png: $(ECO_CHANGES) flow/picture_eco.tcl
	@rm -f $@
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(TECH_DIR) LAYOUT_PICTURE_DEF=$(ECO_LAYOUT_DIR)/final.def \
	  LAYOUT_PICTURE_CELLS=$(ECO_LAYOUT_DIR)/eco_changes_cells.txt LAYOUT_PICTURE_NETS=$(ECO_LAYOUT_DIR)/eco_changes_nets.txt \
	  LAYOUT_PICTURE=$@ $(OPENROAD) -no_init -gui -exit flow/picture_eco.tcl \
	  > $(ECO_LAYOUT_DIR)/eco_changes_picture.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/eco_changes_picture.log; exit 1; }
	@test -s $@ || { echo "eco-picture: $@ was not written"; tail -20 $(ECO_LAYOUT_DIR)/eco_changes_picture.log; exit 1; }

.PHONY: eco-picture

eco-picture: $(ECO_LAYOUT_DIR)/eco_changes.png
