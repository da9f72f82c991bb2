# Murphi protocol models, checked with rumur (Debian package rumur)

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := messages pipeline
MURPHI_THREADS := 4
MURPHI_SECONDS := 300

.PHONY: model $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS))

# A run that finds an error, a cover that is not reached, or a run past five minutes fails.
$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MURPHI_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	rumur --threads $(MURPHI_THREADS) --output $(MURPHI_BUILD)/$*.c $<
	cc -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MURPHI_SECONDS) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v ' thread [0-9]*:\|further liveness' $(MURPHI_BUILD)/$*.log | tail -n 12; \
	echo "$*: exit $$status, $$((end - start)) s wall clock"; \
	[ $$status -eq 0 ] && grep -q 'No error found' $(MURPHI_BUILD)/$*.log
