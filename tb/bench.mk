BENCH_DIR := build/tb
BENCH_OBJ := $(BENCH_DIR)/obj
BENCH_SIM := $(BENCH_OBJ)/brayer_te_tb
BENCH_PERIOD_NS := 1.111
BENCH_JOBS ?= 4

BENCH_SOURCES := rtl/brayer_pkg.sv \
  $(filter-out rtl/brayer_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(sort $(wildcard tb/models/*.v)) \
  tb/cells/asap7_cells.v \
  $(sort $(wildcard tb/*.sv))

# one run a line, the list that design.json copies
define BENCH_PLUSARGS
+test=workload
+test=latency
+test=bounds
+test=config
+test=errors
+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3
+test=crossing
+test=power
+test=mbist +ram_fault=u_link3.u_window.u_window_odd:0:1
+test=credit
+test=flush
+test=sweep
endef
export BENCH_PLUSARGS

.PHONY: bench bench-build bench-trace bench-check bench-plusargs

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) -Wno-fatal --timescale 1ns/1ps \
	  --top-module brayer_te_tb -Mdir $(BENCH_OBJ) -o brayer_te_tb $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; exit 1)

# a run passes when its last line is BENCH PASS and nothing failed before it
bench: $(BENCH_SIM)
	@failed=0; \
	printf '%s\n' "$$BENCH_PLUSARGS" | { while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM) $$args +period_ns=$(BENCH_PERIOD_NS) > "$(BENCH_DIR)/$$name.log" 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' "$(BENCH_DIR)/$$name.log" | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$(BENCH_DIR)/$$name.log"; then \
	    result=PASS; else result=FAIL; failed=1; fi; \
	  printf '%-4s %6.2f s  %s\n' "$$result" "$$seconds" "$$args"; \
	  grep '^FIGURE' "$(BENCH_DIR)/$$name.log" | sed 's/^/             /'; \
	done; exit $$failed; }

bench-trace: $(BENCH_SIM)
	$(BENCH_SIM) +test=workload +trace +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/workload.trace

# every run again with +trace, each trace checked by the reference model
bench-check: $(BENCH_SIM)
	@failed=0; \
	printf '%s\n' "$$BENCH_PLUSARGS" | { while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(BENCH_SIM) $$args +trace +period_ns=$(BENCH_PERIOD_NS) > "$(BENCH_DIR)/$$name.trace" 2>&1; \
	  python3 model/check_trace.py "$(BENCH_DIR)/$$name.trace" > "$(BENCH_DIR)/$$name.check" 2>&1 || failed=1; \
	  printf '%-60s %s\n' "$$args" "$$(tail -1 "$(BENCH_DIR)/$$name.check")"; \
	done; exit $$failed; }

bench-plusargs:
	@printf '%s\n' "$$BENCH_PLUSARGS" | sed 's/.*/"&"/' | paste -sd, | sed 's/^/[/; s/$$/]/'
