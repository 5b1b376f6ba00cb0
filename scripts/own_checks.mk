OWN_CHECK_DIR ?= build/owncheck
OWN_COMMA := ,
OWN_CHECK_DB ?= build/flow/final/brayer_te.odb
OWN_OPENROAD ?= openroad -python -no_splash -exit -threads 1
# Icarus 13 does not read rtl/mbist_ctrl.sv (an enum register assigned from a
# conditional without a cast), so the four-state runs take the netlist
FOURSTATE_SOURCE ?= netlist
FOURSTATE_NETLIST ?= build/flow/synth/brayer_te.v
FOURSTATE := python3 tb/fourstate/fourstate.py --source $(FOURSTATE_SOURCE) --netlist $(FOURSTATE_NETLIST)

.PHONY: own-checks own-checks-bad check-slvt check-strip check-clamps check-upf fourstate
.PHONY: check-slvt-bad check-strip-bad check-clamps-bad check-upf-bad fourstate-bad

own-checks: check-slvt check-strip check-clamps check-upf fourstate
own-checks-bad: check-slvt-bad check-strip-bad check-clamps-bad check-upf-bad fourstate-bad

check-slvt:
	$(OWN_OPENROAD) scripts/check_slvt.py $(OWN_CHECK_DB)

check-strip:
	$(OWN_OPENROAD) scripts/check_strip_domain.py $(OWN_CHECK_DB)

check-clamps:
	$(OWN_OPENROAD) scripts/check_clamps.py $(OWN_CHECK_DB)

check-upf:
	$(OWN_OPENROAD) scripts/check_upf.py --upf flow/brayer_te.upf $(OWN_CHECK_DB)

# a run listed under the key fourstate in signoff/pending may fail, and must then fail
fourstate:
	@listed=$$(grep '^fourstate ' signoff/pending || true); \
	if $(FOURSTATE) --out $(OWN_CHECK_DIR)/fourstate; then \
	  if [ -n "$$listed" ]; then echo "fourstate: passes, but signoff/pending still lists it"; exit 1; fi; \
	elif [ -n "$$listed" ]; then echo "fourstate: FAIL, listed in signoff/pending: $$listed"; \
	else exit 1; fi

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
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_clamps.py tests/cases/clamps/bad.def,clamps_bad,FAIL$(OWN_COMMA) 3 clamps$(OWN_COMMA) 5 unclamped crossings)

