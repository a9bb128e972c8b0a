# ==================================================================
# verif.mk : checks of the survivors of the seed-2 mutant draw
# ==================================================================

SURVIVORS_DIR   = $(ECO_DIR)/survivors
SURVIVORS_TABLE = verif/survivors.toml
SURVIVORS       = $(shell python3 -c 'import tomllib; \
                    print(" ".join(s["name"] for s in tomllib.load(open("$(SURVIVORS_TABLE)", "rb"))["survivor"]))')

.PHONY: survivors-src survivors-sim survivors-equiv

# ------------------------------------------------------------------
# Patched copies of the release 1.1 RTL
# ------------------------------------------------------------------

# Each survivor's patch applies to its own copy of the patched sources,
# and one that no longer applies stops the build.
survivors-src: $(ECO_DESIGN)
	@for name in $(SURVIVORS); do \
	  patch=$$(python3 -c 'import tomllib, sys; \
	    print([s["patch"] for s in tomllib.load(open("$(SURVIVORS_TABLE)", "rb"))["survivor"] if s["name"] == sys.argv[1]][0])' $$name); \
	  rm -rf $(SURVIVORS_DIR)/$$name/rtl; \
	  mkdir -p $(SURVIVORS_DIR)/$$name; \
	  cp -r $(ECO_SRC)/rtl $(SURVIVORS_DIR)/$$name/rtl; \
	  patch -p1 -s -d $(SURVIVORS_DIR)/$$name --batch --forward --no-backup-if-mismatch < $$patch \
	    || { echo "FAIL  $$patch does not apply to $(ECO_SRC)"; exit 1; }; \
	  echo "copy  $$name"; \
	done

# ------------------------------------------------------------------
# Bench runs on each copy
# ------------------------------------------------------------------

# Every run of the release bench passes on each survivor, as in the
# sign-off draw, which shows that the patch reproduces the survivor.
survivors-sim: SIM_DESIGN = $(ECO_DESIGN)
survivors-sim: survivors-src
	@for name in $(SURVIVORS); do \
	  dir=$(SURVIVORS_DIR)/$$name; \
	  python3 -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); \
	    rtl = [sys.argv[1] + "/rtl/" + f.rsplit("/", 1)[1] for f in d["files"]]; \
	    print("\n".join(rtl + ["rtl/models/" + m + ".sv" for m in d["macros"]] + d["bench"]["files"]))' $$dir > $$dir/files.f; \
	  python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' > $$dir/runs.txt; \
	  while IFS= read -r run; do \
	    log=$$dir/$$(echo "$$run" | sed 's/ +cases=.*//' | tr -d '+' | tr ' /' ',_').log; \
	    $(call SIM_RUN,$$dir/files.f,$$run) > $$log 2>&1; \
	    if tail -1 $$log | grep -qx 'BENCH PASS'; then echo "pass  $$name $$run"; \
	    else echo "FAIL  $$name $$run (see $$log)"; exit 1; fi; \
	  done < $$dir/runs.txt; \
	done

# ------------------------------------------------------------------
# Equivalence of each survivor with the released RTL
# ------------------------------------------------------------------

# A survivor counts as proved only on the checker's pass. Every survivor
# is run, and the target fails while any is not proved.
survivors-equiv: survivors-src
	@failed=""; \
	for name in $(SURVIVORS); do \
	  if $(call SURVIVOR_EQUIV_RUN,$$name,$(SURVIVORS_DIR)/$$name/rtl,$(SURVIVORS_DIR)/$$name/equiv) \
	       > $(SURVIVORS_DIR)/$$name/equiv.log 2>&1; then echo "proved      $$name"; \
	  else echo "not proved  $$name: $$(grep -m 1 '^verdict' $(SURVIVORS_DIR)/$$name/equiv/summary.txt 2>/dev/null)"; \
	    failed="$$failed $$name"; fi; \
	done; \
	[ -z "$$failed" ] || { echo "FAIL  survivors-equiv: not proved:$$failed"; exit 1; }
