# ==================================================================
# clock_duty.mk : gated macro clocks of the low-power variant
# ==================================================================

# A monitor bound into every SRAM wrapper counts core_clk cycles, cycles
# with ce high and rising edges of the gated macro clock during one run
# of the bench. The macro models ignore an edge with ce low, so an enable
# held high changes no output, and only these counts show it. A read or
# write enable raised without need changes no output either, so each
# macro's clock duty is also held to a bound.
LP_CLOCK_DUTY_DIR      = $(LP_DIR)/clock-duty
LP_CLOCK_DUTY_SRC      = $(LP_SRC)
LP_CLOCK_DUTY_TEST     = +test=workload
LP_CLOCK_DUTY_MONITOR  = verif/clock_duty_monitor.sv
LP_CLOCK_DUTY_LIMIT_S  = 900

# ------------------------------------------------------------------
# Duty bounds
# ------------------------------------------------------------------

# Highest clock duty of each macro on the workload run, in percent of
# the functional cycles. Each bound is the duty of the variant's
# workload run D1 plus one percentage point, and the ce shares of
# release 1.3's sign-off power run F21 agree with D1. Every macro needs
# a row, and a row without its macro fails the check.
LP_CLOCK_DUTY_BOUNDS = \
  u_symbuf0      13.20 \
  u_symbuf1      11.44 \
  u_hist0        50.19 \
  u_hist1        50.18 \
  u_table.u_ram  67.10 \
  u_leaf          5.16 \
  u_pkg0          3.00 \
  u_pkg1          2.92 \
  u_merge         2.54

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

# One patch per wrapper module ties its gate's enable high. The last
# ties symbol_position[0] high in the counter's read enable of u_hist1,
# which then reads on every symbol cycle. The second column lists the
# instances that the check must flag, and only those.
LP_CLOCK_DUTY_MUTANTS = \
  verif/mutants/lp_enable_high_2048x39.patch  u_symbuf0,u_symbuf1 \
  verif/mutants/lp_enable_high_256x256.patch  u_hist0,u_hist1 \
  verif/mutants/lp_enable_high_256x128.patch  u_table.u_ram \
  verif/mutants/lp_enable_high_64x256.patch   u_leaf,u_pkg0,u_pkg1 \
  verif/mutants/lp_enable_high_128x64.patch   u_merge \
  verif/mutants/lp_hist1_read_high.patch      u_hist1
LP_CLOCK_DUTY_MUTANT_DIR = $(LP_CLOCK_DUTY_DIR)/mutant

.PHONY: lp-clock-duty lp-clock-duty-mutant

# ------------------------------------------------------------------
# One run of the bench with the monitor
# ------------------------------------------------------------------

# $(1) is the source folder under test, $(2) the work folder and $(3)
# further options of the check. The shell variable run holds the
# plusargs of the workload run.
define lp_clock_duty_run
python3 scripts/clock_duty.py files --design $(LP_DESIGN) --source-from $(LP_SRC) --source-to $(1) \
  --extra $(LP_CLOCK_DUTY_MONITOR) --out $(2)/files.f && \
python3 scripts/clock_duty.py check --name lp-clock-duty $(3) --log $(2)/sim.log --report $(2)/clock_duty.rpt \
  --scope $(BENCH_TOP).dut --bounds "$(strip $(LP_CLOCK_DUTY_BOUNDS))" --limit-s $(LP_CLOCK_DUTY_LIMIT_S) \
  -- $(call SIM_RUN,$(2)/files.f,$$run)
endef

LP_CLOCK_DUTY_WORKLOAD = run=$$(python3 scripts/clock_duty.py run --design $(LP_DESIGN) --test "$(LP_CLOCK_DUTY_TEST)") || exit 1

# ------------------------------------------------------------------
# Variant
# ------------------------------------------------------------------

lp-clock-duty: SIM_DESIGN = $(LP_DESIGN)
lp-clock-duty: lp-src
	@mkdir -p $(LP_CLOCK_DUTY_DIR)/variant
	@$(LP_CLOCK_DUTY_WORKLOAD); \
	echo "bench run $$run on $(LP_CLOCK_DUTY_SRC)"; \
	$(call lp_clock_duty_run,$(LP_CLOCK_DUTY_SRC),$(LP_CLOCK_DUTY_DIR)/variant)

# ------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------

# Every run of the bench must pass on each mutant, since these mutants
# change only when a macro is clocked. Each mutant is caught where its
# bench passes and the check fails at exactly its expected instances.
# Every mutant is run, and the target fails while any is not caught.
lp-clock-duty-mutant: SIM_DESIGN = $(LP_DESIGN)
lp-clock-duty-mutant: lp-src
	rm -rf $(LP_CLOCK_DUTY_MUTANT_DIR)
	@$(LP_CLOCK_DUTY_WORKLOAD); \
	set -- $(LP_CLOCK_DUTY_MUTANTS); \
	count=0; missed=""; \
	while [ $$# -gt 0 ]; do \
	  [ $$# -ge 2 ] || { echo "FAIL lp-clock-duty-mutant: $$1 has no expected instances"; exit 1; }; \
	  patch=$$1; expected=$$2; shift 2; \
	  name=$$(basename $$patch .patch); dir=$(LP_CLOCK_DUTY_MUTANT_DIR)/$$name; count=$$((count + 1)); \
	  echo; echo "mutant $$name: $$patch, expected at $$expected"; \
	  mkdir -p $$dir; \
	  cp -r $(LP_SRC) $$dir/src; \
	  if ! patch -p1 -s -d $$dir/src --batch --forward --no-backup-if-mismatch < $$patch; then \
	    echo "FAIL $$name: $$patch does not apply to $(LP_SRC)"; missed="$$missed $$name"; continue; \
	  fi; \
	  python3 scripts/clock_duty.py files --design $(LP_DESIGN) --source-from $(LP_SRC) --source-to $$dir/src \
	    --out $$dir/bench.f && \
	  python3 scripts/clock_duty.py bench --design $(LP_DESIGN) --name $$name --log-dir $$dir/bench \
	    --report $$dir/bench.rpt --limit-s $(LP_CLOCK_DUTY_LIMIT_S) -- $(call SIM_RUN,$$dir/bench.f,{}); \
	  $(call lp_clock_duty_run,$$dir/src,$$dir,--mutant $$name --expect-flagged $$expected --bench-report $$dir/bench.rpt) \
	    || missed="$$missed $$name"; \
	done; \
	echo; \
	[ $$count -gt 0 ] || { echo "FAIL lp-clock-duty-mutant: the mutant table is empty"; exit 1; }; \
	if [ -n "$$missed" ]; then echo "FAIL lp-clock-duty-mutant: not caught:$$missed"; exit 1; fi; \
	echo "PASS lp-clock-duty-mutant: $$count mutants caught, each at exactly its expected instances with every bench run passing"
