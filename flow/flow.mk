FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
export FLOW_DIR FLOW_THREADS
FLOW_DESIGN := brayer_te
OPENROAD ?= openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
OPENROAD_GUI ?= xvfb-run -a -s "-screen 0 1600x1200x24" openroad -no_init -no_splash -threads $(FLOW_THREADS) -gui
YOSYS ?= yosys
WQ_DEPTH ?= 2
FLOW_MODES := func func_sw_off scan_shift mbist

FLOW_COMMON := flow/setup.tcl
FLOW_CONSTRAINTS := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

.PHONY: synth floorplan gplace place cts route eco final final-picture floorplan-picture views views-check views-check-bad views-top ci-flow ci-floorplan flow-force
.DELETE_ON_ERROR:
flow-force:

# each stage runs again only when the checksum of its inputs changes
define flow_inputs
$(FLOW_DIR)/$(1)/inputs.sha256: $(2) flow-force
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "WQ_DEPTH=$(WQ_DEPTH)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run one openroad script of a stage, and show the end of its log when it fails
define flow_openroad
$(OPENROAD) $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
endef

SYNTH_INPUTS := $(sort $(wildcard rtl/*.sv)) flow/synth.tcl $(FLOW_COMMON)
FLOORPLAN_INPUTS := $(FLOW_DIR)/synth/$(FLOW_DESIGN).v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_COMMON)
GPLACE_INPUTS := $(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb flow/global_place.tcl flow/scan.tcl flow/pins.tcl $(FLOW_COMMON)
CHECK_INPUTS := $(FLOW_DIR)/gplace/$(FLOW_DESIGN).odb $(FLOW_DIR)/gplace/$(FLOW_DESIGN).def flow/report.tcl scripts/check_floorplan.py $(FLOW_CONSTRAINTS) $(FLOW_COMMON)
PLACE_INPUTS := $(FLOW_DIR)/gplace/$(FLOW_DESIGN).odb flow/place.tcl flow/report.tcl flow/picture.tcl $(FLOW_CONSTRAINTS) $(FLOW_COMMON)
CTS_INPUTS := $(FLOW_DIR)/place/$(FLOW_DESIGN).odb flow/cts.tcl $(FLOW_CONSTRAINTS) $(FLOW_COMMON)
ROUTE_INPUTS := $(FLOW_DIR)/cts/$(FLOW_DESIGN).odb flow/route.tcl $(FLOW_CONSTRAINTS) $(FLOW_COMMON)
ECO_INPUTS := $(FLOW_DIR)/route/$(FLOW_DESIGN).odb flow/eco.tcl $(FLOW_CONSTRAINTS) $(FLOW_COMMON)
FINAL_INPUTS := $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb flow/finish.tcl $(FLOW_COMMON)
VIEWS_INPUTS := $(FLOW_DIR)/final/$(FLOW_DESIGN).odb $(FLOW_DIR)/final/$(FLOW_DESIGN).gds flow/views.tcl \
  scripts/abstract_supplies.py scripts/liberty_supplies.py scripts/views_boundary.tcl flow/$(FLOW_DESIGN).upf $(FLOW_CONSTRAINTS) $(FLOW_COMMON)

$(eval $(call flow_inputs,synth,$(SYNTH_INPUTS)))
$(eval $(call flow_inputs,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call flow_inputs,gplace,$(GPLACE_INPUTS)))
$(eval $(call flow_inputs,check,$(CHECK_INPUTS)))
$(eval $(call flow_inputs,place,$(PLACE_INPUTS)))
$(eval $(call flow_inputs,cts,$(CTS_INPUTS)))
$(eval $(call flow_inputs,route,$(ROUTE_INPUTS)))
$(eval $(call flow_inputs,eco,$(ECO_INPUTS)))
$(eval $(call flow_inputs,final,$(FINAL_INPUTS)))
$(eval $(call flow_inputs,views,$(VIEWS_INPUTS)))

$(FLOW_DIR)/synth/$(FLOW_DESIGN).v: $(FLOW_DIR)/synth/inputs.sha256
	TMPDIR=/tmp WQ_DEPTH=$(WQ_DEPTH) $(YOSYS) -q -l $(FLOW_DIR)/synth/log.txt -c flow/synth.tcl
	cat $(FLOW_DIR)/synth/cells.txt

$(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb: $(FLOW_DIR)/floorplan/inputs.sha256
	$(call flow_openroad,flow/floorplan.tcl,floorplan/floorplan)

$(FLOW_DIR)/gplace/$(FLOW_DESIGN).odb: $(FLOW_DIR)/gplace/inputs.sha256
	$(call flow_openroad,flow/global_place.tcl,gplace/global_place)

$(FLOW_DIR)/gplace/$(FLOW_DESIGN).def: $(FLOW_DIR)/gplace/$(FLOW_DESIGN).odb

# every mode's constraints read strictly and checked for unconstrained endpoints
$(FLOW_DIR)/check/passed: $(FLOW_DIR)/check/inputs.sha256
	for mode in $(FLOW_MODES); do \
	  STAGE=gplace MODE=$$mode CHECK_ONLY=1 $(call flow_openroad,flow/report.tcl,check/$$mode); \
	done
	touch $@

$(FLOW_DIR)/place/$(FLOW_DESIGN).odb: $(FLOW_DIR)/place/inputs.sha256
	$(call flow_openroad,flow/place.tcl,place/place)

# placed timing in the modes that run at speed, and the picture
$(FLOW_DIR)/place/reports.done: $(FLOW_DIR)/place/$(FLOW_DESIGN).odb
	for mode in func mbist; do \
	  STAGE=place MODE=$$mode $(call flow_openroad,flow/report.tcl,place/report_$$mode); \
	  cat $(FLOW_DIR)/place/reports/$$mode.ss.summary.txt; \
	done
	STAGE=place $(OPENROAD_GUI) flow/picture.tcl > $(FLOW_DIR)/place/picture.log 2>&1
	touch $@

$(FLOW_DIR)/cts/$(FLOW_DESIGN).odb: $(FLOW_DIR)/cts/inputs.sha256
	$(call flow_openroad,flow/cts.tcl,cts/cts)

# global routing and its repair save the groute database on the way
$(FLOW_DIR)/route/$(FLOW_DESIGN).odb: $(FLOW_DIR)/route/inputs.sha256
	$(call flow_openroad,flow/route.tcl,route/route)

$(FLOW_DIR)/eco/$(FLOW_DESIGN).odb: $(FLOW_DIR)/eco/inputs.sha256
	$(call flow_openroad,flow/eco.tcl,eco/eco)
	@test -f $@ || { echo "eco: no database written"; exit 1; }

$(FLOW_DIR)/final/$(FLOW_DESIGN).odb: $(FLOW_DIR)/final/inputs.sha256
	$(call flow_openroad,flow/finish.tcl,final/finish)

$(FLOW_DIR)/final/$(FLOW_DESIGN).gds: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb

# the routed layout's picture
$(FLOW_DIR)/final/$(FLOW_DESIGN).png: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb flow/picture.tcl
	STAGE=final PICTURE_ROUTES=1 $(OPENROAD_GUI) flow/picture.tcl > $(FLOW_DIR)/final/picture.log 2>&1

final-picture: $(FLOW_DIR)/final/$(FLOW_DESIGN).png

# the floorplan's picture without the straps: a dump of the final database, drawn by KLayout's Qt painter
PICTURE_DIR ?= $(FLOW_DIR)/final
$(PICTURE_DIR)/floorplan.png: $(FLOW_DIR)/final/$(FLOW_DESIGN).odb flow/floorplan_picture.tcl scripts/floorplan_picture.py
	@mkdir -p $(@D)
	STAGE=final PICTURE_DUMP=$(PICTURE_DIR)/floorplan.txt $(OPENROAD) flow/floorplan_picture.tcl > $(PICTURE_DIR)/floorplan.log 2>&1 || \
	  { tail -30 $(PICTURE_DIR)/floorplan.log; exit 1; }
	QT_QPA_PLATFORM=offscreen klayout -z -rd dump=$(PICTURE_DIR)/floorplan.txt -rd out=$@ -r scripts/floorplan_picture.py

floorplan-picture: $(PICTURE_DIR)/floorplan.png

# hand-off views of the final database: abstract, netlists and parasitics in one session, then
# each mode's constraints and each corner's timing model in a session of its own
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := ss tt ff
VIEW_BASE := $(VIEWS_DIR)/$(FLOW_DESIGN)
VIEW_FILES := $(addprefix $(VIEW_BASE),.gds .lef .v .pg.v .upf $(foreach corner,$(VIEW_CORNERS),.$(corner).spef .$(corner).lib) \
  $(foreach mode,$(FLOW_MODES),.$(mode).sdc))

$(VIEW_BASE).lef: $(VIEWS_DIR)/inputs.sha256
	VIEW=layout $(call flow_openroad,flow/views.tcl,views/layout)

$(VIEW_BASE).v $(VIEW_BASE).pg.v $(foreach corner,$(VIEW_CORNERS),$(VIEW_BASE).$(corner).spef $(VIEWS_DIR)/libraries.$(corner).txt) \
  $(VIEWS_DIR)/database.txt: $(VIEW_BASE).lef

$(VIEW_BASE).%.sdc: $(VIEW_BASE).lef
	VIEW=sdc MODE=$* $(call flow_openroad,flow/views.tcl,views/sdc_$*)

$(VIEWS_DIR)/database.timing.txt: $(VIEW_BASE).func.sdc

$(VIEWS_DIR)/database.ss.txt: $(VIEW_BASE).ss.lib
$(VIEWS_DIR)/database.tt.txt: $(VIEW_BASE).tt.lib
$(VIEWS_DIR)/database.ff.txt: $(VIEW_BASE).ff.lib

$(VIEW_BASE).%.lib: $(VIEW_BASE).lef
	VIEW=liberty CORNER=$* $(call flow_openroad,flow/views.tcl,views/liberty_$*)

$(VIEW_BASE).gds: $(VIEWS_DIR)/inputs.sha256
	cp $(FLOW_DIR)/final/$(FLOW_DESIGN).gds $@

$(VIEW_BASE).upf: $(VIEWS_DIR)/inputs.sha256
	cp flow/$(FLOW_DESIGN).upf $@

views: views-check views-check-bad

# read-back: the abstract by OpenROAD, the timing models and the netlist with its parasitics and
# constraints by OpenSTA, the GDS by KLayout, each compared with the database's own figures
VIEWS_CHECK_DIR := $(VIEWS_DIR)/check
STA ?= sta -no_init -no_splash -threads $(FLOW_THREADS) -exit
PYTHON_EXE ?= python3
VIEWS_READ := VIEWS_DIR=$(VIEWS_DIR) VIEWS_DESIGN=$(FLOW_DESIGN) VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR)
VIEWS_DATABASE := $(addprefix $(VIEWS_DIR)/database.,txt timing.txt $(addsuffix .txt,$(VIEW_CORNERS)))
VIEWS_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/liberty.$(corner).txt)
VIEWS_COMPARE := $(PYTHON_EXE) scripts/views_check.py --design $(FLOW_DESIGN) --gds $(VIEW_BASE).gds \
  --database $(VIEWS_DATABASE) --liberty $(VIEWS_LIBERTY) --netlist $(VIEWS_CHECK_DIR)/netlist.txt

# run one reader, and show the end of its output when it fails
define views_read
@mkdir -p $(VIEWS_CHECK_DIR)
$(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

$(VIEWS_CHECK_DIR)/abstract.txt: $(VIEW_BASE).lef scripts/views_abstract.tcl
	$(call views_read,VIEWS_LEF=$< $(OPENROAD) scripts/views_abstract.tcl,$@)

$(VIEWS_CHECK_DIR)/liberty.%.txt: $(VIEW_BASE).%.lib scripts/views_liberty.tcl scripts/views_boundary.tcl
	$(call views_read,$(VIEWS_READ) VIEWS_CORNER=$* $(STA) scripts/views_liberty.tcl,$@)

$(VIEWS_CHECK_DIR)/netlist.txt: $(VIEW_BASE).v $(VIEW_BASE).ss.spef $(foreach mode,$(FLOW_MODES),$(VIEW_BASE).$(mode).sdc) \
  $(VIEWS_DIR)/libraries.ss.txt scripts/views_netlist.tcl
	$(call views_read,$(VIEWS_READ) $(STA) scripts/views_netlist.tcl,$@)

VIEWS_CHECK_INPUTS := $(VIEW_FILES) $(VIEWS_DATABASE) $(VIEWS_LIBERTY) $(VIEWS_CHECK_DIR)/netlist.txt scripts/views_check.py

views-check: $(VIEWS_CHECK_INPUTS) $(VIEWS_CHECK_DIR)/abstract.txt
	$(VIEWS_COMPARE) --abstract $(VIEWS_CHECK_DIR)/abstract.txt > $(VIEWS_CHECK_DIR)/report.txt 2>&1; \
	status=$$?; cat $(VIEWS_CHECK_DIR)/report.txt; exit $$status

# the check must give its own verdict (exit 1) on the abstract without one pin, and on the
# abstract whose obstructions cover the pins
views-check-bad: $(VIEWS_CHECK_INPUTS) tests/cases/views/missing_pin.sed tests/cases/views/covered_pins.sed
	sed -f tests/cases/views/missing_pin.sed $(VIEW_BASE).lef > $(VIEWS_CHECK_DIR)/missing_pin.lef
	$(call views_read,VIEWS_LEF=$(VIEWS_CHECK_DIR)/missing_pin.lef $(OPENROAD) scripts/views_abstract.tcl,$(VIEWS_CHECK_DIR)/missing_pin.txt)
	@$(VIEWS_COMPARE) --abstract $(VIEWS_CHECK_DIR)/missing_pin.txt > $(VIEWS_CHECK_DIR)/missing_pin.report 2>&1; \
	status=$$?; grep '^FAIL' $(VIEWS_CHECK_DIR)/missing_pin.report; \
	if [ $$status -ne 1 ]; then echo "views-check-bad: exit $$status on the bad case, not 1"; exit 1; fi; \
	grep -q -F '1 missing (link0_rx_valid)' $(VIEWS_CHECK_DIR)/missing_pin.report || \
	  { echo "views-check-bad: no line with '1 missing (link0_rx_valid)'"; exit 1; }
	sed -f tests/cases/views/covered_pins.sed $(VIEW_BASE).lef > $(VIEWS_CHECK_DIR)/covered_pins.lef
	$(call views_read,VIEWS_LEF=$(VIEWS_CHECK_DIR)/covered_pins.lef $(OPENROAD) scripts/views_abstract.tcl,$(VIEWS_CHECK_DIR)/covered_pins.txt)
	@$(VIEWS_COMPARE) --abstract $(VIEWS_CHECK_DIR)/covered_pins.txt > $(VIEWS_CHECK_DIR)/covered_pins.report 2>&1; \
	status=$$?; grep '^FAIL' $(VIEWS_CHECK_DIR)/covered_pins.report; \
	if [ $$status -ne 1 ]; then echo "views-check-bad: exit $$status on the covered pins, not 1"; exit 1; fi; \
	grep -q -E '^FAIL: lef pins under obstructions: [1-9]' $(VIEWS_CHECK_DIR)/covered_pins.report || \
	  { echo "views-check-bad: no line 'FAIL: lef pins under obstructions'"; exit 1; }

# the views in a small top as chip integration reads them: the block as a fixed macro among
# registers on some of its ports, placed and globally routed, then timed at SS and at FF in a
# session each, since a second corner loaded beside the first gives the fast model slow delays
TRIAL_VIEWS ?= $(VIEWS_DIR)
TRIAL_DIR := $(FLOW_DIR)/top
TRIAL_RUN := TRIAL_VIEWS=$(TRIAL_VIEWS) TRIAL_DIR=$(TRIAL_DIR) $(OPENROAD) tests/cases/top/trial.tcl

views-top:
	@mkdir -p $(TRIAL_DIR)
	@rm -f $(TRIAL_DIR)/figures.*.txt
	TRIAL_STEP=layout TRIAL_CORNER=ss $(TRIAL_RUN) > $(TRIAL_DIR)/layout.log 2>&1 || { tail -20 $(TRIAL_DIR)/layout.log; exit 1; }
	TRIAL_STEP=timing TRIAL_CORNER=ss $(TRIAL_RUN) > $(TRIAL_DIR)/timing_ss.log 2>&1 || { tail -20 $(TRIAL_DIR)/timing_ss.log; exit 1; }
	TRIAL_STEP=timing TRIAL_CORNER=ff $(TRIAL_RUN) > $(TRIAL_DIR)/timing_ff.log 2>&1 || { tail -20 $(TRIAL_DIR)/timing_ff.log; exit 1; }
	@cat $(TRIAL_DIR)/figures.layout.txt $(TRIAL_DIR)/figures.ss.txt $(TRIAL_DIR)/figures.ff.txt

synth: $(FLOW_DIR)/synth/$(FLOW_DESIGN).v
floorplan: $(FLOW_DIR)/floorplan/$(FLOW_DESIGN).odb
gplace: $(FLOW_DIR)/gplace/$(FLOW_DESIGN).odb
place: $(FLOW_DIR)/place/reports.done
cts: $(FLOW_DIR)/cts/$(FLOW_DESIGN).odb
route: $(FLOW_DIR)/route/$(FLOW_DESIGN).odb
eco: $(FLOW_DIR)/eco/$(FLOW_DESIGN).odb
final: $(FLOW_DIR)/final/$(FLOW_DESIGN).gds

# continuous integration stops after global placement
ci-flow: $(FLOW_DIR)/check/passed

# the check must pass on the placed design and fail on its bad case
ci-floorplan: gplace
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/gplace/$(FLOW_DESIGN).def \
	  --floorplan $(FLOW_DIR)/floorplan/floorplan.json --chains $(FLOW_DIR)/gplace/scan_chains.json
	if python3 scripts/check_floorplan.py --def tests/cases/floorplan/bad.def \
	  --floorplan tests/cases/floorplan/bad_floorplan.json --chains tests/cases/floorplan/bad_chains.json \
	  > $(FLOW_DIR)/check/bad_case.txt 2>&1; then \
	  echo "check_floorplan passed its bad case"; exit 1; fi
	tail -1 $(FLOW_DIR)/check/bad_case.txt
