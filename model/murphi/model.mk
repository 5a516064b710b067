# make model: Murphi models of the bank pipeline and the APB crossing

MODEL_SOURCE := model/murphi
MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_NAMES := cse_bank_pipeline cse_apb_handshake

# The pipeline model always has an enabled clock rule and checks progress
# with its own wait counters, so the checker's deadlock test is off there.
MODEL_FLAGS_cse_bank_pipeline := --deadlock-detection off
MODEL_FLAGS_cse_apb_handshake := --deadlock-detection stuck

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) $(MODEL_FLAGS_$*) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	$< > $@.partial
	mv $@.partial $@
	grep -A6 '^Status' $@
