# Murphi protocol models (rumur), run outside CI

PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROTOCOL_BUILD ?= build/protocol
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
export MODEL_THREADS MODEL_TIME_LIMIT

MODEL_RUN := sh $(PROTOCOL_DIR)/run_model.sh
MESSAGES := $(PROTOCOL_DIR)/queue_messages.m
PIPELINE := $(PROTOCOL_DIR)/posting_pipeline.m

.PHONY: model model-selftest model-check-rumur

model-check-rumur:
	@command -v rumur >/dev/null 2>&1 || { echo "rumur is not installed: apt-get install rumur"; exit 1; }

# The 3-tag pipeline run checks safety alone, because its liveness proof
# takes longer than the time limit.
model: model-check-rumur
	$(MODEL_RUN) $(MESSAGES) queue_messages $(PROTOCOL_BUILD) pass
	$(MODEL_RUN) $(PIPELINE) posting_pipeline $(PROTOCOL_BUILD) pass
	$(MODEL_RUN) $(PIPELINE) posting_pipeline_3tags $(PROTOCOL_BUILD) pass \
	  's/^  TAGS : 2;/  TAGS : 3;/;/^liveness/,$$d'

# Each property must fail once on a broken copy of its model. The lost release
# also takes away the CQ disable, which would otherwise drain the park list.
SELFTEST := $(PROTOCOL_BUILD)/selftest

model-selftest: model-check-rumur
	$(MODEL_RUN) $(MESSAGES) messages_tag_twice $(SELFTEST) "tag owned exactly once" \
	  's/    tag_context\[t\].state := TAG_LINK;/    tag_context[t].state := TAG_EAST;/'
	$(MODEL_RUN) $(MESSAGES) messages_credit_lost $(SELFTEST) "credit and staging slot owned exactly once" \
	  's/^    return_credit(s);/    staging[s].valid := false;/'
	$(MODEL_RUN) $(MESSAGES) messages_reservation $(SELFTEST) "tags held match reservations" \
	  's/tags_held\[q\] := tags_held\[q\] + burst;/tags_held[q] := tags_held[q] + 1;/'
	$(MODEL_RUN) $(MESSAGES) messages_admin_reserve $(SELFTEST) "admin reserve kept" \
	  's/^  TAGS : 3;/  TAGS : 2;/;s/(q = 0 | tags_unreserved() - burst >= ADMIN_RESERVE)/true/'
	$(MODEL_RUN) $(MESSAGES) messages_cid $(SELFTEST) "posted CID is the command's|posted CID unknown to the host" \
	  's/tag_context\[t\].cid := f.cid;/tag_context[t].cid := 0;/'
	$(MODEL_RUN) $(MESSAGES) messages_phase $(SELFTEST) "phase toggles on wrap" \
	  's/if cq_tail\[q\] = CQ_SIZE - 1 then cq_phase\[q\] := 1 - cq_phase\[q\]; endif;//'
	$(MODEL_RUN) $(MESSAGES) messages_sq_head $(SELFTEST) "SQ head never passes the fetch pointer" \
	  's/sq_head\[d.queue\] := sq_next(d.queue, d.slot);/sq_head[d.queue] := sq_tail[d.queue];/'
	$(MODEL_RUN) $(MESSAGES) messages_refused_enable $(SELFTEST) "fetch of an empty SQ slot" \
	  's/^  if tags_held\[1\] = 0 then/  if true then/'
	$(MODEL_RUN) $(MESSAGES) messages_order $(SELFTEST) "new completion passes a parked one" \
	  's/elsif cq_full(q) | park_count\[q\] > 0 then/elsif cq_full(q) then/;/^    s < CREDITS & staging\[s\].valid/{n;d;}'
	$(MODEL_RUN) $(MESSAGES) messages_unexpected $(SELFTEST) "completion for a tag not at the east" \
	  's/^    tag_context\[t\].state := TAG_LINK;/    tag_context[t].state := TAG_STAGED;/'
	$(MODEL_RUN) $(MESSAGES) messages_full $(SELFTEST) "full CQ takes an entry" \
	  's/elsif cq_full(q) | park_count\[q\] > 0 then/elsif park_count[q] > 0 then/'
	$(MODEL_RUN) $(MESSAGES) messages_response $(SELFTEST) "B response with no write outstanding" \
	  's/^  writes_pending\[q\] := writes_pending\[q\] + 1;//'
	$(MODEL_RUN) $(MESSAGES) messages_release_lost $(SELFTEST) "engine drains" \
	  's/release_count\[d.queue\] := min(/release_count[d.queue] := 0 * min(/;s/^  cq_enabled\[1\] & !doorbell_in_flight(1) & !sq_enabled\[1\]/  false \& cq_enabled[1] \& !doorbell_in_flight(1) \& !sq_enabled[1]/'
	$(MODEL_RUN) $(MESSAGES) messages_admin_blocked $(SELFTEST) "admin queue drains|deadlock" \
	  's/^    sq_enabled\[q\] & sq_tail\[q\] != sq_fetch\[q\] & descriptor_count < BUFFER/    park_count[1] = 0 \& sq_enabled[q] \& sq_tail[q] != sq_fetch[q] \& descriptor_count < BUFFER/'
	$(MODEL_RUN) $(PIPELINE) pipeline_same_queue_bypass $(SELFTEST) "update stage tail is stale" \
	  's/if bypass_valid & bypass_queue = q then/if false then/'
	$(MODEL_RUN) $(PIPELINE) pipeline_slot_twice $(SELFTEST) "CQ slot skipped or written twice" \
	  's/if bypass_valid & bypass_queue = q then/if false then/;/update stage tail is stale/d'
	$(MODEL_RUN) $(PIPELINE) pipeline_doorbell_bypass $(SELFTEST) "spurious park" \
	  's/elsif doorbell_previous.valid & doorbell_previous.queue = q then/elsif false then/'
	$(MODEL_RUN) $(PIPELINE) pipeline_phase $(SELFTEST) "phase toggles on wrap" \
	  's/if tail = size(q) - 1 then phase := 1 - phase; endif;//'
	$(MODEL_RUN) $(PIPELINE) pipeline_full $(SELFTEST) "full CQ takes an entry" \
	  's/full := next(q, tail) = head;/full := false;/'
	$(MODEL_RUN) $(PIPELINE) pipeline_order $(SELFTEST) "new completion passes a parked one" \
	  's/if !pointers.released & (full | park_count\[q\] > 0) then/if !pointers.released \& full then/'
	$(MODEL_RUN) $(PIPELINE) pipeline_credit $(SELFTEST) "credit owned exactly once" \
	  '0,/east_credits := east_credits + 1;/s/east_credits := east_credits + 1;//'
	$(MODEL_RUN) $(PIPELINE) pipeline_release $(SELFTEST) "release count within the park list" \
	  's/release_count\[q\] := min(free - released\[q\], park_count\[q\] - released\[q\]);/release_count[q] := free;/'
	$(MODEL_RUN) $(PIPELINE) pipeline_deadlock $(SELFTEST) "posting drains" \
	  's/release_count\[q\] := min(free - released\[q\], park_count\[q\] - released\[q\]);/release_count[q] := 0;/'
