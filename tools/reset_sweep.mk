# RESET SWEEP
# The RTL runs redraw every register of the slice before each case. The netlist runs load
# a random bit into every flip-flop (through the scan chains, and by forcing the data nets
# of the rest) and write random words into the macros before every RESET_SWEEP_DRAW_EVERY-th
# case, from tasks that tests/reset_sweep/start_state.py writes for the netlist; while the
# bits load, the clock mux's clk_a and clk_b gates are held off. The latches keep the values
# that -initreg draws at time zero, and each shard takes its own seed. The six shards run
# side by side, RESET_SWEEP_THREADS threads each. The same script writes the bench's probes
# of RTL registers for the netlist.
RESET_SWEEP_RTL_OPTIONS = --two-state=random:$(SIM_SEED) --two-state-module corr_slice --two-state-untimed \
  --two-state-fast -DREDRAW_STATE='$$poppy_redraw' $(RESET_SWEEP_HANDSHAKE)

# The mended parts send the status snapshot by a request and acknowledge, release 1.0 and
# the parts before the mends by a toggle. The probe script tells them apart on the netlist.
RESET_SWEEP_HANDSHAKE = $(if $(shell grep -ls 'snapshot_request' $(SIM_RTL)),-DSNAPSHOT_HANDSHAKE)

RESET_SWEEP_SHARDS = commit_core commit_cfg commit_both snapshot_core snapshot_cfg snapshot_both
RESET_SWEEP_NETLIST_TARGETS = $(addprefix reset_sweep_netlist_,$(RESET_SWEEP_SHARDS))

# Netlist under test, for example the ECO's: make reset_sweep_netlist RESET_SWEEP_NETLIST=PATH
RESET_SWEEP_NETLIST ?= $(SIM_NETLIST)
RESET_SWEEP_NETLIST_TIMEOUT_S ?= 1500
RESET_SWEEP_DRAW_EVERY ?= 8
RESET_SWEEP_THREADS ?= 2
RESET_SWEEP_HOLD = u_clock_mux.u_gate_a.u_cell:1 u_clock_mux.u_gate_b.u_cell:1

.PHONY: reset_sweep reset_sweep_rtl reset_sweep_rtl_b reset_sweep_netlist $(RESET_SWEEP_NETLIST_TARGETS)

reset_sweep_rtl:
	$(call simulate,reset_sweep_rtl,reset_sweep_tb,tests/reset_sweep/reset_sweep_tb.sv,$(SIM_RTL),RESET_SWEEP PASS,$(RESET_SWEEP_RTL_OPTIONS))

# REALTIME, the slowest clk_core
reset_sweep_rtl_b:
	$(call simulate,reset_sweep_rtl_b,reset_sweep_tb,tests/reset_sweep/reset_sweep_tb.sv,$(SIM_RTL),RESET_SWEEP PASS,$(RESET_SWEEP_RTL_OPTIONS) +source_b)

# One shard for each transfer and reset
$(foreach index,1 2 3 4 5 6,$(eval reset_sweep_netlist_$(word $(index),$(RESET_SWEEP_SHARDS)): RESET_SWEEP_SEED = $(SIM_SEED)$(index)))

$(RESET_SWEEP_NETLIST_TARGETS): SIM_TIMEOUT_S = $(RESET_SWEEP_NETLIST_TIMEOUT_S)

$(RESET_SWEEP_NETLIST_TARGETS): reset_sweep_netlist_%:
	@test -s $(RESET_SWEEP_NETLIST) || { echo "reset_sweep_netlist_$*: missing $(RESET_SWEEP_NETLIST)"; exit 1; }
	@mkdir -p $(SIM_DIR)/reset_sweep_netlist_$*
	python3 tests/reset_sweep/start_state.py --netlist $(abspath $(RESET_SWEEP_NETLIST)) --cells $(SIM_RVT_MODELS) \
	  --hold $(RESET_SWEEP_HOLD) --out $(SIM_DIR)/reset_sweep_netlist_$*/start_state.svh \
	  --probes-out $(SIM_DIR)/reset_sweep_netlist_$*/netlist_probes.svh
	$(call simulate,reset_sweep_netlist_$*,reset_sweep_tb,tests/reset_sweep/reset_sweep_tb.sv,$(abspath $(RESET_SWEEP_NETLIST)),RESET_SWEEP PASS,-DNETLIST +incdir+$(SIM_DIR)/reset_sweep_netlist_$* -initreg random:$(RESET_SWEEP_SEED) --threads $(RESET_SWEEP_THREADS) +draw_seed=$(RESET_SWEEP_SEED) +draw_every=$(RESET_SWEEP_DRAW_EVERY) +transfer=$(firstword $(subst _, ,$*)) +reset=$(lastword $(subst _, ,$*)))

reset_sweep_netlist:
	$(MAKE) --no-print-directory -j $(words $(RESET_SWEEP_NETLIST_TARGETS)) $(RESET_SWEEP_NETLIST_TARGETS)

reset_sweep: reset_sweep_rtl reset_sweep_rtl_b reset_sweep_netlist
