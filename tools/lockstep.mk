# LOCKSTEP
# Two RTL copies of the slice side by side in one poppy run, the reference renamed by
# tests/lockstep/rename_modules.py, with the same stimulus and every output compared at
# every clock edge. A run passes only if poppy exits 0 and the log ends with the pass line.
LOCKSTEP_REF_RTL ?= $(BUILD_DIR)/rev2/src/rtl
LOCKSTEP_DUT_RTL ?= $(BUILD_DIR)/lp/src/rtl
LOCKSTEP_SEED ?= 1
LOCKSTEP_CYCLES ?= 100000
# The bench asks for one frame per 1,250 cycles of each mode unless this is set.
LOCKSTEP_MIN_FRAMES ?=
LOCKSTEP_TIMEOUT_S ?= 900
LOCKSTEP_ARGS ?=
LOCKSTEP_DIR = $(abspath $(BUILD_DIR))/lockstep
LOCKSTEP_BENCH = tests/lockstep/lockstep_tb.sv
LOCKSTEP_FAULT_DIR = $(abspath $(BUILD_DIR))/lockstep_fault
LOCKSTEP_FAULT_PATCH ?= tests/lockstep/early_gate.patch

.PHONY: lockstep lockstep_fault

# $(1) run folder, $(2) RTL folder under test. The RTL folders are read when the
# recipe runs, since they are made by other targets.
define lockstep_run
	@for folder in $(LOCKSTEP_REF_RTL) $(2); do \
	  ls $$folder/*.v > /dev/null 2>&1 || { echo "lockstep: no RTL in $$folder"; exit 1; }; done
	@test -n "$(SIM_RVT_MODELS)" || { echo "lockstep: no cell models in $(CELL_MODELS)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)
	python3 tests/lockstep/rename_modules.py $(LOCKSTEP_REF_RTL) $(1)/ref --prefix ref_ --top $(DESIGN)
	$(call sim_file_list,$(1),,$(SIM_MACROS) $$(ls $(1)/ref/*.v) $$(ls $(abspath $(2))/*.v) $(abspath $(LOCKSTEP_BENCH)))
	@echo "lockstep: $(1)/sim.log"
	@cd $(1); status=0; start=$$(date +%s); \
	  timeout $(LOCKSTEP_TIMEOUT_S) $(POPPY_SIM) -f files.f --top lockstep_tb -GLAGS=$(LAGS) --seed $(LOCKSTEP_SEED) \
	  +seed=$(LOCKSTEP_SEED) +cycles=$(LOCKSTEP_CYCLES) $(if $(LOCKSTEP_MIN_FRAMES),+min_frames=$(LOCKSTEP_MIN_FRAMES)) $(LOCKSTEP_ARGS) \
	  > sim.log 2>&1 || status=$$?; \
	  echo "exit $$status, $$(( $$(date +%s) - start )) s" > status.txt
endef

# Revision 2's copy is made first when a side reads it.
LOCKSTEP_REV2 = $(if $(filter $(BUILD_DIR)/rev2/src/rtl,$(LOCKSTEP_REF_RTL) $(LOCKSTEP_DUT_RTL)),rev2_src)

lockstep: $(LOCKSTEP_REV2)
	$(call lockstep_run,$(LOCKSTEP_DIR),$(LOCKSTEP_DUT_RTL))
	@cd $(LOCKSTEP_DIR); grep -E '^(LOCKSTEP|ERROR)' sim.log || true; cat status.txt; \
	  status=$$(sed -n 's/^exit \([0-9]*\).*/\1/p' status.txt); \
	  if [ "$$status" != 0 ]; then echo "lockstep: poppy ended with status $$status"; tail -20 sim.log; exit 1; fi; \
	  test "$$(tail -n 1 sim.log)" = "LOCKSTEP PASS" || { echo "lockstep: no LOCKSTEP PASS line at the end"; tail -20 sim.log; exit 1; }

# The copy under test with a planted fault. The target passes only if the run ends
# normally with poppy's error status and a FAIL line that counts mismatches.
lockstep_fault: $(LOCKSTEP_REV2)
	@test -s $(LOCKSTEP_FAULT_PATCH) || { echo "lockstep_fault: no patch $(LOCKSTEP_FAULT_PATCH)"; exit 1; }
	@ls $(LOCKSTEP_DUT_RTL)/*.v > /dev/null 2>&1 || { echo "lockstep_fault: no RTL in $(LOCKSTEP_DUT_RTL)"; exit 1; }
	@rm -rf $(LOCKSTEP_FAULT_DIR)/src && mkdir -p $(LOCKSTEP_FAULT_DIR)/src/rtl
	@cp $(LOCKSTEP_DUT_RTL)/*.v $(LOCKSTEP_FAULT_DIR)/src/rtl/
	@patch -p1 -s --no-backup-if-mismatch --fuzz=0 -d $(LOCKSTEP_FAULT_DIR)/src < $(LOCKSTEP_FAULT_PATCH) \
	  || { echo "lockstep_fault: $(LOCKSTEP_FAULT_PATCH) does not apply to $(LOCKSTEP_DUT_RTL)"; exit 1; }
	$(call lockstep_run,$(LOCKSTEP_FAULT_DIR)/run,$(LOCKSTEP_FAULT_DIR)/src/rtl)
	@cd $(LOCKSTEP_FAULT_DIR)/run; grep -E '^(LOCKSTEP|ERROR)' sim.log || true; cat status.txt; \
	  status=$$(sed -n 's/^exit \([0-9]*\).*/\1/p' status.txt); \
	  if [ "$$status" != 1 ]; then echo "lockstep_fault: poppy ended with status $$status, not the bench's failure"; tail -20 sim.log; exit 1; fi; \
	  tail -n 1 sim.log | grep -qE '^LOCKSTEP FAIL: [1-9][0-9]* mismatches' \
	    || { echo "lockstep_fault: no FAIL line that counts mismatches"; tail -20 sim.log; exit 1; }; \
	  echo "lockstep_fault: the bench fails on $(LOCKSTEP_FAULT_PATCH), as it must"
