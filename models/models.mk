# Murphi models of the credit links and the bank arbiter, run by `make model` outside CI

MODEL_OUT ?= build/models
MODEL_THREADS ?= 2
MODEL_TIME_LIMIT ?= 300
MODEL_RUN = MODEL_OUT=$(MODEL_OUT) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIME_LIMIT=$(MODEL_TIME_LIMIT) sh models/run_model.sh

LINK_MODEL = models/link_credit.m
ARBITER_MODEL = models/bank_arbiter.m

MODEL_RUNS = \
	link_down \
	link_up \
	link_contract_credit_wait \
	link_contract_credit_wait_hang \
	link_chip_receiver_unstretched \
	link_chip_receiver_unstretched_hang \
	link_chip_sender_unstretched \
	link_reset_unstretched \
	link_short_buffer \
	link_up_buffer_lifo \
	link_up_drops_held_word \
	link_record_survives_reset \
	link_forwards_own_beat \
	arbiter \
	arbiter_rotating_whole_replay \
	arbiter_whole_replay_same_bank \
	arbiter_new_requests_first \
	arbiter_no_sharing \
	arbiter_shared_entry_kept \
	arbiter_short_queue \
	arbiter_early_crossbar

.PHONY: model model-checker $(MODEL_RUNS:%=model-%)

model: $(MODEL_RUNS:%=model-%)
	@echo "model: all $(words $(MODEL_RUNS)) runs gave the required result"

# rumur comes from the Debian package of that name
model-checker:
	@command -v rumur >/dev/null 2>&1 || { apt-get update && apt-get install -y rumur; } || true
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is missing, install the Debian package rumur"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler for the generated checkers"; exit 1; }

$(MODEL_RUNS:%=model-%): model-checker

# links, both sides of the column
model-link_down:
	@$(MODEL_RUN) $(LINK_MODEL) link_down pass UP_TRAFFIC=false

model-link_up:
	@$(MODEL_RUN) $(LINK_MODEL) link_up pass DOWN_TRAFFIC=false

# links, runs that must fail
model-link_contract_credit_wait:
	@$(MODEL_RUN) $(LINK_MODEL) link_contract_credit_wait "no credit is lost" \
		DOWN_TRAFFIC=false UL_FIRST_CREDIT=3

model-link_contract_credit_wait_hang:
	@$(MODEL_RUN) $(LINK_MODEL) link_contract_credit_wait_hang "pending traffic never sits still" \
		DOWN_TRAFFIC=false UL_FIRST_CREDIT=3 CHECK_EXCESS=false CHECK_LOSS=false

model-link_chip_receiver_unstretched:
	@$(MODEL_RUN) $(LINK_MODEL) link_chip_receiver_unstretched "credits never exceed free entries" \
		DOWN_TRAFFIC=false CHIP_UL_STRETCHED=false CHIP_FIRST_CREDIT=1

model-link_chip_receiver_unstretched_hang:
	@$(MODEL_RUN) $(LINK_MODEL) link_chip_receiver_unstretched_hang "pending traffic never sits still" \
		DOWN_TRAFFIC=false CHIP_UL_STRETCHED=false CHIP_FIRST_CREDIT=1 CHECK_EXCESS=false CHECK_LOSS=false CHECK_ORDER=false

model-link_chip_sender_unstretched:
	@$(MODEL_RUN) $(LINK_MODEL) link_chip_sender_unstretched "credits never exceed free entries" \
		UP_TRAFFIC=false CHIP_DL_STRETCHED=false CHECK_LOSS=false

model-link_reset_unstretched:
	@$(MODEL_RUN) $(LINK_MODEL) link_reset_unstretched "credits never exceed free entries" \
		UP_TRAFFIC=false STRETCH=0 CHECK_LOSS=false

model-link_short_buffer:
	@$(MODEL_RUN) $(LINK_MODEL) link_short_buffer "beat arrived at a full buffer" \
		UP_TRAFFIC=false "A_DL_ENTRIES=ENTRIES - 1"

model-link_up_buffer_lifo:
	@$(MODEL_RUN) $(LINK_MODEL) link_up_buffer_lifo "beat out of order" \
		DOWN_TRAFFIC=false A_UL_LIFO=true

model-link_up_drops_held_word:
	@$(MODEL_RUN) $(LINK_MODEL) link_up_drops_held_word "beat out of order" \
		DOWN_TRAFFIC=false A_UL_DROPS_HELD_WORD=true

model-link_record_survives_reset:
	@$(MODEL_RUN) $(LINK_MODEL) link_record_survives_reset "fragment from before a reset" \
		DOWN_TRAFFIC=false A_RECORD_SURVIVES_RESET=true

model-link_forwards_own_beat:
	@$(MODEL_RUN) $(LINK_MODEL) link_forwards_own_beat "beat reached the wrong copy" \
		UP_TRAFFIC=false A_FORWARDS_OWN=true

# bank arbiter
model-arbiter:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter pass

# bank arbiter, runs that must fail
model-arbiter_rotating_whole_replay:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_rotating_whole_replay "every evaluation has both pixels within the bound" \
		OLDEST_FIRST=false KEEP_GRANTED=false SAME_BANK_PAIRS=false

model-arbiter_whole_replay_same_bank:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_whole_replay_same_bank "every evaluation has both pixels within the bound" \
		KEEP_GRANTED=false

model-arbiter_new_requests_first:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_new_requests_first "every evaluation has both pixels within the bound" \
		NEW_FIRST=true

model-arbiter_no_sharing:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_no_sharing "request to the word being read left waiting" \
		SHARE=false

model-arbiter_shared_entry_kept:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_shared_entry_kept "every waiting pixel sits in the replay queue once" \
		DROP_SHARED_ENTRIES=false

model-arbiter_short_queue:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_short_queue "every waiting pixel sits in the replay queue once" \
		QUEUE_ENTRIES=3

model-arbiter_early_crossbar:
	@$(MODEL_RUN) $(ARBITER_MODEL) arbiter_early_crossbar "lane got another word's data" \
		XBAR_STAGE=1
