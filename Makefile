DESIGN_TOP := coffeeberry
BUILD ?= build/flow
THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

RTL_DIR ?= rtl
RTL_FILES := $(RTL_DIR)/coffeeberry_pkg.sv $(filter-out $(RTL_DIR)/coffeeberry_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/coffeeberry.toml
SDC_FUNC := flow/coffeeberry_func.sdc
SDC_SHIFT := flow/coffeeberry_shift.sdc

SCAN_DIR := $(BUILD)/scan

include tools/tools.mk

# KIT VIEWS
# Slow corner, LVT, RVT and SLVT. Synthesis maps to LVT and RVT alone, and the layout's timing
# repair may take SLVT cells for paths that stay short after the clock tree. The fast corner
# joins from the clock tree on, for hold.
VTS ?= L R SL
cell_libs = $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz SEQ_$(vt)VT_$(1)_nldm_220123.lib))
MACROS := fakeregfile_128x64 fakeram_256x128

export DESIGN_TOP THREADS PLATFORM_DIR
export LIB_FILES := $(call cell_libs,SS)
export FAST_LIB_FILES := $(call cell_libs,FF)
export MACRO_LIB_FILES := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
# Small cells with crowded pins, flops without a scan twin, and scan flops, which come in
# at layout.
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF*
export SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL
export FLOW_DIR := flow
export CORRIDORS ?= flow/corridors.tcl
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
FINAL_DIR := $(BUILD)/final
export BUILD_DIR := $(LAYOUT_DIR)
export FINAL_DIR
export SDC_FILE := $(SDC_FUNC)
export NETLIST := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_DIR
export RTL_FILES
export SYNTH_EFFORT

.PHONY: equiv-signoff synth floorplan layout-revision signoff-revision ci-revision final-sources final-check-routed place groute cts route balance eco finish gds views check-routed check-routed-bad clock-report clock-shape signoff check-floorplan check-floorplan-bad early cell-count freeze clean-flow FORCE run-script corridors picture unit-picture vectors-check bench-signoff ci flow-slack flow-slack-bad spare-density clock-compare-bad

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/5_scan.odb
place: $(LAYOUT_DIR)/8_place.odb
groute: $(LAYOUT_DIR)/9_groute.odb
cts: $(LAYOUT_DIR)/10_cts.odb
route: $(LAYOUT_DIR)/11_route.odb
balance: $(LAYOUT_DIR)/12_balance.odb
eco: $(LAYOUT_DIR)/12_eco.odb
finish: $(LAYOUT_DIR)/13_finish.odb

# CONTENT STAMPS
# A stage reruns only when the content of its inputs or settings changes: its stamp is
# rewritten only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

