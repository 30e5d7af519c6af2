# Protocol models

MODEL_BUILD := build/model
MODEL_NAMES := ssp_messages ssp_pipeline
# Run on one thread, because a bounded search on several threads can reach a
# state first by a longer path and then leave out its successors.
MODEL_THREADS := 1
MODEL_SECONDS := 300

# Both state spaces outgrow the time limit, so each model is explored to a
# fixed number of steps from reset.
MODEL_DEPTH_ssp_messages := 20
MODEL_DEPTH_ssp_pipeline := 16

# Each variant of the message model brings back one earlier or naive close
# rule, or answers an OPEN in the BREAK window another way, and must fail
# with its own error.
MODEL_VARIANTS := close_at_expiry cut_keeps_tag open_after_break \
  resend_after_break window_reject window_accept
MODEL_SET_close_at_expiry := CLOSE_RULES 1
MODEL_FAIL_close_at_expiry := ACK or NAK outside a connection
MODEL_SET_cut_keeps_tag := CLOSE_RULES 2
MODEL_FAIL_cut_keeps_tag := no tag is held by a cut frame
MODEL_SET_open_after_break := CLOSE_RULES 3
MODEL_FAIL_open_after_break := both sides agree on the connection when the line is quiet
MODEL_SET_resend_after_break := CLOSE_RULES 4
MODEL_FAIL_resend_after_break := no COMMAND holds two tags
MODEL_SET_window_reject := OPEN_IN_WINDOW 1
MODEL_FAIL_window_reject := both sides agree on the connection when the line is quiet
MODEL_SET_window_accept := OPEN_IN_WINDOW 2
MODEL_FAIL_window_accept := both sides agree on the connection when the line is quiet

.PHONY: model model-variants
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/ssp_messages_%.m \
  $(MODEL_BUILD)/ssp_messages_%.c
model: $(addprefix $(MODEL_BUILD)/,$(addsuffix .pass,$(MODEL_NAMES))) model-variants
model-variants: $(addprefix $(MODEL_BUILD)/ssp_messages_,$(addsuffix .fails,$(MODEL_VARIANTS)))

$(MODEL_BUILD):
	mkdir -p $@

# generate the verifier with a fixed thread count and depth
$(MODEL_BUILD)/%.c: model/murphi/%.m model/model.mk | $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --bound $(MODEL_DEPTH_$*) --output $@ $<

# set one constant of the message model, and stop if it is not there
$(MODEL_BUILD)/ssp_messages_%.m: model/murphi/ssp_messages.m model/model.mk | $(MODEL_BUILD)
	sed 's/^  $(word 1,$(MODEL_SET_$*)): 0;$$/  $(word 1,$(MODEL_SET_$*)): $(word 2,$(MODEL_SET_$*));/' $< > $@
	@grep -q '^  $(word 1,$(MODEL_SET_$*)): $(word 2,$(MODEL_SET_$*));$$' $@ || \
	  { echo "model variant $*: constant $(word 1,$(MODEL_SET_$*)) not set" >&2; rm -f $@; exit 1; }

$(MODEL_BUILD)/ssp_messages_%.c: $(MODEL_BUILD)/ssp_messages_%.m
	rumur --threads $(MODEL_THREADS) --bound $(MODEL_DEPTH_ssp_messages) --output $@ $<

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

# A variant passes only when the verifier stops within the time limit on
# exactly the error that it was written to show.
$(MODEL_BUILD)/ssp_messages_%.fails: $(MODEL_BUILD)/ssp_messages_%.verifier
	@rm -f $@
	@echo "model variant $*: checking that it fails, at most $(MODEL_SECONDS) s"
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/ssp_messages_$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(MODEL_BUILD)/ssp_messages_$*.log; \
	steps=$$(grep -c '^Rule ' $$log); \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $$log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'); \
	if [ $$status -eq 124 ]; then \
	  echo "model variant $*: FAIL, still running after $(MODEL_SECONDS) s"; exit 1; \
	elif [ $$status -eq 0 ] || ! grep -A 3 'error trace for' $$log | grep -qF '$(MODEL_FAIL_$*)'; then \
	  grep -A 3 'error trace for' $$log; \
	  echo "model variant $*: FAIL (exit $$status), expected the error: $(MODEL_FAIL_$*)"; exit 1; \
	fi; \
	echo "model variant $*: fails as expected after $$steps steps, $$states, $$seconds s: $(MODEL_FAIL_$*)" | tee $@
