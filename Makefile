TOP := plover_spw
BUILD ?= build
RTL_LIST ?= rtl/files.f
THREADS := 8
COMPARE_BYTES ?=
PARAMETERS := $(if $(COMPARE_BYTES),COMPARE_BYTES=$(COMPARE_BYTES))
# The layouts of release 1.5's sources, at 900 MHz (1.5, 1.6) and at 1 GHz (1.7), share its stages:
# the head banks' clock gates at their pins, the shift-mode hold stage and the memory checks.
POWER_LAYOUTS := power area speed

include tools/tools.mk
include tools/proofs.mk
include tools/eco.mk
include tools/spares.mk
include tools/metal.mk
include tools/power.mk
include tools/area.mk
include tools/speed.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
KIT_COPY_DIR := $(BUILD)/kit

# Slow corner. RVT is read first, so it sets the units and is preferred; the memories come last.
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORIES := fakeram_256x64 fakeram_256x128 fakeregfile_128x64
LIBS := $(CELL_LIBS) $(foreach memory,$(MEMORIES),$(LIB_DIR)/$(memory).lib)

# Fast corner, for hold from the clock tree on. The memories have one view, used at both corners.
FAST_CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
FAST_LIBS := $(FAST_CELL_LIBS) $(foreach memory,$(MEMORIES),$(KIT_COPY_DIR)/$(memory)_fast.lib)
LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,$(MEMORIES),$(LEF_DIR)/$(memory).lef)

# RUN-TIME COPIES OF KIT FILES
# The timer keeps one library of each name, so the memories' single view is read at the fast corner
# under a second name. The technology LEF's density rules are left to fill and the density deck,
# since no router holds them, and the layout reads a copy without them.
TECH_LEF := $(KIT_COPY_DIR)/asap7_tech_1x_201209.lef
LAYOUT_LEFS := $(TECH_LEF) $(filter-out $(LEF_DIR)/asap7_tech_1x_201209.lef,$(LEFS))

# CONSTRAINTS
# Clocks, case analysis and port loads come before the port budgets, which measure the clock tree.
SDC_ORDER := clocks modes drive column axi ring scan resets
# Releases 1.0 to 1.4 keep the functional and MBIST mode files that they were signed off with.
SUPERSEDED_MODES = $(if $(filter $(POWER_LAYOUTS),$(GRADE)),,func mbist)
mode_sdc = $(if $(and $(filter modes,$(2)),$(filter $(SUPERSEDED_MODES),$(1))),constraints/superseded/$(1)/modes.sdc,constraints/$(1)/$(2).sdc)
sdc_files = $(foreach part,$(SDC_ORDER),$(call mode_sdc,$(1),$(part)))
# Synthesis and layout read the functional mode's files with the merged mode's case analysis, so
# that they time the functional and MBIST paths together.
FLOW_MODE := func
flow_sdc_files = $(foreach part,$(SDC_ORDER),$(if $(filter modes,$(part)),constraints/merged/modes.sdc,constraints/$(FLOW_MODE)/$(part).sdc))

# RTL sources as listed, with paths from the repository root
RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) 2>/dev/null)

export PLATFORM_DIR
export FLOW_LIBS := $(LIBS)
export FLOW_LEFS := $(LAYOUT_LEFS)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(flow_sdc_files)
export FLOW_THREADS := $(THREADS)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs and settings. The stamp is
# rewritten only when that content changes, so a touched but unchanged file redoes nothing.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(1) $(FLOW_SETTINGS) $(FLOW_SETTINGS_FILES) > $$new \
	  && { echo '$(2)'; echo '$(TOOL_VERSIONS)'; $(if $(CORE_PERIOD_PS),echo 'CORE_PERIOD_PS=$(CORE_PERIOD_PS)';) } >> $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE density mutant-proofs eco-picture test-model-eco bench-eco all synth floorplan pdn place cts route eco gds signoff equivalence early check-floorplan ci-flow picture route-picture clean test-model bench ci

all: place

# KIT COPIES
$(KIT_COPY_DIR)/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e '1s/^library(\(.*\))/library(\1_fast)/' $< > $@

$(TECH_LEF): $(LEF_DIR)/asap7_tech_1x_201209.lef
	@mkdir -p $(@D)
	sed -e '/^ *\(MINIMUMDENSITY\|MAXIMUMDENSITY\|DENSITYCHECKWINDOW\|DENSITYCHECKSTEP\) /d' $< > $@

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

# SYNTH_EXTRA_SDC holds constraints that synthesis alone reads after the flow's (release 1.7).
SYNTH_EXTRA_SDC ?=

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(FLOW_SDC) $(SYNTH_EXTRA_SDC) tools/synth.tcl tools/tools.mk,$(LIBS) $(LEFS) $(PARAMETERS) $(THREADS))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(RTL_LIST)"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(LIBS)' SYNTH_LEFS='$(LEFS)' \
	  SYNTH_RTL_LIST=$(RTL_LIST) SYNTH_SDC='$(FLOW_SDC) $(SYNTH_EXTRA_SDC)' COMPARE_BYTES=$(COMPARE_BYTES) \
	  $(SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst' $(SYNTH_DIR)/results.rpt

synth: $(NETLIST)

# FLOORPLAN
# The area derivative (release 1.6) has an outline and macro arrangement of its own, in a script of
# its own (see RELEASE 1.6).
FLOORPLAN_DIR := $(BUILD)/floorplan
FLOORPLAN_STAGE := $(if $(filter area,$(GRADE)),floorplan_area,floorplan)

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(NETLIST) $(TECH_LEF)
	$(call stamp,$(NETLIST) $(LAYOUT_LEFS) $(FLOW_SDC) flow/setup.tcl flow/$(FLOORPLAN_STAGE).tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sha
	$(call layout_stage,$(FLOORPLAN_STAGE),$(FLOORPLAN_DIR),FLOW_NETLIST=$(NETLIST))
	@grep -h '^floorplan:' $(FLOORPLAN_DIR)/$(FLOORPLAN_STAGE).log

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
# The tree is built on the placed design, or on the speed grade's placed design with its spare
# groups (see RELEASE 1.4).
CTS_DIR := $(BUILD)/cts
CTS_INPUT_DB ?= $(PLACE_DIR)/place.odb

$(CTS_DIR)/inputs.sha: FORCE | $(CTS_INPUT_DB) $(FAST_LIBS)
	$(call stamp,$(CTS_INPUT_DB) $(FAST_LIBS) $(FLOW_SDC) flow/setup.tcl flow/cts.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sha
	$(call layout_stage,cts,$(CTS_DIR),FLOW_INPUT_DB=$(CTS_INPUT_DB) FLOW_FAST_LIBS='$(FAST_LIBS)')
	@cd $(CTS_DIR) && paste cts.wns.rpt cts.tns.rpt cts.hold.rpt

cts: $(CTS_DIR)/cts.odb

# ROUTING
ROUTE_DIR := $(BUILD)/route

$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_DIR)/cts.odb
	$(call stamp,$(CTS_DIR)/cts.odb $(FAST_LIBS) $(FLOW_SDC) flow/setup.tcl flow/pin_edges.tcl flow/route.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/inputs.sha
	$(call layout_stage,route,$(ROUTE_DIR),FLOW_INPUT_DB=$(CTS_DIR)/cts.odb FLOW_FAST_LIBS='$(FAST_LIBS)')
	@cd $(ROUTE_DIR) && paste global_route.wns.rpt route.wns.rpt route.tns.rpt route.hold.rpt

route: $(ROUTE_DIR)/route.odb

# ECO
# The last setup, hold and slew misses are repaired on the routed design with extracted parasitics.
# Release 1.5 repairs shift-mode hold in a stage of its own after this one (see RELEASE 1.5), so
# there the ECO stage writes into a folder of its own.
FINAL_DIR := $(BUILD)/final
ECO_STAGE_DIR := $(if $(filter $(POWER_LAYOUTS),$(GRADE)),$(BUILD)/eco_stage,$(FINAL_DIR))

# Release 1.7 runs it with a step of its own that takes clock gates out of the DC kinds where their
# enables miss setup (flow/eco_grade.tcl).
ECO_STAGE := $(if $(filter speed,$(GRADE)),eco_grade,eco)

$(ECO_STAGE_DIR)/inputs.sha: FORCE | $(ROUTE_DIR)/route.odb
	$(call stamp,$(ROUTE_DIR)/route.odb $(ROUTE_DIR)/route.spef $(FAST_LIBS) $(FLOW_SDC) flow/setup.tcl flow/pin_edges.tcl flow/eco.tcl tools/pnr_stage.tcl tools/tools.mk$(if $(filter speed,$(GRADE)), flow/eco_grade.tcl tools/speed.mk),$(LIBS) $(THREADS))

$(ECO_STAGE_DIR)/final.odb: $(ECO_STAGE_DIR)/inputs.sha
	$(call layout_stage,$(ECO_STAGE),$(ECO_STAGE_DIR),FLOW_INPUT_DB=$(ROUTE_DIR)/route.odb FLOW_SPEF=$(ROUTE_DIR)/route.spef FLOW_FAST_LIBS='$(FAST_LIBS)')
	@cd $(ECO_STAGE_DIR) && paste eco.wns.rpt eco.tns.rpt eco.hold.rpt

eco: $(FINAL_DIR)/final.odb

# GDS
# KLayout merges the kit's cell layouts into the final DEF with the flow's own merge script. The
# memories have no layout in the kit. The merge writes DEF pins on the pin datatype (251) alone,
# so they are copied to the drawing datatype, where the wires they end are drawn. The copy is
# written without time stamps, so that two builds of one layout are equal byte for byte.
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(FINAL_DIR)/klayout.lyt

define gds_pins
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(sys.argv[1], options)
endef
export gds_pins

$(GDS_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt $(FINAL_DIR)/final.odb
	sed -e 's@<lef-files>.*</lef-files>@$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)@' $< > $@

$(FINAL_DIR)/final.gds: $(FINAL_DIR)/final.odb $(GDS_TECH) $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/final.def \
	  -rd in_files='$(GDS_CELLS)' -rd out_file=$(FINAL_DIR)/merged.gds -rd tech_file=$(GDS_TECH) -rd layer_map= -rd seal_file= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; exit 1; }
	python3 -c "$$gds_pins" $(FINAL_DIR)/merged.gds
	mv $(FINAL_DIR)/merged.gds $@

gds: $(FINAL_DIR)/final.gds

# VIEWS
# Abstracts of a final layout for the chip's top level: a LEF, a timing model for each mode and
# corner, and a table of the pins. They read the final layout as it stands and walk the layout
# stages only when 1.0's final.odb is missing, because every layout stamp holds THREADS and a run
# with other THREADS would redo the whole layout.
VIEW_MODES := func shift mbist
VIEW_CORNERS := ss ff
VIEW_LIBS_ss := $(LIBS)
VIEW_LIBS_ff := $(FAST_LIBS)

include tools/views.mk

# Timing model sessions
# Each mode and corner has a session of its own with that corner's libraries alone, because with
# several corners loaded the fast model takes the slow clock-to-output. The session reads the mode's
# constraints with their derates, memories' included, and with their port loads. Only the data
# ports keep their driving cell. The clock ports get none, because a model writer can count it into
# every arc (about 25 ps on this kit), which makes hold at the top look better than it is.
view_mode = $(word 1,$(subst _, ,$*))
view_corner = $(word 2,$(subst _, ,$*))
view_sdc = $(foreach part,$(SDC_ORDER),$(if $(filter drive,$(part)),$(1)/$*/drive.sdc,$(call mode_sdc,$(view_mode),$(part))))
view_env = FLOW_LIBS='$(VIEW_LIBS_$(view_corner))' FLOW_SDC='$(call view_sdc,$(2))' FLOW_INPUT_DB=$(1)/final.odb \
  FLOW_SPEF=$(1)/final.spef FLOW_VIEW=$@ FLOW_VIEW_NAME=$(TOP)_$* FLOW_VIEW_MODE=$(view_mode) FLOW_VIEW_CORNER=$(view_corner)

# View rules for one layout: $(1) target, $(2) layout folder with final.odb, final.def and
# final.spef, $(3) view folder, $(4) folder of the committed copies. The target $(1) builds the
# views, $(1)-commit copies them, and $($(1)_FILES) lists them. The content stamps run under
# make -n as well, so that a dry run lists only the views that would be built again.
define view_rules
$(1)_TIMING := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(3)/$(TOP)_$(mode)_$(corner).lib))
$(1)_FILES := $(3)/$(TOP).lef $$($(1)_TIMING) $(3)/$(TOP)_pins.csv

$(3)/final.sha: FORCE $(if $(wildcard $(2)/final.odb),,$(2)/final.odb)
	+$$(call stamp,$(2)/final.odb $(2)/final.def $(2)/final.spef,)

# LEF abstract
$(3)/abstract/inputs.sha: $(3)/final.sha FORCE | $(TECH_LEF)
	+$$(call stamp,$(3)/final.sha $(TECH_LEF) flow/abstract.tcl scripts/abstract_lef.py scripts/def_pins.py tools/pnr_stage.tcl tools/tools.mk tools/views.mk,)

$(3)/$(TOP).lef: $(3)/abstract/inputs.sha
	$$(call layout_stage,abstract,$(3)/abstract,FLOW_INPUT_DB=$(2)/final.odb)
	python3 scripts/abstract_lef.py --lef $(3)/abstract/occupied.lef --def $(2)/final.def \
	  --tech-lef $(TECH_LEF) -o $$@

