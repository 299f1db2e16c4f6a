TOP := plover_spw
BUILD ?= build
RTL_LIST ?= rtl/files.f
THREADS := 8
COMPARE_BYTES ?=
PARAMETERS := $(if $(COMPARE_BYTES),COMPARE_BYTES=$(COMPARE_BYTES))

include tools/tools.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Slow corner. RVT is read first, so it sets the units and is preferred; the memories come last.
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORIES := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
LIBS := $(CELL_LIBS) $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(LEF_DIR)/$(memory).lef)

# CONSTRAINTS
# Clocks, case analysis and port loads come before the port budgets, which measure the clock tree.
SDC_ORDER := clocks modes drive column axi ring scan resets
sdc_files = $(foreach part,$(SDC_ORDER),constraints/$(1)/$(part).sdc)
FLOW_MODE := func

# RTL sources as listed, with paths from the repository root
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)

export PLATFORM_DIR
export FLOW_LIBS := $(LIBS)
export FLOW_LEFS := $(LEFS)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(call sdc_files,$(FLOW_MODE))
export FLOW_THREADS := $(THREADS)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs and settings. The stamp is
# rewritten only when that content changes, so a touched but unchanged file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@{ echo '$(2)'; echo '$(TOOL_VERSIONS)'; } >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE all synth floorplan pdn place cts route equivalence early check-floorplan ci-flow picture clean test-model bench ci

all: place

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(call sdc_files,$(FLOW_MODE)) tools/synth.tcl tools/tools.mk,$(LIBS) $(LEFS) $(PARAMETERS) $(THREADS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(RTL_LIST)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(LIBS)' SYNTH_LEFS='$(LEFS)' \
	  SYNTH_RTL_LIST=$(RTL_LIST) SYNTH_SDC='$(FLOW_SDC)' COMPARE_BYTES=$(COMPARE_BYTES) \
	  $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst' $(SYNTH_DIR)/results.rpt

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_DIR := $(BUILD)/floorplan

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(FLOW_SDC) flow/setup.tcl flow/floorplan.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(LEFS) $(THREADS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call layout_stage,floorplan,$(FLOORPLAN_DIR),FLOW_NETLIST=$(NETLIST))
	@grep -h '^floorplan:' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

# POWER GRID
PDN_DIR := $(BUILD)/pdn

$(PDN_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/floorplan.odb
	$(call stamp,$(FLOORPLAN_DIR)/floorplan.odb $(FLOW_SDC) flow/setup.tcl flow/pdn.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(PDN_DIR)/pdn.odb: $(PDN_DIR)/inputs.sha
	$(call layout_stage,pdn,$(PDN_DIR),FLOW_INPUT_DB=$(FLOORPLAN_DIR)/floorplan.odb)

pdn: $(PDN_DIR)/pdn.odb

# PLACEMENT
PLACE_DIR := $(BUILD)/place

$(PLACE_DIR)/inputs.sha: FORCE | $(PDN_DIR)/pdn.odb
	$(call stamp,$(PDN_DIR)/pdn.odb $(FLOW_SDC) flow/setup.tcl flow/place.tcl flow/scan_swap.tcl flow/scan_stitch.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/inputs.sha
	$(call layout_stage,place,$(PLACE_DIR),FLOW_INPUT_DB=$(PDN_DIR)/pdn.odb)
	@cd $(PLACE_DIR) && paste global.wns.rpt global.tns.rpt place.wns.rpt place.tns.rpt place.hold.rpt

place: $(PLACE_DIR)/place.odb

# CLOCK TREE
CTS_DIR := $(BUILD)/cts

$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DIR)/place.odb
	$(call stamp,$(PLACE_DIR)/place.odb $(FLOW_SDC) flow/setup.tcl flow/cts.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	$(call layout_stage,cts,$(CTS_DIR),FLOW_INPUT_DB=$(PLACE_DIR)/place.odb)
	@cd $(CTS_DIR) && paste cts.wns.rpt cts.tns.rpt cts.hold.rpt

cts: $(CTS_DIR)/cts.odb

# ROUTING
ROUTE_DIR := $(BUILD)/route

$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_DIR)/cts.odb
	$(call stamp,$(CTS_DIR)/cts.odb $(FLOW_SDC) flow/setup.tcl flow/route.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	$(call layout_stage,route,$(ROUTE_DIR),FLOW_INPUT_DB=$(CTS_DIR)/cts.odb)

route: $(ROUTE_DIR)/route.odb

# EQUIVALENCE
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence

$(BUILD)/equivalence.pass: $(PLACE_DIR)/place.odb
	$(call equivalence_check,$(PLACE_DIR)/place.v,$(SYNTH_DIR)/stages,$(EQUIVALENCE_DIR))
	@touch $@

equivalence: $(BUILD)/equivalence.pass

# CHECKS
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

early: $(PLACE_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def

check-floorplan: $(PLACE_DIR)/place.odb
	CHECK_DEF=$(PLACE_DIR)/place.def openroad -no_splash -exit scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
	  || { cat $(PLACE_DIR)/check_floorplan.log; exit 1; }
	@grep '^check_floorplan:' $(PLACE_DIR)/check_floorplan.log

ci-flow:
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

# TESTS
# The model's self-checks and case files, then the testbench with its mutants and coverage.
test-model:
	python3 -m unittest
	python3 model/gen_cases.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench

ci: test-model bench ci-flow

# PICTURE
picture: $(PLACE_DIR)/place.odb
	rm -f runs/place.png
	PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE_PNG=runs/place.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(PLACE_DIR)/picture.log 2>&1
	test -s runs/place.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(EQUIVALENCE_DIR) $(BUILD)/equivalence.pass
