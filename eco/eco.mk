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
