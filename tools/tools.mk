# SYNTHESIS (gatesyn)
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTHESIS = gatesyn --no-guess tools/synth.tcl
REFERENCE = gatesyn ref

# LAYOUT (laypnr)
# --no-guess turns an SDC line that matches nothing into an error and ends each stage with the
# tool's own checks, chosen per stage in PNR_CHECKS by tools/pnr_stage.tcl.
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
LAYOUT = laypnr --no-guess -threads $(THREADS) -exit tools/pnr_stage.tcl
PNR_CHECKS_floorplan = clocked timed
PNR_CHECKS_pdn = clocked timed power_grid
PNR_CHECKS_place = placement power_grid clocked timed
PNR_CHECKS_place_spares = placement power_grid clocked timed
PNR_CHECKS_budget = clocked timed
PNR_CHECKS_cts = placement power_grid clocked timed
PNR_CHECKS_route = placement power_grid clocked timed routed route_violations
PNR_CHECKS_eco = placement power_grid clocked timed routed route_violations

# The fast RVT SIMPLE library has a non-unate arc on XOR2 and XNOR2 that the slow one lacks. The timer
# links the slow cell and passes that arc by (STA-1122), which stages with both corners allow. The
# run's closing checks name no corner and take the slow one (STA-1556).
PNR_ALLOW_cts = STA-1122:SIMPLE_RVT_FF_nldm_250407 STA-1556
PNR_ALLOW_route = $(PNR_ALLOW_cts)
PNR_ALLOW_eco = $(PNR_ALLOW_cts)
export FLOW_KNOWN_WARNINGS = STA-1122

# SIMULATION (poppy)
SIMULATOR_VERSION := $(shell poppy --version 2>/dev/null)
SIMULATOR = poppy sim

# EQUIVALENCE (eqcheck)
# eqcheck refuses symbolic links and inputs in its working folder, so it runs in the real
# folder with the inputs one level below. Only exit code 0 is a pass.
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py
EQUIVALENCE = eqcheck --config job.yaml

TOOL_VERSIONS = $(SYNTHESIS_VERSION) $(LAYOUT_VERSION) $(SIMULATOR_VERSION) $(EQUIVALENCE_VERSION)

# $(1) stage, $(2) output folder, $(3) further environment
define layout_stage
	@echo "layout: $(1)"
	@$(3) FLOW_OUT=$(2) PNR_SCRIPT=flow/$(1).tcl PNR_CHECKS='$(PNR_CHECKS_$(1))' PNR_ALLOW='$(PNR_ALLOW_$(1))' $(LAYOUT) > $(2)/$(1).log 2>&1 \
	  || { tail -n 30 $(2)/$(1).log; exit 1; }
endef

# $(1) netlist, $(2) synthesis stages, $(3) real working folder
define equivalence_check
	@echo "equivalence: $(1)"
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(REFERENCE) --top $(TOP) $(addprefix --lib ,$(LIBS)) $(addprefix -G ,$(PARAMETERS)) \
	  --remove-port scan_out --findings $(3)/in/ref.findings -o $(3)/in/ref.v -f $(RTL_LIST) > $(3)/reference.log 2>&1 \
	  || { tail -n 30 $(3)/reference.log; exit 1; }
	@$(EQUIVALENCE_JOB) --netlist $(1) --stages $(2) --workdir $(3) --top $(TOP) $(addprefix --lib ,$(LIBS)) \
	  --clock clk_core --clock clk_ring --hold scan_en=0 --remove-port scan_out --drop-cell 'TAPCELL_ASAP7_75t_[RLS]*' \
	  --threads $(THREADS)
	@cd $(3) && $(EQUIVALENCE) > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	@tail -n 1 $(3)/run.log
endef
