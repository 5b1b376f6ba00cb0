OWN_CHECK_DIR ?= build/owncheck
OWN_COMMA := ,
OWN_CHECK_DB ?= build/flow/final/brayer_te.odb
OWN_OPENROAD ?= openroad -python -no_splash -exit -threads 1
# Icarus 13 does not read rtl/mbist_ctrl.sv (an enum register assigned from a
# conditional without a cast), so the four-state runs take the netlist
FOURSTATE_SOURCE ?= netlist
FOURSTATE_NETLIST ?= build/flow/synth/brayer_te.v
FOURSTATE := python3 tb/fourstate/fourstate.py --source $(FOURSTATE_SOURCE) --netlist $(FOURSTATE_NETLIST)

.PHONY: own-checks own-checks-bad check-slvt check-strip check-clamps fourstate
.PHONY: check-slvt-bad check-strip-bad check-clamps-bad fourstate-bad

own-checks: check-slvt check-strip check-clamps fourstate
own-checks-bad: check-slvt-bad check-strip-bad check-clamps-bad fourstate-bad

check-slvt:
	$(OWN_OPENROAD) scripts/check_slvt.py $(OWN_CHECK_DB)

check-strip:
	$(OWN_OPENROAD) scripts/check_strip_domain.py $(OWN_CHECK_DB)

check-clamps:
	$(OWN_OPENROAD) scripts/check_clamps.py $(OWN_CHECK_DB)

fourstate:
	$(FOURSTATE) --out $(OWN_CHECK_DIR)/fourstate

# a bad case passes only when the check gives its own verdict on it (exit 1, not
# a crash or an undecided input) and its output holds the expected line
define own_bad_case
	@mkdir -p $(OWN_CHECK_DIR)
	@$(1) > $(OWN_CHECK_DIR)/$(2).txt 2>&1; status=$$?; tail -1 $(OWN_CHECK_DIR)/$(2).txt; \
	if [ $$status -ne 1 ]; then echo "$(2): exit $$status on the bad case, not 1"; exit 1; fi; \
	if ! grep -q -F '$(3)' $(OWN_CHECK_DIR)/$(2).txt; then echo "$(2): no line with '$(3)'"; exit 1; fi
endef

check-slvt-bad:
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_slvt.py tests/cases/slvt/bad.def,slvt_bad,FAIL$(OWN_COMMA) SLVT 42.86% of 7 standard cells)

check-strip-bad:
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_strip_domain.py tests/cases/strip/bad.def,strip_bad,FAIL$(OWN_COMMA) 1 always-on instances inside the strip and 2 VDD_SW instances outside it)

check-clamps-bad:
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_clamps.py tests/cases/clamps/bad.def,clamps_bad,FAIL$(OWN_COMMA) 2 clamps$(OWN_COMMA) 5 unclamped crossings)

# bad_reset leaves a ready register out of reset; bad_clamp takes a request from link 2 with no clamp,
# which only the strip_off run can see
fourstate-bad:
	$(call own_bad_case,python3 tb/fourstate/fourstate.py --netlist tests/cases/fourstate/bad_reset.v --out $(OWN_CHECK_DIR)/fourstate_bad_reset,fourstate_bad_reset,normal run FAIL: 2764 samples with an unknown control output)
	$(call own_bad_case,python3 tb/fourstate/fourstate.py --netlist tests/cases/fourstate/bad_clamp.v --out $(OWN_CHECK_DIR)/fourstate_bad_clamp,fourstate_bad_clamp,strip_off run FAIL: 2764 samples with an unknown control output)
	@grep -q -F 'run normal: 2764 samples of 30 control outputs, 0 with an unknown' $(OWN_CHECK_DIR)/fourstate_bad_clamp.txt || \
	{ echo "fourstate_bad_clamp: the normal run saw an unknown"; exit 1; }
