# PROTOCOL MODELS
MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR := rumur
MODEL_CC := cc -O2 -mcx16

# Each run is a copy of a model with its constants edited by sed.
# $(1) run name, $(2) model, $(3) sed edits, $(4) expected error, empty for a clean run
define model_run
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $(3) $(MODEL_SOURCE)/$(2).m > $(MODEL_BUILD)/$(1).m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@cd $(MODEL_BUILD) && start=$$(date +%s); status=0; timeout $(MODEL_SECONDS) ./$(1) > $(1).log 2>&1 || status=$$?; \
	echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, $$(grep -E '^	[0-9]+ states' $(1).log | sed 's/^	//')"; \
	if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ -z "$(4)" ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(1).log || { tail -n 40 $(1).log; exit 1; }; \
	else \
	  [ $$status -eq 1 ] && grep -q '$(4)' $(1).log || { echo "$(1): expected '$(4)'"; tail -n 40 $(1).log; exit 1; }; \
	  echo "$(1): found '$(4)' as expected"; \
	fi
endef

NO_LIVENESS := -e '/^liveness/,$$d'
FIVE := -e 's/^  LOADS: [0-9]*;/  LOADS: 5;/'
WIDE := $(FIVE) -e 's/^  CORRECT_SOURCES: true;/  CORRECT_SOURCES: false;/'
EIGHT := -e 's/^  LOADS: [0-9]*;/  LOADS: 11;/' -e 's/^  POOL: [0-9]*;/  POOL: 11;/' -e 's/^  DEPTH: [0-9]*;/  DEPTH: 5;/' \
	-e 's/^  PLANNED_BANKS: false;/  PLANNED_BANKS: true;/' -e 's/^  EIGHT_INSERTS: false;/  EIGHT_INSERTS: true;/'
NO_RESERVE := -e 's/^  RESERVE: true;/  RESERVE: false;/' -e 's/^  FLOOR_ABOVE_RESERVE: true;/  FLOOR_ABOVE_RESERVE: false;/'

.PHONY: model model-faults

# Runs in sequence, so that two threads are used at a time under make -j.
model:
	$(call model_run,messages,messages,,)
	$(call model_run,pipeline,pipeline,,)
	$(call model_run,pipeline_five,pipeline,$(WIDE) $(NO_LIVENESS),)
	$(call model_run,pipeline_eight,pipeline,$(EIGHT) $(NO_LIVENESS),eight inserts in one cycle)

model-faults:
	$(call model_run,messages_no_reserve,messages,-e 's/^  RESERVE: true;/  RESERVE: false;/',re-steer dropped)
	$(call model_run,messages_floor_0,messages,-e 's/^  FLOOR: [0-9]*;/  FLOOR: 0;/',deadlock)
	$(call model_run,messages_no_pending,messages,-e 's/^  PENDING_COUNTER: true;/  PENDING_COUNTER: false;/',credits conserved)
	$(call model_run,pipeline_no_reserve,pipeline,$(WIDE) $(NO_RESERVE) -e 's/^  FLOOR: [0-9]*;/  FLOOR: 1;/' \
		-e 's/^  DEPTH: [0-9]*;/  DEPTH: 3;/' -e 's/^  POOL: [0-9]*;/  POOL: 6;/' $(NO_LIVENESS),re-steer dropped)
	$(call model_run,pipeline_floor_0,pipeline,$(FIVE) -e 's/^  FLOOR: [0-9]*;/  FLOOR: 0;/',deadlock)
	$(call model_run,pipeline_floor_2,pipeline,$(FIVE) -e 's/^  FLOOR: [0-9]*;/  FLOOR: 2;/',deadlock)
	$(call model_run,pipeline_early_compare,pipeline,-e 's/^  LATE_COMPARE: true;/  LATE_COMPARE: false;/',no wakeup missed)
	$(call model_run,pipeline_slot_order,pipeline,-e 's/^  BUFFER_FIRST: true;/  BUFFER_FIRST: false;/',ahead of an older buffered load)
