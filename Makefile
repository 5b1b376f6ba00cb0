# Brayer-TE build
SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF_CONFIG := signoff/brayer_te.toml

.PHONY: check ci-signoff ci-early ci-own signoff ir-maps integration-tables integration-tables-bad clean

# the test command of CI
check: model-test ci-signoff ci-flow ci-early ci-floorplan ci-own integration-tables-bad

# lock, design, bench, mutants and coverage, each judged by signoff
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci

# constraints and taps of the placed database in every mode and corner
ci-early: gplace
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/gplace/brayer_te.odb --out build/signoff/early

# the flow to gds, then every check of signoff, recording its figures in runs/signoff.csv, the
# project's own scripts on it, and the hand-off views with their read-back; the configuration's bump list must be the grid's
SIGNOFF_NETSIM_LOG = $(NETSIM_DIR)/$(notdir $(FLOW_DIR)).log
SIGNOFF_NETSIM = $(MAKE) -f tb/netlist.mk -k -j$(1) $(SIGNOFF_NETSIM_GOALS) NETLIST=$(FLOW_DIR)/final/brayer_te.v \
  NETSIM_CHAINS=$(FLOW_DIR)/cts/scan_chains.json > $(SIGNOFF_NETSIM_LOG) 2>&1
SIGNOFF_NETSIM_GOALS := netlist-mbist netlist-bad-mbist netlist-scan netlist-power netlist-bad-scan netlist-bad-power
# the netlist simulations run beside signoff on the cores that its FLOW_THREADS jobs leave, so that the
# longest (MBIST with the strip powered) ends within signoff's own time. Two of those cores are held back
# because an MBIST job runs two simulations. Without a core to spare they run after signoff
SIGNOFF_CORES ?= $(shell nproc)
SIGNOFF_NETSIM_JOBS = $(shell echo $$(( $(SIGNOFF_CORES) - $(FLOW_THREADS) - 2 )))
signoff: final
	@diff <(grep '^sources\.' $(FLOW_DIR)/pdn/sources.toml) <(grep '^sources\.' $(SIGNOFF_CONFIG)) || \
	  { echo "the power sources in $(SIGNOFF_CONFIG) differ from $(FLOW_DIR)/pdn/sources.toml"; exit 1; }
	mkdir -p $(dir $(SIGNOFF_NETSIM_LOG))
	status=0; \
	if [ $(SIGNOFF_NETSIM_JOBS) -ge 1 ]; then $(call SIGNOFF_NETSIM,$(SIGNOFF_NETSIM_JOBS)) & sims=$$!; fi; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) -j $(FLOW_THREADS) --record --out build/signoff/$(notdir $(FLOW_DIR)) || status=1; \
	$(MAKE) -f scripts/own_checks.mk own-checks OWN_CHECK_DB=$(FLOW_DIR)/final/brayer_te.odb \
	  FOURSTATE_NETLIST=$(FLOW_DIR)/synth/brayer_te.v OWN_CHECK_DIR=build/owncheck/$(notdir $(FLOW_DIR)) || status=1; \
	if [ $(SIGNOFF_NETSIM_JOBS) -ge 1 ]; then wait $$sims || status=1; \
	else $(call SIGNOFF_NETSIM,$(shell echo $$(( $(SIGNOFF_CORES) - 2 )))) || status=1; fi; \
	if [ -f $(FLOW_DIR)/eco/not_applied.txt ]; then cat $(FLOW_DIR)/eco/not_applied.txt; status=1; fi; \
	$(MAKE) views || status=1; \
	cat $(SIGNOFF_NETSIM_LOG); \
	exit $$status

# IR maps of the three supply nets, drawn from the voltage files of a signoff run at the
# typical corner's 0.7 V, with the net's bumps as black crosses, the other nets' as grey dots
# and the worst point as a magenta square
IR_RUN ?= build/signoff/$(notdir $(FLOW_DIR))
ir-maps:
	for net in VDD VDD_SW VSS; do \
	  python3 scripts/ir_map.py $(IR_RUN)/ir/$$net.voltage.csv --out runs/ir_$$net.png \
	    --sources $(SIGNOFF_CONFIG) --net $$net \
	    $$([ $$net = VSS ] && echo --ground --supply 0 || echo --supply 0.7) || exit 1; \
	done

