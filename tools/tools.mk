SYNTH_EFFORT ?= medium

# synth_run: runs the synthesis script; the folder of its results comes from SYNTH_DIR.
define synth_run
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-040|FLOW-042|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

# LAYOUT SETTINGS AND HOOKS
# The layout scripts keep to OpenROAD's commands. The router's own options and steps come in
# through these variables, as in the stock flow.
export CTS_ARGS := -max_skew 40 -clone_clock_gates
export POST_CTS_TCL := tools/hooks/post_cts.tcl
export DETAILED_ROUTE_ARGS := -droute_time_limit 1500
# The ECO stage's hold repair leaves alone the ends that already meet its margin.
export ECO_HOLD_ARGS := -hold_missed_only
export POST_DETAIL_ROUTE_TCL := tools/hooks/post_route.tcl
LAYOUT_TOOL_SETTINGS := $(CTS_ARGS) $(DETAILED_ROUTE_ARGS) $(ECO_HOLD_ARGS) $(POST_CTS_TCL) $(POST_DETAIL_ROUTE_TCL)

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

# EQUIVALENCE
# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real build folder and reads the netlist and the reference one folder below.
EQUIV_DIR := $(BUILD)/equiv
EQUIV_NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v
EQUIV_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
DAMAGED_REGISTER ?= u_view_out.m_valid

# equiv_reference OUTPUT,OPTIONS: the RTL written as the reference of the check.
define equiv_reference
	mkdir -p $(EQUIV_DIR)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
	  $(addprefix --blackbox ,$(MACROS)) --threads $(THREADS) -o $(1) --findings $(1).findings $(2) \
	  $(EQUIV_SOURCES) > $(1).log 2>&1 || (cat $(1).log; false)
	grep -v -E "^(wire|memory|module|file) " $(1).findings || true
endef

$(EQUIV_DIR)/ref.v: $(EQUIV_SOURCES) $(DESIGN_JSON)
	$(call equiv_reference,$@)

# equiv_job CANDIDATE,NAME[,TEMPLATE]: the job for a netlist below the build folder.
define equiv_job
	CANDIDATE=$(1) NAME=$(2) LIBERTY="$$(printf "'%s', " $(LIB_FILES) $(MACRO_LIB_FILES) | sed 's/, $$//')" \
	  envsubst '$$CANDIDATE $$NAME $$DESIGN_TOP $$THREADS $$LIBERTY' < $(or $(3),tools/equiv.yaml) > $(EQUIV_DIR)/$(2).yaml
endef

# equiv_check NAME: runs the job and leaves its exit code in status.
equiv_check = (cd $$(realpath $(BUILD)) && eqcheck --config equiv/$(1).yaml > equiv/$(1).out 2>&1); \
  status=$$?; grep -h "Verdict" $(EQUIV_DIR)/$(1).out;

.PHONY: equiv equiv-bad
equiv: $(EQUIV_NETLIST) $(EQUIV_DIR)/ref.v
	$(call equiv_job,synth/$(DESIGN_TOP).v,equiv)
	$(call equiv_check,equiv) exit $$status

# FINAL NETLIST
# The final netlist is proved equal to the synthesized one with scan_en held at 0 and the scan
# outputs taken off both, once register by register (paired) and once with the registers free.
# With make equiv this proves it equal to the RTL. A direct proof against the RTL found no
# relation between the registers in 600 s.
.PHONY: equiv-final equiv-final-bad
$(EQUIV_DIR)/synth_functional.v: $(EQUIV_NETLIST)
	mkdir -p $(@D)
	python3 scripts/drop_port.py $< $@ scan_out

# The spare cells have tied inputs, open outputs and no partner in the synthesized netlist, so
# they leave the compared copy too. Spares that a metal-only change has used are off the list
# and stay.
$(EQUIV_DIR)/final.v: $(BUILD)/layout/13_finish.odb scripts/drop_spares.py
	mkdir -p $(@D)
	python3 scripts/drop_port.py $(BUILD)/final/$(DESIGN_TOP).v $@ scan_out
	python3 scripts/drop_spares.py $@ $@ $(BUILD)/layout/spares.txt

equiv-final: $(EQUIV_DIR)/synth_functional.v $(EQUIV_DIR)/final.v
	$(call equiv_job,equiv/final.v,equiv_final,tools/equiv_layout.yaml)
	$(call equiv_job,equiv/final.v,equiv_final_free,tools/equiv_layout_free.yaml)
	$(call equiv_check,equiv_final) paired=$$status; \
	  $(call equiv_check,equiv_final_free) test $$paired -eq 0 -a $$status -eq 0

# The driver of one output of the final netlist is inverted. The job with free registers must
# find the difference (exit 1). The paired job must not pass, and answers 2 (no answer) here,
# since the cloned clock gates have no partner once a difference is found.
DAMAGED_OUTPUT ?= ahb_hresp
equiv-final-bad: $(EQUIV_DIR)/synth_functional.v $(EQUIV_DIR)/final.v
	python3 tools/damage_netlist.py $(EQUIV_DIR)/final.v $(EQUIV_DIR)/final_damaged.v 'output=$(DAMAGED_OUTPUT)'
	$(call equiv_job,equiv/final_damaged.v,equiv_final_bad,tools/equiv_layout.yaml)
	$(call equiv_job,equiv/final_damaged.v,equiv_final_free_bad,tools/equiv_layout_free.yaml)
	$(call equiv_check,equiv_final_bad) paired=$$status; \
	  $(call equiv_check,equiv_final_free_bad) test $$paired -ne 0 -a $$status -eq 1

# One register input of the netlist is inverted, and the check must find it (exit 1).
equiv-bad: $(EQUIV_NETLIST) $(EQUIV_DIR)/ref.v
	python3 tools/damage_netlist.py $(EQUIV_NETLIST) $(EQUIV_DIR)/damaged.v $(DAMAGED_REGISTER)
	$(call equiv_job,equiv/damaged.v,equiv_bad)
	$(call equiv_check,equiv_bad) test $$status -eq 1

# SCAN SHIFT SIMULATION
# Every chain of the final netlist must return its pattern after its own length.
scan_check_sim = poppy sim $(SCAN_DIR)/cells_rvt.v $(SCAN_DIR)/cells_lvt.v $(SCAN_DIR)/cells_slvt.v tb/macros/fakeregfile_128x64.v \
  tb/macros/fakeram_256x128.v $(SCAN_DIR)/final.v tb/scan_shift_tb.sv --top scan_shift_tb -nospecify \
  $$(awk '{printf "+length%d=%d ", $$1, $$3}' $(LAYOUT_DIR)/scan_chains.txt)

.PHONY: scan-check scan-check-bad
scan-check: $(SCAN_DIR)/final.v
	$(scan_check_sim) > $(SCAN_DIR)/scan_check.log 2>&1 || (tail -20 $(SCAN_DIR)/scan_check.log; false)
	grep -E "^chain|SCAN CHECK" $(SCAN_DIR)/scan_check.log

# A chain whose input is held must fail.
scan-check-bad: $(SCAN_DIR)/final.v
	! $(scan_check_sim) +stuck=3 > $(SCAN_DIR)/scan_check_bad.log 2>&1
	grep "SCAN CHECK FAIL" $(SCAN_DIR)/scan_check_bad.log
