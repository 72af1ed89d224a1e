# REVISION 2 AS A METAL ECO
# The Makefile no longer includes this file. It runs as make rev2_signoff at commit
# 7f5cfcb, where the Makefile includes it as eco/eco.mk, together with eco/metal_eco.tcl,
# eco/eco_paths.tcl and eco/picture_eco.py: a metal-only ECO of revision 2 on release
# 1.0's routed layout.
REV2_BUILD = $(BUILD_DIR)/rev2
REV2_SRC = $(REV2_BUILD)/src
REV2_RUN = $(abspath $(REV2_BUILD))/$(DESIGN)
REV2_PATCH = eco/rev2.patch
REV2_COPIED = rtl model tb
REV2_RTL = $(patsubst rtl/%,$(REV2_SRC)/rtl/%,$(RTL_SOURCES))

.PHONY: rev2_src rev2_synth

# The copy is rewritten only where its content changes, so that the stages behind it keep
# their stamps.
rev2_src:
	@rm -rf $(REV2_BUILD)/src.new && mkdir -p $(REV2_BUILD)/src.new $(REV2_SRC)
	@cp -r $(REV2_COPIED) $(REV2_BUILD)/src.new/
	@patch -p1 -s --no-backup-if-mismatch -d $(REV2_BUILD)/src.new < $(REV2_PATCH) || { echo "rev2_src: $(REV2_PATCH) does not apply"; exit 1; }
	@sed -e 's#"\(rtl\|model\|tb\)/#"$(REV2_SRC)/\1/#' design.json > $(REV2_BUILD)/src.new/design.json
	@rsync -rc --delete $(REV2_BUILD)/src.new/ $(REV2_SRC)/
	@rm -rf $(REV2_BUILD)/src.new
	@echo "rev2_src: $(REV2_SRC) patched by $(REV2_PATCH)"

# The patched RTL's netlist is the reference of the ECO's equivalence.
rev2_synth: rev2_src
	$(MAKE) --no-print-directory synth BUILD_DIR=$(REV2_BUILD) RTL_SOURCES="$(REV2_RTL)" RTL_INCLUDE_DIRS=$(REV2_SRC)/rtl

# THE ECO
# Release 1.0's final database, with the change mapped onto spare gates and only the
# touched nets routed again. A stage runs again only when its inputs' content changes.
REV2_START_DB = $(RUN_DIR)/6_final.odb
REV2_ECO_INPUTS = $(REV2_START_DB) eco/metal_eco.tcl $(CORNER_SETTINGS)

.PHONY: rev2_eco rev2_gds
rev2_eco: $(REV2_RUN)/eco.odb

$(REV2_RUN)/eco.sha256: $(REV2_START_DB) FORCE
	@mkdir -p $(REV2_RUN)
	$(call stamp,$(REV2_ECO_INPUTS))

$(REV2_RUN)/eco.odb: $(REV2_RUN)/eco.sha256
	@echo "$(notdir $@) <- eco/metal_eco.tcl"
	@IN_DB=$(REV2_START_DB) OUT_DB=$@ OUT_DEF=$(REV2_RUN)/eco.def OUT_NETLIST=$(REV2_RUN)/eco.v \
	  ECO_REPORT=$(REV2_RUN)/eco_report.txt ECO_DRC_REPORT=$(REV2_RUN)/eco_drc.rpt \
	  $(PNR) eco/metal_eco.tcl > $(REV2_RUN)/eco.log 2>&1 || { tail -30 $(REV2_RUN)/eco.log; rm -f $@; exit 1; }
	@cat $(REV2_RUN)/eco_report.txt

$(REV2_RUN)/eco.def $(REV2_RUN)/eco.v: $(REV2_RUN)/eco.odb ;

rev2_gds: $(REV2_RUN)/eco.gds

$(REV2_RUN)/eco.gds: $(REV2_RUN)/eco.def scripts/merge_gds.py
	$(call merge_gds,$(REV2_RUN)/eco_gds.log)

# CHANGED PATHS
# Each layout, mode and corner is timed in a session of its own; make -j runs them side by
# side.
REV2_PATHS_DIR = $(REV2_RUN)/eco_paths
REV2_PATH_MODES = PLAYBACK REALTIME SHIFT
REV2_PATH_CORNERS = SS FF
lower = $(shell echo $(1) | tr A-Z a-z)

# $(1) before or after, $(2) mode, $(3) corner, $(4) database
define rev2_path_session
$(REV2_PATHS_DIR)/$(1)_$(2)_$(3).txt: $(4) eco/eco_paths.tcl flow/settings.tcl constraints/$(call lower,$(2)).sdc
	@mkdir -p $$(@D)
	@PATHS_CORNER=$(3) PATHS_SDC=constraints/$(call lower,$(2)).sdc CHECK_DB=$(4) PATHS_FILE=$$@ \
	  $(PNR) eco/eco_paths.tcl > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); rm -f $$@; exit 1; }
endef
$(foreach mode,$(REV2_PATH_MODES),$(foreach corner,$(REV2_PATH_CORNERS),\
  $(eval $(call rev2_path_session,before,$(mode),$(corner),$(REV2_START_DB)))\
  $(eval $(call rev2_path_session,after,$(mode),$(corner),$(REV2_RUN)/eco.odb))))
