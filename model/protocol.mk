# Protocol model of dispatch and ordering

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
PROTOCOL_DIR := model/protocol
PROTOCOL_CHECK := MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) CC=$(CC) \
  sh $(PROTOCOL_DIR)/check.sh
PROTOCOL_MESSAGES := $(PROTOCOL_DIR)/dispatch.m
PROTOCOL_PIPELINE := $(PROTOCOL_DIR)/dispatch_pipeline.m

# Each run waits for the one before it, so that no more than
# MODEL_THREADS threads run under make -j.
PROTOCOL_RUNS := messages_3q_cap2 messages_3q_2beat messages_2q_cap2_2beat pipeline_2q \
  messages_lend_while_pending pipeline_lend_while_pending messages_reenable_behind_stall \
  mutant_lend_enabled mutant_ignore_owner mutant_record_pop mutant_stalled_port_liveness

.PHONY: model model-tools
model: model-tools $(foreach run,$(PROTOCOL_RUNS),$(MODEL_BUILD)/$(run).summary)
	@echo "Protocol model results"
	@cat $(foreach run,$(PROTOCOL_RUNS),$(MODEL_BUILD)/$(run).summary)

model-tools:
	@command -v rumur > /dev/null || \
	  { echo "rumur is missing: apt-get update, then apt-get install -y rumur"; exit 1; }
	@command -v $(CC) > /dev/null || { echo "C compiler $(CC) is missing"; exit 1; }

# Sizes that pass
$(MODEL_BUILD)/messages_3q_cap2.summary: $(PROTOCOL_MESSAGES) $(PROTOCOL_DIR)/check.sh model/protocol.mk | model-tools
	$(PROTOCOL_CHECK) -D QUEUES=3 -D CAPACITY=2 -D MAX_BEATS=1 \
	  $(MODEL_BUILD) messages_3q_cap2 $(PROTOCOL_MESSAGES) pass

$(MODEL_BUILD)/messages_3q_2beat.summary: $(PROTOCOL_MESSAGES) $(MODEL_BUILD)/messages_3q_cap2.summary
	$(PROTOCOL_CHECK) -D QUEUES=3 -D CAPACITY=1 -D MAX_BEATS=2 \
	  $(MODEL_BUILD) messages_3q_2beat $(PROTOCOL_MESSAGES) pass

$(MODEL_BUILD)/messages_2q_cap2_2beat.summary: $(PROTOCOL_MESSAGES) $(MODEL_BUILD)/messages_3q_2beat.summary
	$(PROTOCOL_CHECK) -D QUEUES=2 -D CAPACITY=2 -D MAX_BEATS=2 \
	  $(MODEL_BUILD) messages_2q_cap2_2beat $(PROTOCOL_MESSAGES) pass

$(MODEL_BUILD)/pipeline_2q.summary: $(PROTOCOL_PIPELINE) $(MODEL_BUILD)/messages_2q_cap2_2beat.summary
	$(PROTOCOL_CHECK) -d off -D QUEUES=2 -D CAPACITY=1 -D ENGINE_DEPTH=1 \
	  $(MODEL_BUILD) pipeline_2q $(PROTOCOL_PIPELINE) pass

# Lending as first written, which must fail
$(MODEL_BUILD)/messages_lend_while_pending.summary: $(PROTOCOL_MESSAGES) $(MODEL_BUILD)/pipeline_2q.summary
	$(PROTOCOL_CHECK) -D QUEUES=3 -D CAPACITY=2 -D MAX_BEATS=1 -D LEND_WHILE_PENDING=true \
	  $(MODEL_BUILD) messages_lend_while_pending $(PROTOCOL_MESSAGES) "no loan while the re-enable is pending"

$(MODEL_BUILD)/pipeline_lend_while_pending.summary: $(PROTOCOL_PIPELINE) \
  $(MODEL_BUILD)/messages_lend_while_pending.summary
	$(PROTOCOL_CHECK) -d off -D QUEUES=2 -D CAPACITY=1 -D LEND_WHILE_PENDING=true \
	  $(MODEL_BUILD) pipeline_lend_while_pending $(PROTOCOL_PIPELINE) "enabled queue's engine is not lent"

# A port stalled for good keeps its loans, so the re-enable needs its exception
$(MODEL_BUILD)/messages_reenable_behind_stall.summary: $(PROTOCOL_MESSAGES) \
  $(MODEL_BUILD)/pipeline_lend_while_pending.summary
	$(PROTOCOL_CHECK) -D QUEUES=2 -D MAX_BEATS=2 \
	  -e 's/^    !queue_enable\[q\] | enable_in_effect\[q\] | (count.*/    !queue_enable[q] | enable_in_effect[q];/' \
	  $(MODEL_BUILD) messages_reenable_behind_stall $(PROTOCOL_MESSAGES) "re-enable takes effect"

# Broken protocols, to show that each check can fail
$(MODEL_BUILD)/mutant_lend_enabled.summary: $(PROTOCOL_MESSAGES) \
  $(MODEL_BUILD)/messages_reenable_behind_stall.summary
	$(PROTOCOL_CHECK) -D QUEUES=2 -D MAX_BEATS=2 \
	  -e 's/^  if enable_in_effect\[e\] then/  if false then/' \
	  $(MODEL_BUILD) mutant_lend_enabled $(PROTOCOL_MESSAGES) "enabled queue's engine is not lent"

$(MODEL_BUILD)/mutant_ignore_owner.summary: $(PROTOCOL_MESSAGES) $(MODEL_BUILD)/mutant_lend_enabled.summary
	$(PROTOCOL_CHECK) -D QUEUES=2 -D MAX_BEATS=2 \
	  -e 's/owner\[e\] = q & count\[e\] < CAPACITY/count[e] < CAPACITY/' \
	  $(MODEL_BUILD) mutant_ignore_owner $(PROTOCOL_MESSAGES) "engine takes a second queue's message"

$(MODEL_BUILD)/mutant_record_pop.summary: $(PROTOCOL_MESSAGES) $(MODEL_BUILD)/mutant_ignore_owner.summary
	$(PROTOCOL_CHECK) -D QUEUES=2 -D MAX_BEATS=2 \
	  -e 's/entry\[i\] := queue_record\[q\].entry\[i + 1\];/entry[i] := queue_record[q].entry[i];/' \
	  $(MODEL_BUILD) mutant_record_pop $(PROTOCOL_MESSAGES) "queue record matches the queue's messages"

$(MODEL_BUILD)/mutant_stalled_port_liveness.summary: $(PROTOCOL_MESSAGES) $(MODEL_BUILD)/mutant_record_pop.summary
	$(PROTOCOL_CHECK) -D QUEUES=2 -D MAX_BEATS=2 \
	  -e 's/^    port\[q\].stalled | inflight\[q\] = 0;/    inflight[q] = 0;/' \
	  $(MODEL_BUILD) mutant_stalled_port_liveness $(PROTOCOL_MESSAGES) "every message of a live port leaves"
