# ==================================================================
# layout.mk : floorplan, power grid and placement stages
# ==================================================================

# Taken from the including Makefile: TOP, TECH_DIR, SYNTH_NETLIST,
# FUNC_SDC, CONSTRAINTS, PLATFORM_DIR and content_stamp. Taken from
# tools/tools.mk: PNR, the place-and-route binary, which runs a script
# as $(PNR) -exit SCRIPT, PNR_VERSION and PNR_THREADS.

PNR            ?= $(PNR_TOOL)
OPENROAD       ?= openroad
LAYOUT_DIR      = build/layout
LAYOUT_THREADS  = $(or $(PNR_THREADS),4)
LAYOUT_TRACKS   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
LAYOUT_HOOKS   ?= tools/pnr_hooks.tcl
LAYOUT_LIMITS   = signoff/$(TOP).limits.toml
LAYOUT_UTILIZATION = 0.52
# DEF whose pins a variant keeps, moved along each edge
LAYOUT_PIN_REFERENCE =

# A variant's floorplan settings are read over the release's.
FLOORPLAN_SETTINGS = flow/floorplan_settings.tcl $(LAYOUT_VARIANT_SETTINGS)

LAYOUT_ENV      = LAYOUT_DIR=$(LAYOUT_DIR) \
                  LAYOUT_TECH_DIR=$(TECH_DIR) \
                  LAYOUT_THREADS=$(LAYOUT_THREADS) \
                  LAYOUT_NETLIST=$(SYNTH_NETLIST) \
                  LAYOUT_SDC=$(FUNC_SDC) \
                  LAYOUT_TRACKS=$(LAYOUT_TRACKS) \
                  LAYOUT_VARIANT_SETTINGS=$(LAYOUT_VARIANT_SETTINGS)

.PHONY: floorplan pdn place layout-check clean-layout

# A stage runs again when its stamp changes, that is when its scripts,
# settings or the database before it change in content.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)
	$(LAYOUT_ENV) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(LAYOUT_DIR)/$(1).log
endef

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

$(LAYOUT_DIR)/floorplan.sha256: $(SYNTH_NETLIST) $(TECH_DIR)/tech.tcl FORCE
	$(call content_stamp,flow/floorplan.tcl $(FLOORPLAN_SETTINGS) $(SYNTH_NETLIST) \
	  $(TECH_DIR)/tech.tcl $(LAYOUT_TRACKS),$(PNR_VERSION) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha256
	$(call layout_stage,floorplan)

floorplan: $(LAYOUT_DIR)/floorplan.odb

# ------------------------------------------------------------------
# Scan swap and power grid
# ------------------------------------------------------------------

$(LAYOUT_DIR)/pdn.sha256: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call content_stamp,flow/pdn.tcl flow/scan_swap.tcl $(FLOORPLAN_SETTINGS) \
	  $(LAYOUT_DIR)/floorplan.def,$(PNR_VERSION))

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha256
	$(call layout_stage,pdn)

pdn: $(LAYOUT_DIR)/pdn.odb

# ------------------------------------------------------------------
# Placement and scan stitching
# ------------------------------------------------------------------

$(LAYOUT_DIR)/place.sha256: $(LAYOUT_DIR)/pdn.odb FORCE
	$(call content_stamp,flow/place.tcl flow/check_macros.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(FLOORPLAN_SETTINGS) \
	  $(LAYOUT_DIR)/pdn.def $(CONSTRAINTS) $(LAYOUT_HOOKS) \
	  $(addprefix $(TECH_DIR)/,tech.tcl settings.tcl layer_rc.tcl dont_use_layout.txt),$(PNR_VERSION))

$(LAYOUT_DIR)/place.odb: private LAYOUT_ENV += LAYOUT_HOOKS=$(LAYOUT_HOOKS)
$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.sha256
	$(call layout_stage,place)

