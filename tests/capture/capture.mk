# SCAN CAPTURE OF THE SRAM INPUTS
# Random patterns are shifted in, clk gives one capture pulse with scan_en low, and the chains are unloaded.
# Every open read register must hold the fold of its macro's pins as the fold table gives it.
CAPTURE_NETLIST ?= build/eco/observe/results/3_final.v
CAPTURE_TABLE := eco/observe/fold.tsv
CAPTURE_PATTERNS ?= 128
CAPTURE_DIR = $(VERIF)/capture
CAPTURE_SOURCES := tests/capture/capture_map.py tests/capture/kampen_ipu_capture_tb.sv scripts/scan_chains.py $(CAPTURE_TABLE)

.PHONY: capture-test capture-test-bad

# capture run: $(1) folder, $(2) netlist
define capture_run
mkdir -p $(1) && python3 scripts/scan_chains.py $(2) $(1)/scan_chains.txt && \
  python3 tests/capture/capture_map.py $(2) $(CAPTURE_TABLE) $(1)/scan_chains.txt $(1)/capture_map.svh > $(1)/capture_map.log && \
  printf '%s\n' -DFUNCTIONAL +incdir+$(1) $(SIM_MODELS) $(2) tests/capture/kampen_ipu_capture_tb.sv > $(1)/files.f && \
  start=$$(date +%s) && \
  $(call run_sim,$(1)/files.f,kampen_ipu_capture_tb,$(1)/capture.log,+patterns=$(CAPTURE_PATTERNS)); \
  status=$$?; echo "capture run $$(( $$(date +%s) - start )) s" > $(1)/capture.time; \
  test $$status = 0 && grep -q "CAPTURE PASS" $(1)/capture.log
endef

capture-test: $(CAPTURE_NETLIST) $(CAPTURE_SOURCES)
	$(call capture_run,$(CAPTURE_DIR),$(CAPTURE_NETLIST)) || { cat $(CAPTURE_DIR)/capture_map.log; tail -30 $(CAPTURE_DIR)/capture.log; exit 1; }
	@grep -E "^(patterns|macro|observed)" $(CAPTURE_DIR)/capture.log
	@cat $(CAPTURE_DIR)/capture.time

# BAD CASES
# The first netlist ties the write data tap of fold bit 5 of the gyro sample RAM to 0. The second swaps the
# write data taps of fold bits 10 and 20 of factor RAM 1. Each edit must match, and each run must fail on
# that macro and bit.
capture_tap = \beco_observe_$(1)_xor_$(2)_1 \([^;]*?\.A\(

CAPTURE_TIE = s/($(call capture_tap,u_sample_ram_gyro,5))(?!eco_observe_)[^()]*\)/$${1}1\x27b0)/ or die "no tap to tie off\n";

CAPTURE_SWAP = my ($$ten) = /$(call capture_tap,u_factor_ram_1,10)((?!eco_observe_)[^()]*)\)/ or die "no tap in bit 10\n"; \
               my ($$twenty) = /$(call capture_tap,u_factor_ram_1,20)((?!eco_observe_)[^()]*)\)/ or die "no tap in bit 20\n"; \
               s/($(call capture_tap,u_factor_ram_1,10))[^()]*\)/$$1$$twenty)/; \
               s/($(call capture_tap,u_factor_ram_1,20))[^()]*\)/$$1$$ten)/;

capture-test-bad: $(CAPTURE_NETLIST) $(CAPTURE_SOURCES)
	@mkdir -p $(CAPTURE_DIR)_tied $(CAPTURE_DIR)_swapped
	perl -0777 -pe '$(CAPTURE_TIE)' $(CAPTURE_NETLIST) > $(CAPTURE_DIR)_tied/3_final.v
	if $(call capture_run,$(CAPTURE_DIR)_tied,$(CAPTURE_DIR)_tied/3_final.v); then \
	  echo "the capture test passed a tap tied off"; exit 1; fi
	grep -m 3 "^MISMATCH .*u_sample_ram_gyro.u_sram bit 5 " $(CAPTURE_DIR)_tied/capture.log
	perl -0777 -pe '$(CAPTURE_SWAP)' $(CAPTURE_NETLIST) > $(CAPTURE_DIR)_swapped/3_final.v
	if $(call capture_run,$(CAPTURE_DIR)_swapped,$(CAPTURE_DIR)_swapped/3_final.v); then \
	  echo "the capture test passed two taps swapped"; exit 1; fi
	grep -m 3 -E "^MISMATCH .*u_factor_ram_1.u_sram bit (10|20) " $(CAPTURE_DIR)_swapped/capture.log
