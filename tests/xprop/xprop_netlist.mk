# FOUR-STATE RUN ON THE FINAL NETLIST
# The RTL run's bench with NETLIST defined: the clock gate and SRAM test enables are read at the GATE and
# A_BIST_EN pins of the netlist, through an include that tests/xprop/xprop_probes.py writes for it.
XPROP_NETLIST ?= build/eco/observe/results/3_final.v
XPROP_NETLIST_DIR = $(VERIF)/xprop_netlist
XPROP_NETLIST_SOURCES := tests/xprop/xprop_probes.py tests/xprop/kampen_ipu_xprop_tb.sv

.PHONY: xprop-netlist xprop-netlist-bad

# four-state netlist run: $(1) folder, $(2) netlist
define xprop_netlist_run
mkdir -p $(1) && \
  python3 tests/xprop/xprop_probes.py $(2) tests/xprop/kampen_ipu_xprop_tb.sv $(1)/xprop_probes.svh > $(1)/xprop_probes.log && \
  printf '%s\n' -DFUNCTIONAL -DNETLIST +incdir+$(1) $(SIM_MODELS) $(2) tests/xprop/kampen_ipu_xprop_tb.sv > $(1)/files.f && \
  start=$$(date +%s) && \
  $(call run_sim,$(1)/files.f,kampen_ipu_xprop_tb,$(1)/xprop.log,); \
  status=$$?; echo "four-state netlist run $$(( $$(date +%s) - start )) s" > $(1)/xprop.time; \
  test $$status = 0 && grep -q "XPROP PASS" $(1)/xprop.log
endef

xprop-netlist: $(XPROP_NETLIST) $(XPROP_NETLIST_SOURCES)
	rm -rf $(XPROP_NETLIST_DIR)
	$(call xprop_netlist_run,$(XPROP_NETLIST_DIR),$(XPROP_NETLIST)) || \
	  { cat $(XPROP_NETLIST_DIR)/xprop_probes.log; tail -20 $(XPROP_NETLIST_DIR)/xprop.log; exit 1; }
	@grep -h -E "probes|edges checked|memory test" $(XPROP_NETLIST_DIR)/xprop_probes.log $(XPROP_NETLIST_DIR)/xprop.log
	@cat $(XPROP_NETLIST_DIR)/xprop.time

# BAD CASES
# Each netlist ties the RESET_B pin of one flop high, as the RTL bad cases take out its reset: the m_axis_tlast
# flop, the factor writer's busy flop (kept as writing), which leaves the writer gate's GATE pin unknown, and
# the test enable flop of factor RAM 0's collar, which leaves that macro's A_BIST_EN unknown. Each edit must
# match, and each run must fail on that output or enable.
xprop_reset_tie = s/(\\\Q$(1)\E\$$\S*\s*\([^;]*?\.RESET_B\()[^()]*\)/$${1}1\x27b1)/ or die "no flop $(1)\n";

xprop-netlist-bad: $(XPROP_NETLIST) $(XPROP_NETLIST_SOURCES)
	rm -rf $(XPROP_NETLIST_DIR)_bad_tlast $(XPROP_NETLIST_DIR)_bad_gate $(XPROP_NETLIST_DIR)_bad_test
	mkdir -p $(XPROP_NETLIST_DIR)_bad_tlast $(XPROP_NETLIST_DIR)_bad_gate $(XPROP_NETLIST_DIR)_bad_test
	perl -0777 -pe '$(call xprop_reset_tie,u_stream.m_axis_tlast)' $(XPROP_NETLIST) > $(XPROP_NETLIST_DIR)_bad_tlast/3_final.v
	if $(call xprop_netlist_run,$(XPROP_NETLIST_DIR)_bad_tlast,$(XPROP_NETLIST_DIR)_bad_tlast/3_final.v); then \
	  echo "the four-state netlist run passed the m_axis_tlast flop without its reset"; exit 1; fi
	grep -m 3 "m_axis_tlast x" $(XPROP_NETLIST_DIR)_bad_tlast/xprop.log
	perl -0777 -pe '$(call xprop_reset_tie,u_factor_writer.writing)' $(XPROP_NETLIST) > $(XPROP_NETLIST_DIR)_bad_gate/3_final.v
	if $(call xprop_netlist_run,$(XPROP_NETLIST_DIR)_bad_gate,$(XPROP_NETLIST_DIR)_bad_gate/3_final.v); then \
	  echo "the four-state netlist run passed a gate enable without a reset"; exit 1; fi
	grep -m 3 "clock gate enables" $(XPROP_NETLIST_DIR)_bad_gate/xprop.log
	perl -0777 -pe '$(call xprop_reset_tie,u_factor_writer.u_factor_ram_0.u_collar.enable_register)' $(XPROP_NETLIST) \
	  > $(XPROP_NETLIST_DIR)_bad_test/3_final.v
	if $(call xprop_netlist_run,$(XPROP_NETLIST_DIR)_bad_test,$(XPROP_NETLIST_DIR)_bad_test/3_final.v); then \
	  echo "the four-state netlist run passed an SRAM test enable without a reset"; exit 1; fi
	grep -m 3 "SRAM test enables" $(XPROP_NETLIST_DIR)_bad_test/xprop.log
