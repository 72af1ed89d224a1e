# MODE SWITCH WITH DELAYS
# Runs tests/switch on the routed netlist with tests/switch_sdf/switch_sdf_probe.sv as a
# second top, which annotates the delays with $sdf_annotate. poppy times each cell by its
# specify paths and each register file at its pins. SS takes the late and FF the early
# values of its file.
SWITCH_SDF_SEEDS ?= $(SWITCH_SEEDS)
SWITCH_SDF_RUNS = $(foreach corner,$(SDF_CORNERS),$(foreach seed,$(SWITCH_SDF_SEEDS),$(corner)_$(seed)))
SWITCH_SDF_TIMEOUT_S ?= 1200
SWITCH_SDF_PLUSARGS ?=
SWITCH_SDF_TABLE_ARGS ?=
sdf_mtm_ss = max
sdf_mtm_ff = min

# The delays come in 1 fs steps, which a 10 fs step keeps to well under a picosecond. The
# bench's own bound on clk_core is off, since the probe judges every pin against the
# phases that the same pin sees from steady clk_a. A timing check only reports: the
# synchronizers meet mode_sel and the other source at any phase, and a notifier would
# make their first stage unknown.
POPPY_SDF_SIM = $(POPPY) sim --timescale-override 1ns/10fs --threads 1 -DNETLIST +no_notifier +pulse_limit_ps=0

.PHONY: switch_sdf switch_sdf_runs
switch_sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(DESIGN)_$(corner).sdf) $(SDF_DIR)/leaves.svh
	@test -s $(SDF_NETLIST) || { echo "switch_sdf: no netlist $(SDF_NETLIST)"; exit 1; }
	@rm -rf $(addprefix $(SDF_DIR)/run_,$(SWITCH_SDF_RUNS))
	@$(MAKE) --no-print-directory -j $(THREADS) switch_sdf_runs
	python3 scripts/switch_sdf_table.py $(SDF_DIR) --corners $(SDF_CORNERS) --seeds $(SWITCH_SDF_SEEDS) \
	  --netlist $(abspath $(SDF_NETLIST)) --out $(SDF_DIR)/switch_sdf.txt $(SWITCH_SDF_TABLE_ARGS)

switch_sdf_runs: $(addprefix $(SDF_DIR)/run_,$(addsuffix /sim.log,$(SWITCH_SDF_RUNS)))

# The cell models are the same as for the delay-free runs, with the LVT and SLVT copies.
$(SDF_DIR)/files.f: $(SIM_RVT_MODELS) $(SIM_MACROS) FORCE
	@test -n "$(SIM_RVT_MODELS)" || { echo "switch_sdf: no cell models in $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(@D)
	$(call sim_file_list,$(abspath $(SDF_DIR)),$(abspath $(SDF_DIR)),$(SIM_MACROS) $(abspath $(SDF_NETLIST)) \
	  $(abspath $(SIM_MODEL) tests/switch/switch_tb.sv tests/switch_sdf/switch_sdf_probe.sv))

# Every run writes its log, pass or fail, and the table judges them all.
$(foreach run,$(SWITCH_SDF_RUNS),$(eval $(SDF_DIR)/run_$(run)/sim.log: $(SDF_DIR)/$(DESIGN)_$(firstword $(subst _, ,$(run))).sdf))
$(SDF_DIR)/run_%/sim.log: $(SDF_DIR)/files.f $(SDF_DIR)/leaves.svh
	@mkdir -p $(@D)
	@corner=$(firstword $(subst _, ,$*)); seed=$(lastword $(subst _, ,$*)); \
	  case $$corner in ss) mtm=$(sdf_mtm_ss);; ff) mtm=$(sdf_mtm_ff);; *) echo "switch_sdf: no corner $$corner"; exit 1;; esac; \
	  echo "switch_sdf $$corner seed $$seed: $(abspath $@)"; \
	  cd $(@D) && status=0; timeout $(SWITCH_SDF_TIMEOUT_S) $(POPPY_SDF_SIM) -f $(abspath $<) --top switch_tb --top switch_sdf_probe \
	    --seed $$seed -sdf_mtm $$mtm -tchk_report checks.txt +sdf=$(abspath $(SDF_DIR))/$(DESIGN)_$$corner.sdf +corner=$$corner \
	    $(SWITCH_SDF_PLUSARGS) > sim.log 2>&1 || status=$$?; \
	  echo "exit $$status" > status.txt; \
	  grep -E '^SWITCH SDF' sim.log || echo "switch_sdf $$corner seed $$seed: no verdict (exit $$status)"
