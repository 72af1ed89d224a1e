# PORT DEFECTS
# Directed runs of tests/ports/ports_tb.sv on the RTL in RTL_SOURCES with its model: the
# integration that ends with the last sample before smp_valid stops, in PLAYBACK and in
# REALTIME, a RATIO change between codes 2 and 3, and an ABORT that drops an integration
# while the frame before it waits for lag_ready. ports runs all four and fails if any of
# them fails.
PORTS_BENCH = tests/ports/ports_tb.sv
PORTS_RUNS = ports_flush ports_flush_b ports_ratio ports_abort_stall
# poppy takes every core by default. One simulation thread runs these short runs as fast.
PORTS_OPTIONS = --threads 1 --build-threads 2

.PHONY: ports $(PORTS_RUNS)

ports_flush:
	$(call simulate,ports_flush,ports_tb,$(PORTS_BENCH),$(SIM_RTL),PORTS PASS,$(PORTS_OPTIONS) +test=flush +ratio=1)

ports_flush_b:
	$(call simulate,ports_flush_b,ports_tb,$(PORTS_BENCH),$(SIM_RTL),PORTS PASS,$(PORTS_OPTIONS) +test=flush +ratio=2 +source_b)

ports_ratio:
	$(call simulate,ports_ratio,ports_tb,$(PORTS_BENCH),$(SIM_RTL),PORTS PASS,$(PORTS_OPTIONS) +test=ratio)

ports_abort_stall:
	$(call simulate,ports_abort_stall,ports_tb,$(PORTS_BENCH),$(SIM_RTL),PORTS PASS,$(PORTS_OPTIONS) +test=abort_stall)

ports:
	@status=0; for target in $(PORTS_RUNS); do \
	  $(MAKE) --no-print-directory $$target || { echo "$$target failed"; status=1; }; done; exit $$status

# The grade's runs take its clk_a plusargs, which fast_TARGET alone leaves out.
$(addprefix fast_,ports $(PORTS_RUNS)): fast_%: fast_src
	$(MAKE) --no-print-directory $* $(FAST_ARGS) $(FAST_RTL_ARG) $(FAST_SIM_ARGS)
