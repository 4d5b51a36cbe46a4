MODEL_BUILD ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODELS := stripe_protocol bank_pipeline

.PHONY: model
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .log,$(MODELS)))

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a run that times out or finds an error fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 || { tail -n 40 $@.tmp; exit 1; }
	grep -q "No error found" $@.tmp
	mv $@.tmp $@
	tail -n 3 $@
