TOP := kampen_ipu
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# release 1.2's RTL, whatever RTL_FILES a sub-make is given
LEVEL_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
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
SRAM_VIEW := RM_IHPSG13_1P_256x48_c2_bm_bist
SRAM_LIB := $(BUILD)/views/$(SRAM_VIEW)_slow_1p08V_125C.lib
SRAM_LIBS := $(SRAM_LIB) $(BUILD)/views/$(SRAM_VIEW)_fast_1p32V_m55C.lib $(BUILD)/views/$(SRAM_VIEW)_typ_1p20V_25C.lib
export TOP

.PHONY: all ci synth flow layout gds checks report picture check-floorplan check-floorplan-bad check-flow-bad equiv equiv-bad clones-bad \
        equiv-final early signoff-front signoff signoff-timing stage-slack stage-slack-bad clone-check clone-check-bad \
        clock-report clock-report-bad scan-enable-report scan-enable-report-bad utilization utilization-bad reports reports-bad handoff tools-present clean FORCE
.DELETE_ON_ERROR:

all: flow checks report check-floorplan eco-live

# CONTENT STAMPS
# A stamp holds the hash of a step's inputs and is rewritten only when that hash changes, so make redoes a
# step when the content of its inputs changes, never for a date alone.
define stamp
@mkdir -p $(STAMPS)
@{ sha256sum $(2); $(3); } 2>&1 | sha256sum > $(STAMPS)/$(1).new
@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1); then rm $(STAMPS)/$(1).new; else mv $(STAMPS)/$(1).new $(STAMPS)/$(1); fi
endef

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is the pF, which
# no wire meets, and repair then fights every read. Synthesis and layout read a copy with 0.064 pF, the
# largest load of the pin's own tables.
$(BUILD)/views/$(SRAM_VIEW)_%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM_VIEW)_%.lib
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
$(eval $(call layout_stage,7_place,place,$(RESULTS)/6_scan_stitch.odb flow/scan_enable.tcl))
$(eval $(call layout_stage,8_clone,clone,$(RESULTS)/7_place.odb flow/scan_enable.tcl))
$(eval $(call layout_stage,9_cts,cts,$(RESULTS)/8_clone.odb $(SRAM_LIBS)))
$(eval $(call layout_stage,10_global_route,global_route,$(RESULTS)/9_cts.odb))
$(eval $(call layout_stage,11_route,route,$(RESULTS)/10_global_route.odb))
$(eval $(call layout_stage,12_final,final,$(RESULTS)/11_route.odb))

flow: $(RESULTS)/7_place.odb
layout: $(RESULTS)/12_final.odb

# GDS
# The DEF is merged with the kit's drawn standard cells and SRAM.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM_VIEW).gds
LAYOUT_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/$(SRAM_VIEW).lef
GDS := $(RESULTS)/12_final.gds

$(GDS): $(RESULTS)/12_final.odb flow/gds.py
	klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd def_file=$(RESULTS)/12_final.def -rd "gds_files=$(KIT_GDS)" -rd gds_out=$@ -r flow/gds.py > $(LOGS)/gds.log 2>&1 \
	  || { tail -5 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

gds: $(GDS)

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

# The bad case turns a covariance RAM away from the channel, swaps two feature bits, cuts a chain and splices
# a chain of buffers into the scan_en tree, and the check must fail on each.
check-floorplan-bad: $(RESULTS)/7_place.odb
	@mkdir -p $(BUILD)/bad
	env CHECK_DB=$(RESULTS)/7_place.odb BAD_DB=$(BUILD)/bad/bad.odb \
	  $(call run_pnr,tests/cases/floorplan_bad.tcl,$(LOGS)/floorplan_bad.log)
	if env CHECK_DB=$(BUILD)/bad/bad.odb CHECK_REPORT=$(BUILD)/bad/floorplan_check.txt \
	  $(call run_pnr,scripts/check_floorplan.tcl,$(LOGS)/check_floorplan_bad.log); then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	grep "^FAIL scan_en tree" $(BUILD)/bad/floorplan_check.txt
	@grep -c FAIL $(BUILD)/bad/floorplan_check.txt | xargs echo "failures found on the bad case:"

# EQUIVALENCE
equiv: $(RESULTS)/7_place.odb
	$(call run_equiv,$(BUILD)/equiv,$(NETLIST),$(SYNTH_DIR)/stages,$(RESULTS)/7_place.v)

# The bad case turns the first two-input NAND of the placed netlist into a NOR, and the job must fail on it.
equiv-bad: $(RESULTS)/7_place.odb
	@mkdir -p $(BUILD)/bad
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(RESULTS)/7_place.v > $(BUILD)/bad/7_place.v
	! cmp -s $(RESULTS)/7_place.v $(BUILD)/bad/7_place.v
	if $(call run_equiv,$(BUILD)/equiv_bad,$(NETLIST),$(SYNTH_DIR)/stages,$(BUILD)/bad/7_place.v); then \
	  echo "the equivalence job passed a netlist with a changed gate"; exit 1; fi

# The cloned copies are checked against their originals and folded back into them, and the netlist so
# folded is compared with the placed one register by register.
FOLDED := $(RESULTS)/12_final_folded.v

$(FOLDED): $(RESULTS)/12_final.odb scripts/merge_clones.py
	python3 scripts/merge_clones.py $(RESULTS)/12_final.v $@ $(REPORTS)/clones_folded.txt

equiv-final: $(FOLDED)
	$(call run_equiv,$(BUILD)/equiv_final,$(NETLIST),$(SYNTH_DIR)/stages,$(RESULTS)/7_place.v $(FOLDED))

# The bad case ties the D pin of the first copy low, and the check of the copies must fail on it.
clones-bad: $(RESULTS)/12_final.odb scripts/merge_clones.py
	@mkdir -p $(BUILD)/bad
	python3 -c 'import re, sys; t = open(sys.argv[1]).read(); m = re.search(r"_copy0\s*\(.*?\);", t, re.S); \
	  cell = re.sub(r"\.D\([^()]*\)", ".D(1'"'"'b0)", m.group(0)); open(sys.argv[2], "w").write(t[:m.start()] + cell + t[m.end():])' \
	  $(RESULTS)/12_final.v $(BUILD)/bad/12_final.v
	if python3 scripts/merge_clones.py $(BUILD)/bad/12_final.v $(BUILD)/bad/12_final_folded.v $(BUILD)/bad/clones_folded.txt; then \
	  echo "the check of the copies passed a copy with another D"; exit 1; fi

# ROUTED REPORTS
# Each report fails on a miss, and each has a bad case that it must fail on.
# The per-stage slack is timed in OpenROAD on the slow-corner SPEF that the sign-off extracted from this
# layout, so each endpoint's slack equals the sign-off's.
$(REPORTS)/routed_endpoints.txt: $(RESULTS)/12_final.odb scripts/routed_timing.tcl
	env REPORT_STAGE=12_final REPORT_SPEF=$(SIGNOFF_SPEF)/slow_1p08V_125C.spef REPORT_FILE=$@ \
	  $(SIGNOFF_TIMER) scripts/routed_timing.tcl > $(LOGS)/routed_timing.log 2>&1 \
	  || { tail -5 $(LOGS)/routed_timing.log; exit 1; }

stage-slack: $(REPORTS)/routed_endpoints.txt scripts/stage_slack.tcl
	tclsh scripts/stage_slack.tcl $(REPORTS)/routed_endpoints.txt $(REPORTS)/stage_slack.txt || { cat $(REPORTS)/stage_slack.txt; exit 1; }
	@cat $(REPORTS)/stage_slack.txt

# The bad case drops the accumulate stage of lane 1 and makes the round stage of lane 2 fail.
stage-slack-bad: $(REPORTS)/routed_endpoints.txt scripts/stage_slack.tcl
	@mkdir -p $(BUILD)/bad
	grep -v 'g_lane.1.\.u_lane\.accumulator' $(REPORTS)/routed_endpoints.txt | \
	  sed -E '/g_lane.2.\.u_lane\.rotation_result/s/ ([0-9.]+) \(MET\)$$/ -0.250 (VIOLATED)/' > $(BUILD)/bad/routed_endpoints.txt
	if tclsh scripts/stage_slack.tcl $(BUILD)/bad/routed_endpoints.txt $(BUILD)/bad/stage_slack.txt; then \
	  echo "the stage report passed a bad case"; exit 1; fi
	@grep FAIL $(BUILD)/bad/stage_slack.txt

clone-check: $(RESULTS)/12_final.odb scripts/clone_check.tcl
	tclsh scripts/clone_check.tcl $(RESULTS)/12_final.v $(REPORTS)/clone_check.txt || { cat $(REPORTS)/clone_check.txt; exit 1; }
	@tail -2 $(REPORTS)/clone_check.txt

# The placed netlist, from before cloning, must fail.
clone-check-bad: $(RESULTS)/7_place.odb scripts/clone_check.tcl
	@mkdir -p $(BUILD)/bad
	if tclsh scripts/clone_check.tcl $(RESULTS)/7_place.v $(BUILD)/bad/clone_check.txt; then \
	  echo "the clone check passed a netlist before cloning"; exit 1; fi
	@tail -2 $(BUILD)/bad/clone_check.txt

clock-report: $(RESULTS)/12_final.odb scripts/clock_report.tcl $(SRAM_LIBS)
	env REPORT_STAGE=12_final REPORT_PARASITICS=extract REPORT_FILE=$(REPORTS)/clock_report.txt \
	  $(call run_pnr,scripts/clock_report.tcl,$(LOGS)/clock_report.log) || { cat $(REPORTS)/clock_report.txt; exit 1; }
	@cat $(REPORTS)/clock_report.txt

# The database before the tree must fail.
clock-report-bad: $(RESULTS)/8_clone.odb scripts/clock_report.tcl $(SRAM_LIBS)
	@mkdir -p $(BUILD)/bad
	if env REPORT_STAGE=8_clone REPORT_PARASITICS=estimate REPORT_FILE=$(BUILD)/bad/clock_report.txt \
	  $(call run_pnr,scripts/clock_report.tcl,$(LOGS)/clock_report_bad.log); then \
	  echo "the clock report passed a database without a tree"; exit 1; fi
	@grep -c FAIL $(BUILD)/bad/clock_report.txt | xargs echo "failures found on the bad case:"

# The scan_en tree's insertion at each corner, timed in the capture mode, where scan_en is free.
scan-enable-report: $(RESULTS)/12_final.odb scripts/scan_enable_report.tcl $(SRAM_LIBS)
	env REPORT_STAGE=12_final REPORT_FILE=$(REPORTS)/scan_enable_report.txt FLOW_SDC=constraints/capture.sdc \
	  $(call run_pnr,scripts/scan_enable_report.tcl,$(LOGS)/scan_enable_report.log) \
	  || { cat $(REPORTS)/scan_enable_report.txt; exit 1; }
	@cat $(REPORTS)/scan_enable_report.txt

# The functional constraints hold scan_en at 0, so no pin sees it arrive and the report must fail.
scan-enable-report-bad: $(RESULTS)/12_final.odb scripts/scan_enable_report.tcl $(SRAM_LIBS)
	@mkdir -p $(BUILD)/bad
	if env REPORT_STAGE=12_final REPORT_FILE=$(BUILD)/bad/scan_enable_report.txt FLOW_SDC=$(FUNC_SDC) \
	  $(call run_pnr,scripts/scan_enable_report.tcl,$(LOGS)/scan_enable_report_bad.log); then \
	  echo "the scan enable report passed with scan_en held"; exit 1; fi
	@grep FAIL $(BUILD)/bad/scan_enable_report.txt

utilization: $(RESULTS)/12_final.odb scripts/utilization.tcl
	tclsh scripts/utilization.tcl $(RESULTS)/12_final.def $(REPORTS)/utilization.txt $(LAYOUT_LEFS) \
	  || { cat $(REPORTS)/utilization.txt; exit 1; }
	@cat $(REPORTS)/utilization.txt

# The bad case shrinks the die by a third, which packs the core past its limit.
utilization-bad: $(RESULTS)/12_final.odb scripts/utilization.tcl
	@mkdir -p $(BUILD)/bad
	awk '/^DIEAREA/ { $$7 = int($$7 * 2 / 3); $$8 = int($$8 * 2 / 3) } /^ROW / && $$5 > 900000 { next } { print }' \
	  $(RESULTS)/12_final.def > $(BUILD)/bad/12_final.def
	if tclsh scripts/utilization.tcl $(BUILD)/bad/12_final.def $(BUILD)/bad/utilization.txt $(LAYOUT_LEFS); then \
	  echo "the utilization report passed a bad case"; exit 1; fi
	@grep FAIL $(BUILD)/bad/utilization.txt

# Power by unit, clock gating and the power at each corner, from the files of a sign-off run on this
# layout (its power and slack checks at least), whose power figure the unit sum must equal. The corners are
# computed in openroad, the engine that the sign-off uses, because the router's own power report gave the
# flip-flops' clock pins about half the sign-off's internal power (48.6 against 59.4 mW at the typical corner).
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(BUILD)/views/$(SRAM_VIEW)_typ_1p20V_25C.lib
POWER_SCRIPTS := scripts/power_by_unit.py scripts/clock_gating.py scripts/power_corners.tcl
.PHONY: power-report power-report-bad

power-report: $(RESULTS)/12_final.odb $(POWER_SCRIPTS) $(SRAM_LIBS)
	python3 scripts/power_by_unit.py $(POWER_SIGNOFF) $(RESULTS)/12_final.v $(REPORTS)/power_by_unit.txt $(POWER_LIBS) \
	  || { cat $(REPORTS)/power_by_unit.txt; exit 1; }
	python3 scripts/clock_gating.py $(RESULTS)/12_final.v $(POWER_SIGNOFF)/activity/activity.tcl $(REPORTS)/clock_gating.txt \
	  $(POWER_LIBS) || { cat $(REPORTS)/clock_gating.txt; exit 1; }
	env REPORT_STAGE=12_final POWER_SIGNOFF=$(POWER_SIGNOFF) REPORT_FILE=$(REPORTS)/power_corners.txt \
	  openroad -no_init -threads $(THREADS) -exit scripts/power_corners.tcl > $(LOGS)/power_corners.log 2>&1 \
	  || { cat $(REPORTS)/power_corners.txt; exit 1; }
	@cat $(REPORTS)/power_by_unit.txt $(REPORTS)/clock_gating.txt $(REPORTS)/power_corners.txt

# The bad case drops the rows of lane 1 from the instance table and the enable pins from the activity, and
# has no parasitics.
POWER_BAD := $(BUILD)/bad/power_signoff

power-report-bad: $(RESULTS)/12_final.odb $(POWER_SCRIPTS) $(SRAM_LIBS)
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)/power $(POWER_BAD)/activity
	cp $(POWER_SIGNOFF)/report.json $(POWER_BAD)/
	grep -v 'g_lane\[1\]' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_BAD)/power/instances.tsv
	grep -v '\.GATE)' $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_BAD)/activity/activity.tcl
	if python3 scripts/power_by_unit.py $(POWER_BAD) $(RESULTS)/12_final.v $(BUILD)/bad/power_by_unit.txt $(POWER_LIBS); then \
	  echo "the power report passed a table without lane 1"; exit 1; fi
	grep "differs from the sign-off" $(BUILD)/bad/power_by_unit.txt
	if python3 scripts/clock_gating.py $(RESULTS)/12_final.v $(POWER_BAD)/activity/activity.tcl $(BUILD)/bad/clock_gating.txt \
	  $(POWER_LIBS); then echo "the clock gating report passed gates without enable activity"; exit 1; fi
	grep -m 3 "no activity" $(BUILD)/bad/clock_gating.txt
	if env REPORT_STAGE=12_final POWER_SIGNOFF=$(POWER_BAD) REPORT_FILE=$(BUILD)/bad/power_corners.txt \
	  openroad -no_init -threads $(THREADS) -exit scripts/power_corners.tcl > $(LOGS)/power_corners_bad.log 2>&1; then \
	  echo "the corner power passed without parasitics"; exit 1; fi
	grep FAIL $(BUILD)/bad/power_corners.txt

