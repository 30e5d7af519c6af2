# Protocol models

MODEL_BUILD := build/model
MODEL_NAMES := ssp_messages ssp_pipeline
# Run on one thread, because a bounded search on several threads can reach a
# state first by a longer path and then leave out its successors.
MODEL_THREADS := 1
MODEL_SECONDS := 300

# Both state spaces outgrow the time limit, so each model is explored to a
# fixed number of steps from reset.
MODEL_DEPTH_ssp_messages := 19
MODEL_DEPTH_ssp_pipeline := 16

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES)))

$(MODEL_BUILD):
	mkdir -p $@

# generate the verifier with a fixed thread count and depth
$(MODEL_BUILD)/%.c: model/murphi/%.m model/model.mk | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --bound $(MODEL_DEPTH_$*) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A model passes only when the verifier exits cleanly within the time limit
# and reports that it found no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	@rm -f $@
	@echo "model $*: checking, at most $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model $*: FAIL, still running after $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  grep -A 3 'error trace for' $(MODEL_BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status), trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model $*: pass, $$states, $$seconds s" | tee $@