# Timing models
# The copy of drive.sdc moves its driving cell off the clock ports, and stops where a
# set_driving_cell line is written in another form and might still reach them.
$$(patsubst $(3)/$(TOP)_%.lib,$(3)/%/inputs.sha,$$($(1)_TIMING)): $(3)/%/inputs.sha: $(3)/final.sha FORCE | $(FAST_LIBS)
	+$$(call stamp,$(3)/final.sha $$(call sdc_files,$$(view_mode)) $$(VIEW_LIBS_$$(view_corner)) flow/setup.tcl flow/timing_model.tcl flow/spare_constraints.tcl tools/pnr_stage.tcl tools/tools.mk tools/views.mk,)

$$($(1)_TIMING): $(3)/$(TOP)_%.lib: $(3)/%/inputs.sha
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/s/\[all_inputs\]/[all_inputs -no_clocks]/' constraints/$$(view_mode)/drive.sdc > $(3)/$$*/drive.sdc
	@if grep '^[[:space:]]*set_driving_cell[[:space:]]' $(3)/$$*/drive.sdc | grep -q -v -e '-no_clocks'; then \
	  echo "views: constraints/$$(view_mode)/drive.sdc may give a clock port a driving cell"; exit 1; fi
	$$(call layout_stage,timing_model,$(3)/$$*,$$(call view_env,$(2),$(3)))
	@cd $(3)/$$* && echo "$$*: $$$$(paste timing_model.wns.rpt timing_model.hold.rpt)"

# Pin table
$(3)/pins/inputs.sha: $(3)/final.sha FORCE
	+$$(call stamp,$(3)/final.sha scripts/pin_table.py scripts/def_pins.py,)

$(3)/$(TOP)_pins.csv: $(3)/pins/inputs.sha
	python3 scripts/pin_table.py --def $(2)/final.def -o $$@

.PHONY: $(1) $(1)-commit
$(1): $$($(1)_FILES)

$(1)-commit: $$($(1)_FILES)
	mkdir -p $(4)
	cp $$(or $$($(1)_COMMITTED),$$($(1)_FILES)) $(4)/
endef

# 1.0's views. Sign-off compares the committed copies in views/ with freshly built ones.
VIEWS_DIR := $(BUILD)/views
$(eval $(call view_rules,views,$(FINAL_DIR),$(VIEWS_DIR),views))
VIEWS := $(views_FILES)

# SIGN-OFF
# The locked limits of the design as it is built: 900 MHz, or the speed grade's.
LIMITS ?= signoff/$(TOP).limits.toml

# The sign-off tool runs first, since the project's own checks read its extracted parasitics.
# Both always run; the target fails if either does.
# SIGNOFF_FLAGS takes --record for a run whose figures go into runs/signoff.csv.
SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)
SIGNOFF_VERDICT := $(BUILD)/signoff/$(TOP).verdict
SIGNOFF_FLAGS ?=

# Releases 1.0 to 1.3 are signed off one after the other. The 1.1 ECO starts from 1.0's sign-off
# parasitics, 1.2 from the 1.1 layout and 1.3 from 1.2's. The grade and releases 1.5, 1.6 and 1.7
# are layouts of their own, so they run beside that chain once the sources that they read are made. A
# job runner starts each release's target when those it follows have ended and when its memory
# estimate fits beside the running ones under SIGNOFF_MEMORY_GB, and holds new starts while the
# machine's free memory is low. Each release is signed off even when another fails, the runner prints
# every release's verdict lines, and the target fails if any release does. The logs, and a report of
# each target's wall time and peak memory, are written to $(BUILD)/schedule.
# A release's target runs its layout, sign-off run and own checks one after another, and the sign-off
# run holds the most memory, most of it in the timing sessions that it runs beside itself, one a
# thread. The estimates are the peaks that the runner measured in release run r32, rounded up: 23.9
# to 25.6 GB for 1.0 to 1.3 at eight threads, 17.5 for the grade at six, 16.6 and 14.1 for 1.5 and
# 1.6 at four. Release 1.7 runs 1.5's design at four threads, so it takes 1.5's estimate. The peaks
# of two targets never met there (36.4 GB at most together), so SIGNOFF_MEMORY_GB leaves the system
# 3 GB of the machine's 47 beside the runner's own guard on free memory. SIGNOFF_CORES keeps the
# targets' threads within the 15 cores, so the chain of 1.0 to 1.3 runs beside the grade, 1.5, 1.6
# and 1.7, one at a time.
SIGNOFF_MEMORY_GB := 44
SIGNOFF_CORES := 15
SIGNOFF_GB_1.0 := 26
SIGNOFF_GB_1.1 := 26
SIGNOFF_GB_1.2 := 26
SIGNOFF_GB_1.3 := 26
SIGNOFF_GB_1.4 := 18
SIGNOFF_GB_1.5 := 17
SIGNOFF_GB_1.6 := 15
SIGNOFF_GB_1.7 := 17
signoff_job = --job 'name=$(1);memory=$(SIGNOFF_GB_$(1));threads=$(2);$(if $(3),after=$(3);)command=$(MAKE) --no-print-directory signoff-$(1)'
.PHONY: signoff-1.0 signoff-1.1 signoff-1.3
signoff:
	$(MAKE) metal-sources fixes-sources grade-sources power-sources speed-sources
	python3 scripts/schedule_jobs.py --memory-gb $(SIGNOFF_MEMORY_GB) --cores $(SIGNOFF_CORES) \
	  --log-dir $(BUILD)/schedule --report $(BUILD)/schedule/report.txt \
	  $(call signoff_job,1.0,$(THREADS),) $(call signoff_job,1.1,$(THREADS),1.0) \
	  $(call signoff_job,1.2,$(THREADS),1.1) $(call signoff_job,1.3,$(THREADS),1.2) \
	  $(call signoff_job,1.4,$(GRADE_THREADS),) $(call signoff_job,1.5,$(POWER_THREADS),) \
	  $(call signoff_job,1.6,$(AREA_THREADS),) $(call signoff_job,1.7,$(SPEED_THREADS),)

# The inputs are stamped before the run and the stamp is kept only if both pass, so that an input
# edited during the run leaves the stamp stale (see HANDOFF).
signoff-1.0: $(FINAL_DIR)/final.gds views
	@rm -f $(SIGNOFF_DONE) && mkdir -p $(BUILD)/signoff && $(signoff_inputs) > $(SIGNOFF_DONE).new
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR); echo $$? > $(SIGNOFF_VERDICT)
	$(MAKE) -k checks; checks=$$?; test "$$(cat $(SIGNOFF_VERDICT))" = 0 -a $$checks -eq 0
	@mv $(SIGNOFF_DONE).new $(SIGNOFF_DONE)

# OWN CHECKS
# Scan shift, reset X, power ratios, static shares and clock trees on the netlist of CHECK_STAGE
# (the final layout by default), each in a folder of its own under $(BUILD)/checks.
include tools/checks.mk
# The release 1.1 sign-off points them at the ECO's layout, parasitics and bench.
CHECK_STAGE ?= final
CHECK_DIR ?= $(BUILD)/$(CHECK_STAGE)
CHECK_NETLIST = $(CHECK_DIR)/$(CHECK_STAGE).v
CHECK_DEF = $(CHECK_DIR)/$(CHECK_STAGE).def
CHECK_SPEF_SS ?= $(SIGNOFF_DIR)/parasitics/SS.spef
CHECK_SPEF_FF ?= $(SIGNOFF_DIR)/parasitics/FF.spef
CHECK_WORK ?= $(BUILD)/checks
CHECK_DESIGN ?= design.json

.PHONY: checks check-scan check-reset-x check-power check-static check-clocks
checks: check-scan check-reset-x check-power check-static check-clocks

check-scan:
	python3 scripts/check_scan.py --netlist $(CHECK_NETLIST) --simulator '$(NETLIST_SIMULATOR)' --work $(CHECK_WORK)/scan

check-reset-x:
	python3 scripts/check_reset_x.py --netlist $(CHECK_NETLIST) --design $(CHECK_DESIGN) --simulator '$(NETLIST_SIMULATOR)' --work $(CHECK_WORK)/reset_x

check-power:
	python3 scripts/check_power.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --liberty $(LIBS) \
	  $(if $(filter final,$(CHECK_STAGE)),--spef $(CHECK_SPEF_SS)) --simulator '$(NETLIST_SIMULATOR)' \
	  --design $(CHECK_DESIGN) --work $(CHECK_WORK)/power $(CHECK_POWER_OPTIONS)

check-static:
	python3 scripts/check_static.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --simulator '$(NETLIST_SIMULATOR)' \
	  --design $(CHECK_DESIGN) --work $(CHECK_WORK)/static

check-clocks:
	python3 scripts/check_clocks.py --def $(CHECK_DEF) --liberty $(LIBS) \
	  $(if $(filter final,$(CHECK_STAGE)),--spef-ss $(CHECK_SPEF_SS) --spef-ff $(CHECK_SPEF_FF)) --work $(CHECK_WORK)/clocks

# Release 1.5 adds bounds on the memories' Liberty power and the memory counts on its netlist: reads
# in frozen cycles at quarter load, no memory clocked in the idle window, and each memory against
# the 1.3 sources by window (plan, section Release 1.5 memory power).
# Release 1.7 scales their dynamic part by 10/9 for its 1 GHz clock and keeps 1.8 mW of macro
# leakage as it is (plan, section Release 1.7 grade).
ifneq ($(filter $(POWER_LAYOUTS),$(GRADE)),)
CHECK_POWER_OPTIONS := $(if $(filter speed,$(GRADE)),--macro-max quarter=10.9 --macro-max full=26.4,--macro-max quarter=10.0 --macro-max full=24.0)
MEMORY_WORK = $(CHECK_WORK)/memory
.PHONY: check-memory
checks: check-memory

check-memory:
	@mkdir -p $(MEMORY_WORK)
	python3 scripts/memory_access.py --design $(MEMORY_REFERENCE_DESIGN) --simulator '$(NETLIST_SIMULATOR)' \
	  --work $(MEMORY_WORK)/reference --json $(MEMORY_WORK)/reference.json > $(MEMORY_WORK)/reference.log 2>&1 \
	  || { tail -n 5 $(MEMORY_WORK)/reference.log; exit 1; }
	python3 scripts/memory_access.py --design $(CHECK_DESIGN) --netlist $(CHECK_NETLIST) --simulator '$(NETLIST_SIMULATOR)' \
	  --work $(MEMORY_WORK)/netlist --json $(MEMORY_WORK)/netlist.json --compare $(MEMORY_WORK)/reference.json \
	  --max-frozen-reads 0.15 --max-frozen-window quarter --closed-window idle

# Every port of the 1.3 and 1.5 RTL in every bench run, cycle by cycle, once with the bench's
# register-file model and once with a model that returns the new word of a row written at the same
# edge on the 1.5 side, since the two clocks of a head bank may arrive in either order.
.PHONY: check-ports
checks: check-ports

# The comparison copies each side's folder with its design description, so release 1.7 names copies
# of its own (PORTS_REFERENCE_DESIGN, PORTS_CANDIDATE_DESIGN).
PORTS_REFERENCE_DESIGN ?= $(MEMORY_REFERENCE_DESIGN)
PORTS_CANDIDATE_DESIGN ?= $(CHECK_DESIGN)
check-ports:
	python3 scripts/port_compare.py --reference $(PORTS_REFERENCE_DESIGN) --candidate $(PORTS_CANDIDATE_DESIGN) \
	  --work $(CHECK_WORK)/ports/old_word --jobs 2
	python3 scripts/port_compare.py --reference $(PORTS_REFERENCE_DESIGN) --candidate $(PORTS_CANDIDATE_DESIGN) \
	  --work $(CHECK_WORK)/ports/new_word --jobs 2 --candidate-regfile tests/netlist/fakeregfile_new_word.v
endif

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

CHECK_FLOORPLAN_SETTINGS ?=
# A derivative's floorplan check reads its outline, band, orientations and utilization bound from
# its settings (CHECK_SETTINGS).
check-floorplan: $(PLACE_DIR)/place.odb
	CHECK_DEF=$(PLACE_DIR)/place.def CHECK_SETTINGS=$(CHECK_FLOORPLAN_SETTINGS) openroad -no_splash -exit scripts/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1 \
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

# Release 1.1: the patched copy's model and case files, and its bench with mutants and coverage
test-model-eco: eco-sources
	cd $(ECO_SRC) && python3 -m unittest && python3 model/gen_cases.py --check

bench-eco: eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench-eco

# The benches of 1.0, 1.1 and 1.3 run one after the other, and beside them the flow steps of 1.0 and
# of releases 1.5, 1.6 and 1.7, each part with its log in $(BUILD)/ci-NAME.log, printed at the end.
# Three mutant benches at once would hold three sign-off runs in memory beside the flows. Release 1.7
# takes the grade's place: the grade's sources, settings and layout are frozen, 1.7 runs the same
# grade settings at the same bench clock, and make signoff still builds and signs off the grade.
CI_PARTS := benches flow-1.0 flow-1.5 flow-1.6 flow-1.7
ci_benches := test-model bench test-model-eco bench-eco test-model-metal bench-metal
ci_flow-1.0 := ci-flow
ci_flow-1.7 := bench-1.7 ci-flow-1.7
ci_flow-1.5 := bench-1.5 bench-1.5-cb4 ci-flow-1.5
ci_flow-1.6 := bench-1.6 ci-flow-1.6

