# RESET SWEEP
# The RTL runs redraw every register of the slice before each case. The netlist runs in
# four states from flop values drawn once at time zero, so each shard takes its own seed.
RESET_SWEEP_RTL_OPTIONS = --two-state=random:$(SIM_SEED) --two-state-module corr_slice --two-state-untimed \
  --two-state-fast -DREDRAW_STATE='$$poppy_redraw'
RESET_SWEEP_SHARDS = commit_core commit_cfg commit_both snapshot_core snapshot_cfg snapshot_both
RESET_SWEEP_NETLIST_TARGETS = $(addprefix reset_sweep_netlist_,$(RESET_SWEEP_SHARDS))

.PHONY: reset_sweep reset_sweep_rtl reset_sweep_rtl_b reset_sweep_netlist $(RESET_SWEEP_NETLIST_TARGETS)

reset_sweep_rtl:
	$(call simulate,reset_sweep_rtl,reset_sweep_tb,tests/reset_sweep/reset_sweep_tb.sv,$(SIM_RTL),RESET_SWEEP PASS,$(RESET_SWEEP_RTL_OPTIONS))

# REALTIME, the slowest clk_core
reset_sweep_rtl_b:
	$(call simulate,reset_sweep_rtl_b,reset_sweep_tb,tests/reset_sweep/reset_sweep_tb.sv,$(SIM_RTL),RESET_SWEEP PASS,$(RESET_SWEEP_RTL_OPTIONS) +source_b)

# One shard for each transfer and reset
$(foreach index,1 2 3 4 5 6,$(eval reset_sweep_netlist_$(word $(index),$(RESET_SWEEP_SHARDS)): RESET_SWEEP_SEED = $(SIM_SEED)$(index)))

$(RESET_SWEEP_NETLIST_TARGETS): reset_sweep_netlist_%:
	$(call simulate,reset_sweep_netlist_$*,reset_sweep_tb,tests/reset_sweep/reset_sweep_tb.sv,$(abspath $(SIM_NETLIST)),RESET_SWEEP PASS,-DNETLIST -initreg random:$(RESET_SWEEP_SEED) +transfer=$(firstword $(subst _, ,$*)) +reset=$(lastword $(subst _, ,$*)))

reset_sweep_netlist: $(RESET_SWEEP_NETLIST_TARGETS)

reset_sweep: reset_sweep_rtl reset_sweep_rtl_b reset_sweep_netlist