REV2_PATH_FILES = $(foreach side,before after,$(foreach mode,$(REV2_PATH_MODES),$(foreach corner,$(REV2_PATH_CORNERS),$(REV2_PATHS_DIR)/$(side)_$(mode)_$(corner).txt)))

# Two threads a session, so that several run side by side
$(REV2_PATH_FILES): THREADS = 2

.PHONY: rev2_paths
rev2_paths: $(REV2_PATH_FILES)
	@rm -f $(REV2_RUN)/eco_paths.txt
	@status=0; PATHS_DIR=$(REV2_PATHS_DIR) CHECK_REPORT=$(REV2_RUN)/eco_paths.txt $(PNR) eco/eco_paths.tcl > $(REV2_PATHS_DIR)/table.log 2>&1 || status=$$?; \
	  if [ -s $(REV2_RUN)/eco_paths.txt ]; then cat $(REV2_RUN)/eco_paths.txt; else tail -20 $(REV2_PATHS_DIR)/table.log; echo "rev2_paths: no report"; status=1; fi; \
	  exit $$status

# HAND-OFF VIEWS
# The views of release 1.0, written from the ECO's layout into build/rev2.
REV2_VIEW_ARGS = BUILD_DIR=$(REV2_BUILD) VIEW_DB=$(REV2_RUN)/eco.odb VIEW_DEF=$(REV2_RUN)/eco.def \
  VIEW_NETLIST=$(REV2_RUN)/eco.v VIEW_GDS=$(REV2_RUN)/eco.gds

.PHONY: rev2_views rev2_views_commit
rev2_views: $(REV2_RUN)/eco.odb $(REV2_RUN)/eco.gds
	$(MAKE) --no-print-directory views $(REV2_VIEW_ARGS)

rev2_views_commit: rev2_views
	$(call commit_models,$(REV2_RUN)/views,$(DESIGN)_rev2)

# OWN CHECKS ON THE ECO
# The project's scripts on the ECO's layout and netlist. The scan chains are release
# 1.0's, since a metal-only change keeps every flop and its chain.
REV2_CHECK_ARGS = BUILD_DIR=$(REV2_BUILD) RTL_SOURCES="$(REV2_RTL)" RTL_INCLUDE_DIRS=$(REV2_SRC)/rtl \
  EQUIV_DB=$(REV2_RUN)/eco.odb EQUIV_CHAINS=$(RUN_DIR)/scan_chains.txt EQUIV_STAGES=$(REV2_RUN)/1_stages \
  SIM_NETLIST=$(REV2_RUN)/eco.v CLOCK_DB=$(REV2_RUN)/eco.odb VT_DB=$(REV2_RUN)/eco.odb \
  ROUTED_CHECK_DB=$(REV2_RUN)/eco.odb PATHS_DB=$(REV2_RUN)/eco.odb \
  SDF_NETLIST=$(REV2_RUN)/eco.v SDF_DB=$(REV2_RUN)/eco.odb SDF_DIR=$(REV2_RUN)/switch_sdf
REV2_OWN_CHECKS = rev2_paths clock_figures vt_share check_floorplan_routed worst_paths equiv scan_shift \
  reset_sim_netlist reset_sweep_netlist compare_models switch_sdf

.PHONY: rev2_checks rev2_signoff
rev2_checks: rev2_synth $(REV2_RUN)/eco.odb
	@status=0; for target in $(REV2_OWN_CHECKS); do \
	  if [ $$target = rev2_paths ]; then $(MAKE) --no-print-directory rev2_paths || { echo "own check rev2_paths failed"; status=1; }; \
	  else $(MAKE) --no-print-directory $$target $(REV2_CHECK_ARGS) $(REV2_VIEW_ARGS) || { echo "own check $$target on the ECO failed"; status=1; }; fi; \
	  done; exit $$status

# Rebuilds revision 2 from release 1.0's final database (rebuilt first if its sources
# changed), writes the views, runs the own checks on the ECO and the whole sign-off of
# signoff/corr_slice_rev2.toml.
rev2_signoff: rev2_synth rev2_gds
	$(MAKE) --no-print-directory rev2_views
	$(MAKE) --no-print-directory handoff_sums $(REV2_VIEW_ARGS) HANDOFF_DEF=$(REV2_RUN)/eco.def
	@status=0; $(MAKE) --no-print-directory rev2_checks || status=1; \
	  $(SIGNOFF) run signoff/$(DESIGN)_rev2.toml -j $(THREADS) || status=1; \
	  exit $$status

# CI
# The function checks of the patched RTL and its bench.
CI_REV2_CHECKS ?= lock,design,bench
.PHONY: ci_rev2_function
ci_rev2_function: rev2_src
	$(SIGNOFF) run signoff/$(DESIGN)_rev2.toml --only $(CI_REV2_CHECKS) -j $(THREADS) --out $(BUILD_DIR)/signoff/rev2_function

# PICTURE
# A close-up of the spares and the rerouted nets, drawn from the ECO's DEF.
ECO_PICTURE_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)
$(REV2_RUN)/eco.png: $(REV2_RUN)/eco.def $(REV2_RUN)/eco_report.txt eco/picture_eco.py
	$(KLAYOUT_PYTHON) eco/picture_eco.py --def $< --lef $(ECO_PICTURE_LEFS) --report $(REV2_RUN)/eco_report.txt --out $@

doc/images/eco_rev2.png: $(REV2_RUN)/eco.png
	convert $< -colors 64 $@
