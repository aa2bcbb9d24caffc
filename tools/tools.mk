SYNTH_EFFORT ?= medium

# synth_run: runs the synthesis script; the folder of its results comes from SYNTH_DIR.
define synth_run
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

# pnr_run SCRIPT,LOG: runs one layout stage.
define pnr_run
	laypnr -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef
