THREADS ?= 4

TEAM_TOOLS := gatesyn laypnr poppy eqcheck

SYNTH := gatesyn
PNR := laypnr

SYNTH_VERSION = $(SYNTH) --version
PNR_VERSION = $(PNR) --version

SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* \
                  sg13g2_antennanp sg13g2_fill* sg13g2_decap* sg13g2_ebufn* sg13g2_einvn* \
                  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# synthesis: $(1) output folder, $(2) log, $(3) optional settings that override these, such as RTL_FILES
define run_synth
env SYNTH_OUT=$(1) TOP=$(TOP) RTL_FILES="$(RTL_FILES)" SDC=$(FUNC_SDC) THREADS=$(THREADS) \
    DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(3) $(SYNTH) tools/synth.tcl > $(2) 2>&1
endef

# layout stage: $(1) script, $(2) log
define run_pnr
$(PNR) -threads $(THREADS) -no_init -exit $(1) > $(2) 2>&1
endef

# equivalence of the RTL with the synthesized netlist and of each layout netlist with the one before:
# $(1) work folder, $(2) synthesized netlist, $(3) its stages, $(4) layout netlists in flow order
define run_equiv
tools/equiv.sh $(1) $(2) $(3) "$(RTL_FILES)" $(TOP) $(THREADS) $(4)
endef

# SIMULATION
SIM_VERSION = poppy --version

# four-state simulation with the kit's cell models: $(1) file list, $(2) top, $(3) log, $(4) plusargs
define run_sim
poppy sim -f $(1) --top $(2) --seed 1 -nospecify --threads 1 --build-threads $(THREADS) $(4) > $(3) 2>&1
endef
