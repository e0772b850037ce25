# Protocol models

BUILD ?= ../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16
RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection off
TIME_LIMIT = 300

MODELS = messages resend_pipeline

# Rules whose removal must give a counterexample, and rules kept although the models pass without them
MESSAGE_NEEDED = GEN_CHECK ACK_CANCELS_PENDING TIMEOUT_AFTER_LAST_WORD SESSION_IN_HEADER \
                 SESSION_IN_FLITS SENT_COUNT ACK_DUPLICATES
PIPELINE_NEEDED = COMPARE_CURRENT RELEASE_BYPASS START_CHECK CANCEL_ON_RELEASE SINGLE_RELEASE \
                  OPEN_LOCK COMPLETE_CHECK DESC_PORT_PRIORITY STAMPER_HOLD
PIPELINE_KEPT = RELEASE_NOT_DURING_READ

.PHONY: all model rules clean
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: model

model: $(MODELS:%=$(BUILD)/%)
	@for model in $(MODELS); do \
	  echo "model $$model: checking, at most $(TIME_LIMIT) s"; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model > $(BUILD)/$$model.log 2>&1; status=$$?; \
	  end=$$(date +%s); \
	  grep -v 'thread [0-9]*:\|further liveness' $(BUILD)/$$model.log | grep 'No error\|states, '; \
	  echo "model $$model: exit $$status after $$((end - start)) s"; \
	  if [ $$status -eq 124 ]; then echo "model $$model: over the time limit"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$$model.log; then \
	    grep -v 'thread [0-9]*:\|further liveness' $(BUILD)/$$model.log | grep -m1 -A1 'error trace\|violated\|failed'; \
	    echo "model $$model: FAILED, trace in $(BUILD)/$$model.log"; exit 1; \
	  fi; \
	done

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

rules: | $(BUILD)
	@for rule in $(MESSAGE_NEEDED); do \
	  THREADS=$(THREADS) ./check_rule.sh messages $$rule false fail $(BUILD) || exit 1; \
	done
	@THREADS=$(THREADS) ./check_rule.sh messages LIFE 3 fail $(BUILD) || exit 1
	@for rule in $(PIPELINE_NEEDED); do \
	  THREADS=$(THREADS) ./check_rule.sh resend_pipeline $$rule false fail $(BUILD) || exit 1; \
	done
	@for rule in $(PIPELINE_KEPT); do \
	  THREADS=$(THREADS) ./check_rule.sh resend_pipeline $$rule false pass $(BUILD) || exit 1; \
	done

clean:
	rm -rf $(BUILD)
