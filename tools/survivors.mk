# ==================================================================
# survivors.mk : tool commands of the mutant survivor checks
# ==================================================================

# One equivalence check of a survivor. $(1) is the survivor's name in
# $(SURVIVORS_TABLE), $(2) the patched RTL folder and $(3) the work
# folder. The wall budget holds for each survivor.
SURVIVOR_EQUIV_WALL_S = 300
SURVIVOR_EQUIV_RUN    = python3 tools/survivor_equiv/survivor_equiv.py --table $(SURVIVORS_TABLE) \
                        --survivor $(1) --golden-rtl $(ECO_SRC)/rtl --candidate-rtl $(2) --work $(3) \
                        --tech-mk $(TECH_DIR)/tech.mk --job tools/survivor_equiv/job.yaml \
                        --synth-script tools/survivor_equiv/synth.tcl --threads $(EQUIV_THREADS) \
                        --budget-wall-s $(SURVIVOR_EQUIV_WALL_S) --synth-tool $(SYNTH_TOOL) --equiv-tool $(EQUIV_TOOL)
