# REVISION 2
# Revision 2 is release 1.0 with eco/rev2.patch and the port mends of eco/ports.patch
# applied to a copy of the RTL, model, bench, constraints, flow scripts and design
# description under build/rev2/src, laid out again on release 1.0's outline, pins and grid.
# Release 1.0's own files stay as they are, so that it rebuilds to its released DEF.
# Sign-off reads the revision through signoff/corr_slice_rev2.toml.
REV2_BUILD = $(BUILD_DIR)/rev2
REV2_SRC = $(REV2_BUILD)/src
REV2_RUN = $(abspath $(REV2_BUILD))/$(DESIGN)
REV2_PATCH = eco/rev2.patch

.PHONY: rev2_src
rev2_src:
	$(call patched_source,$(REV2_BUILD),,rev2_src)

# THE REVISION'S FLOW
# Every target of the Makefile runs on the revision as rev2_TARGET, for example rev2_place,
# rev2_gds or rev2_worst_paths.
REV2_ARGS = BUILD_DIR=$(REV2_BUILD) RTL_INCLUDE_DIRS=$(REV2_SRC)/rtl FLOW_DIR=$(REV2_SRC)/flow \
  SDC_DIR=$(REV2_SRC)/constraints SDC_FILE=$(REV2_SRC)/constraints/playback.sdc \
  REALTIME_SDC=$(REV2_SRC)/constraints/realtime.sdc TIMING_HOOK=$(PATHS_TIMING_HOOK) \
  SIGNOFF_CONFIG=signoff/$(DESIGN)_rev2.toml CI_FUNCTION_CHECKS=lock,design,bench \
  SIM_MODEL=$(REV2_SRC)/model/corr_model.sv

REV2_RTL_ARG = RTL_SOURCES="$$(ls $(REV2_SRC)/rtl/*.v | sort | tr '\n' ' ')"

rev2_%: rev2_src
	$(MAKE) --no-print-directory $* $(REV2_ARGS) $(REV2_RTL_ARG)

# OWN CHECKS AND SIGN-OFF
# Rebuilds the revision from its sources, writes its views and their sums, runs the own
# checks and the whole sign-off of signoff/corr_slice_rev2.toml, whose frozen pins are held
# to release 1.0's final DEF.
.PHONY: rev2_checks rev2_signoff rev2_views_commit
rev2_checks: rev2_src
	@status=0; $(MAKE) --no-print-directory rev2_own_checks || status=1; \
	  $(MAKE) --no-print-directory rev2_ports || status=1; \
	  exit $$status

rev2_signoff: rev2_gds $(RUN_DIR)/final.def
	$(MAKE) --no-print-directory rev2_views
	$(MAKE) --no-print-directory rev2_handoff_sums
	@status=0; $(MAKE) --no-print-directory rev2_checks || status=1; \
	  $(SIGNOFF) run signoff/$(DESIGN)_rev2.toml -j $(THREADS) || status=1; \
	  exit $$status

# COMMITTED VIEWS
rev2_views_commit: rev2_views
	$(call commit_models,$(REV2_RUN)/views,$(DESIGN)_rev2)

# CI
# The function checks of the patched RTL and its bench.
CI_REV2_CHECKS ?= lock,design,bench
.PHONY: ci_rev2_function
ci_rev2_function: rev2_src
	$(SIGNOFF) run signoff/$(DESIGN)_rev2.toml --only $(CI_REV2_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff/rev2_function

# PICTURE
# The revision's final layout, drawn as release 1.0's is.
doc/images/layout_rev2.png: rev2_src
	$(MAKE) --no-print-directory $(REV2_RUN)/final.png $(REV2_ARGS) $(REV2_RTL_ARG)
	convert $(REV2_RUN)/final.png -resize 1200x -colors 64 $@
