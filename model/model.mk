# Protocol and pipeline models

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
RUMUR := rumur

# Check one model or variant: NAME, SOURCE, switch to clear, expected failure, size to set (CONSTANT VALUE)
define model_check
	@echo "model: $(1)"
	@sed -e '$(if $(3),s/^  $(3): true;/  $(3): false;/)' \
	  $(foreach size,$(5),-e 's/^  $(word 1,$(subst =, ,$(size))): [0-9]*;/  $(word 1,$(subst =, ,$(size))): $(word 2,$(subst =, ,$(size)));/') \
	  model/$(2).m > $(MODEL_DIR)/$(1).m
	@$(if $(3),grep -q '^  $(3): false;' $(MODEL_DIR)/$(1).m || { echo "model: $(1): switch $(3) not found" >&2; exit 1; })
	@$(foreach size,$(5),grep -q '^  $(subst =,: ,$(size));' $(MODEL_DIR)/$(1).m || { echo "model: $(1): size $(size) not set" >&2; exit 1; };)
	@$(RUMUR) --quiet --colour off --threads $(MODEL_THREADS) --deadlock-detection stuck \
	  --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -v 'states explored in' $(MODEL_DIR)/$(1).log | grep -E 'error|failed|violated|No error|states,' | sed 's/^/  /'; \
	  if [ $$status -eq 124 ]; then echo "model: $(1) did not finish in $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  $(if $(4),grep -qF '$(4)' $(MODEL_DIR)/$(1).log || { echo "model: $(1) did not fail as expected" >&2; exit 1; }; \
	    echo "model: $(1) fails as expected",\
	  grep -q 'No error found' $(MODEL_DIR)/$(1).log || { echo "model: $(1) FAILED, see $(MODEL_DIR)/$(1).log" >&2; exit 1; }; \
	    echo "model: $(1) passes")
endef

.PHONY: model model-tool model-messages model-pipeline model-pipeline-three

model: model-messages model-pipeline

model-tool:
	@command -v $(RUMUR) > /dev/null || bash scripts/install_tools.sh
	@command -v $(RUMUR) > /dev/null || { echo "model: rumur is not installed (apt-get install -y rumur)" >&2; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)

model-messages: model-tool
	$(call model_check,messages,messages,,)
	$(call model_check,messages_no_flush,messages,FLUSH_SNOOP,write data has its MemWr)
	$(call model_check,messages_early_grant,messages,GRANT_AFTER_INVALIDATION,single writer)

model-pipeline: model-tool
	$(call model_check,pipeline,pipeline,,)
	$(call model_check,pipeline_no_reserve,pipeline,RESERVE_TWO_FREE,everything drains)
	$(call model_check,pipeline_no_bypass,pipeline,PARK_BYPASS,a parked request belongs to a live entry)
	$(call model_check,pipeline_no_hold,pipeline,HOLD_WAITING_SET,retry overtaken too often)

# Three entries and one parking slot, so that a retry for a way can go on to wait for a victim entry.
# The run takes about 20 minutes, beyond the budget of make model, so it is a target of its own.
model-pipeline-three: MODEL_TIMEOUT := 1800
model-pipeline-three: model-tool
	$(call model_check,pipeline_three,pipeline,,,ENTRY_COUNT=3 REPLAY_SLOTS=1 TAKEOVER_LIMIT=1)
