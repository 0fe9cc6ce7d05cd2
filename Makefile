TOP := kampen_ipu
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
CONFIG := signoff/$(TOP).toml

BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

# Installed kit and flow platform
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

export FLOW_RESULTS := $(RESULTS)
export FLOW_REPORTS := $(REPORTS)
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := $(FUNC_SDC)
export FLOW_SYNCHRONIZERS := $(SYNTH_DIR)/synchronizers.txt
export FLOW_VIEWS := $(BUILD)/views
SRAM_LIB := $(BUILD)/views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
export TOP

.PHONY: all ci synth flow checks report picture check-floorplan check-floorplan-bad check-flow-bad equiv early signoff-front clean FORCE
.DELETE_ON_ERROR:

all: flow checks report check-floorplan

# CONTENT STAMPS
# A stamp holds the hash of a step's inputs and is rewritten only when that hash changes, so make redoes a
# step when the content of its inputs changes, never for a date alone.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2); $(3); } 2>&1 | sha256sum > $(STAMPS)/$(1).new
@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); fi
endef

# SRAM VIEW
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, which
# no wire meets, and repair then fights every read. Synthesis and layout read a copy with 0.064 pF, the
# largest load of the pin's own tables.
$(SRAM_LIB): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# SYNTHESIS
SYNTH_INPUTS := $(RTL_FILES) $(SRAM_LIB) tools/synth.tcl tools/tools.mk constraints/kampen_ipu.sdc $(FUNC_SDC) constraints/crossings.sdc

$(STAMPS)/synth: $(SRAM_LIB) FORCE
	$(call stamp,synth,$(SYNTH_INPUTS),$(SYNTH_VERSION); echo "$(RTL_FILES)")

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR) $(REPORTS) $(LOGS)
	@echo "synthesis"
	@start=$$(date +%s); $(call run_synth,$(SYNTH_DIR),$(LOGS)/0_synth.log) || { tail -20 $(LOGS)/0_synth.log; exit 1; }; \
	  echo "0_synth $$(( $$(date +%s) - start )) s" > $(REPORTS)/0_synth.time
	tools/log_check.sh synth $(LOGS)/0_synth.log
	tclsh scripts/cells_by_unit.tcl $(NETLIST) $(REPORTS)/cells_by_unit.txt

$(SYNTH_DIR)/synchronizers.txt: $(NETLIST) ;

synth: $(NETLIST)

# LAYOUT STAGES
# Each stage reads the database of the one before and saves its own.
FLOW_COMMON := $(SRAM_LIB) flow/settings.tcl flow/load.tcl tools/tools.mk constraints/kampen_ipu.sdc $(FUNC_SDC) constraints/crossings.sdc

define layout_stage
$(STAMPS)/$(1): $(3) FORCE
	$$(call stamp,$(1),$(FLOW_COMMON) flow/$(2).tcl $(3),$(PNR_VERSION))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "$(1)"
	@start=$$$$(date +%s); $$(call run_pnr,flow/$(2).tcl,$(LOGS)/$(1).log) || { tail -20 $(LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$$$(( $$$$(date +%s) - start )) s" > $(REPORTS)/$(1).time
	tools/log_check.sh layout $(LOGS)/$(1).log

$(2): $(RESULTS)/$(1).odb
.PHONY: $(2)
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call layout_stage,2_pins,pins,$(RESULTS)/1_floorplan.odb))
$(eval $(call layout_stage,3_scan_swap,scan_swap,$(RESULTS)/2_pins.odb))
$(eval $(call layout_stage,4_pdn,pdn,$(RESULTS)/3_scan_swap.odb))
$(eval $(call layout_stage,5_global_place,global_place,$(RESULTS)/4_pdn.odb))
$(eval $(call layout_stage,6_scan_stitch,scan_stitch,$(RESULTS)/5_global_place.odb $(SYNTH_DIR)/synchronizers.txt))
$(eval $(call layout_stage,7_place,place,$(RESULTS)/6_scan_stitch.odb))

flow: $(RESULTS)/7_place.odb

