# Murphi models

MODEL_OUT := $(BUILD)/model
MODEL_THREADS := 4
MODEL_SECONDS := 300

# run NAME SOURCE EXPECT SED: EXPECT is "pass", or the error text that a
# variant must report. Variants run on one thread so that their trace is
# the shortest one and the same on every run.
define model_run
	@echo "model: $(1)"
	@sed -e '$(4)' $(2) > $(MODEL_OUT)/$(1).m
	@rumur --quiet --colour off --threads $(if $(filter pass,$(3)),$(MODEL_THREADS),1) $(MODEL_OUT)/$(1).m --output $(MODEL_OUT)/$(1).c
	@cc -O2 -mcx16 -o $(MODEL_OUT)/$(1) $(MODEL_OUT)/$(1).c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(MODEL_OUT)/$(1) > $(MODEL_OUT)/$(1).log 2>&1; \
	code=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_OUT)/$(1).log | tail -1); \
	if [ $$code -eq 124 ]; then \
	  echo "model: $(1) FAIL, past $(MODEL_SECONDS) s"; exit 1; \
	elif [ '$(3)' = pass ]; then \
	  if [ $$code -eq 0 ] && grep -q 'No error found' $(MODEL_OUT)/$(1).log; then \
	    echo "model: $(1) PASS, $$states, $$seconds s"; \
	  else \
	    echo "model: $(1) FAIL, see $(MODEL_OUT)/$(1).log"; exit 1; \
	  fi; \
	elif grep -qF '$(3)' $(MODEL_OUT)/$(1).log; then \
	  echo "model: $(1) reproduces the failure, trace in $(MODEL_OUT)/$(1).log, $$states, $$seconds s"; \
	else \
	  echo "model: $(1) FAIL, expected: $(3)"; exit 1; \
	fi
endef

.PHONY: model

model:
	@mkdir -p $(MODEL_OUT)
	$(call model_run,stash_protocol,formal/stash_protocol.m,pass,)
	$(call model_run,stash_protocol_wide,formal/stash_protocol.m,pass,s/^  LINES: 1;/  LINES: 2;/; s/^  TAGS: 3;/  TAGS: 2;/; s/^  CREDITS: 1;/  CREDITS: 2;/; s/^  REISSUE_SLOTS: 1;/  REISSUE_SLOTS: 2;/; s/^  RETRIES: 3;/  RETRIES: 1;/)
	$(call model_run,stash_protocol_grant_stop,formal/stash_protocol.m,invariant "grants to a slice wait on no flush port of another slice" failed,s/GRANT_STOP_ALL: false;/GRANT_STOP_ALL: true;/)
	$(call model_run,stash_protocol_dr3,formal/stash_protocol.m,command buffer overflows,s/DR3_VARIANT: false;/DR3_VARIANT: true;/)
	$(call model_run,stash_protocol_dr4,formal/stash_protocol.m,acknowledgment from before the reset taken after the quarantine,s/DR4_VARIANT: false;/DR4_VARIANT: true;/)
	$(call model_run,bitmap_pipe,formal/bitmap_pipe.m,pass,)
	$(call model_run,bitmap_pipe_dr2,formal/bitmap_pipe.m,invariant "pipeline holds no bit that no record set" failed,s/DR2_VARIANT: false;/DR2_VARIANT: true;/)
	$(call model_run,bitmap_pipe_no_hold,formal/bitmap_pipe.m,invariant "walker read waits at most WAIT_BOUND cycles" failed,s/^  WAIT_LIMIT: 2;/  WAIT_LIMIT: 9;/; s/^  WAIT_BOUND: WAIT_LIMIT + 5;/  WAIT_BOUND: 8;/)
	$(call model_run,bitmap_pipe_w3_stall,formal/bitmap_pipe.m,deadlock,s/W3_STALL_VARIANT: false;/W3_STALL_VARIANT: true;/)
	$(call model_run,ack_pipe,formal/ack_pipe.m,pass,)
	$(call model_run,ack_pipe_dr1,formal/ack_pipe.m,invariant "count equals busy tags of the region" failed,s/DR1_VARIANT: false;/DR1_VARIANT: true;/)
