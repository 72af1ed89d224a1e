# REVISION 2
# Revision 2 is a metal-only ECO on release 1.0's routed layout. eco/rev2.patch changes a
# copy of the RTL, the model and the bench under build/rev2/src; release 1.0's sources stay
# as they are. Sign-off reads the revision through signoff/corr_slice_rev2.toml.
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
	@sha256sum $(REV2_ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi

$(REV2_RUN)/eco.odb: $(REV2_RUN)/eco.sha256
	@echo "$(notdir $@) <- eco/metal_eco.tcl"
	@IN_DB=$(REV2_START_DB) OUT_DB=$@ OUT_DEF=$(REV2_RUN)/eco.def OUT_NETLIST=$(REV2_RUN)/eco.v \
	  ECO_REPORT=$(REV2_RUN)/eco_report.txt ECO_DRC_REPORT=$(REV2_RUN)/eco_drc.rpt \
	  $(PNR) eco/metal_eco.tcl > $(REV2_RUN)/eco.log 2>&1 || { tail -30 $(REV2_RUN)/eco.log; rm -f $@; exit 1; }
	@cat $(REV2_RUN)/eco_report.txt

$(REV2_RUN)/eco.def $(REV2_RUN)/eco.v: $(REV2_RUN)/eco.odb ;

rev2_gds: $(REV2_RUN)/eco.gds

$(REV2_RUN)/eco.gds: $(REV2_RUN)/eco.def scripts/merge_gds.py
	$(MERGE_GDS) --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(GDS_LEFS) --gds $(CELL_GDS) \
	  --empty 'fakeregfile_*' --out $@ > $(REV2_RUN)/eco_gds.log 2>&1 || { tail -20 $(REV2_RUN)/eco_gds.log; exit 1; }
	@tail -3 $(REV2_RUN)/eco_gds.log
