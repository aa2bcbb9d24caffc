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

# FOUR-STATE RESET CHECK
# The simulator runs in four states, so a control output that reset leaves unknown stays X.
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
reset_check_sim = poppy sim $(RTL_FILES) -v $(CELL_MODELS) tb/macros/fakeregfile_128x64.v \
  tb/macros/fakeram_256x128.v tb/reset_check_tb.sv --top reset_check_tb

.PHONY: reset-check reset-check-bad
reset-check:
	$(reset_check_sim)

# Without rst_n the same check must fail.
reset-check-bad:
	mkdir -p $(BUILD)
	! $(reset_check_sim) +no_reset > $(BUILD)/reset_check_bad.log 2>&1
	grep "RESET CHECK FAIL" $(BUILD)/reset_check_bad.log