reports: stage-slack clone-check clock-report utilization
reports-bad: stage-slack-bad clone-check-bad clock-report-bad utilization-bad

# EXCEPTIONS AND WORST PATHS
# The worst paths are timed on the SPEF that the sign-off extracted from the same layout, and in OpenROAD as the
# sign-off times it, so that their slacks equal its own. The router's timer put port paths up to 0.14 ns and
# register paths up to 0.05 ns away from the sign-off's on the same SPEF. SIGNOFF_SPEF names the parasitics
# folder of a sign-off run on this layout.
TIMING_MODES := func shift capture
# GRADE names a speed grade other than the base one, whose SDC files carry its frequency (func_150.sdc).
GRADE ?=
GRADE_SDC := $(if $(GRADE),_$(GRADE))
WORST_PARTS := setup hold shift capture capture_hold
SIGNOFF_SPEF ?= $(BUILD)/signoff/parasitics
SIGNOFF_TIMER := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: exception-report exception-report-bad worst-paths worst-paths-bad

$(REPORTS)/exceptions.txt: $(RESULTS)/12_final.odb scripts/exception_report.tcl $(addprefix constraints/,$(addsuffix $(GRADE_SDC).sdc,$(TIMING_MODES))) \
                           constraints/kampen_ipu.sdc constraints/crossings$(GRADE_SDC).sdc
	for mode in $(TIMING_MODES); do \
	  env REPORT_MODE=$$mode FLOW_SDC=constraints/$${mode}$(GRADE_SDC).sdc REPORT_FILE=$(REPORTS)/exceptions_$$mode.txt \
	    $(call run_pnr,scripts/exception_report.tcl,$(LOGS)/exceptions_$$mode.log) || { tail -5 $(LOGS)/exceptions_$$mode.log; exit 1; }; \
	done
	cat $(foreach mode,$(TIMING_MODES),$(REPORTS)/exceptions_$(mode).txt) > $@

exception-report: $(REPORTS)/exceptions.txt
	@grep "^Excepted endpoints" $<

