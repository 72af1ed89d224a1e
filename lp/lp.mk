# LOW-POWER PART
# The low-power part is release 1.0 with revision 2's patch and then lp/lp.patch applied
# to a copy of the RTL, model, bench, constraints, flow scripts and design description
# under build/lp/src. Release 1.0's own files stay as they are, so that it rebuilds to its
# released DEF. Sign-off reads the part through signoff/corr_slice_lp.toml.
LP_BUILD = $(BUILD_DIR)/lp
LP_SRC = $(LP_BUILD)/src
LP_RUN = $(abspath $(LP_BUILD))/$(DESIGN)
LP_PATCH = lp/lp.patch

.PHONY: lp_src
lp_src:
	$(call patched_source,$(LP_BUILD),$(LP_PATCH),lp_src)

# THE PART'S FLOW
# Every target of the Makefile runs on the part as lp_TARGET, for example lp_place,
# lp_gds or lp_worst_paths.
LP_ARGS = BUILD_DIR=$(LP_BUILD) RTL_INCLUDE_DIRS=$(LP_SRC)/rtl FLOW_DIR=$(LP_SRC)/flow \
  SDC_DIR=$(LP_SRC)/constraints SDC_FILE=$(LP_SRC)/constraints/playback.sdc \
  REALTIME_SDC=$(LP_SRC)/constraints/realtime.sdc TIMING_HOOK=$(PATHS_TIMING_HOOK) \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_lp.toml CI_FUNCTION_CHECKS=lock,design,bench \
  SIM_MODEL=$(LP_SRC)/model/corr_model.sv FLOORPLAN_OPEN=utilization_start

LP_RTL_ARG = RTL_SOURCES="$$(ls $(LP_SRC)/rtl/*.v | sort | tr '\n' ' ')"

lp_%: lp_src
	$(MAKE) --no-print-directory $* $(LP_ARGS) $(LP_RTL_ARG)

# EQUAL AT THE PORTS
# The part's RTL against revision 2's in one lockstep simulation, and the same run on a
# copy with a planted gate fault, which must fail.
lockstep lockstep_fault: lp_src

# OWN CHECKS AND SIGN-OFF
# Rebuilds the part from its sources, writes its views and their sums, runs the own checks
# and the lockstep run against revision 2, and the whole sign-off of
# signoff/corr_slice_lp.toml, whose frozen pins are held to release 1.0's final DEF.
.PHONY: lp_checks lp_signoff lp_views_commit
lp_checks: lp_src
	@status=0; $(MAKE) --no-print-directory lp_own_checks || status=1; \
	  $(MAKE) --no-print-directory lp_ports lockstep lockstep_fault || status=1; \
	  exit $$status

lp_signoff: lp_gds $(RUN_DIR)/final.def
	$(MAKE) --no-print-directory lp_views
	$(MAKE) --no-print-directory lp_handoff_sums
	@status=0; $(MAKE) --no-print-directory lp_checks || status=1; \
	  $(SIGNOFF) run signoff/$(DESIGN)_lp.toml -j $(THREADS) || status=1; \
	  exit $$status

# COMMITTED VIEWS
lp_views_commit: lp_views
	$(call commit_models,$(LP_RUN)/views,$(DESIGN)_lp)

# PICTURE
# The part's final layout, drawn as release 1.0's is.
doc/images/layout_lp.png: lp_src
	$(MAKE) --no-print-directory $(LP_RUN)/final.png $(LP_ARGS) $(LP_RTL_ARG)
	convert $(LP_RUN)/final.png -resize 1200x -colors 64 $@
