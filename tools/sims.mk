# SIMULATIONS
SIM_DIR = $(abspath $(BUILD_DIR))/sims
SIM_NETLIST ?= $(RUN_DIR)/final.v
SIM_SEED ?= 1
SIM_PLUSARGS ?=
SIM_TIMEOUT_S ?= 300
POPPY_SIM = $(POPPY) sim --timescale 1ns/1ps -nospecify

SIM_RVT_MODELS = $(sort $(wildcard $(CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))
SIM_MACROS = $(abspath $(wildcard macros/*.v))
SIM_RTL = $(abspath $(RTL_SOURCES))
SIM_INCLUDE_DIRS = $(abspath tests/common)
SIM_MODEL ?= model/corr_model.sv

.PHONY: sims switch_sims switch_sim_rtl switch_sim_netlist reset_sim_rtl reset_sim_netlist
.PHONY: unit_sims unit_sim_correlator unit_sim_decimator unit_sim_sram

# The kit models its RVT cells only. LVT and SLVT cells share their logic, so renamed
# copies of the RVT models stand in for them, made for each run. The copies skip the
# primitives, which the RVT files define once for all.
# $(1) folder (absolute), $(2) more include folders, $(3) the files after the cells
define sim_file_list
	@for vt in L SL; do sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(SIM_RVT_MODELS) $(CELL_MODELS)/empty.v \
	  > $(1)/cells_$$vt.v; done
	@printf '%s\n' $(addprefix +incdir+,$(SIM_INCLUDE_DIRS) $(2)) \
	  $(SIM_RVT_MODELS) $(CELL_MODELS)/empty.v $(1)/cells_L.v $(1)/cells_SL.v $(3) > $(1)/files.f
endef

# $(1) run name, $(2) bench top, $(3) bench file, $(4) design files, $(5) pass line, $(6) options
# A run passes only if the simulator ends normally and the last line of its log is the pass line,
# alone or followed by a colon and the run's counts.
define simulate
	@test -n "$(4)" || { echo "$(1): no design files"; exit 1; }
	@for file in $(4); do test -s $$file || { echo "$(1): missing $$file"; exit 1; }; done
	@test -n "$(SIM_RVT_MODELS)" || { echo "$(1): no cell models in $(CELL_MODELS)"; exit 1; }
	@mkdir -p $(SIM_DIR)/$(1)
	$(call sim_file_list,$(SIM_DIR)/$(1),,$(filter-out $(4),$(SIM_MACROS)) $(4) $(abspath $(SIM_MODEL)) $(abspath $(3)))
	@echo "$(1): $(SIM_DIR)/$(1)/sim.log"
	@status=0; cd $(SIM_DIR)/$(1) && timeout $(SIM_TIMEOUT_S) $(POPPY_SIM) -f files.f --top $(2) --seed $(SIM_SEED) \
	  $(6) $(SIM_PLUSARGS) > sim.log 2>&1 || status=$$?; \
	  grep -E '^(FIGURE|$(firstword $(5)))' sim.log || true; \
	  last=$$(tail -n 1 sim.log); \
	  if [ $$status -ne 0 ]; then echo "$(1): the simulator ended with status $$status"; tail -20 sim.log; exit 1; fi; \
	  case "$$last" in "$(5)"|"$(5): "*) ;; *) echo "$(1): no $(5) line at the end"; tail -20 sim.log; exit 1;; esac
endef

# MODE SWITCH
switch_sim_rtl:
	$(call simulate,switch_rtl,switch_tb,tests/switch/switch_tb.sv,$(SIM_RTL),SWITCH PASS,)

switch_sim_netlist:
	$(call simulate,switch_netlist,switch_tb,tests/switch/switch_tb.sv,$(abspath $(SIM_NETLIST)),SWITCH PASS,-DNETLIST)

# FOUR-STATE RESET
reset_sim_rtl:
	$(call simulate,reset_rtl,reset_x_tb,tests/reset_x/reset_x_tb.sv,$(SIM_RTL),RESET_X PASS,)

reset_sim_netlist:
	$(call simulate,reset_netlist,reset_x_tb,tests/reset_x/reset_x_tb.sv,$(abspath $(SIM_NETLIST)),RESET_X PASS,-DNETLIST)

# Each seed starts clk_b at another phase to clk_a. Overlapping enables show as a short
# phase only at some phases, so the switch runs at eight.
SWITCH_SEEDS ?= 1 2 3 4 5 6 7 8
SWITCH_TARGETS ?= switch_sim_rtl switch_sim_netlist

switch_sims:
	@status=0; for seed in $(SWITCH_SEEDS); do for target in $(SWITCH_TARGETS); do \
	  $(MAKE) --no-print-directory $$target SIM_SEED=$$seed || { echo "$$target seed $$seed failed"; status=1; }; done; done; exit $$status

sims:
	@status=0; for target in switch_sims reset_sim_rtl reset_sim_netlist unit_sims; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; exit $$status

# UNIT BENCHES
UNIT_CORRELATOR_RTL = $(abspath $(addprefix rtl/,correlator.v decimator.v halfband_hb1.v halfband_hb2.v clock_gate.v \
  history.v sram_128x64.v line_head.v lag_quadrant.v lag_cell.v))
UNIT_DECIMATOR_RTL = $(abspath $(addprefix rtl/,decimator.v halfband_hb1.v halfband_hb2.v clock_gate.v))

unit_sim_correlator:
	$(call simulate,unit_correlator,correlator_tb,tests/unit_correlator/correlator_tb.sv,$(UNIT_CORRELATOR_RTL),PASS correlator LAGS $(LAGS),-GLAGS=$(LAGS))

unit_sim_decimator:
	$(call simulate,unit_decimator,decimator_tb,tests/unit_decimator/decimator_tb.sv,$(UNIT_DECIMATOR_RTL),PASS decimator,)

unit_sim_sram:
	$(call simulate,unit_sram,sram_tb,tests/unit_sram/sram_tb.sv,$(abspath macros/fakeregfile_128x64.v macros/fakeregfile_64x64.v),PASS register file models,)

unit_sims:
	@status=0; for target in unit_sim_correlator unit_sim_decimator unit_sim_sram; do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; exit $$status
