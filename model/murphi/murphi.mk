# Murphi models, run by hand outside CI: make model

MURPHI_MODELS := link_protocol context_pipeline
MURPHI_BUILD := build/murphi
MURPHI_THREADS := 4
MURPHI_SECONDS := 300

.PHONY: model murphi-tools $(addprefix murphi-,$(MURPHI_MODELS))

model: $(addprefix murphi-,$(MURPHI_MODELS))

# the checker is the Debian package rumur
murphi-tools:
	apt-get install -y rumur

# rumur writes a C verifier, which runs to a verdict or to the time limit
$(addprefix murphi-,$(MURPHI_MODELS)): murphi-%: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "$*: FAIL, rumur not found (make murphi-tools)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	rumur --quiet --colour off --threads $(MURPHI_THREADS) --deadlock-detection off \
	  --output $(MURPHI_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' $(MURPHI_BUILD)/$*.log); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$*.log; then \
	  echo "$*: FAIL after $$seconds s (exit $$status), see $(MURPHI_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "$*: PASS, $$states, $$seconds s"