COMMON := flow/setup.tcl $(SDC_FUNC) $(wildcard tools/hooks/*.tcl)
SYNTH_SETTINGS := $(VTS) $(SYNTH_DONT_USE) $(PLATFORM_DIR)
SETTINGS := $(SYNTH_SETTINGS) $(LAYOUT_TOOL_SETTINGS)

# SYNTHESIS
$(SYNTH_DIR)/synth.stamp: $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) FORCE
	$(call stamp,$(SYNTH_SETTINGS) $(SYNTH_EFFORT))

$(NETLIST): $(SYNTH_DIR)/synth.stamp
	$(synth_run)
	tclsh scripts/cell_count.tcl $@ > $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt

cell-count: $(NETLIST)
	tclsh scripts/cell_count.tcl $<

# LAYOUT STAGES
# stage NAME,SCRIPT,INPUT: the stamp and the run of one layout stage.
define stage
$(LAYOUT_DIR)/$(1).stamp: $(3) flow/$(2).tcl $(COMMON) $(4) FORCE
	$$(call stamp,$(SETTINGS))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).stamp
	$$(call pnr_run,flow/$(2).tcl,$(LAYOUT_DIR)/$(1).log)
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),$(CORRIDORS) $(wildcard flow/outline.tcl)))
$(eval $(call stage,2_macros,macros,$(LAYOUT_DIR)/1_floorplan.odb,$(wildcard flow/macro_placement.tcl)))
$(eval $(call stage,3_pins,pins,$(LAYOUT_DIR)/2_macros.odb,$(wildcard flow/pin_placement.tcl)))
$(eval $(call stage,4_grid,grid,$(LAYOUT_DIR)/3_pins.odb))
$(eval $(call stage,5_scan,scan_swap,$(LAYOUT_DIR)/4_grid.odb))
$(eval $(call stage,6_gplace,gplace,$(LAYOUT_DIR)/5_scan.odb,flow/spares.tcl))
$(eval $(call stage,7_stitch,scan_stitch,$(LAYOUT_DIR)/6_gplace.odb,flow/scan_domains.tcl))
$(eval $(call stage,8_place,repair,$(LAYOUT_DIR)/7_stitch.odb,flow/port_buffers.tcl))
$(eval $(call stage,9_groute,groute,$(LAYOUT_DIR)/8_place.odb))
$(eval $(call stage,10_cts,cts,$(LAYOUT_DIR)/8_place.odb,flow/scan_domains.tcl flow/scan_reorder.tcl flow/clock_trunk.tcl flow/clock_insertion.tcl flow/port_buffers.tcl))
$(eval $(call stage,11_route,route,$(LAYOUT_DIR)/10_cts.odb))
$(eval $(call stage,12_balance,balance,$(LAYOUT_DIR)/11_route.odb,flow/clock_balance.tcl))
$(eval $(call stage,12_eco,eco,$(LAYOUT_DIR)/12_balance.odb,flow/clock_balance.tcl flow/port_buffers.tcl))
$(eval $(call stage,13_finish,finish,$(LAYOUT_DIR)/12_eco.odb))

# GDS
# The cells' layouts are merged onto the final DEF as instances, with the platform's layer map
# (pins on datatype 251). Its technology file names the LEFs relative to the DEF's folder. The
# two macros have no layout in the kit, so the merge may leave them empty.
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_CELLS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_FILE := $(FINAL_DIR)/$(DESIGN_TOP).gds

gds: $(GDS_FILE)

$(GDS_FILE): $(LAYOUT_DIR)/13_finish.odb $(GDS_CELLS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
	  --output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
	  --lef-files $(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(FINAL_DIR)/$(DESIGN_TOP).def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || (tail -20 $(FINAL_DIR)/gds.log; false)
	grep -E "ERROR|WARNING|orphan|matching" $(FINAL_DIR)/gds.log || true

# HAND-OFF VIEWS
# Abstract, timing views of both corners, constraints and parasitics beside the GDS, netlist and
# DEF of the final folder.
VIEW_CORNERS := slow fast
VIEWS := $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(DESIGN_TOP)_$(corner).lib)

views: $(GDS_FILE) $(VIEWS)
	ls -l $(FINAL_DIR)

$(FINAL_DIR)/$(DESIGN_TOP)_%.lib: $(LAYOUT_DIR)/13_finish.odb flow/views.tcl
	VIEW_CORNER=$* $(call pnr_run,flow/views.tcl,$(LAYOUT_DIR)/views_$*.log)

# Outline, macro and pin placement become fixed inputs once the RTL is frozen.
freeze: $(LAYOUT_DIR)/3_pins.odb
	cp $(LAYOUT_DIR)/outline.tcl $(LAYOUT_DIR)/macro_placement.tcl $(LAYOUT_DIR)/pin_placement.tcl flow/

# CHECKS
check-floorplan: $(LAYOUT_DIR)/8_place.odb
	DEF=$(LAYOUT_DIR)/placed.def NETLIST=$(NETLIST) SPARE_LIST=$(LAYOUT_DIR)/spares.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

# The committed case damages the placed block: a turned macro, a pin on the wrong edge,
# supply in a corridor, a cut chain, a spare moved by a site, a spare removed and a spare output
# on a functional net. The check must fail on each of them, and on a frozen outline other than
# the block's.
check-floorplan-bad: $(LAYOUT_DIR)/8_place.odb
	DEF=$(LAYOUT_DIR)/placed.def BAD_DEF=$(LAYOUT_DIR)/floorplan_bad.def \
	  openroad -no_splash -exit tests/cases/floorplan_bad/damage.tcl > $(LAYOUT_DIR)/floorplan_bad.log 2>&1
	! DEF=$(LAYOUT_DIR)/floorplan_bad.def NETLIST=$(NETLIST) SPARE_LIST=$(LAYOUT_DIR)/spares.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan_bad.log 2>&1
	grep FAIL $(LAYOUT_DIR)/check_floorplan_bad.log
	for name in macro_orient pin_sides corridor_supply scan_chains spare_cells spare_ties; do \
	  grep -q "^FAIL $$name" $(LAYOUT_DIR)/check_floorplan_bad.log || { echo "not detected: $$name"; exit 1; }; \
	done
	! DEF=$(LAYOUT_DIR)/placed.def NETLIST=$(NETLIST) SPARE_LIST=$(LAYOUT_DIR)/spares.txt \
	  FROZEN_OUTLINE=tests/cases/floorplan_bad/outline.tcl \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_outline_bad.log 2>&1
	grep "^FAIL utilisation" $(LAYOUT_DIR)/check_outline_bad.log

# The same check on the routed block, where the corridors must also be free of signal wires.
# The final revision also compares its pins with the base's (BASE_PIN_LIST). The check reads the
# synthesized netlist, which the changed base's own flow does not build before its equivalence.
check-routed: $(LAYOUT_DIR)/13_finish.odb $(NETLIST)
	DEF=$(FINAL_DIR)/$(DESIGN_TOP).def NETLIST=$(NETLIST) PIN_LIST=$(LAYOUT_DIR)/pins.txt \
	  SPARE_LIST=$(LAYOUT_DIR)/spares.txt openroad -no_splash -exit scripts/check_floorplan.tcl

# One signal net gets an M7 segment inside a corridor, one pin moves by a track and three spares
# are damaged as in the placed case. The check must fail on each of them, the pins compared with
# those of the undamaged block.
check-routed-bad: $(LAYOUT_DIR)/13_finish.odb
	DEF=$(FINAL_DIR)/$(DESIGN_TOP).def BAD_DEF=$(LAYOUT_DIR)/routed_bad.def \
	  openroad -no_splash -exit tests/cases/routed_bad/damage.tcl > $(LAYOUT_DIR)/routed_bad.log 2>&1
	DEF=$(FINAL_DIR)/$(DESIGN_TOP).def NETLIST=$(NETLIST) PIN_LIST=$(LAYOUT_DIR)/pins_undamaged.txt \
	  SPARE_LIST=$(LAYOUT_DIR)/spares.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_routed_undamaged.log 2>&1
	! DEF=$(LAYOUT_DIR)/routed_bad.def NETLIST=$(NETLIST) BASE_PIN_LIST=$(LAYOUT_DIR)/pins_undamaged.txt \
	  SPARE_LIST=$(LAYOUT_DIR)/spares.txt \
	  openroad -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_routed_bad.log 2>&1
	grep -E "^FAIL (corridor_wires|pins_as_base|spare_cells|spare_ties)" $(LAYOUT_DIR)/check_routed_bad.log
	for name in corridor_wires pins_as_base spare_cells spare_ties; do \
	  grep -q "^FAIL $$name" $(LAYOUT_DIR)/check_routed_bad.log || { echo "not detected: $$name"; exit 1; }; \
	done

# Cell area by tile of the spare grid and the spare groups nearest to each unit, on the placed block.
spare-density: $(LAYOUT_DIR)/8_place.odb
	DEF=$(LAYOUT_DIR)/placed.def openroad -no_splash -exit scripts/spare_density.tcl | grep -E '^(tiles|unit) '

# CLOCK REPORT
# Skew and insertion delay of both clocks at each corner, from the routed and extracted block.
# With both revisions built, the base's report also prints the two side by side.
clock-report: $(LAYOUT_DIR)/13_finish.odb
	for corner in slow fast; do \
	  CORNER=$$corner DEF=$(FINAL_DIR)/$(DESIGN_TOP).def SPARE_LIST=$(LAYOUT_DIR)/spares.txt \
	    openroad -no_splash -exit scripts/clock_report.tcl \
	    > $(LAYOUT_DIR)/clock_report_$$corner.log 2>&1 || { grep FAIL $(LAYOUT_DIR)/clock_report_$$corner.log; exit 1; }; \
	  grep -E '^(clk|hclk) ' $(LAYOUT_DIR)/clock_report_$$corner.log > $(LAYOUT_DIR)/clock_report_$$corner.txt; \
	done
	cat $(LAYOUT_DIR)/clock_report_slow.txt $(LAYOUT_DIR)/clock_report_fast.txt
	if [ "$(BUILD)" = build/flow ] && [ -f $(FINAL_BUILD)/layout/13_finish.odb ]; then \
	  $(MAKE) final-clock-report > $(LAYOUT_DIR)/clock_report_final.log 2>&1 || { tail -5 $(LAYOUT_DIR)/clock_report_final.log; exit 1; }; \
	  tclsh scripts/clock_compare.tcl $(LAYOUT_DIR) $(FINAL_BUILD)/layout; \
	fi

# Shape of the clock trees on the finished block: stages to each sink, cells by stage, leaf nets.
clock-shape: $(LAYOUT_DIR)/13_finish.odb
	DEF=$(FINAL_DIR)/$(DESIGN_TOP).def openroad -no_splash -exit scripts/clock_shape.tcl > $(LAYOUT_DIR)/clock_shape.log 2>&1 \
	  || { grep FAIL $(LAYOUT_DIR)/clock_shape.log; exit 1; }
	grep -E '^(clk|hclk) ' $(LAYOUT_DIR)/clock_shape.log > $(LAYOUT_DIR)/clock_shape.txt
	cat $(LAYOUT_DIR)/clock_shape.txt

early: $(LAYOUT_DIR)/8_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/placed.def

clean-flow:
	rm -rf $(BUILD)

# Runs one more layout script in the flow's settings, as for a report (SCRIPT=file.tcl).
run-script:
	$(call pnr_run,$(SCRIPT),$(LAYOUT_DIR)/$(notdir $(SCRIPT)).log)
	cat $(LAYOUT_DIR)/$(notdir $(SCRIPT)).log

# Corridors go where a global route without them shows the least vertical demand.
corridors:
	$(MAKE) groute BUILD=$(BUILD)/profile CORRIDORS=/dev/null
	tclsh flow/choose_corridors.tcl $(BUILD)/profile/layout/vertical_demand.txt flow/corridors.tcl
	cat flow/corridors.tcl

# PICTURE
PICTURE_DEF ?= $(LAYOUT_DIR)/placed.def
picture:
	QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) PICTURE=$(LAYOUT_DIR)/layout.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || \
	  (tail -20 $(LAYOUT_DIR)/picture.log; false)
	cp $(LAYOUT_DIR)/layout.png doc/layout.png

# Highlights and labels need the viewer itself (-gui), which runs offscreen like the picture above.
UNIT_DEF ?= $(LAYOUT_DIR)/placed.def
unit-picture:
	QT_QPA_PLATFORM=offscreen DEF=$(UNIT_DEF) PICTURE=$(LAYOUT_DIR)/unit_picture.png \
	  REPORT=$(LAYOUT_DIR)/unit_placement.txt \
	  openroad -gui -no_splash -exit scripts/unit_picture.tcl > $(LAYOUT_DIR)/unit_picture.log 2>&1 || \
	  (tail -20 $(LAYOUT_DIR)/unit_picture.log; false)
	cp $(LAYOUT_DIR)/unit_picture.png doc/units.png

# VERIFICATION
# The vectors are generated files: a rebuild must give the committed ones.
CASES_DIR ?= tests/cases
vectors-check:
	rm -rf $(BUILD)/cases
	mkdir -p $(BUILD)/cases
	python3 $(dir $(DESIGN_JSON))model/make_cases.py --out $(BUILD)/cases > $(BUILD)/cases.log
	diff -r -q -x README.rst -x floorplan_bad -x routed_bad -x clock_band_bad $(BUILD)/cases $(CASES_DIR)

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out $(BUILD)/signoff_bench

# Negative slack or router violations of the routed block fail unless signoff/pending lists
# them under flow_setup_slack, flow_hold_slack or flow_router_drc (flow_final_... for the final revision).
PENDING ?= signoff/pending
PENDING_KEY ?= flow
ROUTE_LOG := $(LAYOUT_DIR)/12_eco.log
flow-slack: $(LAYOUT_DIR)/13_finish.odb
	@setup=$$(grep -h "^worst slack max" $(LAYOUT_DIR)/13_finish.log | awk '{print $$NF}'); \
	  hold=$$(grep -h "^worst slack min" $(LAYOUT_DIR)/13_finish.log | awk '{print $$NF}'); \
	  drc=$$(grep -h "^router violations after the route:" $(ROUTE_LOG) | awk '{print $$NF}'); \
	  test -n "$$setup" -a -n "$$hold" -a -n "$$drc" || { echo "a figure is missing from the route or finish log"; exit 1; }; \
	  echo "routed: setup slack $$setup ps at SS, hold slack $$hold ps at FF, $$drc router violations"; \
	  status=0; \
	  if awk "BEGIN { exit !($$setup < 0) }"; then grep -q "^$(PENDING_KEY)_setup_slack " $(PENDING) || { echo "negative setup slack not listed in $(PENDING)"; status=1; }; fi; \
	  if awk "BEGIN { exit !($$hold < 0) }"; then grep -q "^$(PENDING_KEY)_hold_slack " $(PENDING) || { echo "negative hold slack not listed in $(PENDING)"; status=1; }; fi; \
	  if [ "$$drc" != 0 ]; then grep -q "^$(PENDING_KEY)_router_drc " $(PENDING) || { echo "router violations not listed in $(PENDING)"; status=1; }; fi; \
	  exit $$status

# The same check with an empty list must fail while the slack is negative.
# The committed case puts the final revision's clk mean at SS outside the band that both
# revisions are built to.
clock-compare-bad:
	! tclsh scripts/clock_compare.tcl tests/cases/clock_band_bad/base tests/cases/clock_band_bad/final > $(BUILD)/clock_compare_bad.log 2>&1
	grep -q "^FAIL clock_band final clk slow" $(BUILD)/clock_compare_bad.log
	grep -c "^PASS clock_band" $(BUILD)/clock_compare_bad.log

flow-slack-bad: $(LAYOUT_DIR)/13_finish.odb
	! $(MAKE) --no-print-directory flow-slack PENDING=/dev/null

# SIGN-OFF
# Rebuilds a revision, its GDS and its views from this checkout, runs our own checks and then
# the whole sign-off command, which records its figures in runs/signoff.csv. make signoff does
# the base and then the final revision, one whole sign-off at a time.
OWN_CHECKS := check-floorplan check-routed clock-report scan-check reset-check equiv equiv-final
# SIGNOFF_FLAGS=--release applies the release bars to both whole runs. A release run compares its
# figures with runs/signoff.csv, so it does not write them: a run without the flag does.
SIGNOFF_FLAGS ?=
layout-revision:
	$(MAKE) gds views

signoff-revision:
	$(MAKE) gds views
	status=0; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || { echo "own check failed: $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(if $(filter --release,$(SIGNOFF_FLAGS)),,--record) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The two layouts are built side by side; the checks and sign-offs then run one revision at a time.
signoff:
	status=0; \
	$(MAKE) -j 2 --output-sync=recurse layout-revision final-layout-revision || status=1; \
	$(MAKE) signoff-revision || status=1; \
	$(MAKE) final-signoff-revision || status=1; \
	$(MAKE) final-check-routed || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Both revisions side by side, each through detailed routing with its checks.
CI_CHECKS := vectors-check reset-check reset-check-bad bench-signoff equiv finish flow-slack equiv-final equiv-final-bad \
  check-floorplan check-floorplan-bad check-routed check-routed-bad scan-check scan-check-bad early
ci:
	$(MAKE) -j 2 --output-sync=recurse ci-revision final-ci-revision
	$(MAKE) final-check-routed
	$(MAKE) clock-compare-bad

ci-revision:
	$(MAKE) -j 1 $(CI_CHECKS)

# The sign-off's equivalence check alone, with a folder of its own.
equiv-signoff: $(NETLIST) $(LAYOUT_DIR)/13_finish.odb
	signoff run $(SIGNOFF_CONFIG) --only equiv --out $(BUILD)/signoff_equiv

# FINAL REVISION
# The final revision is the base with the patch eco/final.patch applied to a copy of its sources
# under build/final, built in a folder of its own by the same stages, with the base's frozen outline,
# macro placement, pin placement, corridors and grid. make final-TARGET runs TARGET on it. The
# copy's sources name their own paths, so that the sign-off reads them from the project's root.
FINAL_BUILD := build/final
FINAL_SRC := $(FINAL_BUILD)/src
BASE_SOURCES := rtl tb model tests design.json
FINAL_SETTINGS := BUILD=$(FINAL_BUILD) RTL_DIR=$(FINAL_SRC)/rtl DESIGN_JSON=$(FINAL_SRC)/design.json \
  SIGNOFF_CONFIG=signoff/coffeeberry_final.toml PENDING_KEY=flow_final CASES_DIR=$(FINAL_SRC)/tests/cases \
  FROZEN_OUTLINE=flow/outline.tcl

$(FINAL_SRC)/design.json: eco/final.patch $(shell git ls-files $(BASE_SOURCES) 2>/dev/null)
	rm -rf $(FINAL_SRC)
	mkdir -p $(FINAL_SRC)
	cp -r $(BASE_SOURCES) $(FINAL_SRC)/
	patch -s -p1 -d $(FINAL_SRC) < eco/final.patch
	sed -i -e 's#"\(rtl\|tb\|model\|tests\)/#"$(FINAL_SRC)/\1/#g' $(FINAL_SRC)/design.json
	sed -i -e 's#"tests/cases/"#"$(FINAL_SRC)/tests/cases/"#' $(FINAL_SRC)/tb/coffeeberry_tb.sv

final-sources: $(FINAL_SRC)/design.json

# The final revision's pins must match the base's routed pins in layer and position.
final-check-routed: $(FINAL_SRC)/design.json build/flow/layout/pins.txt
	$(MAKE) check-routed $(FINAL_SETTINGS) BASE_PIN_LIST=build/flow/layout/pins.txt

build/flow/layout/pins.txt: build/flow/layout/13_finish.odb
	$(MAKE) check-routed

final-%: $(FINAL_SRC)/design.json
	$(MAKE) $* $(FINAL_SETTINGS)

# SCAN SHIFT CHECK
# The final netlist, whose chains were stitched again after the clock tree, and run-time copies
# of the kit's cell models with the LVT and SLVT names.
STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
$(SCAN_DIR)/final.v: $(LAYOUT_DIR)/13_finish.odb
	mkdir -p $(SCAN_DIR)
	cp $(FINAL_DIR)/$(DESIGN_TOP).v $@
	cat $(STDCELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(STDCELL_MODELS)/empty.v > $(SCAN_DIR)/cells_rvt.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e '/^`timescale/d' $(SCAN_DIR)/cells_rvt.v > $(SCAN_DIR)/cells_lvt.v
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^`timescale/d' $(SCAN_DIR)/cells_rvt.v > $(SCAN_DIR)/cells_slvt.v
