# ORDERING MODELS
MODEL_DIR := build/model
MODEL_THREADS := 4

$(MODEL_DIR)/%.c: models/murphi/%.m
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier exits non-zero on an error, and the time limit fails a run that grows past its budget.
.PHONY: model
model: $(MODEL_DIR)/kse_messages $(MODEL_DIR)/kse_pipeline
	timeout 300 $(MODEL_DIR)/kse_messages > $(MODEL_DIR)/kse_messages.log
	grep -q "No error found" $(MODEL_DIR)/kse_messages.log
	timeout 300 $(MODEL_DIR)/kse_pipeline > $(MODEL_DIR)/kse_pipeline.log
	grep -q "No error found" $(MODEL_DIR)/kse_pipeline.log
