include tools/tools.mk
include tools/equiv.mk
include tools/sims.mk

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := corr_slice
BUILD_DIR ?= build
RUN_DIR = $(abspath $(BUILD_DIR))/$(DESIGN)
THREADS ?= 8
LAGS ?= 64

# SOURCES
RTL_SOURCES ?= $(sort $(wildcard rtl/*.v))
RTL_INCLUDE_DIRS ?= rtl
FLOW_DIR ?= flow
SDC_DIR ?= constraints
export SDC_DIR
SDC_FILE ?= constraints/playback.sdc
REALTIME_SDC ?= constraints/realtime.sdc
SCAN_SWAP := $(wildcard $(FLOW_DIR)/scan_swap.tcl)
SCAN_STITCH := $(wildcard $(FLOW_DIR)/scan_stitch.tcl)

# LIBRARIES
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
VT_TAGS = R L SL
SLOW_LIBS = $(foreach vt,$(VT_TAGS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib.gz)) \
              $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
# The fast SIMPLE RVT library comes in two releases. The fast corner takes the same
# releases as the slow one.
FAST_LIBS = $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
              $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib)
MACRO_LIBS = $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# SYNTHESIS SETTINGS
# DFFHQx4 and DFFLQx4 have no scan twin. Scan flops come in after the floorplan.
SYNTH_DONT_USE ?= DFFHQx4_* DFFLQx4_* SDF* *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_EFFORT ?= medium

export DESIGN RUN_DIR THREADS LAGS PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS SDC_FILE
export RTL_SOURCES RTL_INCLUDE_DIRS SYNTH_DONT_USE SYNTH_EFFORT

# TIMING_HOOK may name a script with the timer's own settings, which a flow reads after
# its constraints.
TIMING_HOOK ?=
export TIMING_HOOK
FLOW_SETTINGS = $(FLOW_DIR)/settings.tcl tools/tools.mk $(TIMING_HOOK) $(SDC_FILE) $(SLOW_LIBS) $(MACRO_LIBS)
# From the clock tree on, stages time both corners, and the mode SDC sources the others.
CORNER_SETTINGS = $(FLOW_SETTINGS) $(FAST_LIBS) $(sort $(wildcard $(SDC_DIR)/*.sdc)) $(EXTRACT_HOOK)

# A stage runs again only when the content of its inputs or its settings change.
# $(1) files, $(2) settings
define stamp
	@mkdir -p $(RUN_DIR)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# $(1) script, $(2) log name, then the environment
define pnr
	@echo "$(notdir $@) <- $(1)"
	@$(3) $(PNR) $(1) 2>&1 | tee $(RUN_DIR)/$(2).log > /dev/null || { tail -30 $(RUN_DIR)/$(2).log; exit 1; }
endef

# $(1) script, $(2) report name, then the environment. The report is shown, pass or fail.
define check
	@mkdir -p $(RUN_DIR); rm -f $(RUN_DIR)/$(2).txt
	@status=0; $(3) CHECK_REPORT=$(RUN_DIR)/$(2).txt $(PNR) $(1) > $(RUN_DIR)/$(2).log 2>&1 || status=$$?; \
	  if [ -s $(RUN_DIR)/$(2).txt ]; then cat $(RUN_DIR)/$(2).txt; else tail -30 $(RUN_DIR)/$(2).log; echo "$(2): no report"; status=1; fi; \
	  exit $$status
endef

.PHONY: all synth floorplan place cts_trial cts route_global route eco final gds ci_flow picture check_floorplan check_floorplan_routed clock_figures vt_share worst_paths ir_estimate outline clean FORCE
all: place

# SYNTHESIS
synth: $(RUN_DIR)/1_synth.v

$(RUN_DIR)/1_synth.sha256: FORCE
	$(call stamp,$(RTL_SOURCES) $(SDC_FILE) tools/synth.tcl tools/tools.mk $(SLOW_LIBS) $(MACRO_LIBS),LAGS=$(LAGS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_DONT_USE=$(SYNTH_DONT_USE) RTL_INCLUDE_DIRS=$(RTL_INCLUDE_DIRS))

$(RUN_DIR)/1_synth.v: $(RUN_DIR)/1_synth.sha256
	@test -n "$(RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	OUT_NETLIST=$@ $(SYNTH) > $(RUN_DIR)/1_synth.log 2>&1 || { tail -30 $(RUN_DIR)/1_synth.log; exit 1; }
	@cat $(RUN_DIR)/synth_results.txt $(RUN_DIR)/synth_units.txt

# FLOORPLAN
floorplan: $(RUN_DIR)/2_4_pdn.odb

$(RUN_DIR)/2_1_floorplan.sha256: $(RUN_DIR)/1_synth.v FORCE
	$(call stamp,$< $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/outline.tcl $(FLOW_SETTINGS),LAGS=$(LAGS))
$(RUN_DIR)/2_1_floorplan.odb: $(RUN_DIR)/2_1_floorplan.sha256
	$(call pnr,$(FLOW_DIR)/floorplan.tcl,2_1_floorplan,NETLIST=$(RUN_DIR)/1_synth.v OUT_DB=$@)

$(RUN_DIR)/2_2_macros.sha256: $(RUN_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/macros.tcl $(FLOW_SETTINGS))
$(RUN_DIR)/2_2_macros.odb: $(RUN_DIR)/2_2_macros.sha256
	$(call pnr,$(FLOW_DIR)/macros.tcl,2_2_macros,IN_DB=$(RUN_DIR)/2_1_floorplan.odb OUT_DB=$@)

$(RUN_DIR)/2_3_pins.sha256: $(RUN_DIR)/2_2_macros.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/pins.tcl $(FLOW_SETTINGS))
$(RUN_DIR)/2_3_pins.odb: $(RUN_DIR)/2_3_pins.sha256
	$(call pnr,$(FLOW_DIR)/pins.tcl,2_3_pins,IN_DB=$(RUN_DIR)/2_2_macros.odb OUT_DB=$@)

$(RUN_DIR)/2_4_pdn.sha256: $(RUN_DIR)/2_3_pins.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/grid.tcl $(FLOW_SETTINGS))
$(RUN_DIR)/2_4_pdn.odb: $(RUN_DIR)/2_4_pdn.sha256
	$(call pnr,$(FLOW_DIR)/pdn.tcl,2_4_pdn,IN_DB=$(RUN_DIR)/2_3_pins.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/2_floorplan.def)

# PLACEMENT
place: $(RUN_DIR)/3_3_place_dp.odb

$(RUN_DIR)/2_5_scan_swap.sha256: $(RUN_DIR)/2_4_pdn.odb FORCE
	$(call stamp,$< $(SCAN_SWAP) $(FLOW_SETTINGS),SCAN_SWAP=$(SCAN_SWAP))
$(RUN_DIR)/2_5_scan_swap.odb: $(RUN_DIR)/2_5_scan_swap.sha256
ifneq ($(SCAN_SWAP),)
	$(call pnr,$(SCAN_SWAP),2_5_scan_swap,IN_DB=$(RUN_DIR)/2_4_pdn.odb OUT_DB=$@)
	@test -s $@ || { echo "$(SCAN_SWAP) wrote no database"; exit 1; }
else
	cp $(RUN_DIR)/2_4_pdn.odb $@
endif

$(RUN_DIR)/3_1_place_gp.sha256: $(RUN_DIR)/2_5_scan_swap.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/place_global.tcl $(FLOW_SETTINGS))
$(RUN_DIR)/3_1_place_gp.odb: $(RUN_DIR)/3_1_place_gp.sha256
	$(call pnr,$(FLOW_DIR)/place_global.tcl,3_1_place_gp,IN_DB=$(RUN_DIR)/2_5_scan_swap.odb OUT_DB=$@)

$(RUN_DIR)/3_2_scan_stitch.sha256: $(RUN_DIR)/3_1_place_gp.odb FORCE
	$(call stamp,$< $(SCAN_STITCH) $(FLOW_SETTINGS),SCAN_STITCH=$(SCAN_STITCH))
$(RUN_DIR)/3_2_scan_stitch.odb: $(RUN_DIR)/3_2_scan_stitch.sha256
ifneq ($(SCAN_STITCH),)
	$(call pnr,$(SCAN_STITCH),3_2_scan_stitch,IN_DB=$(RUN_DIR)/3_1_place_gp.odb OUT_DB=$@)
	@test -s $@ || { echo "$(SCAN_STITCH) wrote no database"; exit 1; }
else
	cp $(RUN_DIR)/3_1_place_gp.odb $@
endif

$(RUN_DIR)/3_3_place_dp.sha256: $(RUN_DIR)/3_2_scan_stitch.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/spares.tcl $(FLOW_SETTINGS))
$(RUN_DIR)/3_3_place_dp.odb: $(RUN_DIR)/3_3_place_dp.sha256
	$(call pnr,$(FLOW_DIR)/place_detail.tcl,3_3_place_dp,IN_DB=$(RUN_DIR)/3_2_scan_stitch.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/3_place.def)
	@cat $(RUN_DIR)/3_place_report.txt

# TRIAL CLOCK TREE
cts_trial: $(RUN_DIR)/4_cts_trial.odb

$(RUN_DIR)/4_cts_trial.sha256: $(RUN_DIR)/3_3_place_dp.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/cts_trial.tcl $(REALTIME_SDC) $(FLOW_SETTINGS))
$(RUN_DIR)/4_cts_trial.odb: $(RUN_DIR)/4_cts_trial.sha256
	$(call pnr,$(FLOW_DIR)/cts_trial.tcl,4_cts_trial,CTS_STEP=build IN_DB=$(RUN_DIR)/3_3_place_dp.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/4_cts_trial.def)
	$(call pnr,$(FLOW_DIR)/cts_trial.tcl,4_cts_realtime,CTS_STEP=report IN_DB=$@ SDC_FILE=$(REALTIME_SDC))
	@cat $(RUN_DIR)/4_cts_report.txt

# CLOCK TREE
cts: $(RUN_DIR)/4_cts.odb

$(RUN_DIR)/4_cts.sha256: $(RUN_DIR)/3_3_place_dp.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/cts.tcl $(CTS_LAYER_HOOK) $(CORNER_SETTINGS))
$(RUN_DIR)/4_cts.odb: $(RUN_DIR)/4_cts.sha256
	$(call pnr,$(FLOW_DIR)/cts.tcl,4_cts,IN_DB=$(RUN_DIR)/3_3_place_dp.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/4_cts.def)
	@cat $(RUN_DIR)/4_cts_report.txt

# ROUTING
route_global: $(RUN_DIR)/5_1_route_global.odb
route: $(RUN_DIR)/5_2_route_detail.odb

$(RUN_DIR)/5_1_route_global.sha256: $(RUN_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/route_global.tcl $(CORNER_SETTINGS))
$(RUN_DIR)/5_1_route_global.odb: $(RUN_DIR)/5_1_route_global.sha256
	$(call pnr,$(FLOW_DIR)/route_global.tcl,5_1_route_global,IN_DB=$(RUN_DIR)/4_cts.odb OUT_DB=$@)
	@cat $(RUN_DIR)/5_1_route_global_report.txt

$(RUN_DIR)/5_2_route_detail.sha256: $(RUN_DIR)/5_1_route_global.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/route_detail.tcl $(CORNER_SETTINGS))
$(RUN_DIR)/5_2_route_detail.odb: $(RUN_DIR)/5_2_route_detail.sha256
	$(call pnr,$(FLOW_DIR)/route_detail.tcl,5_2_route_detail,IN_DB=$(RUN_DIR)/5_1_route_global.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/5_route.def)
	@cat $(RUN_DIR)/5_2_route_detail_report.txt

# ECO
# Repair on the routed layout, then the router mends the nets that changed.
eco: $(RUN_DIR)/5_3_eco.odb

$(RUN_DIR)/5_3_eco.sha256: $(RUN_DIR)/5_2_route_detail.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/eco.tcl $(CORNER_SETTINGS))
$(RUN_DIR)/5_3_eco.odb: $(RUN_DIR)/5_3_eco.sha256
	$(call pnr,$(FLOW_DIR)/eco.tcl,5_3_eco,IN_DB=$(RUN_DIR)/5_2_route_detail.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/5_3_eco.def)
	@sed -n '/^added\|^resized\|^removed\|^moved/!p' $(RUN_DIR)/5_3_eco_report.txt

# FILL AND FINAL VIEWS
final: $(RUN_DIR)/6_final.odb

$(RUN_DIR)/6_1_fill.sha256: $(RUN_DIR)/5_3_eco.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/fill.tcl $(CORNER_SETTINGS))
$(RUN_DIR)/6_1_fill.odb: $(RUN_DIR)/6_1_fill.sha256
	$(call pnr,$(FLOW_DIR)/fill.tcl,6_1_fill,IN_DB=$(RUN_DIR)/5_3_eco.odb OUT_DB=$@)

$(RUN_DIR)/6_final.sha256: $(RUN_DIR)/6_1_fill.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/final.tcl $(CORNER_SETTINGS))
$(RUN_DIR)/6_final.odb: $(RUN_DIR)/6_final.sha256
	$(call pnr,$(FLOW_DIR)/final.tcl,6_final,IN_DB=$(RUN_DIR)/6_1_fill.odb OUT_DB=$@ OUT_DEF=$(RUN_DIR)/final.def OUT_NETLIST=$(RUN_DIR)/final.v)
	@cat $(RUN_DIR)/6_final_report.txt

$(RUN_DIR)/final.def $(RUN_DIR)/final.v: $(RUN_DIR)/6_final.odb ;

# GDS
# The register files have no layout and stay empty cells in the GDS.
CELL_GDS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
gds: $(RUN_DIR)/final.gds

# $(1) log file
define merge_gds
	$(MERGE_GDS) --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(CELL_GDS) \
	  --empty 'fakeregfile_*' --out $@ > $(1) 2>&1 || { tail -20 $(1); exit 1; }
	@tail -3 $(1)
endef

$(RUN_DIR)/final.gds: $(RUN_DIR)/final.def scripts/merge_gds.py
	$(call merge_gds,$(RUN_DIR)/final_gds.log)

# CHECKS
# The CI flow stops after global placement and the scan stitch, and fails on any CI condition.
CI_DB ?= $(RUN_DIR)/3_2_scan_stitch.odb
ci_flow: $(if $(filter $(RUN_DIR)/%,$(CI_DB)),$(CI_DB))
	$(call check,$(FLOW_DIR)/ci_checks.tcl,ci_checks,IN_DB=$(CI_DB))

CHECK_DB ?= $(RUN_DIR)/3_3_place_dp.odb
# Items of the check that stand open in signoff/pending, separated by commas
FLOORPLAN_OPEN ?=
check_floorplan: $(if $(filter $(RUN_DIR)/%,$(CHECK_DB)),$(CHECK_DB))
	$(call check,scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(CHECK_DB) SYNTH_RESULTS=$(RUN_DIR)/synth_results.txt FLOORPLAN_OPEN="$(FLOORPLAN_OPEN)")

# The same check on the routed layout, with its own report beside the placed one.
ROUTED_CHECK_DB ?= $(RUN_DIR)/6_final.odb
check_floorplan_routed: $(if $(filter $(RUN_DIR)/%,$(ROUTED_CHECK_DB)),$(ROUTED_CHECK_DB))
	$(call check,scripts/check_floorplan.tcl,check_floorplan_routed,CHECK_DB=$(ROUTED_CHECK_DB) CHECK_ROUTED=1 SYNTH_RESULTS=$(RUN_DIR)/synth_results.txt FLOORPLAN_OPEN="$(FLOORPLAN_OPEN)")

# Clock figures and the SLVT share of a layout, by default the final one. The limits can
# be lowered to see the checks fail.
CLOCK_DB ?= $(RUN_DIR)/6_final.odb
CLOCK_SKEW_LIMIT ?= 80
CLOCK_INSERTION_LIMIT ?= 350
clock_figures: $(if $(filter $(RUN_DIR)/%,$(CLOCK_DB)),$(CLOCK_DB))
	$(call check,scripts/clock_figures.tcl,clock_figures,CHECK_DB=$(CLOCK_DB) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT))

VT_DB ?= $(RUN_DIR)/6_final.odb
SLVT_LIMIT ?= 25
vt_share: $(if $(filter $(RUN_DIR)/%,$(VT_DB)),$(VT_DB))
	$(call check,scripts/vt_share.tcl,vt_share,CHECK_DB=$(VT_DB) SLVT_LIMIT=$(SLVT_LIMIT))

# Worst setup and hold paths of each mode and corner, as a table for the run records.
# PATHS_SPEF_DIR may name a folder of SS.spef, TT.spef and FF.spef, such as sign-off's,
# to time those parasitics in place of the router's extraction.
# PATHS_TIMING_HOOK sets the timer as sign-off times, for these scripts and the ECO's.
PATHS_DB ?= $(RUN_DIR)/6_final.odb
PATHS_SPEF_DIR ?=
PATHS_TIMING_HOOK ?= tools/path_timing.tcl
export PATHS_TIMING_HOOK
worst_paths: $(if $(filter $(RUN_DIR)/%,$(PATHS_DB)),$(PATHS_DB))
	$(call check,scripts/worst_paths.tcl,worst_paths,CHECK_DB=$(PATHS_DB) PATHS_SPEF_DIR=$(PATHS_SPEF_DIR))

# Failing setup endpoints of a layout at SS, counted by the class of their path, for a
# trial placement. CLASS_TREE=1 times a layout with its clock tree by propagated clocks,
# and CLASS_ROUTED=1 extracts the wires of a routed layout.
CLASS_DB ?= $(RUN_DIR)/3_3_place_dp.odb
CLASS_TREE ?= 0
CLASS_ROUTED ?= 0
CLASS_SLACK_MAX ?= 0
endpoint_classes: $(if $(filter $(RUN_DIR)/%,$(CLASS_DB)),$(CLASS_DB))
	$(call check,scripts/endpoint_classes.tcl,endpoint_classes,CHECK_DB=$(CLASS_DB) CLASS_SDC=$(SDC_FILE) CLASS_TREE=$(CLASS_TREE) CLASS_ROUTED=$(CLASS_ROUTED) CLASS_SLACK_MAX=$(CLASS_SLACK_MAX))

# FAULTS
# Plants a fault from tests/faults in a database, in place, for the sign-off's fault entries.
FAULT_DB ?=
FAULT_SCRIPT ?=
FAULT_CHAINS ?= $(dir $(FAULT_DB))scan_chains.txt
.PHONY: fault_db
fault_db:
	@test -s "$(FAULT_DB)" || { echo "fault_db: no database $(FAULT_DB)"; exit 1; }
	@test -s "$(FAULT_SCRIPT)" || { echo "fault_db: no script $(FAULT_SCRIPT)"; exit 1; }
	FAULT_DB=$(FAULT_DB) FAULT_CHAINS=$(FAULT_CHAINS) $(PNR) $(FAULT_SCRIPT) > $(FAULT_DB).fault.log 2>&1 || { tail -20 $(FAULT_DB).fault.log; exit 1; }
	@grep '^fault:' $(FAULT_DB).fault.log

# Static drop of a layout's grid, by default the final one, at the instance powers in
# IR_POWER, the instances.tsv of a sign-off run's power check. IR_GRID builds another
# grid on the layout first, and IR_LAYER_SHARES=1 splits the worst drop by layer.
IR_DB ?= $(RUN_DIR)/6_final.odb
IR_POWER ?=
IR_LIMIT ?= 2
ir_estimate: $(if $(filter $(RUN_DIR)/%,$(IR_DB)),$(IR_DB))
	$(call check,scripts/ir_estimate.tcl,ir_estimate,CHECK_DB=$(IR_DB) POWER_FILE=$(IR_POWER) IR_LIMIT=$(IR_LIMIT) IR_GRID=$(IR_GRID) IR_LAYER_SHARES=$(IR_LAYER_SHARES))

# Workload power of a sign-off run's power check by group, by default revision 2's on
# its routed layout, with the TSV and RST tables written to POWER_OUT_DIR. POWER_LIMITS
# gives the macros' fixed power that sign-off adds.
POWER_DIR ?= $(BUILD_DIR)/signoff/rev2_power_breakdown/power
POWER_NETLIST ?= $(BUILD_DIR)/rev2/corr_slice/final.v
POWER_ACTIVITY ?= $(dir $(POWER_DIR:/=))activity/activity.tcl
POWER_LIMITS ?= signoff/corr_slice.limits.toml
POWER_LIBS ?= $(foreach vt,$(VT_TAGS),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_TT_nldm_220123.lib) $(MACRO_LIBS)
POWER_OUT_DIR ?= $(RUN_DIR)
.PHONY: power_breakdown power_breakdown_bad
power_breakdown:
	@mkdir -p $(POWER_OUT_DIR)
	python3 scripts/power_breakdown.py --power-dir $(POWER_DIR) --netlist $(POWER_NETLIST) --activity $(POWER_ACTIVITY) \
	  --liberty $(POWER_LIBS) --limits $(POWER_LIMITS) \
	  --out $(POWER_OUT_DIR)/power_breakdown.tsv --rst $(POWER_OUT_DIR)/power_breakdown.rst

# The same script on bad copies of those inputs, made in POWER_BAD_DIR, each of which it
# must fail with its own message.
POWER_BAD_DIR ?= $(BUILD_DIR)/power_breakdown_bad
power_breakdown_bad:
	@POWER_LIBS="$(POWER_LIBS)" tests/power_breakdown/bad_inputs.sh $(POWER_DIR) $(POWER_ACTIVITY) $(POWER_NETLIST) \
	  $(POWER_LIMITS) $(POWER_BAD_DIR)

# PICTURES
picture: $(RUN_DIR)/3_place.png

$(RUN_DIR)/2_floorplan.def: $(RUN_DIR)/2_4_pdn.odb ;
$(RUN_DIR)/3_place.def: $(RUN_DIR)/3_3_place_dp.odb ;
$(RUN_DIR)/4_cts_trial.def: $(RUN_DIR)/4_cts_trial.odb ;

$(RUN_DIR)/%.png: $(RUN_DIR)/%.def $(FLOW_DIR)/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ $(PICTURE) $(FLOW_DIR)/picture.tcl > $(RUN_DIR)/$*_picture.log 2>&1 || { tail -20 $(RUN_DIR)/$*_picture.log; exit 1; }
	@echo "picture: $@"

# OUTLINE
# Synthesizes once more at LAGS 40 and rewrites flow/outline.tcl from both runs.
outline: $(RUN_DIR)/1_synth.v
	@test $(LAGS) -ne 40 || { echo "outline needs a first synthesis at LAGS other than 40"; exit 1; }
	$(MAKE) synth LAGS=40 BUILD_DIR=$(RUN_DIR)/outline_40
	$(TCLSH) flow/make_outline.tcl flow/outline.tcl $(RUN_DIR)/synth_units.txt $(LAGS) \
	  $(RUN_DIR)/outline_40/$(DESIGN)/synth_units.txt 40 $(MACRO_LEFS)
	@cat flow/outline.tcl

clean:
	rm -rf $(RUN_DIR)

FORCE:

# CI
# The function checks, the flow through placement with its checks, equivalence of the
# stitched netlist with the RTL, the early sign-off on the placed DEF and the floorplan
# check, for release 1.0, revision 2, the grade and the low-power part, the port runs of
# the three parts, and the lockstep run of the part's RTL against revision 2's with its
# planted fault.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS ?= ci_function ci_flow equiv ci_early check_floorplan ci_rev2_function rev2_ports rev2_ci_flow rev2_equiv rev2_ci_early rev2_check_floorplan \
  fast_ci_function fast_ports fast_ci_flow fast_equiv fast_ci_early fast_check_floorplan \
  lp_ci_function lp_ports lp_ci_flow lp_equiv lp_ci_early lp_check_floorplan lockstep lockstep_fault

.PHONY: ci ci_function ci_early check-tools signoff release_signoff
ci:
	scripts/ci_steps.sh $(CI_STEPS)

ci_function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff/function

ci_early: $(RUN_DIR)/3_3_place_dp.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_place.def -j $(THREADS) --out $(BUILD_DIR)/signoff/early

check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) $(SIGNOFF) $(OPENROAD) $(TCLSH); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(KLAYOUT_PYTHON) -c 'import klayout.db' || { echo "KLayout's Python module is missing"; exit 1; }

# SIGN-OFF
# Revision 2, the 1.2 GHz grade and the low-power part, each rebuilt from its sources with
# its views, own scripts and whole sign-off, on release 1.0's final layout, which each
# part's frozen table reads. Every part runs even when one fails, and any failure fails
# the target. Release 1.0 itself keeps the four port defects that eco/ports.patch mends,
# so its own reset sweep and port runs fail; make release_signoff runs it.
signoff:
	@status=0; for target in rev2_signoff fast_signoff lp_signoff; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; exit $$status

# OWN CHECKS
# The project's scripts on the build's final layout and netlist. Every script runs even
# when one fails.
OWN_CHECKS = clock_figures vt_share check_floorplan check_floorplan_routed worst_paths compare_models sims latency reset_sweep switch_sdf
.PHONY: own_checks
own_checks:
	@status=0; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target in $(BUILD_DIR) failed"; status=1; }; done; \
	  $(MAKE) --no-print-directory equiv scan_shift EQUIV_DB=$(RUN_DIR)/6_final.odb || { echo "own check equiv scan_shift in $(BUILD_DIR) failed"; status=1; }; \
	  exit $$status

# Release 1.0: the layout and the views from the sources, the project's own scripts and
# the whole sign-off.
release_signoff: gds
	$(MAKE) views handoff_sums
	@status=0; $(MAKE) --no-print-directory own_checks || status=1; \
	  $(SIGNOFF) run signoff/$(DESIGN).toml -j $(THREADS) || status=1; \
	  exit $$status

# README PICTURE
# The README's picture is the final layout drawn by flow/picture.tcl and scaled down.
doc/images/layout.png: $(RUN_DIR)/final.png
	convert $< -resize 1200x -colors 64 $@

# HAND-OFF VIEWS
# The final layout's GDS, netlist, abstract and parasitics, and for each mode its
# resolved constraints and a timing model at each corner. A missing or empty view fails
# the target. VIEW_DB, VIEW_DEF, VIEW_NETLIST and VIEW_GDS may name another build's layout.
VIEW_DIR = $(RUN_DIR)/views
VIEW_WORK = $(RUN_DIR)/views_work
VIEW_MODES ?= playback realtime shift
VIEW_CORNERS ?= ss tt ff
VIEW_DB ?= $(RUN_DIR)/6_final.odb
VIEW_DEF ?= $(RUN_DIR)/final.def
VIEW_NETLIST ?= $(RUN_DIR)/final.v
VIEW_GDS ?= $(RUN_DIR)/final.gds
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/sdc/$(DESIGN)_$(mode).sdc) \
  $(addprefix $(VIEW_DIR)/sdc/constraints/,$(notdir $(sort $(wildcard $(SDC_DIR)/*.sdc))))
VIEW_FILES = $(VIEW_DIR)/$(DESIGN).gds $(VIEW_DIR)/$(DESIGN).v $(VIEW_DIR)/$(DESIGN).lef $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef) $(VIEW_MODELS)
upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: views views_commit compare_models
views: $(VIEW_FILES)
	@status=0; for file in $(VIEW_FILES); do \
	  if [ -s $$file ]; then echo "view $$file"; else echo "views: $$file is missing or empty"; status=1; fi; done; exit $$status

$(VIEW_DIR)/$(DESIGN).gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/$(DESIGN).v: $(VIEW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# The abstract is checked against the final DEF's pins and supply straps.
$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DB) $(VIEW_DEF) $(FLOW_DIR)/views.tcl scripts/check_lef.py
	@mkdir -p $(@D)
	$(call pnr,$(FLOW_DIR)/views.tcl,views_lef,VIEW_LEF=$@ IN_DB=$(VIEW_DB))
	python3 scripts/check_lef.py --lef $@ --def $(VIEW_DEF) --blocked M1-M7 --strap-layers M8 M9

# One extraction serves every corner.
$(VIEW_WORK)/$(DESIGN).spef: $(VIEW_DB) $(FLOW_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call pnr,$(FLOW_DIR)/views.tcl,views_spef,VIEW_SPEF=$@ IN_DB=$(VIEW_DB))

$(VIEW_DIR)/$(DESIGN)_%.spef: $(VIEW_WORK)/$(DESIGN).spef
	@mkdir -p $(@D)
	cp $< $@

# The source files keep each exception's reason. The resolved file of each mode is
# written by the timer after reading the mode on the final layout at SS, so its port
# budgets count from the reference pins that the constraints pick at that corner.
$(VIEW_DIR)/sdc/constraints/%.sdc: $(SDC_DIR)/%.sdc
	@mkdir -p $(@D)
	cp $< $@

VIEW_SDC_CORNER = ss
$(VIEW_DIR)/sdc/$(DESIGN)_%.sdc: $(SDC_DIR)/%.sdc $(sort $(wildcard $(SDC_DIR)/*.sdc)) $(VIEW_DB) $(VIEW_WORK)/$(DESIGN).spef $(FLOW_DIR)/views.tcl
	@mkdir -p $(@D)
	$(call pnr,$(FLOW_DIR)/views.tcl,views_sdc_$*,VIEW_MODE=$(call upper,$*) VIEW_CORNER=$(call upper,$(VIEW_SDC_CORNER)) IN_DB=$(VIEW_DB) \
	  VIEW_PARASITICS=$(VIEW_WORK)/$(DESIGN).spef SDC_FILE=$< VIEW_SDC=$@)

# The models read the mode without set_driving_cell, since the model writer counts the
# clock port's driver into every arc.
$(VIEW_WORK)/%_model.sdc: $(SDC_DIR)/%.sdc $(sort $(wildcard $(SDC_DIR)/*.sdc))
	@mkdir -p $(@D)
	@grep -q '^set_driving_cell' $< || { echo "$<: no set_driving_cell line to take out"; exit 1; }
	sed -e '/^set_driving_cell/d' $< > $@
	@sourced=$$(sed -n 's#^source \($(SDC_DIR)/[a-z_]*\.sdc\)$$#\1#p' $<); \
	  if grep -n 'set_driving_cell' $@ $$sourced; then echo "$@: driving cells remain"; rm -f $@; exit 1; fi

# $(1) mode, $(2) corner
define view_model
$(VIEW_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEW_DB) $(VIEW_WORK)/$(DESIGN).spef $(VIEW_WORK)/$(1)_model.sdc $(FLOW_DIR)/views.tcl
	@mkdir -p $$(@D)
	$$(call pnr,$(FLOW_DIR)/views.tcl,views_$(1)_$(2),VIEW_MODE=$(call upper,$(1)) VIEW_CORNER=$(call upper,$(2)) IN_DB=$(VIEW_DB) \
	  VIEW_PARASITICS=$(VIEW_WORK)/$(DESIGN).spef SDC_FILE=$(VIEW_WORK)/$(1)_model.sdc VIEW_LIB=$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

# MODEL CHECK
# Reads each model back with its mode's resolved constraints and compares port arcs with
# the block's flat timing at the same corner. COMPARE_MODEL_DIR can point at other models.
COMPARE_MODEL_DIR ?= $(VIEW_DIR)
COMPARE_BOUND_PS ?= 5
COMPARE_BOUND_SHARE ?= 0.02
compare_models: $(VIEW_MODELS) $(VIEW_SDCS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)
	$(call check,scripts/compare_models.tcl,compare_models,IN_DB=$(VIEW_DB) VIEW_DIR=$(VIEW_DIR) MODEL_DIR=$(COMPARE_MODEL_DIR) \
	  VIEW_MODES="$(VIEW_MODES)" VIEW_CORNERS="$(VIEW_CORNERS)" SDC_CORNER=$(VIEW_SDC_CORNER) BOUND_PS=$(COMPARE_BOUND_PS) BOUND_SHARE=$(COMPARE_BOUND_SHARE))

# COMMITTED VIEWS
# The abstract and each mode's SS and FF models are committed under views/, copied from
# a build of the signed-off layout by this target.
# Revision 2's and the grade's models are committed beside them under names of their own.
# $(1) the build's view folder, $(2) the name
COMMITTED_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,ss ff,$(DESIGN)_$(mode)_$(corner).lib))
define commit_models
	@for file in $(COMMITTED_MODELS); do cp $(1)/$$file views/$(2)_$${file#$(DESIGN)_}; echo "views/$(2)_$${file#$(DESIGN)_}"; done
endef

views_commit: views
	@mkdir -p views
	cp $(VIEW_DIR)/$(DESIGN).lef views/$(DESIGN).lef
	$(call commit_models,$(VIEW_DIR),$(DESIGN))

# HAND-OFF CHECKSUMS
# The sha256 of every hand-off view and of the final DEF, so that a later rebuild can be
# compared with a release's run record.
HANDOFF_DEF ?= $(VIEW_DEF)
.PHONY: handoff_sums
handoff_sums: views
	@test -s $(HANDOFF_DEF) || { echo "handoff_sums: no DEF $(HANDOFF_DEF)"; exit 1; }
	@{ cd $(VIEW_DIR) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum; } > $(RUN_DIR)/handoff_sums.new
	@echo "$$(sha256sum < $(HANDOFF_DEF) | cut -d' ' -f1)  $(notdir $(HANDOFF_DEF))" >> $(RUN_DIR)/handoff_sums.new
	@mv $(RUN_DIR)/handoff_sums.new $(VIEW_DIR)/SHA256SUMS
	@cat $(VIEW_DIR)/SHA256SUMS

# LATENCY
include tools/latency.mk

# RESET SWEEP
include tools/reset_sweep.mk

# PIN ORDER
# The neighbors' pin order, generated from the final DEF, which must match the pin plan.
$(RUN_DIR)/pin_plan.txt: $(RUN_DIR)/2_3_pins.odb ;

doc/pin_order.rst: $(RUN_DIR)/final.def $(RUN_DIR)/pin_plan.txt scripts/pin_order.py
	python3 scripts/pin_order.py $< $@ --plan $(RUN_DIR)/pin_plan.txt

# MODE SWITCH WITH DELAYS
# The mode switch on the routed netlist, with cell and wire delays of its own layout at SS
# and FF. SDF_NETLIST and SDF_DB may name another layout, such as a metal ECO's, with
# SDF_DIR for its results.
SDF_NETLIST ?= $(RUN_DIR)/final.v
SDF_DB ?= $(RUN_DIR)/6_final.odb
SDF_DIR ?= $(RUN_DIR)/switch_sdf
SDF_CORNERS ?= ss ff

# Each corner's delays are written in a session of its own.
$(SDF_DIR)/$(DESIGN)_%.sdf: $(SDF_DB) scripts/write_sdf.tcl $(CORNER_SETTINGS)
	@mkdir -p $(@D)
	SDF_CORNER=$* IN_DB=$(SDF_DB) OUT_SDF=$@ $(PNR) scripts/write_sdf.tcl > $(SDF_DIR)/sdf_$*.log 2>&1 \
	  || { tail -20 $(SDF_DIR)/sdf_$*.log; rm -f $@; exit 1; }
	@grep '^sdf:' $(SDF_DIR)/sdf_$*.log

$(SDF_DIR)/leaves.svh: $(SDF_DB) scripts/clock_leaves.tcl $(FLOW_DIR)/settings.tcl
	@mkdir -p $(@D)
	IN_DB=$(SDF_DB) OUT_LEAVES=$@ $(PNR) scripts/clock_leaves.tcl > $(SDF_DIR)/leaves.log 2>&1 \
	  || { tail -20 $(SDF_DIR)/leaves.log; rm -f $@; exit 1; }
	@grep '^leaf' $(SDF_DIR)/leaves.log

include tools/switch_sdf.mk

# COMMIT TIMELINE PROBE
# The bench's commits run at several clk_a periods, with the commit handshake's events
# written beside it (make fast_commits_probe for the 1.2 GHz grade); the same run on RTL
# with a planted late-take fault, which the bench must fail (commits_fault); and the
# leads of the core_reset, regs and resets runs before a boundary (leads_probe). They
# are measurements for the run records, not own checks.
include tools/commits_probe.mk

# LOCKSTEP
# Two RTL copies of the slice run side by side on the same random stimulus, with every
# output compared at every clock edge: revision 2 as the reference against the low-power
# RTL by default (lockstep), and against a copy with a planted fault, which must fail
# (lockstep_fault). LOCKSTEP_REF_RTL and LOCKSTEP_DUT_RTL name other folders.
include tools/lockstep.mk

# PORT DEFECTS
# Directed runs for the end of a stream, a RATIO change between codes 2 and 3 and an ABORT
# while a frame waits for lag_ready, on any part as rev2_ports, fast_ports or lp_ports.
# Release 1.0's own RTL has neither mend, so plain make ports fails on it.
include tools/ports.mk

# PATCHED SOURCES
# The grade and the low-power part are release 1.0 with revision 2's patch and then their
# own patch applied to a copy of the RTL, model, bench, constraints, flow scripts and
# design description. The copy's own paths are moved under it, since the constraints and
# the flow scripts name each other from the project's root, and the copy is rewritten only
# where its content changes, so that the stages behind it keep their stamps.
# $(1) build folder, $(2) the part's own patch or nothing, $(3) target name, $(4) the name
# of a variable with one more command on the new copy, or nothing. Every part takes
# revision 2's patch and the port mends before its own patch. PORTS_PATCH= leaves the
# mends out, for a copy as the parts were before them.
PATCHED_COPIED = rtl model tb constraints flow design.json
PORTS_PATCH ?= eco/ports.patch
define patched_source
	@rm -rf $(1)/src.new && mkdir -p $(1)/src.new $(1)/src
	@cp -r $(PATCHED_COPIED) $(1)/src.new/
	@for patch_file in $(REV2_PATCH) $(PORTS_PATCH) $(2); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(1)/src.new < $$patch_file || { echo "$(3): $$patch_file does not apply"; exit 1; }; \
	  done
	@sed -i -e 's#^source constraints/#source $(1)/src/constraints/#' $(1)/src.new/constraints/*.sdc
	@sed -i -e 's#\([ {"]\)constraints/#\1$(1)/src/constraints/#g' $(1)/src.new/flow/*.tcl
	@sed -i -e 's#"\(rtl\|model\|tb\|constraints\)/#"$(1)/src/\1/#' $(1)/src.new/design.json
	@if grep -n '^source constraints/' $(1)/src.new/constraints/*.sdc; then echo "$(3): a constraint file still names release 1.0's"; exit 1; fi
	$(if $(4),$($(4)))
	@rsync -rc --delete $(1)/src.new/ $(1)/src/
	@rm -rf $(1)/src.new
	@echo "$(3): $(1)/src patched by $(strip $(REV2_PATCH) $(PORTS_PATCH) $(2))"
endef

# REVISION 2
include eco/eco.mk

# 1.2 GHZ SPEED GRADE
include fast/fast.mk

# LOW-POWER PART
include lp/lp.mk