ci:
	$(MAKE) eco-sources metal-sources fixes-sources grade-sources power-sources speed-sources
	@mkdir -p $(BUILD)
	@start=$$(date +%s); \
	  $(foreach part,$(CI_PARTS),{ $(MAKE) $(ci_$(part)); code=$$?; echo "ci: $(part) took $$(( $$(date +%s) - start )) s"; exit $$code; } \
	    > $(BUILD)/ci-$(part).log 2>&1 & pid_$(subst .,_,$(subst -,_,$(part)))=$$!;) \
	  failed=""; $(foreach part,$(CI_PARTS),wait $$pid_$(subst .,_,$(subst -,_,$(part))) || failed="$$failed $(part)";) \
	  for part in $(CI_PARTS); do echo "ci: $$part, from $(BUILD)/ci-$$part.log:"; cat $(BUILD)/ci-$$part.log; done; \
	  grep -h '^ci: .* took ' $(foreach part,$(CI_PARTS),$(BUILD)/ci-$(part).log); \
	  echo "ci: all parts took $$(( $$(date +%s) - start )) s"; \
	  if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# SIGN-OFF STAMPS
SIGNOFF_DONE := $(BUILD)/signoff/$(TOP).done
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)

# The configuration, its includes, the design's sources and benches and every file the
# configuration names, with the project's own checks that the sign-off target runs as well.
SIGNOFF_CHECK_FILES = tools/checks.mk tools/netlist_sim.py $(wildcard scripts/check_*.py) scripts/netlist.py \
  scripts/netlist_run.py scripts/cell_models.py scripts/saif.py scripts/power.tcl scripts/static.tcl \
  scripts/clock_tree.tcl scripts/memory_access.py $(wildcard tests/netlist/*) $(FINAL_DIR)/final.v
signoff_inputs = python3 scripts/signoff_inputs.py --config $(SIGNOFF_CONFIG) --also $(SIGNOFF_CHECK_FILES) \
  --setting '$(SIGNOFF_VERSION) $(filter-out --record,$(SIGNOFF_FLAGS))'
eco_signoff_inputs = python3 scripts/signoff_inputs.py --config $(ECO_SIGNOFF_CONFIG) \
  --also $(filter-out $(FINAL_DIR)/final.v,$(SIGNOFF_CHECK_FILES)) $(ECO_FINAL_DIR)/final.v $(ECO_SRC)/design.json \
  --setting '$(SIGNOFF_VERSION) $(filter-out --record,$(SIGNOFF_FLAGS))'

# RELEASE 1.1 SOURCES
# Release 1.1 is a functional ECO on the 1.0 database. Its RTL and bench changes are patches in
# eco/, applied to a copy of the frozen sources, so that rtl/, tb/ and the flow still build 1.0.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES = design.json $(RTL_LIST) $(RTL_FILES) $(wildcard tb/*.sv tb/*.txt tb/macros/*.v tests/cases/* tests/netlist/* model/*.py)

$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_BASE_FILES) scripts/eco_sources.py,)

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	python3 scripts/eco_sources.py --out $(ECO_SRC) $(ECO_PATCHES)

.PHONY: eco-sources eco-synth
eco-sources: $(ECO_SRC)/design.json

# Synthesis of the patched RTL, whose cones the ECO copies into the 1.0 database
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: FORCE | $(ECO_SRC)/design.json
	$(call stamp,$(ECO_SRC)/rtl/files.f $(ECO_SRC)/rtl/*.v $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(LIBS) $(LEFS) $(PARAMETERS) $(THREADS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(ECO_SRC)/rtl/files.f"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(LIBS)' SYNTH_LEFS='$(LEFS)' \
	  SYNTH_RTL_LIST=$(ECO_SRC)/rtl/files.f SYNTH_SDC='$(FLOW_SDC)' COMPARE_BYTES=$(COMPARE_BYTES) \
	  $(SYNTHESIS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst' $(ECO_SYNTH_DIR)/results.rpt

eco-synth: $(ECO_NETLIST)

# Sign-off's parasitics of the 1.0 layout. A whole sign-off run leaves them in its folder; without
# one, sign-off extracts them alone.
ECO_BASE_SPEF := $(ECO_DIR)/base/SS.spef $(ECO_DIR)/base/FF.spef

$(ECO_BASE_SPEF) &: $(FINAL_DIR)/final.odb
	@mkdir -p $(ECO_DIR)/base
	@if [ ! -s $(SIGNOFF_DIR)/parasitics/SS.spef -o ! -s $(SIGNOFF_DIR)/parasitics/FF.spef -o $(SIGNOFF_DIR)/parasitics/SS.spef -ot $(FINAL_DIR)/final.odb ]; then \
	  signoff run $(SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(ECO_DIR)/base/signoff > $(ECO_DIR)/base/signoff.log 2>&1; \
	  cp $(ECO_DIR)/base/signoff/parasitics/SS.spef $(ECO_DIR)/base/signoff/parasitics/FF.spef $(ECO_DIR)/base/; \
	else cp $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef $(ECO_DIR)/base/; fi
	@test -s $(ECO_DIR)/base/SS.spef -a -s $(ECO_DIR)/base/FF.spef

# The patch: the changed registers' cones from the patched synthesis, cut where the 1.0 database
# already carries the same signal, and the gates that the change leaves unloaded.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/patch.tcl
ECO_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach memory,$(MEMORIES),$(LEF_DIR)/$(memory).lef)

$(ECO_PATCH_DIR)/inputs.sha: FORCE | $(ECO_NETLIST) $(FINAL_DIR)/final.odb
	$(call stamp,$(NETLIST) $(ECO_NETLIST) $(FINAL_DIR)/final.v $(FINAL_DIR)/final.def scripts/eco_patch.py scripts/netlist.py,$(CELL_LIBS) $(ECO_LEFS))

$(ECO_PATCH): $(ECO_PATCH_DIR)/inputs.sha
	python3 scripts/eco_patch.py --old $(NETLIST) --new $(ECO_NETLIST) --layout $(FINAL_DIR)/final.v \
	  --def $(FINAL_DIR)/final.def --liberty $(CELL_LIBS) --lef $(ECO_LEFS) --tcl $@ --report $(ECO_PATCH_DIR)/patch.json

# The ECO stage on the routed 1.0 database
ECO_FINAL_DIR := $(ECO_DIR)/final

$(ECO_FINAL_DIR)/inputs.sha: FORCE | $(ECO_PATCH) $(ECO_BASE_SPEF) $(FAST_LIBS)
	$(call stamp,$(FINAL_DIR)/final.odb $(ECO_BASE_SPEF) $(ECO_PATCH) $(FAST_LIBS) $(FLOW_SDC) flow/setup.tcl flow/pin_edges.tcl flow/functional_eco.tcl tools/pnr_stage.tcl tools/tools.mk tools/eco.mk,$(LIBS) $(THREADS))

$(ECO_FINAL_DIR)/final.odb: $(ECO_FINAL_DIR)/inputs.sha
	$(call layout_stage,functional_eco,$(ECO_FINAL_DIR),FLOW_INPUT_DB=$(FINAL_DIR)/final.odb FLOW_SPEF_SLOW=$(ECO_DIR)/base/SS.spef FLOW_SPEF_FAST=$(ECO_DIR)/base/FF.spef FLOW_PATCH=$(ECO_PATCH) FLOW_FAST_LIBS='$(FAST_LIBS)')
	@cd $(ECO_FINAL_DIR) && cat functional_eco.cells.rpt && paste functional_eco.wns.rpt functional_eco.tns.rpt functional_eco.hold.rpt

.PHONY: eco-layout
eco-layout: $(ECO_FINAL_DIR)/final.odb

$(ECO_FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_FINAL_DIR)/final.odb
	sed -e 's@<lef-files>.*</lef-files>@$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)@' $< > $@

$(ECO_FINAL_DIR)/final.gds: $(ECO_FINAL_DIR)/final.odb $(ECO_FINAL_DIR)/klayout.lyt $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(ECO_FINAL_DIR)/final.def \
	  -rd in_files='$(GDS_CELLS)' -rd out_file=$(ECO_FINAL_DIR)/merged.gds -rd tech_file=$(ECO_FINAL_DIR)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_FINAL_DIR)/gds.log; exit 1; }
	python3 -c "$$gds_pins" $(ECO_FINAL_DIR)/merged.gds
	mv $(ECO_FINAL_DIR)/merged.gds $@

.PHONY: eco-gds
eco-gds: $(ECO_FINAL_DIR)/final.gds

# Views of the ECO's layout. The LEF abstract and the pin table must equal 1.0's, so only the
# timing models, whose AWCACHE and AWPROT outputs now have clock arcs, are committed, in views/eco.
ECO_VIEWS_DIR := $(ECO_DIR)/views
eco-views_COMMITTED = $(eco-views_TIMING)
$(eval $(call view_rules,eco-views,$(ECO_FINAL_DIR),$(ECO_VIEWS_DIR),views/eco))

# SIGN-OFF OF RELEASE 1.1
# The own checks read the ECO's netlist, parasitics and patched bench.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-eco
ECO_SIGNOFF_VERDICT := $(BUILD)/signoff/$(TOP)-eco.verdict
ECO_SIGNOFF_DONE := $(BUILD)/signoff/$(TOP)-eco.done
ECO_CHECKS := CHECK_DIR=$(ECO_FINAL_DIR) CHECK_SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
  CHECK_SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef CHECK_WORK=$(ECO_DIR)/checks CHECK_DESIGN=$(ECO_SRC)/design.json

signoff-1.1: $(ECO_FINAL_DIR)/final.gds eco-views
	@rm -f $(ECO_SIGNOFF_DONE) && mkdir -p $(BUILD)/signoff && $(eco_signoff_inputs) > $(ECO_SIGNOFF_DONE).new
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_DIR); echo $$? > $(ECO_SIGNOFF_VERDICT)
	$(MAKE) -k checks $(ECO_CHECKS); checks=$$?; test "$$(cat $(ECO_SIGNOFF_VERDICT))" = 0 -a $$checks -eq 0
	@mv $(ECO_SIGNOFF_DONE).new $(ECO_SIGNOFF_DONE)

# RELEASE 1.2 SPARE CELLS
# Groups of spare cells on the routed 1.1 layout, for later metal-only changes. Release 1.2 has
# 1.1's function, sources and synthesis. The grid pitch is the tap distance of the floorplan and the
# halo its macro halo.
SPARES_DIR := $(BUILD)/spares
SPARES_SITES_DIR := $(SPARES_DIR)/sites
SPARES_SITES := $(SPARES_SITES_DIR)/sites.tcl
SPARES_FINAL_DIR := $(SPARES_DIR)/final
SPARES_GRID := --pitch 25 --halo 1.08

$(SPARES_SITES_DIR)/inputs.sha: FORCE | $(ECO_FINAL_DIR)/final.odb
	$(call stamp,$(ECO_FINAL_DIR)/final.def scripts/spare_sites.py scripts/def_pins.py,$(LEFS) $(SPARES_GRID))

$(SPARES_SITES): $(SPARES_SITES_DIR)/inputs.sha
	python3 scripts/spare_sites.py --def $(ECO_FINAL_DIR)/final.def --lef $(LEFS) $(SPARES_GRID) \
	  --tcl $@ --report $(SPARES_SITES_DIR)/sites.json

.PHONY: spares-sites spares-layout spares-gds spares-picture spares-table
spares-sites: $(SPARES_SITES)

# The stage places the groups and routes their tie nets with the 1.1 wiring held, the splice
# writes the 1.1 DEF back with the new cells and tie nets, and the last two sessions read it in
# for the database, the netlist, the checks and the extracted timing.
$(SPARES_FINAL_DIR)/inputs.sha: FORCE | $(SPARES_SITES) $(TECH_LEF) $(FAST_LIBS)
	$(call stamp,$(ECO_FINAL_DIR)/final.def $(SPARES_SITES) $(LAYOUT_LEFS) $(FAST_LIBS) $(FLOW_SDC) flow/setup.tcl flow/spares.tcl flow/spares_db.tcl flow/spares_timing.tcl flow/spare_constraints.tcl scripts/spare_splice.py tools/pnr_stage.tcl tools/tools.mk tools/spares.mk $(SPARES_HOOKS),$(LIBS) $(THREADS))

$(SPARES_FINAL_DIR)/final.odb: $(SPARES_FINAL_DIR)/inputs.sha
	$(call layout_stage,spares,$(SPARES_FINAL_DIR),FLOW_INPUT_DEF=$(ECO_FINAL_DIR)/final.def FLOW_SITES=$(SPARES_SITES) FLOW_HOOKS=$(SPARES_HOOKS) FLOW_LOG=$(SPARES_FINAL_DIR)/spares.log)
	@grep -h '^spares:' $(SPARES_FINAL_DIR)/spares.log
	python3 scripts/spare_splice.py --base $(ECO_FINAL_DIR)/final.def --scratch $(SPARES_FINAL_DIR)/scratch.def \
	  -o $(SPARES_FINAL_DIR)/final.def --report $(SPARES_FINAL_DIR)/splice.json
	$(call layout_stage,spares_db,$(SPARES_FINAL_DIR),FLOW_INPUT_DEF=$(SPARES_FINAL_DIR)/final.def)

$(SPARES_FINAL_DIR)/final.spef: $(SPARES_FINAL_DIR)/final.odb
	$(call layout_stage,spares_timing,$(SPARES_FINAL_DIR),FLOW_INPUT_DB=$(SPARES_FINAL_DIR)/final.odb FLOW_FAST_LIBS='$(FAST_LIBS)')
	@cd $(SPARES_FINAL_DIR) && paste spares.wns.rpt spares.tns.rpt spares.hold.rpt

spares-layout: $(SPARES_FINAL_DIR)/final.spef

$(SPARES_FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(SPARES_FINAL_DIR)/final.odb
	sed -e 's@<lef-files>.*</lef-files>@$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)@' $< > $@

$(SPARES_FINAL_DIR)/final.gds: $(SPARES_FINAL_DIR)/final.spef $(SPARES_FINAL_DIR)/klayout.lyt $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(SPARES_FINAL_DIR)/final.def \
	  -rd in_files='$(GDS_CELLS)' -rd out_file=$(SPARES_FINAL_DIR)/merged.gds -rd tech_file=$(SPARES_FINAL_DIR)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py > $(SPARES_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(SPARES_FINAL_DIR)/gds.log; exit 1; }
	python3 -c "$$gds_pins" $(SPARES_FINAL_DIR)/merged.gds
	mv $(SPARES_FINAL_DIR)/merged.gds $@

spares-gds: $(SPARES_FINAL_DIR)/final.gds

# Views of the 1.2 layout. The spares add no port or arc, so the LEF abstract and pin table are
# compared with 1.0's committed ones. The timing models give the block's cell area, which the
# spares raise, so they are committed apart in views/spares.
SPARES_VIEWS_DIR := $(SPARES_DIR)/views
spares-views_COMMITTED = $(spares-views_TIMING)
$(eval $(call view_rules,spares-views,$(SPARES_FINAL_DIR),$(SPARES_VIEWS_DIR),views/spares))

# Group table for the integration notes, from the final DEF
doc/spare_groups.csv: $(SPARES_FINAL_DIR)/final.odb scripts/spare_table.py
	python3 scripts/spare_table.py --def $(SPARES_FINAL_DIR)/final.def --sites $(SPARES_SITES_DIR)/sites.json -o $@

spares-table: doc/spare_groups.csv

spares-picture: $(SPARES_FINAL_DIR)/final.odb
	rm -f runs/spares.png
	PICTURE_DEF=$(SPARES_FINAL_DIR)/final.def PICTURE_PNG=runs/spares.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/spare_picture.py > $(SPARES_FINAL_DIR)/picture.log 2>&1
	test -s runs/spares.png

# SIGN-OFF OF RELEASE 1.2
# The own checks read the 1.2 netlist and parasitics with 1.1's bench, since the function is 1.1's.
SPARES_SIGNOFF_CONFIG := signoff/$(TOP)_spares.toml
SPARES_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-spares
SPARES_SIGNOFF_VERDICT := $(BUILD)/signoff/$(TOP)-spares.verdict
SPARES_SIGNOFF_DONE := $(BUILD)/signoff/$(TOP)-spares.done
SPARES_CHECKS := CHECK_DIR=$(SPARES_FINAL_DIR) CHECK_SPEF_SS=$(SPARES_SIGNOFF_DIR)/parasitics/SS.spef \
  CHECK_SPEF_FF=$(SPARES_SIGNOFF_DIR)/parasitics/FF.spef CHECK_WORK=$(SPARES_DIR)/checks CHECK_DESIGN=$(ECO_SRC)/design.json
spares_signoff_inputs = python3 scripts/signoff_inputs.py --config $(SPARES_SIGNOFF_CONFIG) \
  --also $(filter-out $(FINAL_DIR)/final.v,$(SIGNOFF_CHECK_FILES)) $(SPARES_FINAL_DIR)/final.v $(ECO_SRC)/design.json \
  --setting '$(SIGNOFF_VERSION) $(filter-out --record,$(SIGNOFF_FLAGS))'

.PHONY: signoff-1.2
signoff-1.2: $(SPARES_FINAL_DIR)/final.gds spares-views
	@rm -f $(SPARES_SIGNOFF_DONE) && mkdir -p $(BUILD)/signoff && $(spares_signoff_inputs) > $(SPARES_SIGNOFF_DONE).new
	signoff run $(SPARES_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SPARES_SIGNOFF_DIR); echo $$? > $(SPARES_SIGNOFF_VERDICT)
	$(MAKE) -k checks $(SPARES_CHECKS); checks=$$?; test "$$(cat $(SPARES_SIGNOFF_VERDICT))" = 0 -a $$checks -eq 0
	@mv $(SPARES_SIGNOFF_DONE).new $(SPARES_SIGNOFF_DONE)

# RELEASE 1.3 METAL-ONLY FIX
# Release 1.3 fixes the stray write response in metal alone, with the spares of 1.2. Its RTL, model
# and bench changes are patches in eco/metal/, applied after 1.1's to a copy of the frozen sources.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/metal/*.patch))

$(METAL_SRC)/inputs.sha: FORCE
	$(call stamp,$(METAL_PATCHES) $(ECO_BASE_FILES) scripts/eco_sources.py,)

$(METAL_SRC)/design.json: $(METAL_SRC)/inputs.sha
	python3 scripts/eco_sources.py --out $(METAL_SRC) $(METAL_PATCHES)

.PHONY: metal-sources metal-synth test-model-metal bench-metal
metal-sources: $(METAL_SRC)/design.json

# MENDED 1.3 SOURCES
# Release 1.5's sources are 1.3's with the mends in eco/fixes/ and then eco/power/ on top. The mended
# 1.3 copy runs the same bench as 1.5, so it is the reference of 1.5's memory counts and port
# comparison, which show that eco/power/ changes no port. Release 1.3 itself stays unmended.
FIXES_DIR := $(BUILD)/fixes
FIXES_SRC := $(FIXES_DIR)/src
FIXES_PATCHES := $(METAL_PATCHES) $(sort $(wildcard eco/fixes/*.patch))

$(FIXES_SRC)/inputs.sha: FORCE
	$(call stamp,$(FIXES_PATCHES) $(ECO_BASE_FILES) scripts/eco_sources.py,)

$(FIXES_SRC)/design.json: $(FIXES_SRC)/inputs.sha
	python3 scripts/eco_sources.py --out $(FIXES_SRC) $(FIXES_PATCHES)

.PHONY: fixes-sources
fixes-sources: $(FIXES_SRC)/design.json

# Synthesis of the patched RTL, the reference of equivalence for the metal change
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v

$(METAL_SYNTH_DIR)/inputs.sha: FORCE | $(METAL_SRC)/design.json
	$(call stamp,$(METAL_SRC)/rtl/files.f $(METAL_SRC)/rtl/*.v $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(LIBS) $(LEFS) $(PARAMETERS) $(THREADS))

$(METAL_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha
	@echo "synthesis: $(METAL_SRC)/rtl/files.f"
	@SYNTH_TOP=$(TOP) SYNTH_OUT=$(METAL_SYNTH_DIR) SYNTH_THREADS=$(THREADS) SYNTH_LIBS='$(LIBS)' SYNTH_LEFS='$(LEFS)' \
	  SYNTH_RTL_LIST=$(METAL_SRC)/rtl/files.f SYNTH_SDC='$(FLOW_SDC)' COMPARE_BYTES=$(COMPARE_BYTES) \
	  $(SYNTHESIS) > $(METAL_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(METAL_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h '^cells\|^area\|^worst' $(METAL_SYNTH_DIR)/results.rpt

metal-synth: $(METAL_NETLIST)

# The change: spares and nets found by query on the 1.2 netlist and DEF, with every pin to move
METAL_PLAN_DIR := $(METAL_DIR)/plan
METAL_PLAN := $(METAL_PLAN_DIR)/plan.tcl
METAL_CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach memory,$(MEMORIES),$(LEF_DIR)/$(memory).lef)

$(METAL_PLAN_DIR)/inputs.sha: FORCE | $(SPARES_FINAL_DIR)/final.odb
	$(call stamp,$(SPARES_FINAL_DIR)/final.v $(SPARES_FINAL_DIR)/final.def scripts/metal_plan.py scripts/netlist.py,$(CELL_LIBS) $(METAL_CELL_LEFS))

$(METAL_PLAN): $(METAL_PLAN_DIR)/inputs.sha
	python3 scripts/metal_plan.py --netlist $(SPARES_FINAL_DIR)/final.v --def $(SPARES_FINAL_DIR)/final.def \
	  --lef $(METAL_CELL_LEFS) --liberty $(CELL_LIBS) --tcl $@ --report $(METAL_PLAN_DIR)/plan.json

.PHONY: metal-plan metal-layout metal-gds metal-table metal-picture signoff-1.3
metal-plan: $(METAL_PLAN)

# The stage routes the changed nets with every other net held, the splice writes the 1.2 DEF back
# with those nets replaced, and the 1.2 sessions that read a spliced layout back make the database,
# the netlist, the checks and the extracted timing.
METAL_FINAL_DIR := $(METAL_DIR)/final

$(METAL_FINAL_DIR)/inputs.sha: FORCE | $(METAL_PLAN) $(SPARES_FINAL_DIR)/final.spef $(TECH_LEF) $(FAST_LIBS)
	$(call stamp,$(SPARES_FINAL_DIR)/final.def $(SPARES_FINAL_DIR)/final.spef scripts/spef_without.py $(METAL_PLAN) $(LAYOUT_LEFS) $(FAST_LIBS) $(FLOW_SDC) flow/metal.tcl flow/metal_hold.tcl flow/metal_edits.tcl flow/metal_route.tcl flow/spares_db.tcl flow/spares_timing.tcl flow/setup.tcl flow/spare_constraints.tcl scripts/metal_splice.py tools/pnr_stage.tcl tools/tools.mk tools/metal.mk tools/spares.mk,$(LIBS) $(THREADS))

$(METAL_FINAL_DIR)/final.odb: $(METAL_FINAL_DIR)/inputs.sha
	@mkdir -p $(METAL_FINAL_DIR)
	python3 scripts/spef_without.py --spef $(SPARES_FINAL_DIR)/final.spef --plan $(METAL_PLAN_DIR)/plan.json \
	  -o $(METAL_FINAL_DIR)/held.spef
	$(call layout_stage,metal,$(METAL_FINAL_DIR),FLOW_INPUT_DEF=$(SPARES_FINAL_DIR)/final.def FLOW_PLAN=$(METAL_PLAN) \
	  FLOW_FAST_LIBS='$(FAST_LIBS)' FLOW_HELD_SPEF=$(METAL_FINAL_DIR)/held.spef)
	@cd $(METAL_FINAL_DIR) && paste metal.global_route.wns.rpt metal.global_route.whs.rpt
	@test ! -s $(METAL_FINAL_DIR)/metal.global_route.electrical.rpt || { cat $(METAL_FINAL_DIR)/metal.global_route.electrical.rpt; \
	  echo "metal: slew or load limits broken at global route"; exit 1; }
	$(call layout_stage,metal_route,$(METAL_FINAL_DIR),FLOW_INPUT_DEF=$(SPARES_FINAL_DIR)/final.def FLOW_PLAN=$(METAL_PLAN))
	@grep -h '^metal:' $(METAL_FINAL_DIR)/metal_route.log
	python3 scripts/metal_splice.py --base $(SPARES_FINAL_DIR)/final.def --scratch $(METAL_FINAL_DIR)/scratch.def \
	  --plan $(METAL_PLAN_DIR)/plan.json -o $(METAL_FINAL_DIR)/final.def --report $(METAL_FINAL_DIR)/splice.json
	$(call layout_stage,spares_db,$(METAL_FINAL_DIR),FLOW_INPUT_DEF=$(METAL_FINAL_DIR)/final.def)

$(METAL_FINAL_DIR)/final.spef: $(METAL_FINAL_DIR)/final.odb
	$(call layout_stage,spares_timing,$(METAL_FINAL_DIR),FLOW_INPUT_DB=$(METAL_FINAL_DIR)/final.odb FLOW_FAST_LIBS='$(FAST_LIBS)')
	@cd $(METAL_FINAL_DIR) && paste spares.wns.rpt spares.tns.rpt spares.hold.rpt

metal-layout: $(METAL_FINAL_DIR)/final.spef

# Slew and load of the changed nets on the extracted layout
.PHONY: metal-nets
metal-nets: $(METAL_FINAL_DIR)/final.spef
	$(call layout_stage,metal_nets,$(METAL_FINAL_DIR),FLOW_INPUT_DB=$(METAL_FINAL_DIR)/final.odb FLOW_SPEF=$(METAL_FINAL_DIR)/final.spef FLOW_PLAN=$(METAL_PLAN))
	@sort -k4 -n -r $(METAL_FINAL_DIR)/metal.nets.rpt | head -n 6

$(METAL_FINAL_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(METAL_FINAL_DIR)/final.odb
	sed -e 's@<lef-files>.*</lef-files>@$(foreach lef,$(LAYOUT_LEFS),<lef-files>$(abspath $(lef))</lef-files>)@' $< > $@

$(METAL_FINAL_DIR)/final.gds: $(METAL_FINAL_DIR)/final.spef $(METAL_FINAL_DIR)/klayout.lyt $(GDS_CELLS)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(TOP) -rd in_def=$(METAL_FINAL_DIR)/final.def \
	  -rd in_files='$(GDS_CELLS)' -rd out_file=$(METAL_FINAL_DIR)/merged.gds -rd tech_file=$(METAL_FINAL_DIR)/klayout.lyt \
	  -rd layer_map= -rd seal_file= -r $(FLOW_HOME)/util/def2stream.py > $(METAL_FINAL_DIR)/gds.log 2>&1 \
	  || { tail -n 20 $(METAL_FINAL_DIR)/gds.log; exit 1; }
	python3 -c "$$gds_pins" $(METAL_FINAL_DIR)/merged.gds
	mv $(METAL_FINAL_DIR)/merged.gds $@

metal-gds: $(METAL_FINAL_DIR)/final.gds

# Views of the 1.3 layout. The change adds no port, so the LEF abstract and pin table are compared
# with 1.0's committed ones. The timing models' largest transition moves by 0.001 ps, which
# renumbers their table templates, so they are committed apart in views/metal.
METAL_VIEWS_DIR := $(METAL_DIR)/views
metal-views_COMMITTED = $(metal-views_TIMING)
$(eval $(call view_rules,metal-views,$(METAL_FINAL_DIR),$(METAL_VIEWS_DIR),views/metal))

# Table of the spares used, the pins moved and the nets rerouted, for the integration notes
doc/metal_changes.csv: $(METAL_FINAL_DIR)/final.odb scripts/metal_table.py
	python3 scripts/metal_table.py --plan $(METAL_PLAN_DIR)/plan.json --def $(METAL_FINAL_DIR)/final.def -o $@

metal-table: doc/metal_changes.csv

metal-picture: $(METAL_FINAL_DIR)/final.odb
	rm -f runs/metal.png
	PICTURE_DEF=$(METAL_FINAL_DIR)/final.def PICTURE_PLAN=$(METAL_PLAN_DIR)/plan.json PICTURE_PNG=runs/metal.png \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/metal_picture.py > $(METAL_FINAL_DIR)/picture.log 2>&1
	test -s runs/metal.png

# Model, case files and bench of the patched copy
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml

test-model-metal: metal-sources
	cd $(METAL_SRC) && python3 -m unittest && python3 model/gen_cases.py --check

bench-metal: metal-sources
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/bench-metal

# SIGN-OFF OF RELEASE 1.3
# The own checks read the 1.3 netlist and parasitics with 1.3's bench.
METAL_SIGNOFF_DIR := $(BUILD)/signoff/$(TOP)-metal
METAL_SIGNOFF_VERDICT := $(BUILD)/signoff/$(TOP)-metal.verdict
METAL_SIGNOFF_DONE := $(BUILD)/signoff/$(TOP)-metal.done
METAL_CHECKS := CHECK_DIR=$(METAL_FINAL_DIR) CHECK_SPEF_SS=$(METAL_SIGNOFF_DIR)/parasitics/SS.spef \
  CHECK_SPEF_FF=$(METAL_SIGNOFF_DIR)/parasitics/FF.spef CHECK_WORK=$(METAL_DIR)/checks CHECK_DESIGN=$(METAL_SRC)/design.json
metal_signoff_inputs = python3 scripts/signoff_inputs.py --config $(METAL_SIGNOFF_CONFIG) \
  --also $(filter-out $(FINAL_DIR)/final.v,$(SIGNOFF_CHECK_FILES)) $(METAL_FINAL_DIR)/final.v $(METAL_SRC)/design.json \
  --setting '$(SIGNOFF_VERSION) $(filter-out --record,$(SIGNOFF_FLAGS))'

signoff-1.3: $(METAL_FINAL_DIR)/final.gds metal-views $(METAL_NETLIST)
	@rm -f $(METAL_SIGNOFF_DONE) && mkdir -p $(BUILD)/signoff && $(metal_signoff_inputs) > $(METAL_SIGNOFF_DONE).new
	signoff run $(METAL_SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF_DIR); echo $$? > $(METAL_SIGNOFF_VERDICT)
	$(MAKE) -k checks metal-m1 $(METAL_CHECKS); checks=$$?; test "$$(cat $(METAL_SIGNOFF_VERDICT))" = 0 -a $$checks -eq 0
	@mv $(METAL_SIGNOFF_DONE).new $(METAL_SIGNOFF_DONE)

# The frozen check counts a new VIA12 on an M1 pin as an M1 change, so drawn M1 (19/0) is held to
# 1.2's by a geometric XOR of the two GDS files.
.PHONY: metal-m1
metal-m1: $(SPARES_FINAL_DIR)/final.gds $(METAL_FINAL_DIR)/final.gds
	@mkdir -p $(METAL_DIR)/checks
	python3 scripts/gds_xor.py --layer 19/0 --threads 4 $^ > $(METAL_DIR)/checks/m1_xor.log 2>&1 \
	  || { cat $(METAL_DIR)/checks/m1_xor.log; exit 1; }
	@tail -n 1 $(METAL_DIR)/checks/m1_xor.log

# RELEASE 1.4: THE 1 GHz SPEED GRADE
# The 1.3 function laid out again at a 1.0 ns core clock, in the 1.0 outline with 1.0's pins. The
# grade runs the 1.0 layout rules above on the 1.3 sources in a build folder of its own, with the
# core period handed to the constraints, its own design description, limits and sign-off
# configuration, and spare groups placed after placement, before the clock tree. It pins six
# threads, so that it can run beside the 900 MHz releases, which pin eight.
GRADE_DIR := $(BUILD)/grade
GRADE_PERIOD_PS := 1000
GRADE_TARGET_NS := 1.0
GRADE_BENCH_PERIOD_NS := 0.999
GRADE_THREADS := 6
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_SIGNOFF_CONFIG := signoff/$(TOP)_1ghz.toml
GRADE_LIMITS := signoff/$(TOP)_1ghz.limits.toml
# In the grade's own make run, BUILD is already its folder.
GRADE_SPARES_DIR := $(if $(GRADE),$(BUILD),$(GRADE_DIR))/place_spares
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_DIR) GRADE=1ghz RTL_LIST=$(METAL_SRC)/rtl/files.f \
  CORE_PERIOD_PS=$(GRADE_PERIOD_PS) THREADS=$(GRADE_THREADS) SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) \
  LIMITS=$(GRADE_LIMITS) CHECK_DESIGN=$(GRADE_DESIGN) CTS_INPUT_DB=$(GRADE_SPARES_DIR)/place_spares.odb \
  FLOW_SETTINGS=flow/grade_1ghz.tcl FLOW_SETTINGS_FILES=views/plover_spw_pins.csv

ifdef CORE_PERIOD_PS
export CORE_PERIOD_PS
endif
ifdef FLOW_SETTINGS
export FLOW_SETTINGS
endif
ifdef FLOW_PATH_CLASSES
export FLOW_PATH_CLASSES
endif

# The grade's design description: 1.3's, with the bench clock a little faster than the timing
# target, so that the bench's 8 ns ring clock walks across the core cycle.
$(GRADE_DIR)/design.sha: FORCE | $(METAL_SRC)/design.json
	$(call stamp,$(METAL_SRC)/design.json scripts/grade_design.py,$(GRADE_BENCH_PERIOD_NS) $(GRADE_TARGET_NS))

$(GRADE_DESIGN): $(GRADE_DIR)/design.sha
	python3 scripts/grade_design.py --design $(METAL_SRC)/design.json --period-ns $(GRADE_BENCH_PERIOD_NS) \
	  --target-ns $(GRADE_TARGET_NS) -o $@

.PHONY: grade-sources signoff-1.4 bench-1.4 ci-flow-1.4 grade-views-commit grade-table grade-picture
grade-sources: $(METAL_SRC)/design.json $(GRADE_DESIGN)

# Any 1.0 layout target on the grade: make grade-place, grade-cts, grade-route, grade-eco, grade-gds,
# grade-views, grade-equivalence, grade-early, grade-check-floorplan, grade-checks.
grade-%: grade-sources
	+$(GRADE_MAKE) $*

# Spare groups of 1.2's kinds on 1.2's grid, found by the same site query on the placed grade and
# fixed there, so that the clock tree, repair and routing work around them.
ifdef GRADE
# The query's count guard asks for about 1% of the layout's cells in spares. At placement the
# layout holds fewer cells than when routed: 1.0 grew from 40,846 placed to 46,773 routed cells
# (runs r06 and r09), a factor of 1.145, so the guard takes 1.145% of the placed count.
# The area derivative's smaller core holds too few points on 1.2's 25 um grid, so its grid is finer
# (plan, section Release 1.6 outline).
AREA_SPARES_GRID := --pitch 19 --halo 1.08
GRADE_SPARES_GRID := $(if $(filter area,$(GRADE)),$(AREA_SPARES_GRID),$(SPARES_GRID)) --share 0.01145

$(GRADE_SPARES_DIR)/sites.sha: FORCE | $(PLACE_DIR)/place.odb
	$(call stamp,$(PLACE_DIR)/place.def scripts/spare_sites.py scripts/def_pins.py,$(LEFS) $(GRADE_SPARES_GRID))

$(GRADE_SPARES_DIR)/sites.tcl: $(GRADE_SPARES_DIR)/sites.sha
	python3 scripts/spare_sites.py --def $(PLACE_DIR)/place.def --lef $(LEFS) $(GRADE_SPARES_GRID) \
	  --tcl $@ --report $(GRADE_SPARES_DIR)/sites.json

$(GRADE_SPARES_DIR)/inputs.sha: FORCE | $(PLACE_DIR)/place.odb $(GRADE_SPARES_DIR)/sites.tcl
	$(call stamp,$(PLACE_DIR)/place.odb $(GRADE_SPARES_DIR)/sites.tcl $(FLOW_SDC) flow/setup.tcl flow/place_spares.tcl tools/pnr_stage.tcl tools/tools.mk,$(LIBS) $(THREADS))

$(GRADE_SPARES_DIR)/place_spares.odb: $(GRADE_SPARES_DIR)/inputs.sha
	$(call layout_stage,place_spares,$(GRADE_SPARES_DIR),FLOW_INPUT_DB=$(PLACE_DIR)/place.odb FLOW_SITES=$(GRADE_SPARES_DIR)/sites.tcl)
	@grep -h '^place_spares:' $(GRADE_SPARES_DIR)/place_spares.log
endif

# Timing budget: failing endpoints by unit and path group, and the worst paths, at global placement
# (ideal clocks, before repair) and with the clock tree built (before its repair).
ifdef GRADE
BUDGET_DIR := $(BUILD)/budget
.PHONY: budget
budget: $(PLACE_DIR)/place.odb $(CTS_DIR)/cts.odb
	@mkdir -p $(BUDGET_DIR)/global $(BUDGET_DIR)/tree
	$(call layout_stage,budget,$(BUDGET_DIR)/global,FLOW_INPUT_DB=$(PLACE_DIR)/global.odb FLOW_BUDGET_CLOCKS=ideal)
	$(call layout_stage,budget,$(BUDGET_DIR)/tree,FLOW_INPUT_DB=$(CTS_DIR)/tree.odb FLOW_BUDGET_CLOCKS=propagated)
	python3 scripts/budget_table.py $(BUDGET_DIR)/global/budget.endpoints.rpt $(BUDGET_DIR)/tree/budget.endpoints.rpt \
	  > $(BUDGET_DIR)/budget.txt
	@cat $(BUDGET_DIR)/budget.txt
endif

# Leakage budget of the grade: 1.3's own power check on its sign-off parasitics, with switching
# scaled from 1.111 ns to the grade's 1.0 ns, against both power ratios, and the cell counts that the
# smaller bound allows (plan, section Release 1.4 speed grade).
LEAKAGE_DIR := $(BUILD)/leakage
.PHONY: leakage-budget
leakage-budget: $(METAL_FINAL_DIR)/final.gds
	@rm -rf $(LEAKAGE_DIR) && mkdir -p $(LEAKAGE_DIR)
	signoff run $(METAL_SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(LEAKAGE_DIR)/signoff \
	  > $(LEAKAGE_DIR)/signoff.log 2>&1; test -s $(LEAKAGE_DIR)/signoff/parasitics/SS.spef \
	  || { tail -n 20 $(LEAKAGE_DIR)/signoff.log; exit 1; }
	$(MAKE) --no-print-directory check-power $(METAL_CHECKS) CHECK_SPEF_SS=$(LEAKAGE_DIR)/signoff/parasitics/SS.spef \
	  CHECK_WORK=$(LEAKAGE_DIR)/checks > $(LEAKAGE_DIR)/power_1.3.log 2>&1 || { cat $(LEAKAGE_DIR)/power_1.3.log; exit 1; }
	python3 scripts/leakage_budget.py --liberty $(LIBS) --netlist $(METAL_FINAL_DIR)/final.v \
	  --power-log $(LEAKAGE_DIR)/power_1.3.log --scale 1.111 > $(LEAKAGE_DIR)/budget.txt
	@cat $(LEAKAGE_DIR)/budget.txt

# Clock arrival at every memory's clock pins in the final layout, with the sign-off parasitics at SS
# (plan, section Release 1.4 speed grade: no chain bank's clock before the head banks').
# MEMORY_CLOCKS_LAYOUT names another release's layout folder, with CHECK_SPEF_SS its parasitics.
MEMORY_CLOCKS_LAYOUT ?= $(FINAL_DIR)
.PHONY: memory-clocks
memory-clocks: $(MEMORY_CLOCKS_LAYOUT)/final.def
	CLOCKS_DEF=$(MEMORY_CLOCKS_LAYOUT)/final.def CLOCKS_SPEF=$(CHECK_SPEF_SS) CLOCKS_LIBS='$(LIBS)' \
	  openroad -no_splash -exit scripts/memory_clocks.tcl > $(BUILD)/memory_clocks.log 2>&1 \
	  || { cat $(BUILD)/memory_clocks.log; exit 1; }
	@grep '^memory_clocks:' $(BUILD)/memory_clocks.log

# Sign-off of the grade: 1.0's sign-off rule in the grade's folder, with its configuration, and the
# own checks on its netlist with its bench clock. make signoff runs it beside the 1.0 to 1.3 chain.
signoff-1.4: grade-sources
	+$(GRADE_MAKE) signoff-1.0 SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# The grade's timing models give its own arcs, so they are committed apart in views/grade. Its LEF
# abstract and pin table must equal 1.0's committed ones.
grade-views-commit: grade-sources
	+$(GRADE_MAKE) views
	mkdir -p views/grade
	cp $(GRADE_DIR)/views/$(TOP)_*.lib views/grade/

# The grade's spare groups, from its final DEF
doc/grade_spare_groups.csv: scripts/spare_table.py FORCE
	+$(GRADE_MAKE) eco
	python3 scripts/spare_table.py --def $(GRADE_DIR)/final/final.def --sites $(GRADE_SPARES_DIR)/sites.json \
	  --source "make grade-table) from the release 1.4 layout" -o $@

grade-table: doc/grade_spare_groups.csv

grade-picture: grade-sources
	+$(GRADE_MAKE) eco
	rm -f runs/grade.png
	PICTURE_DEF=$(GRADE_DIR)/final/final.def PICTURE_PNG=runs/grade.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(GRADE_DIR)/picture.log 2>&1
	test -s runs/grade.png

# The grade's lock, design and bench at its clock, and its flow through placement with the
# equivalence proof, the early sign-off and the floorplan check
bench-1.4: grade-sources
	signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-1.4

ci-flow-1.4: grade-sources
	+$(GRADE_MAKE) place
	+$(GRADE_MAKE) equivalence
	+$(GRADE_MAKE) early
	+$(GRADE_MAKE) check-floorplan

# RELEASE 1.5: MEMORY CLOCK POWER AT PART LOAD
# Release 1.5 is a new layout of the 1.3 function at 900 MHz, with one RTL patch (eco/power/) that
# gives each head register file a clock gate per clock pin and drops the memory reads that a frozen
# compressor repeats. Its sources are 1.3's copy with that patch on top. It is laid out by 1.0's
# rules in a make run of its own, with the grade's settings mechanism: 1.0's pin table, and spare
# groups of 1.2's kinds fixed before the clock tree. The head banks' clock gates are then placed at
# their macros' clock pins. It pins four threads, so that it can run beside the 900 MHz chain and
# the grade.
POWER_DIR := $(BUILD)/power
POWER_SRC := $(POWER_DIR)/src
POWER_PATCHES := $(FIXES_PATCHES) $(sort $(wildcard eco/power/*.patch))
POWER_THREADS := 4
POWER_SIGNOFF_CONFIG := signoff/$(TOP)_power.toml
POWER_LIMITS := signoff/$(TOP)_power.limits.toml
POWER_GATES_DIR := $(if $(filter $(POWER_LAYOUTS),$(GRADE)),$(BUILD),$(POWER_DIR))/place_gates
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(POWER_DIR) GRADE=power RTL_LIST=$(POWER_SRC)/rtl/files.f \
  THREADS=$(POWER_THREADS) SIGNOFF_CONFIG=$(POWER_SIGNOFF_CONFIG) LIMITS=$(POWER_LIMITS) \
  CHECK_DESIGN=$(POWER_SRC)/design.json MEMORY_REFERENCE_DESIGN=$(FIXES_SRC)/design.json \
  CTS_INPUT_DB=$(POWER_GATES_DIR)/place_gates.odb \
  FLOW_SETTINGS=flow/power_900mhz.tcl FLOW_SETTINGS_FILES=views/plover_spw_pins.csv

$(POWER_SRC)/inputs.sha: FORCE
	$(call stamp,$(POWER_PATCHES) $(ECO_BASE_FILES) scripts/eco_sources.py,)

$(POWER_SRC)/design.json: $(POWER_SRC)/inputs.sha
	python3 scripts/eco_sources.py --out $(POWER_SRC) $(POWER_PATCHES)

.PHONY: power-sources signoff-1.5 bench-1.5 ci-flow-1.5 power-views-commit power-picture
power-sources: $(POWER_SRC)/design.json

# Any 1.0 layout target on release 1.5: make power-place, power-cts, power-route, power-eco,
# power-gds, power-views, power-equivalence, power-early, power-check-floorplan, power-checks.
power-%: power-sources
	+$(POWER_MAKE) $*

# The head banks' clock gates, one for each clock pin since release 1.5, move next to their pins
# after the spare groups are fixed, so that each gate's clock net to the macro is short.
ifneq ($(filter $(POWER_LAYOUTS),$(GRADE)),)
$(POWER_GATES_DIR)/inputs.sha: FORCE | $(GRADE_SPARES_DIR)/place_spares.odb
	$(call stamp,$(GRADE_SPARES_DIR)/place_spares.odb $(FLOW_SDC) flow/setup.tcl flow/place_gates.tcl tools/pnr_stage.tcl tools/tools.mk tools/power.mk,$(LIBS) $(THREADS))

$(POWER_GATES_DIR)/place_gates.odb: $(POWER_GATES_DIR)/inputs.sha
	$(call layout_stage,place_gates,$(POWER_GATES_DIR),FLOW_INPUT_DB=$(GRADE_SPARES_DIR)/place_spares.odb)
	@grep -h '^place_gates:' $(POWER_GATES_DIR)/place_gates.log
endif

# The baseline of release 1.5 (plan, section Release 1.5 memory power): the own power check in
# every window on the 1.3 database with sign-off's parasitics, and the memory counts on the 1.3
# netlist with the power that the memories' Liberty gives them.
BASELINE_DIR := $(BUILD)/baseline
.PHONY: power-baseline
power-baseline: $(METAL_FINAL_DIR)/final.gds
	@rm -rf $(BASELINE_DIR) && mkdir -p $(BASELINE_DIR)
	signoff run $(METAL_SIGNOFF_CONFIG) --only parasitics -j $(THREADS) --out $(BASELINE_DIR)/signoff \
	  > $(BASELINE_DIR)/signoff.log 2>&1; test -s $(BASELINE_DIR)/signoff/parasitics/SS.spef \
	  || { tail -n 20 $(BASELINE_DIR)/signoff.log; exit 1; }
	$(MAKE) --no-print-directory check-power $(METAL_CHECKS) CHECK_SPEF_SS=$(BASELINE_DIR)/signoff/parasitics/SS.spef \
	  CHECK_WORK=$(BASELINE_DIR)/checks > $(BASELINE_DIR)/power_1.3.log 2>&1 || { cat $(BASELINE_DIR)/power_1.3.log; exit 1; }
	python3 scripts/memory_access.py --design $(METAL_SRC)/design.json --netlist $(METAL_FINAL_DIR)/final.v \
	  --simulator '$(NETLIST_SIMULATOR)' --work $(BASELINE_DIR)/memory --json $(BASELINE_DIR)/memory_1.3.json \
	  --macro-power-log $(BASELINE_DIR)/power_1.3.log > $(BASELINE_DIR)/memory_1.3.txt 2>&1 \
	  || { cat $(BASELINE_DIR)/memory_1.3.txt; exit 1; }
	@grep -v '^make' $(BASELINE_DIR)/power_1.3.log
	@cat $(BASELINE_DIR)/memory_1.3.txt

# The access count of release 1.5 on the RTL, the mended 1.3 sources against 1.5's with the same
# bench, by memory and window
ACCESS_DIR := $(POWER_DIR)/access
.PHONY: power-access
power-access: fixes-sources power-sources
	@mkdir -p $(ACCESS_DIR)
	python3 scripts/memory_access.py --design $(FIXES_SRC)/design.json --simulator '$(NETLIST_SIMULATOR)' \
	  --work $(ACCESS_DIR)/1.3 --json $(ACCESS_DIR)/1.3.json > $(ACCESS_DIR)/1.3.txt 2>&1 || { cat $(ACCESS_DIR)/1.3.txt; exit 1; }
	python3 scripts/memory_access.py --design $(POWER_SRC)/design.json --simulator '$(NETLIST_SIMULATOR)' \
	  --work $(ACCESS_DIR)/1.5 --json $(ACCESS_DIR)/1.5.json --compare $(ACCESS_DIR)/1.3.json \
	  --max-frozen-reads 0.15 --max-frozen-window quarter --closed-window idle > $(ACCESS_DIR)/1.5.txt 2>&1 \
	  || { cat $(ACCESS_DIR)/1.5.txt; exit 1; }
	@cat $(ACCESS_DIR)/1.3.txt $(ACCESS_DIR)/1.5.txt

# Shift-mode hold on the routed layout of release 1.5. The layout stages hold scan_en at 0, so none
# of them times scan_en to the SE pins, and in the first 1.5 layout one such path missed hold at
# sign-off (run r27). The stage reads the ECO stage's layout with the shift mode's constraints.
# Release 1.7 runs the same stage with the grade's hold margin (flow/shift_hold_grade.tcl).
ifneq ($(filter $(POWER_LAYOUTS),$(GRADE)),)
SHIFT_HOLD_STAGE := $(if $(filter speed,$(GRADE)),shift_hold_grade,shift_hold)
$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_STAGE_DIR)/final.odb
	$(call stamp,$(ECO_STAGE_DIR)/final.odb $(ECO_STAGE_DIR)/final.spef $(FAST_LIBS) $(call sdc_files,shift) flow/setup.tcl flow/pin_edges.tcl flow/shift_hold.tcl tools/pnr_stage.tcl tools/tools.mk tools/power.mk$(if $(filter speed,$(GRADE)), flow/shift_hold_grade.tcl tools/speed.mk),$(LIBS) $(THREADS))

$(FINAL_DIR)/final.odb: $(FINAL_DIR)/inputs.sha
	$(call layout_stage,$(SHIFT_HOLD_STAGE),$(FINAL_DIR),FLOW_INPUT_DB=$(ECO_STAGE_DIR)/final.odb FLOW_SPEF=$(ECO_STAGE_DIR)/final.spef FLOW_FAST_LIBS='$(FAST_LIBS)' FLOW_SDC='$(call sdc_files,shift)')
	@grep -h '^shift_hold:' $(FINAL_DIR)/$(SHIFT_HOLD_STAGE).log
	@cd $(FINAL_DIR) && paste before.hold.rpt shift_hold.hold.rpt
endif

# Sign-off of release 1.5: 1.0's sign-off rule in its own folder, with its configuration, and the
# own checks on its netlist with the memory counts beside them.
signoff-1.5: fixes-sources power-sources
	+$(POWER_MAKE) signoff-1.0 SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# Its timing models are committed apart in views/power. Its LEF abstract and pin table must equal
# 1.0's committed ones.
power-views-commit: power-sources
	+$(POWER_MAKE) views
	mkdir -p views/power
	cp $(POWER_DIR)/views/$(TOP)_*.lib views/power/

power-picture: power-sources
	+$(POWER_MAKE) eco
	rm -f runs/power.png
	PICTURE_DEF=$(POWER_DIR)/final/final.def PICTURE_PNG=runs/power.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(POWER_DIR)/picture.log 2>&1
	test -s runs/power.png

# Release 1.5's lock, design and bench, and its flow through global placement with the equivalence
# proof, the early sign-off and the floorplan check
bench-1.5: power-sources
	signoff run $(POWER_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-1.5

# Release 1.5's bench with the compressor at COMPARE_BYTES 4, the fewest that the specification
# allows, so that the page rate is checked at both ends of the range. The page checker compares each
# compressed length with the model's, so the copy's cases are made again at 4.
POWER_CB4_SRC := $(POWER_DIR)/cb4

$(POWER_CB4_SRC)/inputs.sha: FORCE
	$(call stamp,$(POWER_PATCHES) $(ECO_BASE_FILES) scripts/eco_sources.py,)

$(POWER_CB4_SRC)/design.json: $(POWER_CB4_SRC)/inputs.sha
	python3 scripts/eco_sources.py --out $(POWER_CB4_SRC) $(POWER_PATCHES)
	sed -i -e 's/^\(  parameter COMPARE_BYTES = \)16$$/\14/' $(POWER_CB4_SRC)/rtl/plover_spw.v
	grep -q '^  parameter COMPARE_BYTES = 4$$' $(POWER_CB4_SRC)/rtl/plover_spw.v
	rm -rf $(POWER_CB4_SRC)/tests/cases
	cd $(POWER_CB4_SRC) && python3 model/gen_cases.py --compare-bytes 4

.PHONY: bench-1.5-cb4
bench-1.5-cb4: $(POWER_CB4_SRC)/design.json
	signoff run $(POWER_SIGNOFF_CONFIG) -D power=$(POWER_CB4_SRC) --only design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/bench-1.5-cb4

ci-flow-1.5: power-sources
	+$(POWER_MAKE) place
	+$(POWER_MAKE) equivalence
	+$(POWER_MAKE) early
	+$(POWER_MAKE) check-floorplan

# RELEASE 1.6: THE AREA DERIVATIVE
# Release 1.6 lays out release 1.5's sources again at 900 MHz in an outline a fifth smaller, with
# its own floorplan script and settings (flow/area_900mhz.tcl): the transpose banks in the strip
# below the band, and the pins in 1.0's order re-pitched to the new edges. Everything else is 1.5's
# rules: spare groups fixed before the clock tree (on a finer grid), the head banks' clock gates at
# their pins and the shift-mode hold stage. It pins four threads.
AREA_DIR := $(BUILD)/area
AREA_THREADS := 4
AREA_SIGNOFF_CONFIG := signoff/$(TOP)_area.toml
AREA_LIMITS := signoff/$(TOP)_area.limits.toml
AREA_SETTINGS := flow/area_900mhz.tcl
AREA_MAKE = $(MAKE) --no-print-directory BUILD=$(AREA_DIR) GRADE=area RTL_LIST=$(POWER_SRC)/rtl/files.f \
  THREADS=$(AREA_THREADS) SIGNOFF_CONFIG=$(AREA_SIGNOFF_CONFIG) LIMITS=$(AREA_LIMITS) \
  CHECK_DESIGN=$(POWER_SRC)/design.json MEMORY_REFERENCE_DESIGN=$(FIXES_SRC)/design.json \
  CTS_INPUT_DB=$(AREA_DIR)/place_gates/place_gates.odb CHECK_FLOORPLAN_SETTINGS=$(AREA_SETTINGS) \
  FLOW_SETTINGS=$(AREA_SETTINGS) FLOW_SETTINGS_FILES=views/plover_spw_pins.csv

.PHONY: signoff-1.6 bench-1.6 ci-flow-1.6 area-views-commit area-picture area-floorplan-on-1.5
# Any 1.0 layout target on release 1.6: make area-place, area-cts, area-route, area-eco, area-gds,
# area-views, area-equivalence, area-early, area-check-floorplan, area-checks.
area-%: power-sources
	+$(AREA_MAKE) $*

# Sign-off of release 1.6, with 1.5's own checks on its netlist
signoff-1.6: fixes-sources power-sources
	+$(AREA_MAKE) signoff-1.0 SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# Its LEF abstract, pin table and timing models are its own, committed in views/area.
area-views-commit: power-sources
	+$(AREA_MAKE) views
	mkdir -p views/area
	cp $(AREA_DIR)/views/$(TOP).lef $(AREA_DIR)/views/$(TOP)_pins.csv $(AREA_DIR)/views/$(TOP)_*.lib views/area/

area-picture: power-sources
	+$(AREA_MAKE) eco
	rm -f runs/area.png
	PICTURE_DEF=$(AREA_DIR)/final/final.def PICTURE_PNG=runs/area.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(AREA_DIR)/picture.log 2>&1
	test -s runs/area.png

# The derivative's floorplan check on release 1.5's placement, which must fail: 1.5 keeps 1.0's
# outline and band.
area-floorplan-on-1.5: power-sources
	+$(POWER_MAKE) place
	! CHECK_DEF=$(POWER_DIR)/place/place.def CHECK_SETTINGS=$(AREA_SETTINGS) openroad -no_splash -exit \
	  scripts/check_floorplan.tcl > $(POWER_DIR)/place/check_floorplan_area.log 2>&1
	@grep '^check_floorplan:' $(POWER_DIR)/place/check_floorplan_area.log

# Worst slack by path class (plan, section Release 1.6 outline, paths that change) on the placed
# layout and on the routed one with its parasitics: make area-path-classes or power-path-classes.
PATHS_DIR := $(BUILD)/path_classes
.PHONY: path-classes
path-classes: $(PLACE_DIR)/place.odb $(ROUTE_DIR)/route.odb
	@mkdir -p $(PATHS_DIR)/place $(PATHS_DIR)/route
	$(call layout_stage,path_classes,$(PATHS_DIR)/place,FLOW_INPUT_DB=$(PLACE_DIR)/place.odb)
	$(call layout_stage,path_classes,$(PATHS_DIR)/route,FLOW_INPUT_DB=$(ROUTE_DIR)/route.odb FLOW_SPEF=$(ROUTE_DIR)/route.spef)
	@paste -d '\n' $(PATHS_DIR)/place/path_classes.rpt /dev/null | sed -e 's/^/place  /' -e '/^place  $$/d'
	@sed -e 's/^/route  /' $(PATHS_DIR)/route/path_classes.rpt

# The worst path to each chain bank's clock-gate enable on a final layout, read with its sign-off
# parasitics at SS, at the core period GATE_PATH_PERIOD_PS, into GATE_PATH_OUT (plan, section
# Release 1.7 grade). It reads the layout as it stands and builds nothing.
GATE_PATH_LAYOUT ?= $(FINAL_DIR)
GATE_PATH_SPEF ?= $(CHECK_SPEF_SS)
GATE_PATH_PERIOD_PS ?= 1000
GATE_PATH_OUT ?= $(BUILD)/gate_path
.PHONY: gate-path
gate-path:
	@mkdir -p $(GATE_PATH_OUT)
	$(call layout_stage,gate_path,$(GATE_PATH_OUT),FLOW_INPUT_DB=$(GATE_PATH_LAYOUT)/final.odb FLOW_SPEF=$(GATE_PATH_SPEF) CORE_PERIOD_PS=$(GATE_PATH_PERIOD_PS))
	@cat $(GATE_PATH_OUT)/gate_path.txt

# The worst setup and hold path from the MBIST run register to col_ready, to the unit clock-gate
# enables and to the memory wrappers on a final layout, with its sign-off parasitics at SS, into
# RUN_REGISTER_OUT. Sign-off's functional mode times these paths; this names them by kind.
RUN_REGISTER_LAYOUT ?= $(FINAL_DIR)
RUN_REGISTER_SPEF ?= $(CHECK_SPEF_SS)
RUN_REGISTER_OUT ?= $(BUILD)/run_register_paths
.PHONY: run-register-paths
run-register-paths:
	@mkdir -p $(RUN_REGISTER_OUT)
	$(call layout_stage,run_register_paths,$(RUN_REGISTER_OUT),FLOW_INPUT_DB=$(RUN_REGISTER_LAYOUT)/final.odb FLOW_SPEF=$(RUN_REGISTER_SPEF))
	@cat $(RUN_REGISTER_OUT)/run_register_paths.txt

# Release 1.6's bench inputs are 1.5's byte for byte (the same sources, design description and
# cases), so CI runs 1.5's bench for both and adds 1.6's lock and design checks, its flow through
# global placement with the equivalence proof, the early sign-off and the floorplan check.
bench-1.6: power-sources
	signoff run $(AREA_SIGNOFF_CONFIG) --only lock,design -j $(THREADS) --out $(BUILD)/signoff/bench-1.6

ci-flow-1.6: power-sources
	+$(AREA_MAKE) place
	+$(AREA_MAKE) equivalence
	+$(AREA_MAKE) early
	+$(AREA_MAKE) check-floorplan

# RELEASE 1.7: THE 1 GHz GRADE OF RELEASE 1.5
# Release 1.7 lays out release 1.5's sources again at a 1.0 ns core clock in the 1.0 outline with
# 1.0's pins, pin order and LEF abstract, so that it takes the grade's place on the card with 1.5's
# memory power. It runs 1.0's layout rules in a make run of its own, with its own settings file
# (flow/speed_1ghz.tcl, the grade's threshold-voltage, clock-gate and hold settings and 1.0's pin
# table), its own design description (1.5's, with the bench at the grade's 0.999 ns) and the core
# period handed to the constraints. Everything else is 1.5's rules: spare groups of 1.2's kinds on
# 1.2's grid fixed before the clock tree, the head banks' clock gates at their pins and the
# shift-mode hold stage. It pins four threads.
SPEED_DIR := $(BUILD)/speed
SPEED_THREADS := 4
SPEED_DESIGN := $(SPEED_DIR)/design.json
SPEED_SIGNOFF_CONFIG := signoff/$(TOP)_1ghz_power.toml
SPEED_LIMITS := signoff/$(TOP)_1ghz_power.limits.toml
SPEED_SETTINGS := flow/speed_1ghz.tcl
# The memory counts and the port comparison read both sides at the grade's bench clock, so the
# reference is the grade's design description of the 1.3 sources.
# The port comparison copies each side's folder with its design description, and every file that a
# description lists must lie in that folder, which the grade's descriptions in build/grade and
# build/speed do not (run r34). It therefore reads copies of the 1.3 and 1.5 sources of its own, each
# with the grade's description inside.
SPEED_PORTS_DIR := $(SPEED_DIR)/ports
SPEED_PORTS_REFERENCE := $(SPEED_PORTS_DIR)/reference/design.json
SPEED_PORTS_CANDIDATE := $(SPEED_PORTS_DIR)/candidate/design.json
SPEED_MAKE = $(MAKE) --no-print-directory BUILD=$(SPEED_DIR) GRADE=speed RTL_LIST=$(POWER_SRC)/rtl/files.f \
  CORE_PERIOD_PS=$(GRADE_PERIOD_PS) THREADS=$(SPEED_THREADS) SIGNOFF_CONFIG=$(SPEED_SIGNOFF_CONFIG) \
  LIMITS=$(SPEED_LIMITS) CHECK_DESIGN=$(SPEED_DESIGN) MEMORY_REFERENCE_DESIGN=$(SPEED_PORTS_REFERENCE) \
  PORTS_REFERENCE_DESIGN=$(SPEED_PORTS_REFERENCE) PORTS_CANDIDATE_DESIGN=$(SPEED_PORTS_CANDIDATE) \
  CTS_INPUT_DB=$(SPEED_DIR)/place_gates/place_gates.odb FLOW_PATH_CLASSES=grade \
  SYNTH_EXTRA_SDC=flow/speed_synthesis.sdc \
  FLOW_SETTINGS=$(SPEED_SETTINGS) FLOW_SETTINGS_FILES=views/plover_spw_pins.csv

# The design description: 1.5's, with the bench clock a little faster than the timing target, as
# in the grade.
$(SPEED_DIR)/design.sha: FORCE | $(POWER_SRC)/design.json
	$(call stamp,$(POWER_SRC)/design.json scripts/grade_design.py,$(GRADE_BENCH_PERIOD_NS) $(GRADE_TARGET_NS))

$(SPEED_DESIGN): $(SPEED_DIR)/design.sha
	python3 scripts/grade_design.py --design $(POWER_SRC)/design.json --period-ns $(GRADE_BENCH_PERIOD_NS) \
	  --target-ns $(GRADE_TARGET_NS) -o $@

.PHONY: speed-sources signoff-1.7 bench-1.7 ci-flow-1.7 speed-views-commit speed-picture speed-leakage-budget
speed-sources: grade-sources power-sources $(SPEED_DESIGN) $(SPEED_PORTS_REFERENCE) $(SPEED_PORTS_CANDIDATE)

speed_ports_patches = $(if $(filter reference,$(1)),$(FIXES_PATCHES),$(POWER_PATCHES))
.SECONDARY: $(SPEED_PORTS_DIR)/reference/inputs.sha $(SPEED_PORTS_DIR)/candidate/inputs.sha
$(SPEED_PORTS_DIR)/%/inputs.sha: FORCE
	$(call stamp,$(call speed_ports_patches,$*) $(ECO_BASE_FILES) scripts/eco_sources.py scripts/grade_design.py,$(GRADE_BENCH_PERIOD_NS) $(GRADE_TARGET_NS))

$(SPEED_PORTS_DIR)/%/design.json: $(SPEED_PORTS_DIR)/%/inputs.sha
	python3 scripts/eco_sources.py --out $(@D) $(call speed_ports_patches,$*)
	python3 scripts/grade_design.py --design $@ --period-ns $(GRADE_BENCH_PERIOD_NS) --target-ns $(GRADE_TARGET_NS) -o $@

# Any 1.0 layout target on release 1.7: make speed-place, speed-cts, speed-route, speed-eco,
# speed-gds, speed-views, speed-equivalence, speed-early, speed-check-floorplan, speed-checks,
# speed-budget, speed-path-classes.
speed-%: speed-sources
	+$(SPEED_MAKE) $*

# Sign-off of release 1.7, with 1.5's own checks on its netlist at the bench clock and with its own
# memory bounds
signoff-1.7: speed-sources
	+$(SPEED_MAKE) signoff-1.0 SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)'

# Its timing models are committed apart in views/speed. Its LEF abstract and pin table must equal
# 1.0's committed ones.
speed-views-commit: speed-sources
	+$(SPEED_MAKE) views
	mkdir -p views/speed
	cp $(SPEED_DIR)/views/$(TOP)_*.lib views/speed/

speed-picture: speed-sources
	+$(SPEED_MAKE) eco
	rm -f runs/speed.png
	PICTURE_DEF=$(SPEED_DIR)/final/final.def PICTURE_PNG=runs/speed.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(SPEED_DIR)/picture.log 2>&1
	test -s runs/speed.png

# Leakage budget of release 1.7 (plan, section Release 1.7 grade): 1.5's own power check on its
# sign-off parasitics, with switching scaled from 1.111 ns to 1.0 ns, against both power ratios, and
# the cell counts that the smaller bound allows.
SPEED_LEAKAGE_DIR := $(SPEED_DIR)/leakage
speed-leakage-budget: power-sources
	+$(POWER_MAKE) eco
	@rm -rf $(SPEED_LEAKAGE_DIR) && mkdir -p $(SPEED_LEAKAGE_DIR)
	signoff run $(POWER_SIGNOFF_CONFIG) --only parasitics -j $(POWER_THREADS) --out $(SPEED_LEAKAGE_DIR)/signoff \
	  > $(SPEED_LEAKAGE_DIR)/signoff.log 2>&1; test -s $(SPEED_LEAKAGE_DIR)/signoff/parasitics/SS.spef \
	  || { tail -n 20 $(SPEED_LEAKAGE_DIR)/signoff.log; exit 1; }
	+$(POWER_MAKE) check-power CHECK_SPEF_SS=$(SPEED_LEAKAGE_DIR)/signoff/parasitics/SS.spef \
	  CHECK_WORK=$(SPEED_LEAKAGE_DIR)/checks > $(SPEED_LEAKAGE_DIR)/power_1.5.log 2>&1 \
	  || { cat $(SPEED_LEAKAGE_DIR)/power_1.5.log; exit 1; }
	python3 scripts/leakage_budget.py --liberty $(LIBS) --netlist $(POWER_DIR)/final/final.v \
	  --power-log $(SPEED_LEAKAGE_DIR)/power_1.5.log --scale 1.111 > $(SPEED_LEAKAGE_DIR)/budget.txt
	@cat $(SPEED_LEAKAGE_DIR)/budget.txt

# Release 1.7's lock, design and bench at the grade's clock, and its flow through global placement
# with the equivalence proof, the early sign-off and the floorplan check. They take 1.4's place in
# CI: 1.4's sources, settings and layout are frozen, 1.7 runs the same grade settings at the same
# bench clock, and make signoff still builds and signs off 1.4.
bench-1.7: speed-sources
	signoff run $(SPEED_SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench-1.7

ci-flow-1.7: speed-sources
	+$(SPEED_MAKE) place
	+$(SPEED_MAKE) equivalence
	+$(SPEED_MAKE) early
	+$(SPEED_MAKE) check-floorplan

# HANDOFF
# Views for the chip's integration, from a signed-off database: release 1.3's by default, and
# another release's with RELEASE=1.0, 1.1, 1.2, 1.4, 1.5, 1.6 or 1.7. The sign-off target stamps the content of
# its inputs when it passes, and the hand-off runs it again only when that stamp is missing or differs from
# the inputs as they are now.
RELEASE ?= 1.3
ifeq ($(RELEASE),1.0)
HANDOFF_LAYOUT := $(FINAL_DIR)
HANDOFF_CONFIG := $(SIGNOFF_CONFIG)
HANDOFF_SIGNOFF := $(SIGNOFF_DIR)
HANDOFF_DONE := $(SIGNOFF_DONE)
HANDOFF_INPUTS = $(signoff_inputs)
HANDOFF_SIGNOFF_TARGET := signoff-1.0
HANDOFF_VIEWS_TARGET := views
HANDOFF_VIEW_FILES = $(VIEWS)
HANDOFF_CHECKS := $(BUILD)/checks
HANDOFF_DIR := $(or $(HANDOFF_OUT),$(BUILD)/handoff-1.0)
else ifeq ($(RELEASE),1.1)
HANDOFF_LAYOUT := $(ECO_FINAL_DIR)
HANDOFF_CONFIG := $(ECO_SIGNOFF_CONFIG)
HANDOFF_SIGNOFF := $(ECO_SIGNOFF_DIR)
HANDOFF_DONE := $(ECO_SIGNOFF_DONE)
HANDOFF_INPUTS = $(eco_signoff_inputs)
HANDOFF_SIGNOFF_TARGET := signoff-1.1
HANDOFF_VIEWS_TARGET := eco-views
HANDOFF_VIEW_FILES = $(eco-views_FILES)
HANDOFF_CHECKS := $(ECO_DIR)/checks
HANDOFF_DIR := $(BUILD)/handoff-1.1
else ifeq ($(RELEASE),1.2)
HANDOFF_LAYOUT := $(SPARES_FINAL_DIR)
HANDOFF_CONFIG := $(SPARES_SIGNOFF_CONFIG)
HANDOFF_SIGNOFF := $(SPARES_SIGNOFF_DIR)
HANDOFF_DONE := $(SPARES_SIGNOFF_DONE)
HANDOFF_INPUTS = $(spares_signoff_inputs)
HANDOFF_SIGNOFF_TARGET := signoff-1.2
HANDOFF_VIEWS_TARGET := spares-views
HANDOFF_VIEW_FILES = $(spares-views_FILES)
HANDOFF_CHECKS := $(SPARES_DIR)/checks
HANDOFF_DIR := $(BUILD)/handoff-1.2
else ifeq ($(RELEASE),1.3)
HANDOFF_LAYOUT := $(METAL_FINAL_DIR)
HANDOFF_CONFIG := $(METAL_SIGNOFF_CONFIG)
HANDOFF_SIGNOFF := $(METAL_SIGNOFF_DIR)
HANDOFF_DONE := $(METAL_SIGNOFF_DONE)
HANDOFF_INPUTS = $(metal_signoff_inputs)
HANDOFF_SIGNOFF_TARGET := signoff-1.3
HANDOFF_VIEWS_TARGET := metal-views
HANDOFF_VIEW_FILES = $(metal-views_FILES)
HANDOFF_CHECKS := $(METAL_DIR)/checks
HANDOFF_DIR := $(BUILD)/handoff
else ifeq ($(RELEASE),1.4)
# The grade and releases 1.5 to 1.7 are handed off by 1.0's rules in their own folders, into
# build/handoff-1.4 to build/handoff-1.7.
HANDOFF_FORWARD = $(GRADE_MAKE)
HANDOFF_SOURCES := grade-sources
else ifeq ($(RELEASE),1.5)
HANDOFF_FORWARD = $(POWER_MAKE)
HANDOFF_SOURCES := power-sources
else ifeq ($(RELEASE),1.6)
HANDOFF_FORWARD = $(AREA_MAKE)
HANDOFF_SOURCES := power-sources
else ifeq ($(RELEASE),1.7)
HANDOFF_FORWARD = $(SPEED_MAKE)
HANDOFF_SOURCES := speed-sources
else
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6 or 1.7)
endif
ifdef HANDOFF_SOURCES
.PHONY: handoff
handoff: $(HANDOFF_SOURCES)
	+$(HANDOFF_FORWARD) handoff RELEASE=1.0 HANDOFF_OUT=$(BUILD)/handoff-$(RELEASE)
else
HANDOFF_WORK := $(HANDOFF_DIR)_work
HANDOFF_MODES := func shift mbist

HANDOFF_NETLISTS := $(HANDOFF_WORK)/netlists/$(TOP).v $(HANDOFF_WORK)/netlists/$(TOP).pg.v
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(TOP)_$(mode).sdc)
HANDOFF_POWER := $(foreach report,summary peak quarter idle,$(HANDOFF_DIR)/power/power_$(report).rpt)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).pg.v \
  $(HANDOFF_DIR)/$(TOP)_SS.spef $(HANDOFF_DIR)/$(TOP)_FF.spef $(HANDOFF_SDC) $(HANDOFF_POWER) \
  $(HANDOFF_DIR)/ir/ir_report.rpt

.PHONY: handoff handoff-views
handoff: $(HANDOFF_DIR)/README.txt

# The views are built first, since sign-off compares them with the committed ones. A recipe line
# that names $(MAKE) runs even under make -n, so a dry run only says that sign-off would run.
$(HANDOFF_DONE): $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_VIEWS_TARGET) FORCE
	@$(HANDOFF_INPUTS) > $@.now || exit 1; \
	  if cmp -s $@.now $@; then rm $@.now; \
	  elif [ -n "$(findstring n,$(firstword -$(MAKEFLAGS)))" ]; then rm $@.now; echo "handoff: sign-off would run"; \
	  else rm $@.now; echo "handoff: the sign-off stamp is missing or stale, so sign-off runs"; $(MAKE) $(HANDOFF_SIGNOFF_TARGET); fi

# Layout
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/final.gds $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_DONE) flow/netlists.tcl
	@mkdir -p $(HANDOFF_WORK)/netlists
	$(call layout_stage,netlists,$(HANDOFF_WORK)/netlists,FLOW_INPUT_DB=$(HANDOFF_LAYOUT)/final.odb)

$(HANDOFF_DIR)/%.v: $(HANDOFF_WORK)/netlists/%.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_DONE)
	@mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$*.spef $@

handoff-views: $(HANDOFF_VIEWS_TARGET) $(HANDOFF_DONE)
	@test -n '$(HANDOFF_VIEW_FILES)' || { echo "handoff: the views target names no files"; exit 1; }
	rm -rf $(HANDOFF_DIR)/views && mkdir -p $(HANDOFF_DIR)/views
	cp $(HANDOFF_VIEW_FILES) $(HANDOFF_DIR)/views/

# Constraints
$(HANDOFF_SDC): $(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(HANDOFF_DONE) $(HANDOFF_WORK)/netlists/$(TOP).v \
  scripts/handoff_sdc.py scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	@echo "handoff: SDC of mode $*"
	@python3 scripts/handoff_sdc.py --mode $* --config $(HANDOFF_CONFIG) --def $(HANDOFF_LAYOUT)/final.def \
	  --spef $(HANDOFF_SIGNOFF)/parasitics/SS.spef --liberty $(LIBS) --signoff $(HANDOFF_SIGNOFF) \
	  --netlist $(HANDOFF_WORK)/netlists/$(TOP).v --work $(HANDOFF_WORK)/sdc --out $@

# Power and drop
# The activity is that of the power check, which the sign-off target runs on the final netlist.
$(HANDOFF_POWER) &: $(HANDOFF_DONE) scripts/power_report.py scripts/power_report.tcl scripts/power.tcl
	@echo "handoff: power by group and unit"
	@python3 scripts/power_report.py --checks $(HANDOFF_CHECKS)/power --netlist $(HANDOFF_LAYOUT)/final.v \
	  --def $(HANDOFF_LAYOUT)/final.def --spef $(HANDOFF_SIGNOFF)/parasitics/SS.spef --liberty $(LIBS) \
	  --limits $(LIMITS) --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	  --work $(HANDOFF_WORK)/power --out $(HANDOFF_DIR)/power

$(HANDOFF_DIR)/ir/ir_report.rpt: $(HANDOFF_DONE) scripts/ir_report.py
	python3 scripts/ir_report.py --signoff $(HANDOFF_SIGNOFF) --def $(HANDOFF_LAYOUT)/final.def --config $(HANDOFF_CONFIG) \
	  --out $@

$(HANDOFF_DIR)/README.txt: handoff-views $(HANDOFF_FILES) scripts/handoff_readme.py
	python3 scripts/handoff_readme.py --dir $(HANDOFF_DIR) --signoff $(HANDOFF_SIGNOFF) --stamp $(HANDOFF_DONE) \
	  --layout $(HANDOFF_LAYOUT) --views $(HANDOFF_VIEWS_TARGET) -o $@

endif

# MUTANT PROOFS
# Equivalence of the mutated RTL with the RTL for the mutants that survive every bench. The work
# folder lies under /var/tmp, because the prover refuses a path through a symbolic link.
PROOF_WORK ?= /var/tmp/plover_spw_mutant_proofs
mutant-proofs: metal-sources
	$(MUTANT_PROOFS) $(PROOF_WORK)

# METAL DENSITY
# The block is delivered without fill. This reports how far M5 lies below the kit's density rule.
density: $(FINAL_DIR)/final.gds
	python3 scripts/metal_density.py --gds $(FINAL_DIR)/final.gds --layer M5

# PICTURE
picture: $(PLACE_DIR)/place.odb
	rm -f runs/place.png
	PICTURE_DEF=$(PLACE_DIR)/place.def PICTURE_PNG=runs/place.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(PLACE_DIR)/picture.log 2>&1
	test -s runs/place.png

# The release 1.1 ECO, with its added and removed cells marked
eco-picture: $(ECO_FINAL_DIR)/final.odb
	rm -f runs/eco.png
	PICTURE_BASE_DEF=$(FINAL_DIR)/final.def PICTURE_DEF=$(ECO_FINAL_DIR)/final.def PICTURE_PNG=runs/eco.png \
	  QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_picture.py > $(ECO_FINAL_DIR)/picture.log 2>&1
	test -s runs/eco.png

route-picture: $(FINAL_DIR)/final.odb
	rm -f runs/route.png
	PICTURE_DEF=$(FINAL_DIR)/final.def PICTURE_PNG=runs/route.png PICTURE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r scripts/picture.py > $(FINAL_DIR)/picture.log 2>&1
	test -s runs/route.png

clean:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PDN_DIR) $(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(KIT_COPY_DIR) \
	  $(EQUIVALENCE_DIR) $(BUILD)/equivalence.pass
