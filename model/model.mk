# ============================================================================
# model.mk  Murphi model checks (make model)
# ============================================================================

MODEL_GOAL       := $(.DEFAULT_GOAL)
MODEL_DIR        := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD      ?= $(MODEL_DIR)/../build/model
RUMUR            ?= rumur
MODEL_CC         ?= cc
MODEL_CFLAGS     ?= -std=c11 -O2 -mcx16
MODEL_THREADS    ?= 4
MODEL_TIME_LIMIT ?= 300

# ----------------------------------------------------------------------------
# Rules per check
# ----------------------------------------------------------------------------

# $(1) check, $(2) model, $(3) constant, $(4) value, $(5) threads,
# $(6) error that the check must show (empty: the check must pass)
define model_check
$$(MODEL_BUILD)/$(1).m: $$(MODEL_DIR)/$(2).m
	@mkdir -p $$(@D)
	sed 's/^\(  $(3) *:\) [0-9]*;/\1 $(4);/' $$< > $$@
	grep -q '^  $(3) *: $(4);' $$@

$$(MODEL_BUILD)/$(1).c: $$(MODEL_BUILD)/$(1).m
	$$(RUMUR) --quiet --threads $(5) --output $$@ $$<

$$(MODEL_BUILD)/$(1): $$(MODEL_BUILD)/$(1).c
	$$(MODEL_CC) $$(MODEL_CFLAGS) -o $$@ $$< -lpthread

.PHONY: model-$(1)
model-$(1): $$(MODEL_BUILD)/$(1)
	@echo "model $(1): running, limit $$(MODEL_TIME_LIMIT) s"
	@status=0; \
	timeout $$(MODEL_TIME_LIMIT) $$< > $$<.log 2>&1 || status=$$$$?; \
	grep -m 1 -A 2 'error trace for the error' $$<.log | sed -n '3s/^[[:space:]]*/model $(1): /p'; \
	grep 'liveness property .* violated' $$<.log | sort -u | sed 's/^[[:space:]]*/model $(1): /'; \
	sed -n '/^Status:/,$$$$p' $$<.log | sed '/^[[:space:]]*$$$$/d; s/^[[:space:]]*/model $(1): /'; \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time-out"; exit 1; \
	fi; \
	if [ -z '$(6)' ]; then \
	  if [ $$$$status -ne 0 ] || ! grep -q 'No error found' $$<.log; then \
	    echo "model $(1): FAIL, see $$<.log"; exit 1; \
	  fi; \
	  echo "model $(1): pass"; \
	else \
	  if [ $$$$status -eq 0 ] || ! grep -qF '$(6)' $$<.log; then \
	    echo "model $(1): FAIL, no counterexample '$(6)'"; exit 1; \
	  fi; \
	  echo "model $(1): pass, counterexample found as expected"; \
	fi
endef

# ----------------------------------------------------------------------------
# Adopted rules, which must hold
# ----------------------------------------------------------------------------

$(eval $(call model_check,retransmit,rtx_retransmit,FRAMER_RULE,2,$(MODEL_THREADS),))
$(eval $(call model_check,scheduler,rtx_scheduler,SCHEDULER_RULE,2,$(MODEL_THREADS),))

# Both lines in one column share its bypass port.
$(eval $(call model_check,scheduler_one_column,rtx_scheduler,COLUMN_COUNT,1,$(MODEL_THREADS),))

# ----------------------------------------------------------------------------
# Rejected rules, which must fail (one thread gives the shortest trace)
# ----------------------------------------------------------------------------

$(eval $(call model_check,retransmit_any_sent,rtx_retransmit,FRAMER_RULE,0,1,timely NACK finds its DTU overwritten))
$(eval $(call model_check,retransmit_oldest_sent,rtx_retransmit,FRAMER_RULE,1,1,timely NACK finds its DTU overwritten))
$(eval $(call model_check,retransmit_no_expiry,rtx_retransmit,EXPIRY,4,1,framer reuses a SID that is still held))
$(eval $(call model_check,scheduler_oldest_eligible,rtx_scheduler,SCHEDULER_RULE,0,1,write passes an older read of its address))
$(eval $(call model_check,scheduler_no_line_check,rtx_scheduler,SCHEDULER_RULE,3,1,two staging writes of one line in a cycle))
$(eval $(call model_check,scheduler_write_fills_bank,rtx_scheduler,SCHEDULER_RULE,4,1,request passes an older one on its bank))
$(eval $(call model_check,scheduler_line_blocks,rtx_scheduler,SCHEDULER_RULE,5,1,deadlock))
$(eval $(call model_check,scheduler_staging_fifo,rtx_scheduler,STAGING_WRITE,0,1,lane byte out of order))

# Rule 1 holds but misses the rate, so it is left out of make model.
$(eval $(call model_check,scheduler_in_order_reads,rtx_scheduler,SCHEDULER_RULE,1,$(MODEL_THREADS),))

.PHONY: model
model: model-retransmit model-scheduler model-scheduler_one_column \
       model-retransmit_any_sent model-retransmit_oldest_sent model-retransmit_no_expiry \
       model-scheduler_oldest_eligible model-scheduler_no_line_check \
       model-scheduler_write_fills_bank model-scheduler_line_blocks \
       model-scheduler_staging_fifo

# Including this file leaves the default goal as it was.
.DEFAULT_GOAL := $(MODEL_GOAL)