$(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/scan_chains.rpt: $(LAYOUT_DIR)/place.odb

place: $(LAYOUT_DIR)/place.odb

# ------------------------------------------------------------------
# Picture and checks
# ------------------------------------------------------------------

$(LAYOUT_DIR)/placed.png: $(LAYOUT_DIR)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(TECH_DIR) LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/place.def \
	  LAYOUT_PICTURE=$@ $(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/picture.log; exit 1; }

$(LAYOUT_DIR)/place_loops.rpt: $(LAYOUT_DIR)/place.odb flow/report_place.tcl
	$(call layout_stage,report_place)

layout-check: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/scan_chains.rpt $(LAYOUT_PIN_REFERENCE)
	python3 scripts/check_layout.py \
	  --floorplan $(LAYOUT_DIR)/floorplan.def \
	  --placed    $(LAYOUT_DIR)/place.def \
	  --chains    $(LAYOUT_DIR)/scan_chains.rpt \
	  --settings  flow/floorplan_settings.tcl \
	  --utilization $(LAYOUT_UTILIZATION) \
	  $(if $(LAYOUT_PIN_REFERENCE),--reference-def $(LAYOUT_PIN_REFERENCE)) \
	  --tech      $(TECH_DIR) \
	  --limits    $(LAYOUT_LIMITS)

LAYOUT_TARGETS += $(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place_loops.rpt $(LAYOUT_DIR)/placed.png layout-check
EARLY_INPUT     = $(LAYOUT_DIR)/place.def

clean-layout:
	rm -rf $(LAYOUT_DIR)

# ------------------------------------------------------------------
# Clock tree, routing, ECO and fill
# ------------------------------------------------------------------

# These stages time both modes at SS and FF. Options that only one
# place-and-route tool takes come from its hook file. The ECO and fill
# stages time on parasitics that the open timer extracts from their DEF.
LATE_SCRIPTS   = $(FLOORPLAN_SETTINGS) flow/route_settings.tcl flow/scenes.tcl \
                 flow/stage_reports.tcl flow/hold_repair.tcl $(LAYOUT_HOOKS)
LATE_TECH      = $(addprefix $(TECH_DIR)/,tech.tcl settings.tcl layer_rc.tcl dont_use_layout.txt)
LATE_STAGES    = $(addprefix $(LAYOUT_DIR)/,cts.odb route.odb eco.odb final.odb)
EXTRACTOR_VERSION = $(shell $(OPENROAD) -version 2>/dev/null)

$(LATE_STAGES): private LAYOUT_ENV += LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                               LAYOUT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LAYOUT_EXTRACTOR=$(OPENROAD)

.PHONY: cts route eco finish gds

$(LAYOUT_DIR)/cts.sha256: $(LAYOUT_DIR)/place.odb FORCE
	$(call content_stamp,flow/cts.tcl $(LATE_SCRIPTS) $(LAYOUT_DIR)/place.def $(CONSTRAINTS) $(LATE_TECH) \
	  $(PLATFORM_DIR)/rcx_patterns.rules,\
	  $(PNR_VERSION) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha256
	$(call layout_stage,cts)

$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.odb

cts: $(LAYOUT_DIR)/cts.odb

$(LAYOUT_DIR)/route.sha256: $(LAYOUT_DIR)/cts.odb FORCE
	$(call content_stamp,flow/route.tcl $(LATE_SCRIPTS) $(LAYOUT_DIR)/cts.def $(CONSTRAINTS) $(LATE_TECH) \
	  $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha256
	$(call layout_stage,route)

$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/route.odb

route: $(LAYOUT_DIR)/route.odb

# The ECO repairs the routed database on sign-off's parasitics and
# routes what it changed. Its report lists every change, or none.
$(LAYOUT_DIR)/eco.sha256: $(LAYOUT_DIR)/route.odb FORCE
	$(call content_stamp,flow/eco.tcl flow/extract.tcl $(LATE_SCRIPTS) $(LAYOUT_DIR)/route.def $(CONSTRAINTS) \
	  $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sha256
	$(call layout_stage,eco)

$(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/eco.rpt: $(LAYOUT_DIR)/eco.odb

eco: $(LAYOUT_DIR)/eco.odb

$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/eco.odb FORCE
	$(call content_stamp,flow/finish.tcl flow/extract.tcl $(LATE_SCRIPTS) $(LAYOUT_DIR)/eco.def $(CONSTRAINTS) \
	  $(LATE_TECH) $(PLATFORM_DIR)/rcx_patterns.rules,$(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sha256
	$(call layout_stage,finish)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb

finish: $(LAYOUT_DIR)/final.odb

# ------------------------------------------------------------------
# Checks of the final layout
# ------------------------------------------------------------------

# SLVT share, outline and utilization, and the clock tree in every mode
# and corner, each from its own session. Every check runs and leaves its
# report, and the target fails when any of them misses or cannot run.
CHECKS_DIR   ?= build/checks
CHECK_MODES   = func shift
CHECK_SCENES  = $(foreach mode,$(CHECK_MODES),$(addprefix $(mode)_,$(CORNERS)))
CHECK_ENV     = $(LAYOUT_ENV) LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                LAYOUT_CHECKS_DIR=$(CHECKS_DIR) LAYOUT_UTILIZATION=$(LAYOUT_UTILIZATION)

# $(1) names the report, $(2) is the script and $(3) adds to its environment.
define own_check
$(CHECK_ENV) $(3) $(PNR) -exit flow/$(2).tcl > $(CHECKS_DIR)/$(1).log 2>&1 || status=1; grep -H -E '^(miss|result)' $(CHECKS_DIR)/$(1).rpt 2>/dev/null || { echo "$(1): no report"; tail -5 $(CHECKS_DIR)/$(1).log; status=1; };
endef

.PHONY: own-checks

own-checks: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/vt_share.* $(CHECKS_DIR)/utilization.* $(CHECKS_DIR)/clock_tree_*
	@status=0; \
	$(call own_check,vt_share,check_vt_share) \
	$(call own_check,utilization,check_utilization) \
	$(foreach scene,$(CHECK_SCENES),$(call own_check,clock_tree_$(scene),check_clock_tree,\
	  LAYOUT_CHECK_MODE=$(word 1,$(subst _, ,$(scene))) LAYOUT_CHECK_CORNER=$(word 2,$(subst _, ,$(scene))))) \
	exit $$status

# Leakage at each corner of the kit, SS at 100 C the hottest
.PHONY: leakage

leakage: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/leakage_*
	@status=0; \
	$(foreach corner,$(CORNERS),$(call own_check,leakage_$(corner),leakage,LAYOUT_CHECK_CORNER=$(corner))) \
	exit $$status

# ------------------------------------------------------------------
# Setup slack spent by hold cells
# ------------------------------------------------------------------

# The hold cells on the worst setup paths, timed on the extraction of
# the last whole sign-off run of this layout, with their delay on each
# path. It fails where one stands anywhere but at its end's load pin,
# which the grade's hold repair is to keep to. Release 1.0's L8 fails
# it on hold6386.
HOLD_COST_PATHS = 100

.PHONY: hold-cost

hold-cost: $(LAYOUT_DIR)/final.odb
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/hold_cost.rpt
	@$(SIGNOFF_OF_LAYOUT)
	$(CHECK_ENV) HOLD_COST_PATHS=$(HOLD_COST_PATHS) LAYOUT_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
	  $(PNR) -exit flow/hold_cost.tcl > $(CHECKS_DIR)/hold_cost.log 2>&1 \
	  || { grep -E '^(miss|result)' $(CHECKS_DIR)/hold_cost.rpt || tail -5 $(CHECKS_DIR)/hold_cost.log; exit 1; }
	@grep -E '^(miss|figures|result)' $(CHECKS_DIR)/hold_cost.rpt

# ------------------------------------------------------------------
# Correlation with sign-off extraction
# ------------------------------------------------------------------

# The global-route database and the final layout's sign-off extraction,
# which a whole sign-off run leaves in its folder. The report goes with
# the other checks, and the target fails on a miss.
SIGNOFF_OUT      ?= build/signoff/$(TOP)
CORRELATION_SPEF  = $(SIGNOFF_OUT)/parasitics/SS.spef

# Fails unless the last whole sign-off run read this final DEF, so that
# its extraction belongs to the layout at hand.
SIGNOFF_OF_LAYOUT = python3 -c 'import hashlib, json, sys; \
  inputs = json.load(open(sys.argv[1]))["inputs"]; \
  digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
  sys.exit(0 if inputs.get(sys.argv[2]) == digest else sys.argv[1] + " is of another layout than " + sys.argv[2] + "; run make signoff")' \
  $(SIGNOFF_OUT)/report.json $(LAYOUT_DIR)/final.def
CORRELATION_DIR   = build/correlation
CORRELATION_ENV   = $(CHECK_ENV) CORRELATION_DIR=$(CORRELATION_DIR) CORRELATION_SPEF=$(CORRELATION_SPEF)

define correlation_phase
$(CORRELATION_ENV) CORRELATION_PHASE=$(1) $(2) $(PNR) -exit flow/correlation.tcl > $(CORRELATION_DIR)/$(1).log 2>&1 \
  || { tail -5 $(CORRELATION_DIR)/$(1).log; exit 1; }
endef

.PHONY: correlation layer-rc-fit

correlation: $(LAYOUT_DIR)/final.odb
	@rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR) $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/correlation.rpt
	@$(SIGNOFF_OF_LAYOUT)
	$(call correlation_phase,global_route)
	$(call correlation_phase,extracted)
	python3 scripts/correlation.py select --settings flow/check_settings.tcl --dir $(CORRELATION_DIR) \
	  --signoff-paths $(CORRELATION_DIR)/extracted_paths.json --estimate-paths $(CORRELATION_DIR)/global_route_paths.json
	$(call correlation_phase,global_route_paths)
	$(call correlation_phase,extracted_paths)
	python3 scripts/correlation.py compare --settings flow/check_settings.tcl --dir $(CORRELATION_DIR) \
	  --extracted-spef $(CORRELATION_SPEF) --stage-timing $(LAYOUT_DIR)/route_global_timing.rpt \
	  --signoff-report $(SIGNOFF_OUT)/report.json --report $(CHECKS_DIR)/correlation.rpt

# Fits the signal layers' RC to the same extraction and rewrites the
# committed table. FIT_RUN names the layout run in the table's header.
layer-rc-fit: $(LAYOUT_DIR)/final.odb
	@test -n "$(FIT_RUN)" || { echo "layer-rc-fit: give FIT_RUN, the name of the layout run"; exit 1; }
	@rm -rf $(CORRELATION_DIR) && mkdir -p $(CORRELATION_DIR)
	@$(SIGNOFF_OF_LAYOUT)
	$(call correlation_phase,global_route,CORRELATION_PROBES=1)
	$(call correlation_phase,extracted)
	python3 scripts/fit_layer_rc.py --probes $(CORRELATION_DIR) --extracted-spef $(CORRELATION_SPEF) \
	  --routed-wires $(CORRELATION_DIR)/extracted_wires.txt --layers $(FIT_LAYERS) \
	  --settings flow/check_settings.tcl --run $(FIT_RUN) --out flow/layer_rc_fit.tsv

FIT_LAYERS = M2 M3 M4 M5 M6 M7

# ------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------

# Every endpoint is timed again on the saved database of each stage, as
# that stage timed it, and its slack is set against sign-off's at the
# same endpoint in the last whole sign-off run of this layout. The
# report gives the loss of each stage and the margin that it calls for.
STAGE_MARGIN_DIR      = build/stage_margins
STAGE_MARGIN_STAGES   = place cts route_global final
STAGE_MARGIN_CLOCK    = core_clk
STAGE_MARGIN_BELOW_PS = 300
STAGE_MARGIN_ENV      = $(LAYOUT_ENV) LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                        LAYOUT_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
SIGNOFF_TIMING        = $(SIGNOFF_OUT)/timing/func/SS/sta.tsv

# $(1) is the stage.
define endpoint_slack
	$(STAGE_MARGIN_ENV) ENDPOINT_STAGE=$(1) ENDPOINT_REPORT=$(STAGE_MARGIN_DIR)/$(1)_endpoints.rpt \
	  $(PNR) -exit flow/endpoint_slack.tcl > $(STAGE_MARGIN_DIR)/$(1).log 2>&1 \
	  || { tail -5 $(STAGE_MARGIN_DIR)/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(STAGE_MARGIN_DIR)/$(1).log

endef

.PHONY: stage-margins

stage-margins: $(LAYOUT_DIR)/final.odb
	@rm -rf $(STAGE_MARGIN_DIR) && mkdir -p $(STAGE_MARGIN_DIR) $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/stage_margins.rpt
	@$(SIGNOFF_OF_LAYOUT)
	$(foreach stage,$(STAGE_MARGIN_STAGES),$(call endpoint_slack,$(stage)))
	python3 scripts/stage_margins.py --layout-dir $(LAYOUT_DIR) --endpoints $(STAGE_MARGIN_DIR) \
	  --stages $(STAGE_MARGIN_STAGES) --settings $(TECH_DIR)/settings.tcl \
	  --signoff-timing $(SIGNOFF_TIMING) --signoff-report $(SIGNOFF_OUT)/report.json \
	  --clock $(STAGE_MARGIN_CLOCK) --slack-below-ps $(STAGE_MARGIN_BELOW_PS) --report $(CHECKS_DIR)/stage_margins.rpt

# ------------------------------------------------------------------
# Stream and routed picture
# ------------------------------------------------------------------

LAYOUT_GDS = $(LAYOUT_DIR)/$(TOP).gds

$(LAYOUT_GDS): $(LAYOUT_DIR)/final.def flow/gds.py $(TECH_DIR)/tech.mk
	$(PYTHON_EXE) flow/gds.py --def $(LAYOUT_DIR)/final.def --top $(TOP) --tech-mk $(TECH_DIR)/tech.mk \
	  --platform $(PLATFORM_DIR) --out $@ > $(LAYOUT_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/gds.log; exit 1; }

gds: $(LAYOUT_GDS)

$(LAYOUT_DIR)/routed.png: $(LAYOUT_DIR)/final.def flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_TECH_DIR=$(TECH_DIR) LAYOUT_PICTURE_DEF=$(LAYOUT_DIR)/final.def \
	  LAYOUT_PICTURE=$@ $(OPENROAD) -no_init -exit flow/picture_routed.tcl > $(LAYOUT_DIR)/routed_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/routed_picture.log; exit 1; }

LAYOUT_TARGETS += $(LAYOUT_DIR)/final.odb $(LAYOUT_GDS) $(LAYOUT_DIR)/routed.png

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Abstract, Liberty and SPEF of each corner, netlist, constraints of each
# mode and GDS, all from the final layout. Each Liberty is written in a
# session of its own, from a copy of the functional constraints without
# set_driving_cell, which the timing model would count into every arc of
# the clock port. The parasitics are sign-off's extraction of each
# corner, from the last whole sign-off run of this layout.
VIEWS_DIR      = build/views
VIEWS_WORK     = build/views_work
VIEWS_SDC      = $(VIEWS_WORK)/constraints/$(notdir $(FUNC_SDC))
VIEWS_MODES    = func shift
VIEWS_ENV      = $(LAYOUT_ENV) LAYOUT_SHIFT_SDC=$(SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
                 LAYOUT_TOP=$(TOP) LAYOUT_VIEWS_DIR=$(VIEWS_DIR) LAYOUT_VIEWS_WORK=$(VIEWS_WORK)
VIEWS_FILES    = $(addprefix $(VIEWS_DIR)/$(TOP),.lef .v .gds $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
                   $(foreach corner,$(CORNERS),_$(corner).lib _$(corner).spef))

# $(1) names the log, $(2) is the script and $(3) adds to its environment.
define view_step
	$(VIEWS_ENV) $(3) $(PNR) -exit flow/$(2).tcl > $(VIEWS_WORK)/$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/$(1).log; exit 1; }
	$(PNR_LOG_CHECK) $(VIEWS_WORK)/$(1).log

endef

.PHONY: views views-check

VIEWS_SPEF     = $(SIGNOFF_OUT)/parasitics

views: $(LAYOUT_DIR)/final.odb $(LAYOUT_GDS)
	@$(SIGNOFF_OF_LAYOUT)
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)/constraints
	cp $(CONSTRAINTS) $(VIEWS_WORK)/constraints/
	sed -i '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(VIEWS_WORK)/constraints/*
	! grep -n set_driving_cell $(VIEWS_WORK)/constraints/*
	$(call view_step,abstract,views_abstract)
	$(call view_step,sdc,views_sdc,LAYOUT_VIEW_SPEF=$(VIEWS_SPEF)/SS.spef)
	$(foreach corner,$(CORNERS),$(call view_step,timing_$(corner),views_timing,LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_VIEW_CORNER=$(corner) LAYOUT_VIEW_SPEF=$(VIEWS_SPEF)/$(corner).spef))
	for corner in $(CORNERS); do cp $(VIEWS_SPEF)/$$corner.spef $(VIEWS_DIR)/$(TOP)_$$corner.spef || exit 1; done
	cp $(LAYOUT_DIR)/final.v $(VIEWS_DIR)/$(TOP).v
	cp $(LAYOUT_GDS) $(VIEWS_DIR)/$(TOP).gds
	@$(MAKE) --no-print-directory views-check

# Every view is read back: the abstract, each Liberty, the GDS, and the
# netlist with each corner's parasitics and both modes' constraints,
# which must stand alone. The abstract's check goes first, since it
# leaves the layout's ports for the others.
views-check:
	@for file in $(VIEWS_FILES); do \
	  [ -s $$file ] || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_WORK)
	@rm -f $(VIEWS_WORK)/check_*.log $(VIEWS_WORK)/layout_ports.txt
	$(call view_step,check_lef,check_views,LAYOUT_VIEW_CHECK=lef)
	$(foreach corner,$(CORNERS),$(call view_step,check_lib_$(corner),check_views,LAYOUT_VIEW_CHECK=liberty LAYOUT_VIEW_CORNER=$(corner)))
	$(foreach corner,$(CORNERS),$(call view_step,check_netlist_$(corner),check_views,LAYOUT_VIEW_CHECK=netlist LAYOUT_VIEW_CORNER=$(corner) LAYOUT_VIEW_MODES='$(VIEWS_MODES)'))
	$(PYTHON_EXE) flow/check_views_gds.py --gds $(VIEWS_DIR)/$(TOP).gds --lef $(VIEWS_DIR)/$(TOP).lef \
	  --ports $(VIEWS_WORK)/layout_ports.txt --top $(TOP) --macros $(MACROS) > $(VIEWS_WORK)/check_gds.log 2>&1 \
	  || { tail -20 $(VIEWS_WORK)/check_gds.log; exit 1; }
	@grep -h -E '^(note|result)' $(VIEWS_WORK)/check_*.log
	@ls -l $(VIEWS_FILES)

# ------------------------------------------------------------------
# Figures of the integration notes
# ------------------------------------------------------------------

# Pins and supplies from the final DEF, the scan chains as stitched, and
# the clock insertion delay of each mode and corner on sign-off's
# extraction of the same layout, one session a scene. The constraints
# are copied without set_driving_cell, so that the delays count from the
# clock port pin, at each of the port transitions listed. The digests
# name the layout that was measured.
INTEGRATION_DIR         = build/integration
INTEGRATION_SCENES      = $(foreach mode,$(VIEWS_MODES),$(addprefix $(mode)_,$(CORNERS)))
INTEGRATION_CLOCK_SLEWS = 0 50 100
STRAP_LAYERS            = M5 M6 M7 M8 M9

# $(1) is the mode and $(2) the corner.
define integration_scene
	$(LAYOUT_ENV) LAYOUT_SDC=$(INTEGRATION_DIR)/constraints/$(notdir $(FUNC_SDC)) \
	  LAYOUT_SHIFT_SDC=$(INTEGRATION_DIR)/constraints/$(notdir $(SHIFT_SDC)) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
	  INTEGRATION_DIR=$(INTEGRATION_DIR) INTEGRATION_MODE=$(1) INTEGRATION_CORNER=$(2) \
	  INTEGRATION_SPEF=$(VIEWS_SPEF)/$(2).spef INTEGRATION_CLOCK_SLEWS='$(INTEGRATION_CLOCK_SLEWS)' \
	  $(PNR) -exit flow/clock_insertion.tcl > $(INTEGRATION_DIR)/clock_insertion_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(INTEGRATION_DIR)/clock_insertion_$(1)_$(2).log; exit 1; }
	$(PNR_LOG_CHECK) $(INTEGRATION_DIR)/clock_insertion_$(1)_$(2).log

endef

.PHONY: integration-figures

integration-figures: $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.rpt
	@$(SIGNOFF_OF_LAYOUT)
	rm -rf $(INTEGRATION_DIR)
	mkdir -p $(INTEGRATION_DIR)/constraints
	sha256sum $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.rpt \
	  $(foreach corner,$(CORNERS),$(VIEWS_SPEF)/$(corner).spef) > $(INTEGRATION_DIR)/inputs.sha256
	python3 scripts/pin_report.py --def $(LAYOUT_DIR)/final.def --strap-layers $(STRAP_LAYERS) \
	  --report $(INTEGRATION_DIR)/pins.rpt
	python3 scripts/chain_report.py --chains $(LAYOUT_DIR)/scan_chains.rpt --report $(INTEGRATION_DIR)/scan_chains.rpt
	cp $(CONSTRAINTS) $(INTEGRATION_DIR)/constraints/
	sed -i '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(INTEGRATION_DIR)/constraints/*
	! grep -n set_driving_cell $(INTEGRATION_DIR)/constraints/*
	$(foreach scene,$(INTEGRATION_SCENES),$(call integration_scene,$(word 1,$(subst _, ,$(scene))),$(word 2,$(subst _, ,$(scene)))))
	@ls $(INTEGRATION_DIR)/*.rpt
