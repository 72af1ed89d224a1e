# COMMIT TIMELINE PROBE
# Runs the bench's commits test with tests/commits_probe/commits_probe.sv as a second top,
# once for each clk_a period in COMMITS_PROBE_PERIODS, on the RTL in RTL_SOURCES with the
# bench in COMMITS_PROBE_BENCH and the model in SIM_MODEL. scripts/commits_probe.py then
# reads every log. poppy exits 1 when the bench fails, so a run's status is only kept;
# the script fails a run that has no verdict or no timeline. The runs go side by side,
# THREADS at a time, one thread each.
COMMITS_PROBE_DIR = $(abspath $(BUILD_DIR))/commits_probe
COMMITS_PROBE_PERIODS ?= 0.800 0.810 0.820 0.832 0.840 0.850 0.854 0.856 0.858 0.860 0.862 0.864 0.866 0.870 0.880 1.000
COMMITS_PROBE_SEED ?= 5
COMMITS_PROBE_BENCH ?= tb/corr_slice_tb.sv
COMMITS_PROBE_TIMEOUT_S ?= 300
COMMITS_PROBE_ARGS ?=
COMMITS_PROBE_LOGS = $(addprefix $(COMMITS_PROBE_DIR)/run_,$(addsuffix /sim.log,$(COMMITS_PROBE_PERIODS)))

.PHONY: commits_probe commits_probe_runs
commits_probe:
	@rm -rf $(COMMITS_PROBE_DIR)
	@$(MAKE) --no-print-directory -j $(THREADS) commits_probe_runs
	python3 scripts/commits_probe.py $(COMMITS_PROBE_LOGS) --out $(COMMITS_PROBE_DIR)/commits_probe.txt $(COMMITS_PROBE_ARGS)

commits_probe_runs: $(COMMITS_PROBE_LOGS)

# The file list of a probe run: the RTL, the model, the bench and the probe's top
define probe_files
	@test -n "$(RTL_SOURCES)" || { echo "probe: no RTL"; exit 1; }
	@test -n "$(SIM_RVT_MODELS)" || { echo "probe: no cell models in $(CELL_MODELS)"; exit 1; }
	@for file in $(SIM_RTL) $(abspath $(SIM_MODEL) $(COMMITS_PROBE_BENCH)); do \
	  test -s $$file || { echo "probe: missing $$file"; exit 1; }; done
	@mkdir -p $(@D)
	$(call sim_file_list,$(@D),,$(SIM_MACROS) $(SIM_RTL) $(abspath $(SIM_MODEL) $(COMMITS_PROBE_BENCH) \
	  tests/commits_probe/commits_probe.sv))
endef

$(COMMITS_PROBE_DIR)/files.f:
	$(probe_files)

$(COMMITS_PROBE_DIR)/run_%/sim.log: $(COMMITS_PROBE_DIR)/files.f
	@mkdir -p $(@D)
	@echo "commits_probe $* ns: $@"
	@cd $(@D) && status=0; timeout $(COMMITS_PROBE_TIMEOUT_S) $(POPPY_SIM) --threads 1 -f $< --top corr_slice_tb \
	  --top commits_probe --seed 1 +test=commits +seed=$(COMMITS_PROBE_SEED) +period_ns=$* > sim.log 2>&1 \
	  || status=$$?; echo "exit $$status" > status.txt; \
	  case $$status in 0|1) ;; *) echo "commits_probe $* ns: the simulator ended with status $$status"; exit 1;; esac

# PLANTED FAULT
# The same run on a copy of the RTL with tests/commits_probe/late_take.patch, at each
# period of COMMITS_FAULT_PERIODS. With --fault the script passes a run only if the
# core's synchronizer saw the later request in time and the bench failed the run as a
# missed boundary.
COMMITS_FAULT_DIR = $(abspath $(BUILD_DIR))/commits_fault
COMMITS_FAULT_PERIODS ?= 0.800 0.832 1.000
COMMITS_FAULT_PATCH = tests/commits_probe/late_take.patch

.PHONY: commits_fault
commits_fault:
	@test -n "$(RTL_SOURCES)" || { echo "commits_fault: no RTL"; exit 1; }
	@rm -rf $(COMMITS_FAULT_DIR)
	@mkdir -p $(COMMITS_FAULT_DIR)/src/rtl
	@cp $(RTL_SOURCES) $(COMMITS_FAULT_DIR)/src/rtl/
	@patch -p1 -s --no-backup-if-mismatch --fuzz=0 -d $(COMMITS_FAULT_DIR)/src < $(COMMITS_FAULT_PATCH) \
	  || { echo "commits_fault: $(COMMITS_FAULT_PATCH) does not apply"; exit 1; }
	$(MAKE) --no-print-directory commits_probe COMMITS_PROBE_DIR=$(COMMITS_FAULT_DIR)/probe \
	  RTL_SOURCES="$$(ls $(COMMITS_FAULT_DIR)/src/rtl/*.v | sort | tr '\n' ' ')" \
	  COMMITS_PROBE_PERIODS="$(COMMITS_FAULT_PERIODS)" COMMITS_PROBE_ARGS=--fault

# LEADS OF THE OTHER RUNS
# The bench's runs that place register traffic by a lead in clk_core cycles before a
# boundary (LEADS_PROBE_TESTS), each at every period of LEADS_PROBE_PERIODS and seed of
# LEADS_PROBE_SEEDS, with the same probe top; scripts/leads_probe.py reads every log.
LEADS_PROBE_DIR = $(abspath $(BUILD_DIR))/leads_probe
LEADS_PROBE_TESTS ?= core_reset regs resets
LEADS_PROBE_PERIODS ?= 0.800 0.832 1.000
LEADS_PROBE_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20
LEADS_PROBE_LOGS = $(foreach test,$(LEADS_PROBE_TESTS),$(foreach period,$(LEADS_PROBE_PERIODS),\
  $(foreach seed,$(LEADS_PROBE_SEEDS),$(LEADS_PROBE_DIR)/$(test)/run_$(period)_$(seed)/sim.log)))

.PHONY: leads_probe leads_probe_runs
leads_probe:
	@rm -rf $(LEADS_PROBE_DIR)
	@$(MAKE) --no-print-directory -j $(THREADS) leads_probe_runs
	python3 scripts/leads_probe.py $(LEADS_PROBE_LOGS) --out $(LEADS_PROBE_DIR)/leads_probe.txt

leads_probe_runs: $(LEADS_PROBE_LOGS)

$(LEADS_PROBE_DIR)/files.f:
	$(probe_files)

$(LEADS_PROBE_DIR)/%/sim.log: $(LEADS_PROBE_DIR)/files.f
	@mkdir -p $(@D)
	@cd $(@D) && run=$$(basename $(@D)); period=$${run#run_}; period=$${period%_*}; seed=$${run##*_}; \
	  test=$$(basename $$(dirname $(@D))); status=0; \
	  timeout $(COMMITS_PROBE_TIMEOUT_S) $(POPPY_SIM) --threads 1 -f $< --top corr_slice_tb --top commits_probe \
	  --seed 1 +test=$$test +seed=$$seed +period_ns=$$period > sim.log 2>&1 || status=$$?; \
	  echo "exit $$status" > status.txt; \
	  case $$status in 0|1) ;; *) echo "leads_probe $*: the simulator ended with status $$status"; exit 1;; esac
