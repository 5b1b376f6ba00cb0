NETLIST ?= $(or $(FLOW_DIR),build/flow)/final/brayer_te.v
NETSIM_CHAINS ?= $(or $(FLOW_DIR),build/flow)/cts/scan_chains.json
NETSIM_DIR ?= build/netsim
NETSIM_SEED ?= 1
# Icarus 13 cannot read tb/models/fakeram_256x64.v (a method called on the result of substr), so the
# four-state models of the same macros are used
NETSIM_MACROS ?= tb/fourstate/macro_models.v
NETSIM_DB ?= build/flow/place/brayer_te.odb
NETSIM_PLACED ?= $(NETSIM_DIR)/brayer_te_placed.v
# factor on each run's time limit, which netlist_run.py sets from the run's cycles
NETSIM_LIMIT_SCALE ?= 1
NETSIM := python3 scripts/netlist_run.py
NETSIM_COMMON = --netlist $(NETLIST) --seed $(NETSIM_SEED) --macros $(NETSIM_MACROS) --limit-scale $(NETSIM_LIMIT_SCALE)

.PHONY: netlist-sims netlist-scan netlist-power netlist-mbist netlist-write
.PHONY: netlist-bad netlist-scan-bad netlist-power-bad netlist-mbist-bad
.PHONY: netlist-bad-scan netlist-bad-power netlist-bad-mbist

netlist-sims: netlist-scan netlist-power netlist-mbist

netlist-scan:
	$(NETSIM) scan $(NETSIM_COMMON) --chains $(NETSIM_CHAINS) --out $(NETSIM_DIR)/scan

netlist-power:
	$(NETSIM) power $(NETSIM_COMMON) --out $(NETSIM_DIR)/power

netlist-mbist:
	$(NETSIM) mbist $(NETSIM_COMMON) --out $(NETSIM_DIR)/mbist

# each bad case must fail
NETSIM_SCAN_BAD = $(NETSIM) scan $(NETSIM_COMMON) --chains $(NETSIM_CHAINS) \
  --case tests/cases/netlist/scan_bypassed_cell.json --out $(NETSIM_DIR)/scan_bad
NETSIM_POWER_BAD = $(NETSIM) power $(NETSIM_COMMON) --case tests/cases/netlist/power_open_clamps.json \
  --out $(NETSIM_DIR)/power_bad
NETSIM_MBIST_BAD = $(NETSIM) mbist $(NETSIM_COMMON) --case tests/cases/netlist/mbist_stuck_bit.json \
  --out $(NETSIM_DIR)/mbist_bad

netlist-scan-bad:
	$(NETSIM_SCAN_BAD)

netlist-power-bad:
	$(NETSIM_POWER_BAD)

netlist-mbist-bad:
	$(NETSIM_MBIST_BAD)

# passes when every bad case fails with its simulation's own verdict (exit 1, not a crash) and the expected line
define netsim_bad_case
	@mkdir -p $(NETSIM_DIR)
	@$(2) > $(NETSIM_DIR)/$(1)_bad.txt 2>&1; status=$$?; tail -1 $(NETSIM_DIR)/$(1)_bad.txt; \
	if [ $$status -ne 1 ]; then echo "netlist-$(1)-bad: exit $$status, not 1"; exit 1; fi; \
	if ! grep -q -F '$(3)' $(NETSIM_DIR)/$(1)_bad.txt; then echo "netlist-$(1)-bad: no line with '$(3)'"; exit 1; fi
endef

netlist-bad: netlist-bad-scan netlist-bad-power netlist-bad-mbist

netlist-bad-scan:
	$(call netsim_bad_case,scan,$(NETSIM_SCAN_BAD),bits wrong; the lone one came out after)

netlist-bad-power:
	$(call netsim_bad_case,power,$(NETSIM_POWER_BAD),unknown on always-on output)

netlist-bad-mbist:
	$(call netsim_bad_case,mbist,$(NETSIM_MBIST_BAD),a macro failed March C-)

# a netlist of a placed or routed database, for work before the final one exists (NETLIST=$(NETSIM_PLACED))
netlist-write:
	NETLIST_DB=$(NETSIM_DB) NETLIST_OUT=$(NETSIM_PLACED) openroad -no_init -no_splash -exit -threads 1 \
	  scripts/netlist_write.tcl
