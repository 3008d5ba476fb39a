# Protocol models

MODEL_SOURCE := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODEL_NAMES := odc_messages odc_pipeline
MODEL_TIMEOUT := 300

# The verifier's thread count is fixed when its C is generated.
MODEL_THREADS := 4
RUMUR := rumur
RUMUR_FLAGS := --deadlock-detection stuck
MODEL_CC := cc
MODEL_CFLAGS := -O2 -mcx16

# Each entry names a model, the rules switched off (comma separated) and a
# phrase of the error that the model must then report (+ for a space).
#
# Without RULE_MERGE_LIVE_ONLY a lookup merged onto a stale fetch is woken by
# the fill of the next fetch from that entry, which is of another handle.
# Without RULE_MERGED_TAKE_FILL a merged lookup reads the whole set after the
# fill, meets the fetched forwarding entry older than the epoch, and fetches it
# again. Without RULE_CONFIGURATION_CLOSES each configuration word restarts
# every lookup, and the configuration traffic, whose words never stop, sends a
# missing lookup to a second fetch. The last four switches need the stream
# traffic, whose changes never stop: without them a fill waits for a stream of
# changes, also when its lookup has hopped, and a lookup that has hopped is
# restarted again and again.
MODEL_COUNTEREXAMPLES := \
  odc_messages:RULE_RESERVED_ENTRIES:deadlock \
  odc_messages:RULE_RESERVED_ENTRIES,HOME_UPDATES:deadlock \
  odc_messages:RULE_ACK_AFTER_RESPONSES:acknowledgement+ahead+of+an+earlier+response \
  odc_messages:RULE_RESET_NUMBER:fill+for+another+handle \
  odc_pipeline:RULE_ISSUE_COMPARE:response+older+than+an+acknowledged+update \
  odc_pipeline:RULE_ACK_AFTER_RESPONSES:acknowledgement+ahead+of+an+earlier+response \
  odc_pipeline:RULE_GENERATION:response+older+than+an+acknowledged+update \
  odc_pipeline:RULE_MERGE_LIVE_ONLY:fill+for+another+handle \
  odc_pipeline:RULE_MARK_HOPPED:response+older+than+an+acknowledged+update \
  odc_pipeline:RULE_FILL_TAKES_HOP:stub+fetched+again \
  odc_pipeline:RULE_SET_WRITTEN_REPLAY:a+handle+is+in+one+way+at+most \
  odc_pipeline:RULE_RESET_NUMBER:fill+for+another+handle \
  odc_pipeline:RULE_MERGED_TAKE_FILL:stub+fetched+again \
  odc_pipeline:RULE_WAY_MISS_READS_SET:a+handle+is+in+one+way+at+most \
  odc_pipeline:RULE_CLOSED_FETCH_REREAD:response+from+a+stub+that+the+epoch+retired \
  odc_pipeline:RULE_CONFIGURATION_CLOSES:lookup+waits+on+a+second+fetch \
  odc_pipeline:RULE_HOLD_FOR_FILL:fill+waits+too+long+for+its+slot \
  odc_pipeline:RULE_HOPPED_FILL_TAKES_SLOT:fill+waits+too+long+for+its+slot \
  odc_pipeline:RULE_HOLD_FOR_RESTART:lookup+restarted+twice+without+waiting+on+a+fetch \
  odc_pipeline:RULE_HOPPED_KEEP_FETCH:lookup+waits+on+a+second+fetch

.PHONY: model model-counterexamples model-tool
.PRECIOUS: $(MODEL_BUILD)/%.c

model-tool:
	@command -v $(RUMUR) >/dev/null 2>&1 || { \
	  echo "model: rumur is not installed (install it with: apt-get install rumur)" >&2; \
	  exit 1; }
	@command -v timeout >/dev/null 2>&1 || { \
	  echo "model: timeout is not installed" >&2; \
	  exit 1; }

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-tool
	@mkdir -p $(@D)
	@echo "model: generating $@"
	$(RUMUR) $(RUMUR_FLAGS) --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# Run every model. A time-out, a crash or a missing summary fails like an error.
model: $(foreach name,$(MODEL_NAMES),$(MODEL_BUILD)/$(name).verifier)
	@for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model: checking $$name (time-out $(MODEL_TIMEOUT) s)"; \
	  start=$$(date +%s); \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name.verifier > $$log 2>&1 || status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$name FAILED: time-out after $(MODEL_TIMEOUT) s, see $$log"; \
	    exit 1; \
	  fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "model: $$name FAILED (exit status $$status), see $$log"; \
	    grep -A 2 -E 'error trace for|violated' $$log | head -n 6; \
	    exit 1; \
	  fi; \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states, ' $$log | awk '{print $$1}'); \
	  if [ -z "$$states" ]; then \
	    echo "model: $$name FAILED: no state count in $$log"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed, $$states states in $$seconds s"; \
	done

# Switch off each protocol rule in turn and require the error that it closes.
model-counterexamples: | model-tool
	@mkdir -p $(MODEL_BUILD)/counterexamples
	@failed=0; \
	for entry in $(MODEL_COUNTEREXAMPLES); do \
	  name=$${entry%%:*}; \
	  rest=$${entry#*:}; \
	  rules=$${rest%%:*}; \
	  phrase=$$(echo $${rest#*:} | tr '+' ' '); \
	  variant=$$name-$$(echo $$rules | tr 'A-Z,' 'a-z-'); \
	  base=$(MODEL_BUILD)/counterexamples/$$variant; \
	  cp $(MODEL_SOURCE)/$$name.m $$base.m; \
	  for rule in $$(echo $$rules | tr ',' ' '); do \
	    sed -i "s/^\(  $$rule:\) true;/\1 false;/" $$base.m; \
	    if ! grep -q "^  $$rule: false;" $$base.m; then \
	      echo "model: $$variant FAILED: no constant $$rule in $$name.m"; \
	      exit 1; \
	    fi; \
	  done; \
	  echo "model: checking $$variant, expecting '$$phrase'"; \
	  $(RUMUR) $(RUMUR_FLAGS) --threads 1 --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base.verifier $$base.c -lpthread || exit 1; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $$base.verifier > $$base.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then \
	    echo "model: $$variant FAILED: time-out after $(MODEL_TIMEOUT) s"; \
	    failed=1; \
	  elif [ $$status -eq 0 ] || ! grep -q "$$phrase" $$base.log; then \
	    echo "model: $$variant FAILED: the expected error was not reported, see $$base.log"; \
	    failed=1; \
	  else \
	    steps=$$(grep -c -E '^Rule ' $$base.log); \
	    echo "model: $$variant reports the expected error after $$steps steps"; \
	  fi; \
	done; \
	exit $$failed