# FLOW CHECKS AND REPORTS
$(REPORTS)/checks.txt: $(RESULTS)/7_place.odb flow/checks.tcl
	$(call run_pnr,flow/checks.tcl,$(LOGS)/checks.log) || { tail -20 $(LOGS)/checks.log; exit 1; }
	tools/log_check.sh layout $(LOGS)/checks.log

$(REPORTS)/timing_by_unit.txt: $(RESULTS)/7_place.odb flow/report.tcl
	rm -f $(REPORTS)/timing_paths.txt
	$(call run_pnr,flow/report.tcl,$(LOGS)/report.log) || { tail -20 $(LOGS)/report.log; exit 1; }
	@cat $(REPORTS)/timing_wns.txt $(REPORTS)/timing_tns.txt $(REPORTS)/timing_worst_setup.txt $(REPORTS)/timing_worst_hold.txt $(REPORTS)/timing_by_unit.txt

checks: $(REPORTS)/checks.txt
report: $(REPORTS)/timing_by_unit.txt

# The bad case overlaps two macros, opens a supply pin, leaves an output unconstrained and names a register
# that does not exist.
check-flow-bad: $(RESULTS)/7_place.odb
	@mkdir -p $(BUILD)/bad/results
	env CHECK_DB=$(RESULTS)/7_place.odb BAD_DB=$(BUILD)/bad/results/7_place.odb \
	  $(call run_pnr,tests/cases/flow_bad.tcl,$(LOGS)/flow_bad.log)
	if env FLOW_RESULTS=$(BUILD)/bad/results FLOW_REPORTS=$(BUILD)/bad FLOW_SDC=tests/cases/unmatched.sdc \
	  $(call run_pnr,flow/checks.tcl,$(LOGS)/checks_bad.log); then \
	  echo "the flow checks passed a bad layout"; exit 1; fi
	grep -q "overlap" $(BUILD)/bad/checks.txt && grep -q "supply pin" $(BUILD)/bad/checks.txt && grep -q "timing setup" $(BUILD)/bad/checks.txt
	if tools/log_check.sh layout $(LOGS)/checks_bad.log; then \
	  echo "the log check passed a constraint that matches nothing"; exit 1; fi
	@grep FAIL $(BUILD)/bad/checks.txt

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(RESULTS)/7_place.odb
	env CHECK_DB=$(RESULTS)/7_place.odb CHECK_REPORT=$(REPORTS)/floorplan_check.txt \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan.log) || { cat $(REPORTS)/floorplan_check.txt; exit 1; }
	@tail -1 $(REPORTS)/floorplan_check.txt

# The bad case turns a covariance RAM away from the channel, swaps two feature bits and cuts a chain, and the
# check must fail on it.
check-floorplan-bad: $(RESULTS)/7_place.odb
	@mkdir -p $(BUILD)/bad
	env CHECK_DB=$(RESULTS)/7_place.odb BAD_DB=$(BUILD)/bad/bad.odb \
	  $(call run_pnr,tests/cases/floorplan_bad.tcl,$(LOGS)/floorplan_bad.log)
	if env CHECK_DB=$(BUILD)/bad/bad.odb CHECK_REPORT=$(BUILD)/bad/floorplan_check.txt \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan_bad.log); then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -c FAIL $(BUILD)/bad/floorplan_check.txt | xargs echo "failures found on the bad case:"

# EQUIVALENCE
equiv: $(RESULTS)/7_place.odb
	$(call run_equiv,$(BUILD)/equiv,$(NETLIST),$(SYNTH_DIR)/stages,$(RESULTS)/7_place.v)

# SIGN-OFF
early: $(RESULTS)/7_place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(RESULTS)/7_place.def --out build/signoff/early

signoff-front:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/front

ci: signoff-front flow checks report check-floorplan check-floorplan-bad check-flow-bad equiv early

# PICTURE
$(REPORTS)/placement.png: $(RESULTS)/7_place.odb scripts/picture.tcl
	env PICTURE_DEF=$(RESULTS)/7_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1

picture: $(REPORTS)/placement.png

clean:
	rm -rf $(BUILD)/synth $(BUILD)/views $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD)/bad $(BUILD)/equiv

FORCE:
