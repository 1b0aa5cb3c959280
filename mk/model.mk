# Murphi models and the Python reference model

MODEL_BUILD   := $(BUILD)/model
MODEL_THREADS ?= 2
MODEL_LIMIT_S ?= 300
MURPHI_MODELS := messages pipeline
RUMUR         ?= rumur
CC            ?= cc

model: model-murphi model-python
.PHONY: model model-murphi model-python model-vectors

model-murphi: $(MURPHI_MODELS:%=$(MODEL_BUILD)/%.pass)

# the verifier is rebuilt when the model changes, and a pass is only recorded
# when it reports no error within the time limit
$(MODEL_BUILD)/%.pass: model/murphi/%.m
	@command -v $(RUMUR) >/dev/null 2>&1 || { echo "rumur not found: install it with 'apt-get install rumur'" >&2; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@rm -f $@
	$(RUMUR) --threads $(MODEL_THREADS) $< --output $(MODEL_BUILD)/$*.c
	$(CC) -std=c11 -O2 -mcx16 $(MODEL_BUILD)/$*.c -o $(MODEL_BUILD)/$* -lpthread
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(MODEL_LIMIT_S) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'states explored' $(MODEL_BUILD)/$*.log | tail -n 4; \
	echo "$*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "$*: over $(MODEL_LIMIT_S) s" >&2; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "$*: failed, see $(MODEL_BUILD)/$*.log" >&2; exit 1; fi; \
	cp $(MODEL_BUILD)/$*.log $@

model-python:
	cd model && python3 -m unittest -q test_flu_model
	python3 model/gen_vectors.py --check tests/cases/lookup_vectors.hex

model-vectors:
	python3 model/gen_vectors.py tests/cases/lookup_vectors.hex