# The bad cases add an exception inside a loop, which the SDC text does not show, and name a missing SDC.
exception-report-bad: $(RESULTS)/12_final.odb scripts/exception_report.tcl
	@mkdir -p $(BUILD)/bad/constraints
	cp constraints/*.sdc $(BUILD)/bad/constraints/
	echo 'foreach clock {clk reg_clk} { set_false_path -hold -from [get_ports reg_req] -to [get_clocks $$clock] }' \
	  >> $(BUILD)/bad/constraints/crossings$(GRADE_SDC).sdc
	if env REPORT_MODE=func FLOW_SDC=$(BUILD)/bad/constraints/func$(GRADE_SDC).sdc REPORT_FILE=$(BUILD)/bad/exceptions_func.txt \
	  $(call run_pnr,scripts/exception_report.tcl,$(LOGS)/exceptions_bad.log); then \
	  echo "the exception report passed an exception that it cannot read"; exit 1; fi
	grep "cannot read the set_false_path" $(LOGS)/exceptions_bad.log
	if env REPORT_MODE=func FLOW_SDC=$(BUILD)/bad/constraints/missing.sdc REPORT_FILE=$(BUILD)/bad/exceptions_missing.txt \
	  $(call run_pnr,scripts/exception_report.tcl,$(LOGS)/exceptions_missing.log); then \
	  echo "the exception report passed a missing SDC"; exit 1; fi
	grep "cannot read $(BUILD)/bad/constraints/missing.sdc" $(LOGS)/exceptions_missing.log

$(REPORTS)/worst_paths.txt: $(RESULTS)/12_final.odb $(REPORTS)/routed_endpoints.txt scripts/worst_paths.tcl $(SRAM_LIBS)
	for part in $(WORST_PARTS); do \
	  env REPORT_PART=$$part REPORT_GRADE=$(GRADE) REPORT_SPEF_DIR=$(SIGNOFF_SPEF) REPORT_ENDPOINTS=$(REPORTS)/routed_endpoints.txt \
	    REPORT_FILE=$(REPORTS)/worst_paths_$$part.txt \
	    $(SIGNOFF_TIMER) scripts/worst_paths.tcl > $(LOGS)/worst_paths_$$part.log 2>&1 || { tail -5 $(LOGS)/worst_paths_$$part.log; exit 1; }; \
	done
	cat $(foreach part,$(WORST_PARTS),$(REPORTS)/worst_paths_$(part).txt) > $@

worst-paths: $(REPORTS)/worst_paths.txt
	@cat $<

# The bad cases name a folder without parasitics and a SPEF with its first 100 nets taken out.
worst-paths-bad: $(RESULTS)/12_final.odb scripts/worst_paths.tcl $(SRAM_LIBS)
	@mkdir -p $(BUILD)/bad/parasitics
	if env REPORT_PART=hold REPORT_GRADE=$(GRADE) REPORT_SPEF_DIR=$(BUILD)/bad/no_parasitics REPORT_FILE=$(BUILD)/bad/worst_paths.txt \
	  $(SIGNOFF_TIMER) scripts/worst_paths.tcl > $(LOGS)/worst_paths_missing.log 2>&1; then \
	  echo "the worst-path report passed without parasitics"; exit 1; fi
	grep "no parasitics" $(LOGS)/worst_paths_missing.log
	awk '/^\*D_NET/ { net++ } net >= 1 && net <= 100 { next } { print }' $(SIGNOFF_SPEF)/fast_1p32V_m40C.spef \
	  > $(BUILD)/bad/parasitics/fast_1p32V_m40C.spef
	if env REPORT_PART=hold REPORT_GRADE=$(GRADE) REPORT_SPEF_DIR=$(BUILD)/bad/parasitics REPORT_FILE=$(BUILD)/bad/worst_paths.txt \
	  $(SIGNOFF_TIMER) scripts/worst_paths.tcl > $(LOGS)/worst_paths_bad.log 2>&1; then \
	  echo "the worst-path report passed a SPEF with nets missing"; exit 1; fi
	grep "have no parasitics" $(LOGS)/worst_paths_bad.log

# HAND-OFF VIEWS
# Each corner's SPEF, timing view and abstract come from sessions of their own, and the timing view is
# written with an SDC that sets no driving cell, so that its arcs hold the block alone. The SDC of each mode
# is written back from a session that reads the mode's own constraints on the routed layout, with the port
# budgets resolved against its clock tree.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
VIEW_SDC := $(BUILD)/views/handoff/func.sdc
RUN ?= unnamed

# The modes and their SDC files are those of the sign-off configuration, so a mode joins the hand-off when
# the sign-off times it. With HANDOFF_GRADES, each grade's configuration gives its modes, named mode_grade.
HANDOFF_CONFIG ?= $(CONFIG)
HANDOFF_GRADES ?=
HANDOFF_MODE_SDC := $(shell python3 -c 'import sys, tomllib; \
  grades = sys.argv[2].split(); \
  configs = [(sys.argv[1], "")] if not grades else [("signoff/" + sys.argv[3] + "_" + grade + ".toml", "_" + grade) for grade in grades]; \
  print(" ".join(mode["name"] + suffix + "=" + ",".join(mode["sdc"]) \
                 for config, suffix in configs for mode in tomllib.load(open(config, "rb"))["mode"]))' \
  $(HANDOFF_CONFIG) "$(HANDOFF_GRADES)" $(TOP))
HANDOFF_MODES := $(foreach entry,$(HANDOFF_MODE_SDC),$(firstword $(subst =, ,$(entry))))

.PHONY: check-views check-views-bad

$(VIEW_SDC): $(FUNC_SDC) constraints/kampen_ipu.sdc constraints/crossings.sdc
	@mkdir -p $(@D)
	cp $(FUNC_SDC) constraints/crossings.sdc $(@D)/
	grep -v set_driving_cell constraints/kampen_ipu.sdc > $(@D)/kampen_ipu.sdc

# The SPEF is extracted in openroad, the sign-off's extractor. The router's extraction read 1.7% more
# capacitance than the sign-off's on the release 1.1 layout (710.4 against 698.7 pF) and can't scale its
# result for a corner.
$(HANDOFF)/$(TOP)_%.spef: $(RESULTS)/12_final.odb flow/handoff_parasitics.tcl
	@mkdir -p $(@D) $(LOGS)
	env HANDOFF_CORNER=$* HANDOFF=$(HANDOFF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/handoff_parasitics.tcl > $(LOGS)/handoff_$*_spef.log 2>&1 \
	  || { tail -5 $(LOGS)/handoff_$*_spef.log; exit 1; }
	grep -q "RCX-0443" $(LOGS)/handoff_$*_spef.log

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(RESULTS)/12_final.odb $(VIEW_SDC) flow/handoff.tcl $(SRAM_LIBS)
	env HANDOFF_CORNER=$* HANDOFF=$(HANDOFF) FLOW_SDC=$(VIEW_SDC) \
	  $(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_$*.log) || { tail -5 $(LOGS)/handoff_$*.log; exit 1; }
	tools/log_check.sh layout $(LOGS)/handoff_$*.log

# The slow corner's session writes the abstract too.
$(HANDOFF)/$(TOP).lef: $(HANDOFF)/$(TOP)_slow.lib ;

# mode SDC: $(1) mode, $(2) its SDC files, comma-separated
define handoff_mode
$(HANDOFF)/$(TOP)_$(1).sdc: $(HANDOFF)/$(TOP)_slow.spef $(RESULTS)/12_final.odb $(subst $(comma), ,$(2)) \
                            constraints/kampen_ipu.sdc $(wildcard constraints/crossings*.sdc) flow/handoff.tcl $(SRAM_LIBS)
	env HANDOFF_CORNER=slow HANDOFF_MODE=$(1) HANDOFF=$(HANDOFF) FLOW_SDC="$(subst $(comma), ,$(2))" \
	  $$(call run_pnr,flow/handoff.tcl,$(LOGS)/handoff_$(1).log) || { tail -5 $(LOGS)/handoff_$(1).log; exit 1; }
	tools/log_check.sh layout $(LOGS)/handoff_$(1).log
endef
comma := ,
$(foreach entry,$(HANDOFF_MODE_SDC),$(eval $(call handoff_mode,$(firstword $(subst =, ,$(entry))),$(lastword $(subst =, ,$(entry))))))

$(HANDOFF)/$(TOP).gds: $(GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(RESULTS)/12_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/12_final.v $@

$(HANDOFF)/$(TOP)_power.v: $(RESULTS)/12_final.odb
	@mkdir -p $(@D)
	cp $(RESULTS)/12_final_power.v $@

# The reports are handed over as they stand, passing or not, because the hand-off goes on from the best
# routed database. A report that was not written, or lacks its verdict, stops the hand-off.
$(HANDOFF)/stage_slack.txt: $(REPORTS)/routed_endpoints.txt scripts/stage_slack.tcl
	@mkdir -p $(@D)
	-tclsh scripts/stage_slack.tcl $< $@
	grep -E -q "^STAGE SLACK (PASS|FAIL)$$" $@

$(HANDOFF)/clone_check.txt: $(RESULTS)/12_final.odb scripts/clone_check.tcl
	@mkdir -p $(@D)
	-tclsh scripts/clone_check.tcl $(RESULTS)/12_final.v $@
	grep -E -q "^CLONE CHECK (PASS|FAIL)$$" $@

$(HANDOFF)/scan_chains.txt: $(REPORTS)/scan_chains_final.txt
	@mkdir -p $(@D)
	cp $< $@

HANDOFF_FILES := $(addprefix $(HANDOFF)/$(TOP),.gds .lef .v _power.v) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
                 $(addprefix $(HANDOFF)/,stage_slack.txt clone_check.txt scan_chains.txt)

# HANDOFF_COMMIT names the commit where the build has no checkout to read it from.
handoff: $(HANDOFF_FILES) scripts/handoff_manifest.py
	@test -n "$(HANDOFF_MODES)" || { echo "no [[mode]] entries read from $(HANDOFF_CONFIG)"; exit 1; }
	python3 scripts/handoff_manifest.py $(HANDOFF) "$(RUN)" $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) \
	  $(if $(HANDOFF_ECO),--eco "$(HANDOFF_ECO)") $(if $(HANDOFF_GRADES),--grades "$(HANDOFF_GRADE_NAMES)") $(HANDOFF_FILES)

check-views: $(HANDOFF_FILES) scripts/check_views.py
	python3 scripts/check_views.py $(HANDOFF) $(REPORTS)/view_check.txt > /dev/null || { grep -v ^PASS $(REPORTS)/view_check.txt; exit 1; }
	@tail -1 $(REPORTS)/view_check.txt

# The bad case is made by tests/views/bad_views.sh from the good views, and the check must fail on it.
VIEWS_BAD := $(BUILD)/bad/handoff

check-views-bad: $(HANDOFF_FILES) scripts/check_views.py tests/views/bad_views.sh
	tests/views/bad_views.sh $(HANDOFF) $(VIEWS_BAD) $(HANDOFF_FILES)
	if python3 scripts/check_views.py $(VIEWS_BAD) $(BUILD)/bad/view_check.txt > /dev/null; then \
	  echo "the view check passed bad views"; exit 1; fi
	@grep FAIL $(BUILD)/bad/view_check.txt

# SIGN-OFF
early: $(RESULTS)/7_place.odb
	signoff run $(CONFIG) -j $(THREADS) --early $(RESULTS)/7_place.def --out build/signoff/early

signoff-front:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/front

# From a clean checkout: releases 1.2, 1.3 and 1.4 rebuilt and compared with their released DEFs, the
# LIVE_ENABLE ECO on release 1.4's database, the sign-off of both grades side by side, and the project's own
# checks with their bad cases on the ECO's database, which is the release. The own checks run whatever the verdicts, and
# the target fails if any failed.
# RECORD=1 writes the run's figures to runs/signoff.csv, to be committed.
# The reports that time the layout read the sign-off's parasitics, so they and the hand-off follow its run.
# RELEASE=1 applies the release bars.
OWN_CHECKS := scan-enable-report scan-enable-report-bad reports reports-bad power-report power-report-bad exception-report exception-report-bad worst-paths \
              worst-paths-bad handoff check-views check-views-bad picture-bad equiv-final equiv-bad clones-bad \
              scan-flush-final scan-flush-final-bad scan-chains-bad xprop xprop-bad

signoff: clean
	$(MAKE) layout gds eco eco-fast eco-live live-view
	status=0; \
	  signoff run $(BASE_CONFIG) -j $(THREADS) $(LIVE_VARS) --out $(LIVE_VIEW)/signoff $(if $(RECORD),--record) \
	    $(if $(RELEASE),--release) > $(LIVE)/signoff_137.log 2>&1 & base=$$!; \
	  signoff run $(FAST_CONFIG) -j $(THREADS) $(LIVE_VARS) --out $(LIVE_VIEW_150)/signoff $(if $(RECORD),--record) \
	    $(if $(RELEASE),--release) > $(LIVE)/signoff_150.log 2>&1 & fast=$$!; \
	  wait $$base || status=1; \
	  wait $$fast || status=1; \
	  tail -3 $(LIVE)/signoff_137.log $(LIVE)/signoff_150.log; \
	  $(MAKE) -k live-checks RUN=$(RUN) $(if $(HANDOFF_COMMIT),HANDOFF_COMMIT=$(HANDOFF_COMMIT)) || status=1; \
	  exit $$status

signoff-timing: $(RESULTS)/12_final.odb
	signoff run $(CONFIG) -j $(THREADS) -D flow=$(BUILD) --only slack,electrical --out $(BUILD)/signoff-timing

ci: tools-present signoff-front eco-signoff-front live-signoff-front flow checks report check-floorplan check-floorplan-bad check-flow-bad \
    equiv early

tools-present:
	@for tool in $(TEAM_TOOLS) signoff openroad klayout; do \
	  command -v $$tool > /dev/null 2>&1 || { echo "$$tool is not installed"; exit 1; }; done

# PICTURES
$(REPORTS)/placement.png: $(RESULTS)/7_place.odb scripts/picture.tcl
	env PICTURE_DEF=$(RESULTS)/7_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1

$(REPORTS)/layout.png: $(RESULTS)/12_final.odb scripts/layout_picture.py
	python3 scripts/layout_picture.py $(RESULTS)/12_final.def $@ $(LAYOUT_LEFS) $(PICTURE_ARGS) > $(LOGS)/layout_picture.log 2>&1 \
	  || { cat $(LOGS)/layout_picture.log; exit 1; }
	@tail -1 $(LOGS)/layout_picture.log

picture: $(REPORTS)/placement.png $(REPORTS)/layout.png

# The bad cases rename the MAC lanes, so that three units match no cell, and leave out the SRAM view, so that
# the macros have no master.
.PHONY: picture-bad
picture-bad: $(RESULTS)/12_final.odb scripts/layout_picture.py
	@mkdir -p $(BUILD)/bad
	sed 's/\.g_lane/.g_row/g' $(RESULTS)/12_final.def > $(BUILD)/bad/12_final_lanes.def
	if python3 scripts/layout_picture.py $(BUILD)/bad/12_final_lanes.def $(BUILD)/bad/layout.png $(LAYOUT_LEFS) \
	  2> $(BUILD)/bad/layout_picture.log; then echo "the picture passed a DEF without MAC lanes"; exit 1; fi
	grep "match no cell" $(BUILD)/bad/layout_picture.log
	if python3 scripts/layout_picture.py $(RESULTS)/12_final.def $(BUILD)/bad/layout.png \
	  $(filter-out %/$(SRAM_VIEW).lef,$(LAYOUT_LEFS)) 2> $(BUILD)/bad/layout_picture.log; then \
	  echo "the picture passed a DEF with an unknown master"; exit 1; fi
	grep "not in the LEFs" $(BUILD)/bad/layout_picture.log

clean:
	rm -rf $(ECO) build/eco/fast build/eco/live
	rm -rf $(BUILD)/synth $(BUILD)/views $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD)/bad $(BUILD)/equiv \
	  $(BUILD)/equiv_final $(BUILD)/equiv_bad $(BUILD)/handoff $(BUILD)/signoff $(BUILD)/signoff-timing

FORCE:

# VERIFICATION
# Checks of our own beside the sign-off: the four-state run on the RTL, the scan shift through the placed
# netlist, and a bad input that each must reject. CI also runs the mutants and coverage.
VERIF := build/verif
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_MODELS := $(FLOW_HOME)/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
              $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v
SCAN_NETLIST ?= $(RESULTS)/7_place.v
SCAN_CHAINS ?= $(REPORTS)/scan_chains.txt
SCAN_DIR ?= $(VERIF)/scan

.PHONY: cases xprop xprop-bad scan-flush scan-flush-bad scan-flush-final scan-flush-final-bad scan-chains-bad \
        signoff-mutants signoff-coverage

ci: signoff-mutants signoff-coverage xprop xprop-bad scan-flush scan-flush-bad

signoff-mutants:
	signoff run $(CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants

signoff-coverage:
	signoff run $(CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage

cases:
	python3 model/make_cases.py
	cd model && python3 -m unittest -q

# four-state run: $(1) folder, $(2) RTL files
define xprop_run
mkdir -p $(1) && printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(2) tests/xprop/kampen_ipu_xprop_tb.sv > $(1)/files.f && \
  $(call run_sim,$(1)/files.f,kampen_ipu_xprop_tb,$(1)/xprop.log,) && grep -q "XPROP PASS" $(1)/xprop.log
endef

xprop:
	$(call xprop_run,$(VERIF)/xprop,$(RTL_FILES)) || { tail -20 $(VERIF)/xprop/xprop.log; exit 1; }
	@grep "edges checked" $(VERIF)/xprop/xprop.log

# The bad cases are the RTL with the reset of m_axis_tlast taken out, with the reset of the factor writer's
# busy flop taken out, which leaves the writer gate's enable unknown, and with the reset of a collar's test
# enable taken out, which leaves that macro's A_BIST_EN unknown.
xprop-bad:
	rm -rf $(VERIF)/xprop_bad $(VERIF)/xprop_bad_gate $(VERIF)/xprop_bad_test
	mkdir -p $(VERIF)/xprop_bad $(VERIF)/xprop_bad_gate $(VERIF)/xprop_bad_test
	cp -r rtl $(VERIF)/xprop_bad/
	patch -s -d $(VERIF)/xprop_bad -p1 < tests/xprop/tlast_without_reset.patch
	if $(call xprop_run,$(VERIF)/xprop_bad,$(addprefix $(VERIF)/xprop_bad/,$(RTL_FILES))); then \
	  echo "the four-state run passed a flop without its reset"; exit 1; fi
	grep -m 3 "m_axis_tlast x" $(VERIF)/xprop_bad/xprop.log
	cp -r rtl $(VERIF)/xprop_bad_gate/
	patch -s -d $(VERIF)/xprop_bad_gate -p1 < tests/xprop/busy_without_reset.patch
	if $(call xprop_run,$(VERIF)/xprop_bad_gate,$(addprefix $(VERIF)/xprop_bad_gate/,$(RTL_FILES))); then \
	  echo "the four-state run passed a gate enable without a reset"; exit 1; fi
	grep -m 3 "clock gate enables" $(VERIF)/xprop_bad_gate/xprop.log
	cp -r rtl $(VERIF)/xprop_bad_test/
	patch -s -d $(VERIF)/xprop_bad_test -p1 < tests/xprop/test_enable_without_reset.patch
	if $(call xprop_run,$(VERIF)/xprop_bad_test,$(addprefix $(VERIF)/xprop_bad_test/,$(RTL_FILES))); then \
	  echo "the four-state run passed an SRAM test enable without a reset"; exit 1; fi
	grep -m 3 "SRAM test enables" $(VERIF)/xprop_bad_test/xprop.log

# scan shift: $(1) folder, $(2) plusargs with the length of each chain
define scan_run
mkdir -p $(1) && printf '%s\n' -DFUNCTIONAL $(SIM_MODELS) $(SCAN_NETLIST) tests/scan/kampen_ipu_scan_tb.sv > $(1)/files.f && \
  $(call run_sim,$(1)/files.f,kampen_ipu_scan_tb,$(1)/scan.log,$(2)) && grep -q "SCAN PASS" $(1)/scan.log
endef

# chain lengths from the stitch report, with $(1) added to chain 3
scan_lengths = $(shell awk '/^chain/ {printf "+length%s=%s ", $$2, $$3 + ($$2 == 3 ? $(1) : 0)}' $(SCAN_CHAINS))

# Every scan flop of the netlist must lie in one of the nine chains.
scan-flush: $(RESULTS)/7_place.odb
	test "$$(grep -c '^chain' $(SCAN_CHAINS))" = 9
	test "$$(grep -c '^ *sg13g2_sdfrbpq_' $(SCAN_NETLIST))" = \
	  "$$(awk '/^chain/ {total += $$3} END {print total}' $(SCAN_CHAINS))"
	$(call scan_run,$(SCAN_DIR),$(call scan_lengths,0)) || { tail -20 $(SCAN_DIR)/scan.log; exit 1; }
	@grep "^chain" $(SCAN_DIR)/scan.log

# The bad case claims one flop more in chain 3.
scan-flush-bad: $(RESULTS)/7_place.odb
	if $(call scan_run,$(SCAN_DIR)_bad,$(call scan_lengths,1)); then \
	  echo "the scan shift passed a wrong chain length"; exit 1; fi
	grep "^chain 3" $(SCAN_DIR)_bad/scan.log

# The final netlist's chains hold the cloned copies too: they are traced from the netlist itself.
$(REPORTS)/scan_chains_final.txt: $(RESULTS)/12_final.odb scripts/scan_chains.py
	python3 scripts/scan_chains.py $(RESULTS)/12_final.v $@
	@tail -1 $@

scan-flush-final: $(REPORTS)/scan_chains_final.txt
	$(MAKE) $(ASSUME_OLD) scan-flush SCAN_NETLIST=$(RESULTS)/12_final.v SCAN_CHAINS=$(REPORTS)/scan_chains_final.txt SCAN_DIR=$(VERIF)/scan_final

scan-flush-final-bad: $(REPORTS)/scan_chains_final.txt
	$(MAKE) $(ASSUME_OLD) scan-flush-bad SCAN_NETLIST=$(RESULTS)/12_final.v SCAN_CHAINS=$(REPORTS)/scan_chains_final.txt SCAN_DIR=$(VERIF)/scan_final

# The bad case ties the scan input of the last flop of chain 3 low, which cuts the chain before it.
scan-chains-bad: $(REPORTS)/scan_chains_final.txt
	@mkdir -p $(BUILD)/bad
	python3 -c 'import re, sys; t = open(sys.argv[1]).read(); last = open(sys.argv[2]).read().split("\nchain 3 ")[1].split()[2]; \
	  m = re.search(re.escape(last) + r"\s*\(.*?\);", t, re.S); cell = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'"'"'b0)", m.group(0)); \
	  open(sys.argv[3], "w").write(t[:m.start()] + cell + t[m.end():])' \
	  $(RESULTS)/12_final.v $(REPORTS)/scan_chains_final.txt $(BUILD)/bad/12_final.v
	if python3 scripts/scan_chains.py $(BUILD)/bad/12_final.v $(BUILD)/bad/scan_chains_final.txt; then \
	  echo "the chain trace passed a cut chain"; exit 1; fi

# ECO: OBSERVATION OF THE SRAM INPUTS
# Release 1.2's RTL, bench, constraints and layout scripts stay as they are. The ECO's RTL and bench changes
# are patches applied to a copy, and its stages work on a copy of release 1.2's final database.
ECO := build/eco/observe
ECO_SRC := $(ECO)/src
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_LOGS := $(ECO)/logs
ECO_NETLIST := $(ECO)/synth/$(TOP).v
ECO_CONFIG := signoff/$(TOP)_observe.toml
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(LEVEL_RTL_FILES)) $(ECO_SRC)/rtl/sram_fold.sv
ECO_PATCHES := eco/observe/rtl.patch eco/observe/tb.patch

.PHONY: eco eco-source eco-synth eco-table eco-signoff eco-signoff-front tap-check tap-check-bad

# The patches must apply with no offset and no fuzz.
$(STAMPS)/eco_source: FORCE
	$(call stamp,eco_source,$(LEVEL_RTL_FILES) tb/kampen_ipu_tb.sv $(ECO_PATCHES) eco/observe/sram_fold.sv eco/observe/fold.tsv \
	  eco/observe/bench_fold.py,true)

$(ECO_SRC)/rtl/sram_fold.sv: $(STAMPS)/eco_source
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 -F 0 --no-backup-if-mismatch --batch < $$patch > $(ECO_SRC)/patch.log 2>&1 \
	    && ! grep -q -E "offset|fuzz|FAILED|rej" $(ECO_SRC)/patch.log || { cat $(ECO_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	python3 eco/observe/bench_fold.py eco/observe/fold.tsv --check $(ECO_SRC)/tb/kampen_ipu_tb.sv
	cp eco/observe/sram_fold.sv $@

eco-source: $(ECO_SRC)/rtl/sram_fold.sv

# The committed fold table must be the one that the rebuilt release 1.2 database gives.
$(ECO)/fold.tsv: $(RESULTS)/12_final.odb eco/observe/tapped_nets.tcl eco/observe/fold_table.py
	@mkdir -p $(ECO)/table $(ECO_LOGS) $(ECO_REPORTS)
	env ECO_START_DB=$(RESULTS)/12_final.odb ECO_LEAVES=$(ECO)/table/tapped_nets.tsv \
	  $(call run_pnr,eco/observe/tapped_nets.tcl,$(ECO_LOGS)/tapped_nets.log) || { tail -5 $(ECO_LOGS)/tapped_nets.log; exit 1; }
	python3 eco/observe/fold_table.py $(ECO)/table/tapped_nets.tsv $(ECO)/table/fold.tsv $(ECO)/table/sram_fold.sv $(ECO)/table/fold_table.rst \
	  > $(ECO_REPORTS)/fold_table.txt || { cat $(ECO_REPORTS)/fold_table.txt; exit 1; }
	cmp eco/observe/fold.tsv $(ECO)/table/fold.tsv || { echo "eco/observe/fold.tsv differs from the database's table"; exit 1; }
	cmp eco/observe/sram_fold.sv $(ECO)/table/sram_fold.sv || { echo "eco/observe/sram_fold.sv differs from the database's table"; exit 1; }
	cmp doc/fold_table.rst $(ECO)/table/fold_table.rst || { echo "doc/fold_table.rst differs from the database's table"; exit 1; }
	cp $(ECO)/table/fold.tsv $@

eco-table: $(ECO)/fold.tsv

$(STAMPS)/eco_synth: $(SRAM_LIB) $(ECO_SRC)/rtl/sram_fold.sv FORCE
	$(call stamp,eco_synth,$(ECO_RTL_FILES) $(SRAM_LIB) tools/synth.tcl tools/tools.mk constraints/kampen_ipu.sdc $(FUNC_SDC) \
	  constraints/crossings.sdc,$(SYNTH_VERSION))

# RTL_FILES is set in the recipe alone, since a target-specific value would reach release 1.2's stages too.
$(ECO_NETLIST): $(STAMPS)/eco_synth
	@mkdir -p $(@D) $(ECO_LOGS)
	$(call run_synth,$(@D),$(ECO_LOGS)/synth.log,RTL_FILES="$(ECO_RTL_FILES)") || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }
	tools/log_check.sh synth $(ECO_LOGS)/synth.log

eco-synth: $(ECO_NETLIST)

# Release 1.2's synthesized netlist with the ECO's cones, which the sign-off compares the layout with.
ECO_PATCHED_NETLIST := $(ECO)/synth_patched/$(TOP).v

$(ECO_PATCHED_NETLIST): $(NETLIST) eco/observe/fold.tsv eco/observe/synth_patch.py
	@mkdir -p $(@D)
	python3 eco/observe/synth_patch.py $(NETLIST) eco/observe/fold.tsv $@

# ECO stages: $(1) stage, $(2) script, $(3) inputs
ECO_ENV = FLOW_RESULTS=$(ECO_RESULTS) FLOW_REPORTS=$(ECO_REPORTS) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
          ECO_TABLE=eco/observe/fold.tsv ECO_ANTENNA_REPORT=$(ECO_REPORTS)/antenna_route.rpt \
          ECO_CLOCK_SPANS=$(ECO)/clock_spans.txt

define eco_stage
$(STAMPS)/eco_$(1): $(3) FORCE
	$$(call stamp,eco_$(1),$(FLOW_COMMON) eco/observe/settings.tcl eco/observe/sites.tcl eco/observe/$(2).tcl $(3),$(PNR_VERSION))

$(ECO_RESULTS)/$(1).odb: $(STAMPS)/eco_$(1)
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	@echo "ECO $(1)"
	env $(ECO_ENV) $$(call run_pnr,eco/observe/$(2).tcl,$(ECO_LOGS)/$(1).log) || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
	tools/log_check.sh layout $(ECO_LOGS)/$(1).log
endef

$(ECO_RESULTS)/0_start.odb: $(RESULTS)/12_final.odb $(ECO)/fold.tsv
	@mkdir -p $(@D)
	cp $< $@

# CLOCK WIRES
# The Metal1 runs of the clock nets, which new cells keep clear of, and the comparison of every clock net's
# wiring between release 1.2 and the ECO, which fails on any difference.
$(ECO)/clock_spans.txt: $(RESULTS)/12_final.odb eco/observe/clock_wires.py
	python3 eco/observe/clock_wires.py spans $(RESULTS)/12_final.def $@

$(ECO_REPORTS)/clock_wires.txt: $(ECO_RESULTS)/3_final.odb eco/observe/clock_wires.py
	python3 eco/observe/clock_wires.py compare $(RESULTS)/12_final.def $(ECO_RESULTS)/3_final.def $@ || { grep FAIL $@; exit 1; }
	@tail -2 $@

.PHONY: clock-wires clock-wires-bad
clock-wires: $(ECO_REPORTS)/clock_wires.txt

# The bad case moves the first wire of the first clock leaf net by one track.
clock-wires-bad: $(ECO_RESULTS)/3_final.odb eco/observe/clock_wires.py
	@mkdir -p $(ECO)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); net = text.index("- clknet_leaf_"); \
	  match = re.compile(r"ROUTED (\w+) \( (\d+)").search(text, net); \
	  text = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]; open(sys.argv[2], "w").write(text)' \
	  $(ECO_RESULTS)/3_final.def $(ECO)/bad/3_final.def
	! cmp -s $(ECO_RESULTS)/3_final.def $(ECO)/bad/3_final.def
	if python3 eco/observe/clock_wires.py compare $(RESULTS)/12_final.def $(ECO)/bad/3_final.def $(ECO)/bad/clock_wires.txt; then \
	  echo "the clock wire comparison passed a moved clock wire"; exit 1; fi
	@grep FAIL $(ECO)/bad/clock_wires.txt

$(eval $(call eco_stage,1_cells,cells,$(ECO_RESULTS)/0_start.odb eco/observe/fold.tsv $(ECO)/clock_spans.txt))
$(eval $(call eco_stage,2_route,route,$(ECO_RESULTS)/1_cells.odb))
$(eval $(call eco_stage,3_final,final,$(ECO_RESULTS)/2_route.odb $(ECO_REPORTS)/antenna_route.rpt $(ECO)/clock_spans.txt))

# ANTENNAS
# OpenROAD's check of the routed DEF picks the gates that get a diode in the last stage, and must find
# nothing in the final DEF.
ECO_ANTENNA_CHECK = env ECO_CHECK_DEF=$(1) ECO_ANTENNA_REPORT=$(2) \
  openroad -no_init -no_splash -threads $(THREADS) -exit eco/observe/antenna_check.tcl > $(3) 2>&1

$(ECO_REPORTS)/antenna_route.rpt: $(ECO_RESULTS)/2_route.odb eco/observe/antenna_check.tcl
	$(call ECO_ANTENNA_CHECK,$(ECO_RESULTS)/2_route.def,$@,$(ECO_LOGS)/antenna_route.log) || { tail -5 $(ECO_LOGS)/antenna_route.log; exit 1; }
	@tail -1 $(ECO_LOGS)/antenna_route.log

$(ECO_REPORTS)/antenna_final.rpt: $(ECO_RESULTS)/3_final.odb eco/observe/antenna_check.tcl
	$(call ECO_ANTENNA_CHECK,$(ECO_RESULTS)/3_final.def,$@,$(ECO_LOGS)/antenna_final.log) || { tail -5 $(ECO_LOGS)/antenna_final.log; exit 1; }
	grep -q "^antenna violations: 0$$" $(ECO_LOGS)/antenna_final.log || { tail -1 $(ECO_LOGS)/antenna_final.log; exit 1; }

$(ECO_RESULTS)/3_final.gds: $(ECO_RESULTS)/3_final.odb flow/gds.py
	klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd def_file=$(ECO_RESULTS)/3_final.def -rd "gds_files=$(KIT_GDS)" -rd gds_out=$@ -r flow/gds.py > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(ECO_LOGS)/gds.log; exit 1; }
	@tail -1 $(ECO_LOGS)/gds.log

# TAP CHECK
# Run on the final database, after the last repair and route.
ECO_TAP_CHECK = env ECO_CHECK_DB=$(1) ECO_TABLE=eco/observe/fold.tsv ECO_TAP_REPORT=$(2) $(call run_pnr,eco/observe/tap_check.tcl,$(3))

$(ECO_REPORTS)/tap_check.txt: $(ECO_RESULTS)/3_final.odb eco/observe/tap_check.tcl eco/observe/fold.tsv
	$(call ECO_TAP_CHECK,$<,$@,$(ECO_LOGS)/tap_check.log) || { cat $@; exit 1; }
	@tail -2 $@

tap-check: $(ECO_REPORTS)/tap_check.txt

# The bad case moves one tap to the net ahead of the buffer that drives its macro pin.
tap-check-bad: $(ECO_RESULTS)/3_final.odb eco/observe/tap_check.tcl tests/eco/tap_moved.tcl
	@mkdir -p $(BUILD)/bad
	env ECO_CHECK_DB=$< ECO_BAD_DB=$(BUILD)/bad/tap_moved.odb $(call run_pnr,tests/eco/tap_moved.tcl,$(ECO_LOGS)/tap_moved.log) \
	  || { tail -5 $(ECO_LOGS)/tap_moved.log; exit 1; }
	if $(call ECO_TAP_CHECK,$(BUILD)/bad/tap_moved.odb,$(BUILD)/bad/tap_check.txt,$(ECO_LOGS)/tap_check_bad.log); then \
	  echo "the tap check passed a tap ahead of a buffer"; exit 1; fi
	@grep FAIL $(BUILD)/bad/tap_check.txt

eco: $(ECO_RESULTS)/3_final.gds $(ECO_NETLIST) $(ECO_PATCHED_NETLIST) $(ECO_REPORTS)/antenna_final.rpt $(ECO_REPORTS)/clock_wires.txt \
     $(ECO_REPORTS)/tap_check.txt

eco-signoff-front: eco-source
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/observe_front

# ECO: EQUIVALENCE
# The patched RTL against its synthesized netlist, and that against the ECO's final netlist with the
# clones folded back into their originals.
ECO_FOLDED := $(ECO_RESULTS)/3_final_folded.v

$(ECO_RESULTS)/3_final.v $(ECO_RESULTS)/3_final.def: $(ECO_RESULTS)/3_final.odb ;

$(ECO_FOLDED): $(ECO_RESULTS)/3_final.v scripts/merge_clones.py
	python3 scripts/merge_clones.py $< $@ $(ECO_REPORTS)/clones_folded.txt

.PHONY: eco-equiv eco-equiv-bad eco-checks eco-view

eco-equiv: $(ECO_FOLDED) $(ECO_NETLIST)
	tools/equiv.sh $(ECO)/equiv $(ECO_NETLIST) $(ECO)/synth/stages "$(ECO_RTL_FILES)" $(TOP) $(THREADS) $(ECO_FOLDED)

# The bad case turns the first two-input NAND of the folded netlist into a NOR.
eco-equiv-bad: $(ECO_FOLDED) $(ECO_NETLIST)
	@mkdir -p $(ECO)/bad
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(ECO_FOLDED) > $(ECO)/bad/3_final_folded.v
	! cmp -s $(ECO_FOLDED) $(ECO)/bad/3_final_folded.v
	if tools/equiv.sh $(ECO)/equiv_bad $(ECO_NETLIST) $(ECO)/synth/stages "$(ECO_RTL_FILES)" $(TOP) $(THREADS) \
	  $(ECO)/bad/3_final_folded.v; then \
	  echo "the equivalence job passed a netlist with a changed gate"; exit 1; fi


include tests/capture/capture.mk
include tests/xprop/xprop_netlist.mk

capture-test capture-test-bad xprop-netlist xprop-netlist-bad: $(ECO_RESULTS)/3_final.v

# ECO: OWN CHECKS
# The project's reports read the flow's last stage. They run on the ECO through a build folder that holds
# release 1.2's stages with the ECO's final database in place of 12_final, and the ECO's sign-off output.
ECO_VIEW := $(ECO)/flow
ECO_VIEW_FINAL := $(foreach suffix,.odb .def .v _power.v .gds,$(ECO_VIEW)/results/12_final$(suffix))
ECO_VIEW_STAGES := $(foreach stage,1_floorplan 2_pins 3_scan_swap 4_pdn 5_global_place 6_scan_stitch 7_place 8_clone 9_cts \
                     10_global_route 11_route,$(ECO_VIEW)/results/$(stage).odb)
ECO_OWN_CHECKS := scan-enable-report scan-enable-report-bad reports reports-bad power-report power-report-bad exception-report \
                  exception-report-bad worst-paths worst-paths-bad handoff check-views check-views-bad picture picture-bad \
                  clones-bad scan-flush-final scan-flush-final-bad scan-chains-bad xprop
HANDOFF_ECO_NAME := observation of the SRAM inputs, signoff/$(TOP)_observe.toml
# The sub-make, and the ones that it starts, take the layout as built and never remake it.
ECO_ASSUME_OLD := $(foreach file,$(ECO_VIEW_FINAL) $(ECO_VIEW_STAGES) $(ECO_PATCHED_NETLIST),-o $(file))

eco-view: eco
	rm -rf $(ECO_VIEW)/results $(ECO_VIEW)/views
	mkdir -p $(ECO_VIEW)/results $(ECO_VIEW)/reports $(ECO_VIEW)/logs $(ECO_VIEW)/bad
	for file in $(RESULTS)/*; do ln -s $(abspath $$file) $(ECO_VIEW)/results/; done
	rm -f $(ECO_VIEW)/results/12_final*
	for suffix in .odb .def .v _power.v .gds; do ln -s $(abspath $(ECO_RESULTS)/3_final$$suffix) $(ECO_VIEW)/results/12_final$$suffix; done
	ln -s $(abspath $(BUILD)/views) $(ECO_VIEW)/views

# The sign-off of the ECO (its parasitics and power at least) must have run into $(ECO_VIEW)/signoff.
eco-checks: eco-view
	status=0; \
	  $(MAKE) -k $(ECO_OWN_CHECKS) BUILD=$(ECO_VIEW) CONFIG=$(ECO_CONFIG) NETLIST=$(ECO_PATCHED_NETLIST) RTL_FILES="$(ECO_RTL_FILES)" \
	    PICTURE_ARGS=--eco HANDOFF_ECO="$(HANDOFF_ECO_NAME)" ASSUME_OLD="$(ECO_ASSUME_OLD)" $(ECO_ASSUME_OLD) \
	    || status=1; \
	  $(MAKE) -k eco-equiv eco-equiv-bad capture-test capture-test-bad tap-check tap-check-bad xprop-netlist xprop-netlist-bad \
	    clock-wires clock-wires-bad \
	    || status=1; \
	  exit $$status

# RELEASE 1.4: THE 150 MHZ GRADE
# A timing ECO on release 1.3's final database, signed off at 150 and 137 MHz. The rebuilt databases of
# releases 1.2 and 1.3 must be the released ones, since the ECO and its [frozen] checks start from them.
RELEASE_12_DEF_SHA := bb496ddc472b2f04ce1546bb01467abe58d42790c9d609ac5199d4dc58a9ba27
RELEASE_13_DEF_SHA := 74d8c9ef30f5f6eead9d09700cf3d53d95430dda7cee586b9a42ae94094dbf79
FAST := build/eco/fast
FAST_SRC := $(FAST)/src
FAST_RESULTS := $(FAST)/results
FAST_REPORTS := $(FAST)/reports
FAST_LOGS := $(FAST)/logs
FAST_START := $(FAST)/start
FAST_PATCHES := $(ECO_PATCHES) eco/fast/rtl.patch
FAST_RTL_FILES := $(addprefix $(FAST_SRC)/,$(LEVEL_RTL_FILES)) $(FAST_SRC)/rtl/sram_fold.sv
FAST_CONFIG := signoff/$(TOP)_150.toml
BASE_CONFIG := signoff/$(TOP)_137.toml
FAST_SDC := constraints/func_150.sdc
FAST_SDCS := $(wildcard constraints/*_150.sdc)
FAST_VARS := -D flow=$(BUILD) -D observe=$(ECO) -D fast=$(FAST)

.PHONY: released released-bad fast-timing-bad eco-fast fast-source fast-signoff-front fast-timing fast-view fast-checks fast-equiv fast-equiv-bad \
        fast-tap-check fast-tap-check-bad fast-clock-wires fast-clock-wires-bad

$(FAST)/released.txt: $(RESULTS)/12_final.odb $(ECO_RESULTS)/3_final.odb
	@mkdir -p $(@D)
	printf '%s  %s\n' $(RELEASE_12_DEF_SHA) $(RESULTS)/12_final.def $(RELEASE_13_DEF_SHA) $(ECO_RESULTS)/3_final.def > $@.sha256
	sha256sum -c $@.sha256 > $@ || { cat $@; echo "a rebuilt final DEF differs from its release"; exit 1; }
	@cat $@

released: $(FAST)/released.txt

# The bad case changes one digit of a coordinate in a copy of release 1.2's final DEF.
released-bad: $(FAST)/released.txt
	@mkdir -p $(FAST)/bad
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' $(RESULTS)/12_final.def > $(FAST)/bad/12_final.def
	printf '%s  %s\n' $(RELEASE_12_DEF_SHA) $(FAST)/bad/12_final.def > $(FAST)/bad/released.sha256
	if sha256sum -c $(FAST)/bad/released.sha256; then echo "the release check passed a changed DEF"; exit 1; fi

# The assertions' patch goes on after release 1.3's, and every patch must apply with no offset and no fuzz.
$(STAMPS)/fast_source: FORCE
	$(call stamp,fast_source,$(LEVEL_RTL_FILES) tb/kampen_ipu_tb.sv $(FAST_PATCHES) eco/observe/sram_fold.sv eco/observe/fold.tsv \
	  eco/observe/bench_fold.py,true)

$(FAST_SRC)/rtl/sram_fold.sv: $(STAMPS)/fast_source
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do \
	  patch -d $(FAST_SRC) -p1 -F 0 --no-backup-if-mismatch --batch < $$patch > $(FAST_SRC)/patch.log 2>&1 \
	    && ! grep -q -E "offset|fuzz|FAILED|rej" $(FAST_SRC)/patch.log || { cat $(FAST_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	python3 eco/observe/bench_fold.py eco/observe/fold.tsv --check $(FAST_SRC)/tb/kampen_ipu_tb.sv
	cp eco/observe/sram_fold.sv $@

fast-source: $(FAST_SRC)/rtl/sram_fold.sv

# PARASITICS OF THE START
# The sign-off's extraction of release 1.3's layout, which the ECO times its paths on.
FAST_START_SPEF := $(FAST_START)/parasitics/slow_1p08V_125C.spef

$(FAST_START_SPEF): $(FAST)/released.txt
	@mkdir -p $(FAST_LOGS)
	signoff run $(ECO_CONFIG) -j $(THREADS) -D flow=$(BUILD) -D eco=$(ECO) --only parasitics --out $(FAST_START) \
	  > $(FAST_LOGS)/start_parasitics.log 2>&1 || { tail -5 $(FAST_LOGS)/start_parasitics.log; exit 1; }
	test -s $@

# GRADE TIMING
# Every mode at every corner on the sign-off's parasitics of a layout, one corner a session: $(1) DEF,
# $(2) parasitics folder, $(3) SDC suffix, $(4) report folder.
TIMING_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
define grade_timing
mkdir -p $(4) && for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
  echo "env TIMING_DEF=$(1) TIMING_SDC=constraints/$${mode}$(3).sdc TIMING_CORNER=$${corner%%_*} TIMING_SPEF=$(2)/$$corner.spef \
    TIMING_MARGIN=0.3 TIMING_REPORT=$(4)/$${mode}_$${corner%%_*}.txt \
    openroad -no_init -no_splash -threads 1 -exit eco/fast/timing.tcl > $(4)/$${mode}_$${corner%%_*}.log 2>&1 \
    || { tail -3 $(4)/$${mode}_$${corner%%_*}.log; exit 1; }"; done; done | xargs -P $(THREADS) -I{} sh -c '{}' && \
  for mode in $(TIMING_MODES); do for corner in $(TIMING_CORNERS); do \
    grep -E "^#|^(setup|hold) worst" $(4)/$${mode}_$${corner%%_*}.txt; done; done > $(4)/summary.txt
endef

$(FAST_REPORTS)/start_timing/summary.txt: $(FAST_START_SPEF) eco/fast/timing.tcl $(FAST_SDCS) $(SRAM_LIBS)
	$(call grade_timing,$(ECO_RESULTS)/3_final.def,$(FAST_START)/parasitics,_150,$(@D))
	@grep worst $@

# ECO STAGES
FAST_ENV = FLOW_RESULTS=$(FAST_RESULTS) FLOW_REPORTS=$(FAST_REPORTS) FLOW_SDC=$(FAST_SDC) ECO_RESULTS=$(FAST_RESULTS) \
           ECO_REPORTS=$(FAST_REPORTS) ECO_SIZE_PASS=$(1) ECO_SPEF=$(FAST_START_SPEF) \
           ECO_ANTENNA_REPORT=$(FAST_REPORTS)/antenna_route.rpt ECO_CLOCK_SPANS=$(FAST)/clock_spans.txt

define fast_stage
$(STAMPS)/fast_$(1): $(3) FORCE
	$$(call stamp,fast_$(1),$(FLOW_COMMON) $(FAST_SDCS) eco/fast/settings.tcl eco/observe/sites.tcl eco/fast/$(2).tcl $(3),$(PNR_VERSION))

$(FAST_RESULTS)/$(1).odb: $(STAMPS)/fast_$(1)
	@mkdir -p $(FAST_RESULTS) $(FAST_REPORTS) $(FAST_LOGS)
	@echo "ECO $(1)"
	env $$(call FAST_ENV,$(1)) $$(call run_pnr,eco/fast/$(2).tcl,$(FAST_LOGS)/$(1).log) || { tail -20 $(FAST_LOGS)/$(1).log; exit 1; }
	tools/log_check.sh layout $(FAST_LOGS)/$(1).log
endef

$(FAST_RESULTS)/0_start.odb: $(ECO_RESULTS)/3_final.odb $(FAST)/released.txt
	@mkdir -p $(@D)
	cp $< $@

$(FAST)/clock_spans.txt: $(ECO_RESULTS)/3_final.odb eco/observe/clock_wires.py
	python3 eco/observe/clock_wires.py spans $(ECO_RESULTS)/3_final.def $@

$(eval $(call fast_stage,1_size,size,$(FAST_RESULTS)/0_start.odb $(FAST_START_SPEF) $(FAST)/clock_spans.txt))
$(eval $(call fast_stage,1_size_base,size,$(FAST_RESULTS)/1_size.odb $(FAST_START_SPEF) $(FAST)/clock_spans.txt))
$(eval $(call fast_stage,2_route,route,$(FAST_RESULTS)/1_size_base.odb))
$(eval $(call fast_stage,3_final,final,$(FAST_RESULTS)/2_route.odb $(FAST_REPORTS)/antenna_route.rpt $(FAST)/clock_spans.txt))

$(FAST_REPORTS)/antenna_route.rpt: $(FAST_RESULTS)/2_route.odb eco/observe/antenna_check.tcl
	$(call ECO_ANTENNA_CHECK,$(FAST_RESULTS)/2_route.def,$@,$(FAST_LOGS)/antenna_route.log) || { tail -5 $(FAST_LOGS)/antenna_route.log; exit 1; }
	@tail -1 $(FAST_LOGS)/antenna_route.log

$(FAST_REPORTS)/antenna_final.rpt: $(FAST_RESULTS)/3_final.odb eco/observe/antenna_check.tcl
	$(call ECO_ANTENNA_CHECK,$(FAST_RESULTS)/3_final.def,$@,$(FAST_LOGS)/antenna_final.log) || { tail -5 $(FAST_LOGS)/antenna_final.log; exit 1; }
	grep -q "^antenna violations: 0$$" $(FAST_LOGS)/antenna_final.log || { tail -1 $(FAST_LOGS)/antenna_final.log; exit 1; }

$(FAST_RESULTS)/3_final.v $(FAST_RESULTS)/3_final.def $(FAST_RESULTS)/3_final_power.v: $(FAST_RESULTS)/3_final.odb ;

$(FAST_RESULTS)/3_final.gds: $(FAST_RESULTS)/3_final.odb flow/gds.py
	klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd def_file=$(FAST_RESULTS)/3_final.def -rd "gds_files=$(KIT_GDS)" -rd gds_out=$@ -r flow/gds.py > $(FAST_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(FAST_LOGS)/gds.log; exit 1; }
	@tail -1 $(FAST_LOGS)/gds.log

# CLOCK WIRES AND TAPS
# Every clock net's wiring must be release 1.3's, and every tap must still sit on its macro pins' net.
$(FAST_REPORTS)/clock_wires.txt: $(FAST_RESULTS)/3_final.odb eco/observe/clock_wires.py
	python3 eco/observe/clock_wires.py compare $(ECO_RESULTS)/3_final.def $(FAST_RESULTS)/3_final.def $@ || { grep FAIL $@; exit 1; }
	@tail -2 $@

fast-clock-wires: $(FAST_REPORTS)/clock_wires.txt

# The bad case moves the first wire of the first clock leaf net by one track.
fast-clock-wires-bad: $(FAST_RESULTS)/3_final.odb eco/observe/clock_wires.py
	@mkdir -p $(FAST)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); net = text.index("- clknet_leaf_"); \
	  match = re.compile(r"ROUTED (\w+) \( (\d+)").search(text, net); \
	  text = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]; open(sys.argv[2], "w").write(text)' \
	  $(FAST_RESULTS)/3_final.def $(FAST)/bad/3_final.def
	! cmp -s $(FAST_RESULTS)/3_final.def $(FAST)/bad/3_final.def
	if python3 eco/observe/clock_wires.py compare $(ECO_RESULTS)/3_final.def $(FAST)/bad/3_final.def $(FAST)/bad/clock_wires.txt; then \
	  echo "the clock wire comparison passed a moved clock wire"; exit 1; fi
	@grep FAIL $(FAST)/bad/clock_wires.txt

$(FAST_REPORTS)/tap_check.txt: $(FAST_RESULTS)/3_final.odb eco/observe/tap_check.tcl eco/observe/fold.tsv
	$(call ECO_TAP_CHECK,$<,$@,$(FAST_LOGS)/tap_check.log) || { cat $@; exit 1; }
	@tail -2 $@

fast-tap-check: $(FAST_REPORTS)/tap_check.txt

fast-tap-check-bad: $(FAST_RESULTS)/3_final.odb eco/observe/tap_check.tcl tests/eco/tap_moved.tcl
	@mkdir -p $(FAST)/bad
	env ECO_CHECK_DB=$< ECO_BAD_DB=$(FAST)/bad/tap_moved.odb $(call run_pnr,tests/eco/tap_moved.tcl,$(FAST_LOGS)/tap_moved.log) \
	  || { tail -5 $(FAST_LOGS)/tap_moved.log; exit 1; }
	if $(call ECO_TAP_CHECK,$(FAST)/bad/tap_moved.odb,$(FAST)/bad/tap_check.txt,$(FAST_LOGS)/tap_check_bad.log); then \
	  echo "the tap check passed a tap ahead of a buffer"; exit 1; fi
	@grep FAIL $(FAST)/bad/tap_check.txt

eco-fast: $(FAST_RESULTS)/3_final.gds $(FAST_REPORTS)/start_timing/summary.txt $(FAST_REPORTS)/antenna_final.rpt \
          $(FAST_REPORTS)/clock_wires.txt $(FAST_REPORTS)/tap_check.txt fast-source

fast-signoff-front: fast-source
	signoff run $(FAST_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/fast_front
	signoff run $(BASE_CONFIG) -j $(THREADS) --only lock,design --out build/signoff/base_front

# EQUIVALENCE
# The assertions leave the netlist of release 1.3's patched RTL unchanged, so that netlist is proved equal
# to the RTL with the assertions and to the ECO's final netlist with the clones folded back.
FAST_FOLDED := $(FAST_RESULTS)/3_final_folded.v

$(FAST_FOLDED): $(FAST_RESULTS)/3_final.v scripts/merge_clones.py
	python3 scripts/merge_clones.py $< $@ $(FAST_REPORTS)/clones_folded.txt

fast-equiv: $(FAST_FOLDED) $(ECO_NETLIST) fast-source
	tools/equiv.sh $(FAST)/equiv $(ECO_NETLIST) $(ECO)/synth/stages "$(FAST_RTL_FILES)" $(TOP) $(THREADS) $(FAST_FOLDED)

# The bad case turns the first two-input NAND of the folded netlist into a NOR.
fast-equiv-bad: $(FAST_FOLDED) $(ECO_NETLIST) fast-source
	@mkdir -p $(FAST)/bad
	sed '0,/ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(FAST_FOLDED) > $(FAST)/bad/3_final_folded.v
	! cmp -s $(FAST_FOLDED) $(FAST)/bad/3_final_folded.v
	if tools/equiv.sh $(FAST)/equiv_bad $(ECO_NETLIST) $(ECO)/synth/stages "$(FAST_RTL_FILES)" $(TOP) $(THREADS) \
	  $(FAST)/bad/3_final_folded.v; then \
	  echo "the equivalence job passed a netlist with a changed gate"; exit 1; fi

# OWN CHECKS
# As for release 1.3, the reports read the ECO's final database through a build folder that holds release
# 1.2's stages, one for each grade, with that grade's sign-off output. Only the checks that depend on the
# period run at 150 MHz too.
FAST_VIEW := $(FAST)/flow
FAST_VIEW_150 := $(FAST)/flow_150
FAST_VIEW_FINAL := $(foreach view,$(FAST_VIEW) $(FAST_VIEW_150),$(foreach suffix,.odb .def .v _power.v .gds,$(view)/results/12_final$(suffix)))
FAST_VIEW_STAGES := $(foreach view,$(FAST_VIEW) $(FAST_VIEW_150),$(foreach stage,1_floorplan 2_pins 3_scan_swap 4_pdn 5_global_place \
                      6_scan_stitch 7_place 8_clone 9_cts 10_global_route 11_route,$(view)/results/$(stage).odb))
FAST_ASSUME_OLD := $(foreach file,$(FAST_VIEW_FINAL) $(FAST_VIEW_STAGES) $(ECO_PATCHED_NETLIST) $(FAST_RESULTS)/3_final.v,-o $(file))
FAST_OWN_CHECKS := scan-enable-report scan-enable-report-bad reports reports-bad power-report power-report-bad exception-report \
                   exception-report-bad worst-paths worst-paths-bad handoff check-views check-views-bad picture picture-bad \
                   clones-bad scan-flush-final scan-flush-final-bad scan-chains-bad xprop
FAST_GRADE_CHECKS := stage-slack stage-slack-bad power-report power-report-bad exception-report exception-report-bad \
                     worst-paths worst-paths-bad
HANDOFF_GRADE_NAMES := 137 MHz, signoff/$(TOP)_137.toml, SDC files *_137.sdc; 150 MHz, signoff/$(TOP)_150.toml, SDC files *_150.sdc
HANDOFF_FAST_NAME := 150 MHz timing ECO on release 1.3, signoff/$(TOP)_137.toml and signoff/$(TOP)_150.toml

fast-view: eco-fast
	for view in $(FAST_VIEW) $(FAST_VIEW_150); do \
	  rm -rf $$view/results $$view/views && mkdir -p $$view/results $$view/reports $$view/logs $$view/bad && \
	  for file in $(RESULTS)/*; do ln -s $(abspath $$file) $$view/results/; done && \
	  rm -f $$view/results/12_final* && \
	  for suffix in .odb .def .v _power.v .gds; do ln -s $(abspath $(FAST_RESULTS))/3_final$$suffix $$view/results/12_final$$suffix; done && \
	  ln -s $(abspath $(BUILD)/views) $$view/views || exit 1; \
	done

# Hold and setup of every mode at every corner of both grades, on the sign-off's parasitics of the ECO.
fast-timing: fast-view
	$(call grade_timing,$(FAST_RESULTS)/3_final.def,$(FAST_VIEW_150)/signoff/parasitics,_150,$(FAST_REPORTS)/final_timing_150)
	$(call grade_timing,$(FAST_RESULTS)/3_final.def,$(FAST_VIEW)/signoff/parasitics,,$(FAST_REPORTS)/final_timing_137)
	@grep -h worst $(FAST_REPORTS)/final_timing_150/summary.txt $(FAST_REPORTS)/final_timing_137/summary.txt
	! grep -h "worst -" $(FAST_REPORTS)/final_timing_150/summary.txt $(FAST_REPORTS)/final_timing_137/summary.txt

# The bad case is release 1.3's layout at 150 MHz, which misses setup on two endpoints.
fast-timing-bad: $(FAST_REPORTS)/start_timing/summary.txt
	if ! grep "worst -" $<; then echo "the grade timing passed release 1.3's layout at 150 MHz"; exit 1; fi

# The sign-off of each grade (its parasitics and power at least) must have run into its view's signoff folder.
fast-checks: fast-view
	status=0; \
	  $(MAKE) -k $(FAST_OWN_CHECKS) BUILD=$(FAST_VIEW) CONFIG=$(BASE_CONFIG) NETLIST=$(ECO_PATCHED_NETLIST) RTL_FILES="$(FAST_RTL_FILES)" \
	    PICTURE_ARGS=--eco HANDOFF_ECO="$(HANDOFF_FAST_NAME)" HANDOFF_GRADES="137 150" ASSUME_OLD="$(FAST_ASSUME_OLD)" \
	    $(FAST_ASSUME_OLD) || status=1; \
	  $(MAKE) -k $(FAST_GRADE_CHECKS) BUILD=$(FAST_VIEW_150) CONFIG=$(FAST_CONFIG) NETLIST=$(ECO_PATCHED_NETLIST) \
	    RTL_FILES="$(FAST_RTL_FILES)" FUNC_SDC=$(FAST_SDC) GRADE=150 ASSUME_OLD="$(FAST_ASSUME_OLD)" $(FAST_ASSUME_OLD) || status=1; \
	  $(MAKE) -k released-bad fast-timing fast-timing-bad fast-equiv fast-equiv-bad fast-tap-check fast-tap-check-bad \
	    fast-clock-wires fast-clock-wires-bad \
	    || status=1; \
	  $(MAKE) -k capture-test capture-test-bad xprop-netlist xprop-netlist-bad CAPTURE_NETLIST=$(FAST_RESULTS)/3_final.v \
	    XPROP_NETLIST=$(FAST_RESULTS)/3_final.v VERIF=$(FAST)/verif $(FAST_ASSUME_OLD) || status=1; \
	  exit $$status

# RELEASE 1.5: LIVE_ENABLE CUT
# A functional ECO on release 1.4's final database: a register that cuts the live window in flight from the
# live run when LIVE_ENABLE is cleared, its gates, and its own clock leaf. Signed off at 137 and 150 MHz with
# the same configurations, which now read this ECO's database. Release 1.4's rebuilt DEF must be the
# released one, since the ECO and its [frozen] check start from it.
RELEASE_14_DEF_SHA := 5aa6644d9f6720acee855c75aa493276b784fab17197183257269f896086f993
LIVE := build/eco/live
LIVE_SRC := $(LIVE)/src
LIVE_RESULTS := $(LIVE)/results
LIVE_REPORTS := $(LIVE)/reports
LIVE_LOGS := $(LIVE)/logs
LIVE_PATCHES := $(FAST_PATCHES) eco/live/rtl.patch eco/live/tb.patch
LIVE_RTL_FILES := $(addprefix $(LIVE_SRC)/,$(LEVEL_RTL_FILES)) $(LIVE_SRC)/rtl/sram_fold.sv
LIVE_NETLIST := $(LIVE)/synth/$(TOP).v
LIVE_PATCHED_NETLIST := $(LIVE)/synth_patched/$(TOP).v
LIVE_VARS := $(FAST_VARS) -D live=$(LIVE)
# the clock branch that gains the new leaf buffer, and the leaf's net
LIVE_CLOCK_NETS := clknet_8_0__f_clk eco_live_clock_leaf_net

.PHONY: eco-live live-source live-signoff-front live-view live-timing live-checks live-equiv live-equiv-bad \
        live-tap-check live-tap-check-bad live-clock-wires live-clock-wires-bad released-live released-live-bad

$(LIVE)/released.txt: $(FAST)/released.txt $(FAST_RESULTS)/3_final.odb
	@mkdir -p $(@D)
	printf '%s  %s\n' $(RELEASE_14_DEF_SHA) $(FAST_RESULTS)/3_final.def > $@.sha256
	sha256sum -c $@.sha256 > $@ || { cat $@; echo "the rebuilt release 1.4 DEF differs from the released one"; exit 1; }
	@cat $(FAST)/released.txt $@

released-live: $(LIVE)/released.txt

# The bad case changes one digit of a coordinate in a copy of release 1.4's final DEF.
released-live-bad: $(LIVE)/released.txt
	@mkdir -p $(LIVE)/bad
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 0 1 )/' $(FAST_RESULTS)/3_final.def > $(LIVE)/bad/3_final.def
	printf '%s  %s\n' $(RELEASE_14_DEF_SHA) $(LIVE)/bad/3_final.def > $(LIVE)/bad/released.sha256
	if sha256sum -c $(LIVE)/bad/released.sha256; then echo "the release check passed a changed DEF"; exit 1; fi

# The window control's patch goes on after those of releases 1.3 and 1.4, each with no offset and no fuzz.
$(STAMPS)/live_source: FORCE
	$(call stamp,live_source,$(LEVEL_RTL_FILES) tb/kampen_ipu_tb.sv $(LIVE_PATCHES) eco/observe/sram_fold.sv eco/observe/fold.tsv \
	  eco/observe/bench_fold.py,true)

$(LIVE_SRC)/rtl/sram_fold.sv: $(STAMPS)/live_source
	rm -rf $(LIVE_SRC)
	mkdir -p $(LIVE_SRC)
	cp -r rtl tb $(LIVE_SRC)/
	for patch in $(LIVE_PATCHES); do \
	  patch -d $(LIVE_SRC) -p1 -F 0 --no-backup-if-mismatch --batch < $$patch > $(LIVE_SRC)/patch.log 2>&1 \
	    && ! grep -q -E "offset|fuzz|FAILED|rej" $(LIVE_SRC)/patch.log || { cat $(LIVE_SRC)/patch.log; echo "$$patch does not apply cleanly"; exit 1; }; \
	done
	python3 eco/observe/bench_fold.py eco/observe/fold.tsv --check $(LIVE_SRC)/tb/kampen_ipu_tb.sv
	cp eco/observe/sram_fold.sv $@

live-source: $(LIVE_SRC)/rtl/sram_fold.sv

# Release 1.3's synthesized netlist with the ECO's cells, which the sign-off compares the layout with.
$(LIVE_PATCHED_NETLIST): $(ECO_PATCHED_NETLIST) eco/live/cells.tsv eco/live/synth_patch.py
	@mkdir -p $(@D)
	python3 eco/live/synth_patch.py $(ECO_PATCHED_NETLIST) eco/live/cells.tsv $@

# ECO STAGES
LIVE_ENV = FLOW_RESULTS=$(LIVE_RESULTS) FLOW_REPORTS=$(LIVE_REPORTS) FLOW_SDC=$(FAST_SDC) ECO_RESULTS=$(LIVE_RESULTS) \
           ECO_REPORTS=$(LIVE_REPORTS) ECO_ANTENNA_REPORT=$(LIVE_REPORTS)/antenna_route.rpt ECO_CLOCK_SPANS=$(LIVE)/clock_spans.txt

define live_stage
$(STAMPS)/live_$(1): $(3) FORCE
	$$(call stamp,live_$(1),$(FLOW_COMMON) $(FAST_SDCS) eco/live/settings.tcl eco/live/cells.tsv eco/observe/sites.tcl \
	  eco/live/$(2).tcl $(3),$(PNR_VERSION))

$(LIVE_RESULTS)/$(1).odb: $(STAMPS)/live_$(1)
	@mkdir -p $(LIVE_RESULTS) $(LIVE_REPORTS) $(LIVE_LOGS)
	@echo "ECO $(1)"
	env $(LIVE_ENV) $$(call run_pnr,eco/live/$(2).tcl,$(LIVE_LOGS)/$(1).log) || { tail -20 $(LIVE_LOGS)/$(1).log; exit 1; }
	tools/log_check.sh layout $(LIVE_LOGS)/$(1).log
endef

$(LIVE_RESULTS)/0_start.odb: $(FAST_RESULTS)/3_final.odb $(LIVE)/released.txt
	@mkdir -p $(@D)
	cp $< $@

$(LIVE)/clock_spans.txt: $(FAST_RESULTS)/3_final.odb eco/observe/clock_wires.py
	python3 eco/observe/clock_wires.py spans $(FAST_RESULTS)/3_final.def $@

$(eval $(call live_stage,1_cells,cells,$(LIVE_RESULTS)/0_start.odb $(LIVE)/clock_spans.txt))
$(eval $(call live_stage,2_route,route,$(LIVE_RESULTS)/1_cells.odb))
$(eval $(call live_stage,3_final,final,$(LIVE_RESULTS)/2_route.odb $(LIVE_REPORTS)/antenna_route.rpt $(LIVE)/clock_spans.txt))

$(LIVE_REPORTS)/antenna_route.rpt: $(LIVE_RESULTS)/2_route.odb eco/observe/antenna_check.tcl
	$(call ECO_ANTENNA_CHECK,$(LIVE_RESULTS)/2_route.def,$@,$(LIVE_LOGS)/antenna_route.log) || { tail -5 $(LIVE_LOGS)/antenna_route.log; exit 1; }
	@tail -1 $(LIVE_LOGS)/antenna_route.log

$(LIVE_REPORTS)/antenna_final.rpt: $(LIVE_RESULTS)/3_final.odb eco/observe/antenna_check.tcl
	$(call ECO_ANTENNA_CHECK,$(LIVE_RESULTS)/3_final.def,$@,$(LIVE_LOGS)/antenna_final.log) || { tail -5 $(LIVE_LOGS)/antenna_final.log; exit 1; }
	grep -q "^antenna violations: 0$$" $(LIVE_LOGS)/antenna_final.log || { tail -1 $(LIVE_LOGS)/antenna_final.log; exit 1; }

$(LIVE_RESULTS)/3_final.v $(LIVE_RESULTS)/3_final.def $(LIVE_RESULTS)/3_final_power.v: $(LIVE_RESULTS)/3_final.odb ;

$(LIVE_RESULTS)/3_final.gds: $(LIVE_RESULTS)/3_final.odb flow/gds.py
	klayout -zz -rd lyt=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map -rd "lefs=$(LAYOUT_LEFS)" \
	  -rd def_file=$(LIVE_RESULTS)/3_final.def -rd "gds_files=$(KIT_GDS)" -rd gds_out=$@ -r flow/gds.py > $(LIVE_LOGS)/gds.log 2>&1 \
	  || { tail -5 $(LIVE_LOGS)/gds.log; exit 1; }
	@tail -1 $(LIVE_LOGS)/gds.log

# CLOCK WIRES AND TAPS
# Every clock net's wiring must be release 1.4's but the branch that gained the new leaf and the leaf itself.
$(LIVE_REPORTS)/clock_wires.txt: $(LIVE_RESULTS)/3_final.odb eco/observe/clock_wires.py eco/live/clock_wires.py
	python3 eco/live/clock_wires.py $(FAST_RESULTS)/3_final.def $(LIVE_RESULTS)/3_final.def $@ $(LIVE_CLOCK_NETS) \
	  || { grep FAIL $@; exit 1; }
	@tail -2 $@

live-clock-wires: $(LIVE_REPORTS)/clock_wires.txt

# The bad case moves the first wire of the first clock leaf net by one track.
live-clock-wires-bad: $(LIVE_RESULTS)/3_final.odb eco/observe/clock_wires.py eco/live/clock_wires.py
	@mkdir -p $(LIVE)/bad
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); net = text.index("- clknet_leaf_"); \
	  match = re.compile(r"ROUTED (\w+) \( (\d+)").search(text, net); \
	  text = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]; open(sys.argv[2], "w").write(text)' \
	  $(LIVE_RESULTS)/3_final.def $(LIVE)/bad/3_final.def
	! cmp -s $(LIVE_RESULTS)/3_final.def $(LIVE)/bad/3_final.def
	if python3 eco/live/clock_wires.py $(FAST_RESULTS)/3_final.def $(LIVE)/bad/3_final.def $(LIVE)/bad/clock_wires.txt \
	  $(LIVE_CLOCK_NETS); then echo "the clock wire comparison passed a moved clock wire"; exit 1; fi
	@grep FAIL $(LIVE)/bad/clock_wires.txt

$(LIVE_REPORTS)/tap_check.txt: $(LIVE_RESULTS)/3_final.odb eco/observe/tap_check.tcl eco/observe/fold.tsv
	$(call ECO_TAP_CHECK,$<,$@,$(LIVE_LOGS)/tap_check.log) || { cat $@; exit 1; }
	@tail -2 $@

live-tap-check: $(LIVE_REPORTS)/tap_check.txt

live-tap-check-bad: $(LIVE_RESULTS)/3_final.odb eco/observe/tap_check.tcl tests/eco/tap_moved.tcl
	@mkdir -p $(LIVE)/bad
	env ECO_CHECK_DB=$< ECO_BAD_DB=$(LIVE)/bad/tap_moved.odb $(call run_pnr,tests/eco/tap_moved.tcl,$(LIVE_LOGS)/tap_moved.log) \
	  || { tail -5 $(LIVE_LOGS)/tap_moved.log; exit 1; }
	if $(call ECO_TAP_CHECK,$(LIVE)/bad/tap_moved.odb,$(LIVE)/bad/tap_check.txt,$(LIVE_LOGS)/tap_check_bad.log); then \
	  echo "the tap check passed a tap ahead of a buffer"; exit 1; fi
	@grep FAIL $(LIVE)/bad/tap_check.txt

eco-live: $(LIVE_RESULTS)/3_final.gds $(LIVE_PATCHED_NETLIST) $(LIVE_REPORTS)/antenna_final.rpt $(LIVE_REPORTS)/clock_wires.txt \
          $(LIVE_REPORTS)/tap_check.txt live-source

live-signoff-front: live-source
	signoff run $(FAST_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/live_front
	signoff run $(BASE_CONFIG) -j $(THREADS) --only lock,design --out build/signoff/live_base_front

# EQUIVALENCE
# The patched RTL is synthesized afresh for this job alone: the RTL is proved equal to that netlist, and that
# netlist to the ECO's final netlist with the clones folded. The sign-off's equiv check compares the final
# netlist with release 1.3's synthesized netlist with the ECO's cells, which the equivalence tool can't read
# (release 1.3's cones declare their wires after their first use).
LIVE_FOLDED := $(LIVE_RESULTS)/3_final_folded.v

$(STAMPS)/live_synth: $(SRAM_LIB) $(LIVE_SRC)/rtl/sram_fold.sv FORCE
	$(call stamp,live_synth,$(LIVE_RTL_FILES) $(SRAM_LIB) tools/synth.tcl tools/tools.mk constraints/kampen_ipu.sdc $(FUNC_SDC) \
	  constraints/crossings.sdc,$(SYNTH_VERSION))

$(LIVE_NETLIST): $(STAMPS)/live_synth
	@mkdir -p $(@D) $(LIVE_LOGS)
	$(call run_synth,$(@D),$(LIVE_LOGS)/synth.log,RTL_FILES="$(LIVE_RTL_FILES)") || { tail -20 $(LIVE_LOGS)/synth.log; exit 1; }
	tools/log_check.sh synth $(LIVE_LOGS)/synth.log

$(LIVE_FOLDED): $(LIVE_RESULTS)/3_final.v scripts/merge_clones.py
	python3 scripts/merge_clones.py $< $@ $(LIVE_REPORTS)/clones_folded.txt

live-equiv: $(LIVE_FOLDED) $(LIVE_NETLIST) live-source
	tools/equiv.sh $(LIVE)/equiv $(LIVE_NETLIST) $(LIVE)/synth/stages "$(LIVE_RTL_FILES)" $(TOP) $(THREADS) $(LIVE_FOLDED)

# The bad case turns the ECO's new AND gate at the live_open register into an OR.
live-equiv-bad: $(LIVE_FOLDED) $(LIVE_NETLIST) live-source
	@mkdir -p $(LIVE)/bad
	sed 's/ sg13g2_and2_1 eco_live_open_d / sg13g2_or2_1 eco_live_open_d /' $(LIVE_FOLDED) > $(LIVE)/bad/3_final_folded.v
	! cmp -s $(LIVE_FOLDED) $(LIVE)/bad/3_final_folded.v
	if tools/equiv.sh $(LIVE)/equiv_bad $(LIVE_NETLIST) $(LIVE)/synth/stages "$(LIVE_RTL_FILES)" $(TOP) $(THREADS) \
	  $(LIVE)/bad/3_final_folded.v; then \
	  echo "the equivalence job passed a netlist with a changed gate"; exit 1; fi

# OWN CHECKS
# As for release 1.4, the reports read the ECO's final database through a build folder for each grade that
# holds release 1.2's stages and that grade's sign-off output.
LIVE_VIEW := $(LIVE)/flow
LIVE_VIEW_150 := $(LIVE)/flow_150
LIVE_VIEW_FINAL := $(foreach view,$(LIVE_VIEW) $(LIVE_VIEW_150),$(foreach suffix,.odb .def .v _power.v .gds,$(view)/results/12_final$(suffix)))
LIVE_VIEW_STAGES := $(foreach view,$(LIVE_VIEW) $(LIVE_VIEW_150),$(foreach stage,1_floorplan 2_pins 3_scan_swap 4_pdn 5_global_place \
                      6_scan_stitch 7_place 8_clone 9_cts 10_global_route 11_route,$(view)/results/$(stage).odb))
LIVE_ASSUME_OLD := $(foreach file,$(LIVE_VIEW_FINAL) $(LIVE_VIEW_STAGES) $(LIVE_PATCHED_NETLIST) $(LIVE_RESULTS)/3_final.v,-o $(file))
HANDOFF_LIVE_NAME := LIVE_ENABLE cut on release 1.4, signoff/$(TOP)_137.toml and signoff/$(TOP)_150.toml

live-view: eco-live
	for view in $(LIVE_VIEW) $(LIVE_VIEW_150); do \
	  rm -rf $$view/results $$view/views && mkdir -p $$view/results $$view/reports $$view/logs $$view/bad && \
	  for file in $(RESULTS)/*; do ln -s $(abspath $$file) $$view/results/; done && \
	  rm -f $$view/results/12_final* && \
	  for suffix in .odb .def .v _power.v .gds; do ln -s $(abspath $(LIVE_RESULTS))/3_final$$suffix $$view/results/12_final$$suffix; done && \
	  ln -s $(abspath $(BUILD)/views) $$view/views || exit 1; \
	done

# Hold and setup of every mode at every corner of both grades, on the sign-off's parasitics of the ECO.
live-timing: live-view
	$(call grade_timing,$(LIVE_RESULTS)/3_final.def,$(LIVE_VIEW_150)/signoff/parasitics,_150,$(LIVE_REPORTS)/final_timing_150)
	$(call grade_timing,$(LIVE_RESULTS)/3_final.def,$(LIVE_VIEW)/signoff/parasitics,,$(LIVE_REPORTS)/final_timing_137)
	@grep -h worst $(LIVE_REPORTS)/final_timing_150/summary.txt $(LIVE_REPORTS)/final_timing_137/summary.txt
	! grep -h "worst -" $(LIVE_REPORTS)/final_timing_150/summary.txt $(LIVE_REPORTS)/final_timing_137/summary.txt

# The sign-off of each grade (its parasitics and power at least) must have run into its view's signoff folder.
live-checks: live-view
	status=0; \
	  $(MAKE) -k $(FAST_OWN_CHECKS) BUILD=$(LIVE_VIEW) CONFIG=$(BASE_CONFIG) NETLIST=$(LIVE_PATCHED_NETLIST) RTL_FILES="$(LIVE_RTL_FILES)" \
	    PICTURE_ARGS=--eco HANDOFF_ECO="$(HANDOFF_LIVE_NAME)" HANDOFF_GRADES="137 150" ASSUME_OLD="$(LIVE_ASSUME_OLD)" \
	    $(LIVE_ASSUME_OLD) || status=1; \
	  $(MAKE) -k $(FAST_GRADE_CHECKS) BUILD=$(LIVE_VIEW_150) CONFIG=$(FAST_CONFIG) NETLIST=$(LIVE_PATCHED_NETLIST) \
	    RTL_FILES="$(LIVE_RTL_FILES)" FUNC_SDC=$(FAST_SDC) GRADE=150 ASSUME_OLD="$(LIVE_ASSUME_OLD)" $(LIVE_ASSUME_OLD) || status=1; \
	  $(MAKE) -k released-bad released-live-bad live-timing fast-timing-bad live-equiv live-equiv-bad live-tap-check live-tap-check-bad \
	    live-clock-wires live-clock-wires-bad \
	    || status=1; \
	  $(MAKE) -k capture-test capture-test-bad xprop-netlist xprop-netlist-bad CAPTURE_NETLIST=$(LIVE_RESULTS)/3_final.v \
	    XPROP_NETLIST=$(LIVE_RESULTS)/3_final.v VERIF=$(LIVE)/verif $(LIVE_ASSUME_OLD) || status=1; \
	  exit $$status
