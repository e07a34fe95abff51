# MODEL CHECKING
MODEL_SOURCE  := model/murphi
MODEL_BUILD   ?= build/model
MODEL_NAMES   := tag_protocol tag_pipeline
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

MODEL_VERIFIERS := $(MODEL_NAMES:%=$(MODEL_BUILD)/%_verifier)

.PHONY: model
model: $(MODEL_VERIFIERS)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  if timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$${name}_verifier > $$log 2>&1 \
	     && grep -q 'No error found' $$log; then \
	    grep 'states, ' $$log; \
	  else \
	    echo "model $$name failed, see $$log"; \
	    sed -n '/error trace/,/End of the error trace/p' $$log | head -200; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_BUILD)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%_verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