# layout tables of doc/integration.rst from the files of one flow run and its signoff run, whose
# name goes into every caption (for example INTEGRATION_RUN="make signoff of 070ff28")
INTEGRATION_FLOW ?= $(FLOW_DIR)
INTEGRATION_SIGNOFF ?= build/signoff/$(notdir $(FLOW_DIR))
INTEGRATION_RUN ?=
integration-tables:
	@test -n "$(INTEGRATION_RUN)" || { echo "integration-tables: INTEGRATION_RUN must name the run"; exit 1; }
	python3 scripts/integration_tables.py --database $(INTEGRATION_FLOW)/views/database.txt \
	  --floorplan $(INTEGRATION_FLOW)/floorplan/floorplan.json --bumps $(INTEGRATION_FLOW)/pdn/bumps.csv \
	  --sources $(INTEGRATION_FLOW)/pdn/sources.toml --chains $(INTEGRATION_FLOW)/cts/scan_chains.json \
	  --report $(INTEGRATION_SIGNOFF)/report.json --ir $(INTEGRATION_SIGNOFF)/ir --run "$(INTEGRATION_RUN)" \
	  --out doc/integration_tables.rst

# the small case must give its tables, and each bad case (a pin line cut short, a report
# without the clocks check, a watts list cut short) must end the generator with exit 1 and its
# own message
INTEGRATION_CASES := tests/cases/integration
INTEGRATION_CASE = python3 scripts/integration_tables.py --floorplan $(INTEGRATION_CASES)/floorplan.json \
  --bumps $(INTEGRATION_CASES)/bumps.csv --sources $(INTEGRATION_CASES)/sources.toml \
  --chains $(INTEGRATION_CASES)/scan_chains.json --run "tests/cases/integration" --out /dev/null
define integration_bad_case
	@output=$$($(INTEGRATION_CASE) $(1) 2>&1); status=$$?; echo "$$output"; \
	if [ $$status -ne 1 ]; then echo "integration-tables-bad: exit $$status on $(2), not 1"; exit 1; fi; \
	grep -q -F '$(3)' <<< "$$output" || { echo "integration-tables-bad: no line with '$(3)' on $(2)"; exit 1; }
endef
integration-tables-bad:
	$(INTEGRATION_CASE) --database $(INTEGRATION_CASES)/database.txt --report $(INTEGRATION_CASES)/report.json \
	  --ir $(INTEGRATION_CASES)/ir
	$(call integration_bad_case,--database $(INTEGRATION_CASES)/bad_pin_database.txt --report $(INTEGRATION_CASES)/report.json --ir $(INTEGRATION_CASES)/ir,bad_pin_database.txt,bad_pin_database.txt:15: unparsed line: pin axi_rvalid)
	$(call integration_bad_case,--database $(INTEGRATION_CASES)/database.txt --report $(INTEGRATION_CASES)/no_clocks_report.json --ir $(INTEGRATION_CASES)/ir,no_clocks_report.json,the report has no clocks check)
	$(call integration_bad_case,--database $(INTEGRATION_CASES)/database.txt --report $(INTEGRATION_CASES)/report.json --ir $(INTEGRATION_CASES)/cut_watts_ir,cut_watts_ir/VDD_SW.tcl,cut_watts_ir/VDD_SW.tcl:4: unparsed watts entry 2)

# the project's own checks on their bad cases, and the four-state run on the synthesized netlist
ci-own: synth
	$(MAKE) -f scripts/own_checks.mk own-checks-bad fourstate FOURSTATE_NETLIST=$(FLOW_DIR)/synth/brayer_te.v

include tb/bench.mk
include model/model.mk
include model/murphi/murphi.mk
include flow/flow.mk
include tb/netlist.mk

clean:
	rm -rf build/*
