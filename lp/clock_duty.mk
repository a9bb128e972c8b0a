# ==================================================================
# clock_duty.mk : gated macro clocks of the low-power variant
# ==================================================================

# A monitor bound into every SRAM wrapper counts core_clk cycles, cycles
# with ce high and rising edges of the gated macro clock during one run
# of the bench. The macro models ignore an edge with ce low, so an enable
# held high changes no output, and only these counts show it.
LP_CLOCK_DUTY_DIR      = $(LP_DIR)/clock-duty
LP_CLOCK_DUTY_SRC      = $(LP_SRC)
LP_CLOCK_DUTY_TEST     = +test=workload
LP_CLOCK_DUTY_MONITOR  = verif/clock_duty_monitor.sv
LP_CLOCK_DUTY_MACROS   = u_symbuf0 u_symbuf1 u_hist0 u_hist1 u_table.u_ram u_leaf u_pkg0 u_pkg1 u_merge
LP_CLOCK_DUTY_LIMIT_S  = 900

# The mutant ties the clock gate enable of the 128x64 wrapper high.
LP_CLOCK_DUTY_MUTANT        = verif/mutants/lp_enable_high.patch
LP_CLOCK_DUTY_MUTANT_MACROS = u_merge
LP_CLOCK_DUTY_MUTANT_DIR    = $(LP_CLOCK_DUTY_DIR)/mutant

.PHONY: lp-clock-duty lp-clock-duty-mutant

# ------------------------------------------------------------------
# One run of the bench with the monitor
# ------------------------------------------------------------------

# $(1) is the source folder under test, $(2) the work folder and $(3)
# the check's name and further options.
define lp_clock_duty_run
	@mkdir -p $(2)
	python3 scripts/clock_duty.py files --design $(LP_DESIGN) --source-from $(LP_SRC) --source-to $(1) \
	  --extra $(LP_CLOCK_DUTY_MONITOR) --out $(2)/files.f
	@run=$$(python3 scripts/clock_duty.py run --design $(LP_DESIGN) --test "$(LP_CLOCK_DUTY_TEST)") || exit 1; \
	echo "bench run $$run on $(1)"; \
	python3 scripts/clock_duty.py check $(3) --log $(2)/sim.log --report $(2)/clock_duty.rpt \
	  --scope $(BENCH_TOP).dut $(addprefix --instance ,$(LP_CLOCK_DUTY_MACROS)) --limit-s $(LP_CLOCK_DUTY_LIMIT_S) \
	  -- $(call SIM_RUN,$(2)/files.f,$$run)
endef

# ------------------------------------------------------------------
# Variant
# ------------------------------------------------------------------

lp-clock-duty: SIM_DESIGN = $(LP_DESIGN)
lp-clock-duty: lp-src
	$(call lp_clock_duty_run,$(LP_CLOCK_DUTY_SRC),$(LP_CLOCK_DUTY_DIR)/variant,--name lp-clock-duty)

# ------------------------------------------------------------------
# Mutant
# ------------------------------------------------------------------

# Passes only where the bench run is sound and the check fails at the
# mutated wrapper and nowhere else.
lp-clock-duty-mutant: SIM_DESIGN = $(LP_DESIGN)
lp-clock-duty-mutant: lp-src
	rm -rf $(LP_CLOCK_DUTY_MUTANT_DIR)/src
	@mkdir -p $(LP_CLOCK_DUTY_MUTANT_DIR)
	cp -r $(LP_SRC) $(LP_CLOCK_DUTY_MUTANT_DIR)/src
	patch -p1 -s -d $(LP_CLOCK_DUTY_MUTANT_DIR)/src --batch --forward --no-backup-if-mismatch < $(LP_CLOCK_DUTY_MUTANT)
	$(call lp_clock_duty_run,$(LP_CLOCK_DUTY_MUTANT_DIR)/src,$(LP_CLOCK_DUTY_MUTANT_DIR),--name lp-clock-duty \
	  --mutant lp-clock-duty-mutant $(addprefix --expect-flagged ,$(LP_CLOCK_DUTY_MUTANT_MACROS)))
