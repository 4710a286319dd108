# Protocol model of dispatch and ordering

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PROTOCOL_DIR := model/protocol
PROTOCOL_CHECK := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) CC=$(CC) \
  sh $(PROTOCOL_DIR)/check.sh
PROTOCOL_MESSAGES := $(PROTOCOL_DIR)/dispatch.m
PROTOCOL_PIPELINE := $(PROTOCOL_DIR)/dispatch_pipeline.m

# Sizes that pass
# The two larger runs leave out the port that stalls for good, which only
# the liveness properties can tell from a port that is not ready.
messages_3q_cap2_MODEL := $(PROTOCOL_MESSAGES)
messages_3q_cap2_OPTIONS := -D QUEUES=3 -D CAPACITY=2 -D MAX_BEATS=1
messages_3q_cap2_EXPECT := pass

messages_3q_2beat_MODEL := $(PROTOCOL_MESSAGES)
messages_3q_2beat_OPTIONS := -D QUEUES=3 -D CAPACITY=1 -D MAX_BEATS=2 -D MAX_STALLED=0
messages_3q_2beat_EXPECT := pass

messages_2q_cap2_2beat_MODEL := $(PROTOCOL_MESSAGES)
messages_2q_cap2_2beat_OPTIONS := -D QUEUES=2 -D CAPACITY=2 -D MAX_BEATS=2
messages_2q_cap2_2beat_EXPECT := pass

pipeline_2q_MODEL := $(PROTOCOL_PIPELINE)
pipeline_2q_OPTIONS := -d off -D QUEUES=2 -D CAPACITY=1 -D ENGINE_DEPTH=1 -D MAX_STALLED=0
pipeline_2q_EXPECT := pass

# Lending as first written, which must fail
messages_lend_while_pending_MODEL := $(PROTOCOL_MESSAGES)
messages_lend_while_pending_OPTIONS := -D QUEUES=3 -D CAPACITY=2 -D MAX_BEATS=1 -D LEND_WHILE_PENDING=true
messages_lend_while_pending_EXPECT := no loan while the re-enable is pending

pipeline_lend_while_pending_MODEL := $(PROTOCOL_PIPELINE)
pipeline_lend_while_pending_OPTIONS := -d off -D QUEUES=2 -D CAPACITY=1 -D LEND_WHILE_PENDING=true
pipeline_lend_while_pending_EXPECT := enabled queue's engine is not lent

# A port stalled for good keeps its loans, so the re-enable needs its exception
messages_reenable_behind_stall_MODEL := $(PROTOCOL_MESSAGES)
messages_reenable_behind_stall_OPTIONS := -D QUEUES=2 -D MAX_BEATS=2 \
  -e 's/^    !queue_enable\[q\] | enable_in_effect\[q\] | (count.*/    !queue_enable[q] | enable_in_effect[q];/'
messages_reenable_behind_stall_EXPECT := re-enable takes effect

# Broken protocols, to show that each check can fail
mutant_lend_enabled_MODEL := $(PROTOCOL_MESSAGES)
mutant_lend_enabled_OPTIONS := -D QUEUES=2 -D MAX_BEATS=2 \
  -e 's/^  if enable_in_effect\[e\] then/  if false then/'
mutant_lend_enabled_EXPECT := enabled queue's engine is not lent

mutant_ignore_owner_MODEL := $(PROTOCOL_MESSAGES)
mutant_ignore_owner_OPTIONS := -D QUEUES=2 -D MAX_BEATS=2 \
  -e 's/owner\[e\] = q & count\[e\] < CAPACITY/count[e] < CAPACITY/'
mutant_ignore_owner_EXPECT := engine takes a second queue's message

mutant_record_pop_MODEL := $(PROTOCOL_MESSAGES)
mutant_record_pop_OPTIONS := -D QUEUES=2 -D MAX_BEATS=2 \
  -e 's/entry\[i\] := queue_record\[q\].entry\[i + 1\];/entry[i] := queue_record[q].entry[i];/'
mutant_record_pop_EXPECT := queue record matches the queue's messages

mutant_stalled_port_liveness_MODEL := $(PROTOCOL_MESSAGES)
mutant_stalled_port_liveness_OPTIONS := -D QUEUES=2 -D MAX_BEATS=2 \
  -e 's/^    port\[q\].stalled | inflight\[q\] = 0;/    inflight[q] = 0;/'
mutant_stalled_port_liveness_EXPECT := every message of a live port leaves

PROTOCOL_RUNS := messages_3q_cap2 messages_3q_2beat messages_2q_cap2_2beat pipeline_2q \
  messages_lend_while_pending pipeline_lend_while_pending messages_reenable_behind_stall \
  mutant_lend_enabled mutant_ignore_owner mutant_record_pop mutant_stalled_port_liveness
PROTOCOL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(PROTOCOL_RUNS))
PROTOCOL_SUMMARIES := $(addsuffix .summary,$(PROTOCOL_VERIFIERS))

# Build every verifier first, MODEL_THREADS compilers at a time, then run them
# one after another on MODEL_THREADS threads each. Both makes read this file
# alone, because the top Makefile runs every target one at a time.
.PHONY: model model-tools model-verifiers
model: model-tools
	@$(MAKE) --no-print-directory -f model/protocol.mk -j $(MODEL_THREADS) model-verifiers
	@$(MAKE) --no-print-directory -f model/protocol.mk $(PROTOCOL_SUMMARIES)
	@echo "Protocol model results"
	@cat $(PROTOCOL_SUMMARIES)

model-tools:
	@command -v rumur > /dev/null || \
	  { echo "rumur is missing: apt-get update, then apt-get install -y rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "C compiler $(CC) is missing"; exit 1; }

model-verifiers: $(PROTOCOL_VERIFIERS)

# Verifier and run of one configuration
# Each run waits for the one before it, so that no more than MODEL_THREADS
# threads run under make -j.
define protocol_run
$(MODEL_BUILD)/$(1): $($(1)_MODEL) $(PROTOCOL_DIR)/check.sh model/protocol.mk
	$(PROTOCOL_CHECK) -b $($(1)_OPTIONS) $(MODEL_BUILD) $(1) $($(1)_MODEL) "$($(1)_EXPECT)"

$(MODEL_BUILD)/$(1).summary: $(MODEL_BUILD)/$(1) $(2)
	$(PROTOCOL_CHECK) $($(1)_OPTIONS) $(MODEL_BUILD) $(1) $($(1)_MODEL) "$($(1)_EXPECT)"
endef
$(foreach index,$(shell seq $(words $(PROTOCOL_RUNS))),$(eval $(call protocol_run,$(word $(index),$(PROTOCOL_RUNS)),\
  $(if $(filter-out 1,$(index)),$(MODEL_BUILD)/$(word $(shell expr $(index) - 1),$(PROTOCOL_RUNS)).summary))))
