# 1.2 GHZ SPEED GRADE
# The grade is release 1.0 with revision 2's patch and then fast/grade.patch applied to a
# copy of the RTL, model, bench, constraints, flow scripts and design description under
# build/fast/src. Release 1.0's own files stay as they are, so that it rebuilds to its
# released DEF. Sign-off reads the grade through signoff/corr_slice_fast.toml.
FAST_BUILD = $(BUILD_DIR)/fast
FAST_SRC = $(FAST_BUILD)/src
FAST_RUN = $(abspath $(FAST_BUILD))/$(DESIGN)
FAST_PATCH = fast/grade.patch

.PHONY: fast_src

# The grade's copy also gets a design description at 1.0 ns, for its bench at release 1.0's
# period.
FAST_SRC_EXTRA = @sed -e 's\# +period_ns=0.832"\#"\#' -e 's\#"\(period\|target\)_ns": 0.833\#"\1_ns": 1.0\#' \
  $(FAST_BUILD)/src.new/design.json > $(FAST_BUILD)/src.new/design_1ns.json

fast_src:
	$(call patched_source,$(FAST_BUILD),$(FAST_PATCH),fast_src,FAST_SRC_EXTRA)

# THE GRADE'S FLOW
# Every target of the Makefile runs on the grade as fast_TARGET, for example fast_place,
# fast_gds or fast_worst_paths. The RTL list is read once the copy exists.
FAST_ARGS = BUILD_DIR=$(FAST_BUILD) RTL_INCLUDE_DIRS=$(FAST_SRC)/rtl FLOW_DIR=$(FAST_SRC)/flow \
  SDC_DIR=$(FAST_SRC)/constraints SDC_FILE=$(FAST_SRC)/constraints/playback.sdc \
  REALTIME_SDC=$(FAST_SRC)/constraints/realtime.sdc TIMING_HOOK=$(PATHS_TIMING_HOOK) \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_fast.toml CI_FUNCTION_CHECKS=lock,design,bench FLOORPLAN_OPEN=utilization_start

FAST_RTL_ARG = RTL_SOURCES="$$(ls $(FAST_SRC)/rtl/*.v | sort | tr '\n' ' ')"

fast_%: fast_src
	$(MAKE) --no-print-directory $* $(FAST_ARGS) $(FAST_RTL_ARG)

# OWN CHECKS ON THE GRADE
# The project's simulations run clk_a at 416 ps halves and hold the delay-free clk_core
# pulses to 416 ps. With the layout's delays each pin is held to its own steady clk_a
# phases, which must be 408 ps or more.
FAST_SIM_ARGS = SIM_MODEL=$(FAST_SRC)/model/corr_model.sv SIM_PLUSARGS="+clk_a_half_ns=0.416 +pulse_limit_ps=416" \
  SWITCH_SDF_PLUSARGS="+clk_a_half_ns=0.416 +half_period_ps=416 +phase_floor_ps=408" \
  SWITCH_SDF_TABLE_ARGS="--half-period-ps 416 --floor-ps 408"

.PHONY: fast_checks fast_signoff fast_commits_probe fast_commits_fault fast_leads_probe
# The bench's commits run on the grade's RTL, bench and model at several periods
fast_commits_probe: fast_src
	$(MAKE) --no-print-directory commits_probe $(FAST_ARGS) $(FAST_RTL_ARG) SIM_MODEL=$(FAST_SRC)/model/corr_model.sv \
	  COMMITS_PROBE_BENCH=$(FAST_SRC)/tb/corr_slice_tb.sv

# The other runs that place register traffic before a boundary, on the grade's RTL
fast_leads_probe: fast_src
	$(MAKE) --no-print-directory leads_probe $(FAST_ARGS) $(FAST_RTL_ARG) SIM_MODEL=$(FAST_SRC)/model/corr_model.sv \
	  COMMITS_PROBE_BENCH=$(FAST_SRC)/tb/corr_slice_tb.sv

# The same run on the grade's RTL with the planted late-take fault: the bench must fail it
fast_commits_fault: fast_src
	$(MAKE) --no-print-directory commits_fault $(FAST_ARGS) $(FAST_RTL_ARG) SIM_MODEL=$(FAST_SRC)/model/corr_model.sv \
	  COMMITS_PROBE_BENCH=$(FAST_SRC)/tb/corr_slice_tb.sv

fast_checks: fast_src
	@status=0; $(MAKE) --no-print-directory fast_own_checks $(FAST_SIM_ARGS) || status=1; \
	  $(MAKE) --no-print-directory fast_ports || status=1; \
	  exit $$status

# Rebuilds the grade from its sources, writes its views and their sums, runs the own
# checks and the whole sign-off of signoff/corr_slice_fast.toml, whose frozen pins are
# held to release 1.0's final DEF.
fast_signoff: fast_gds $(RUN_DIR)/final.def
	$(MAKE) --no-print-directory fast_views
	$(MAKE) --no-print-directory fast_handoff_sums
	@status=0; $(MAKE) --no-print-directory fast_checks || status=1; \
	  $(SIGNOFF) run signoff/$(DESIGN)_fast.toml -j $(THREADS) || status=1; \
	  exit $$status

# COMMITTED VIEWS
.PHONY: fast_views_commit
fast_views_commit: fast_views
	$(call commit_models,$(FAST_RUN)/views,$(DESIGN)_fast)

# PICTURE
# The grade's final layout, drawn as release 1.0's is.
doc/images/layout_fast.png: fast_src
	$(MAKE) --no-print-directory $(FAST_RUN)/final.png $(FAST_ARGS) $(FAST_RTL_ARG)
	convert $(FAST_RUN)/final.png -resize 1200x -colors 64 $@