# layout.def agrees with flow/brayer_te.upf, and each bad UPF differs from it in one place (link 3's
# port gate left out of PD_SW, clamp value 1, isolation sense low, iso_enable[0] for the scan clamp,
# the scan clamp's PD_TOP inputs as elements, link 2's enable copy for link 3's first clamps, no
# exemption of the link 2 and 3 ports); bad_scan_ends.def swaps the two strip chains' ends
UPF_CASES := tests/cases/upf
check-upf-bad:
	@mkdir -p $(OWN_CHECK_DIR)
	@$(OWN_OPENROAD) scripts/check_upf.py --upf flow/brayer_te.upf $(UPF_CASES)/layout.def > $(OWN_CHECK_DIR)/upf_good.txt 2>&1; \
	status=$$?; tail -1 $(OWN_CHECK_DIR)/upf_good.txt; exit $$status
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_elements.upf $(UPF_CASES)/layout.def,upf_bad_elements,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 2 domain$(OWN_COMMA) 2 isolation misses)
	@grep -q -F 'u_link3_port_gate.g_bit\[0\].u_and (AND2x2_ASAP7_75t_R) of PD_TOP has its power pins on VDD_SW' $(OWN_CHECK_DIR)/upf_bad_elements.txt || \
	{ echo "upf_bad_elements: the port gate was not taken as a PD_TOP cell on VDD_SW"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_clamp_value.upf $(UPF_CASES)/layout.def,upf_bad_clamp_value,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 12 isolation misses)
	@grep -q -F 'the clamp holds 0, not the clamp value 1' $(OWN_CHECK_DIR)/upf_bad_clamp_value.txt || \
	{ echo "upf_bad_clamp_value: no clamp was found holding the wrong value"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_sense.upf $(UPF_CASES)/layout.def,upf_bad_sense,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 12 isolation misses)
	@grep -q -F 'with iso_enable[0] asserted the output follows A' $(OWN_CHECK_DIR)/upf_bad_sense.txt || \
	{ echo "upf_bad_sense: no clamp was found open with the enable asserted"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_scan_signal.upf $(UPF_CASES)/layout.def,upf_bad_scan_signal,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 2 isolation misses)
	@grep -q -F 'u_scan_clamp.pass is the complement of scan_clamp_enable, not of iso_enable[0]' $(OWN_CHECK_DIR)/upf_bad_scan_signal.txt || \
	{ echo "upf_bad_scan_signal: the scan clamp was not traced to scan_clamp_enable"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_scan_elements.upf $(UPF_CASES)/layout.def,upf_bad_scan_elements,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 3 isolation misses)
	@grep -q -F 'iso_scan_outputs: element u_scan_clamp/data_in is no port of an instance of PD_SW' $(OWN_CHECK_DIR)/upf_bad_scan_elements.txt || \
	{ echo "upf_bad_scan_elements: the clamp inputs were taken as PD_SW elements"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf flow/brayer_te.upf $(UPF_CASES)/bad_scan_ends.def,upf_bad_scan_ends,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 2 isolation misses)
	@grep -q -F 'the net comes from u_link3, not out of u_link2/scan_out' $(OWN_CHECK_DIR)/upf_bad_scan_ends.txt || \
	{ echo "upf_bad_scan_ends: the swapped chain ends were not found"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_enable_copy.upf $(UPF_CASES)/layout.def,upf_bad_enable_copy,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 11 isolation misses)
	@grep -q -F 'u_link3_clamp.pass[0] is the complement of iso_enable[8], not of iso_enable[0]' $(OWN_CHECK_DIR)/upf_bad_enable_copy.txt || \
	{ echo "upf_bad_enable_copy: the clamps were not traced to their own enable copy"; exit 1; }
	$(call own_bad_case,$(OWN_OPENROAD) scripts/check_upf.py --upf $(UPF_CASES)/bad_exemption.upf $(UPF_CASES)/layout.def,upf_bad_exemption,FAIL$(OWN_COMMA) 0 supply$(OWN_COMMA) 0 domain$(OWN_COMMA) 4 isolation misses)
	@grep -q -F 'PD_SW reaches port link2_tx_data[0], which no -no_isolation strategy names' $(OWN_CHECK_DIR)/upf_bad_exemption.txt || \
	{ echo "upf_bad_exemption: the unexempted link port was not found"; exit 1; }

# bad_reset leaves a ready register out of reset; bad_clamp takes a request from link 2 with no clamp,
# which only the strip_off run can see
fourstate-bad:
	$(call own_bad_case,python3 tb/fourstate/fourstate.py --netlist tests/cases/fourstate/bad_reset.v --out $(OWN_CHECK_DIR)/fourstate_bad_reset,fourstate_bad_reset,normal run FAIL: 2764 samples with an unknown control output)
	$(call own_bad_case,python3 tb/fourstate/fourstate.py --netlist tests/cases/fourstate/bad_clamp.v --out $(OWN_CHECK_DIR)/fourstate_bad_clamp,fourstate_bad_clamp,strip_off run FAIL: 2764 samples with an unknown control output)
	@grep -q -F 'run normal: 2764 samples of 30 control outputs, 0 with an unknown' $(OWN_CHECK_DIR)/fourstate_bad_clamp.txt || \
	{ echo "fourstate_bad_clamp: the normal run saw an unknown"; exit 1; }
