# ============================================================================
# Makefile                   Build and run the protocol models
# ============================================================================

BUILD    ?= ../../build/h_model
RUN      := ./run_model.sh
MESSAGES := ring_messages.m
STOP     := ring_stop.m

.PHONY: all messages stop clean

all: messages stop

# message protocol
messages:
	$(RUN) $(MESSAGES) $(BUILD) drain      pass POWER=0
	$(RUN) $(MESSAGES) $(BUILD) power      pass POWER=1
	$(RUN) $(MESSAGES) $(BUILD) no_relend  "no free slot in spill mode"   BUG_NO_RELEND=1
	$(RUN) $(MESSAGES) $(BUILD) edge       "spill mode ends"              BUG_GIVEBACK_EDGE=1
	$(RUN) $(MESSAGES) $(BUILD) tail       "per-source order"             BUG_AGENT_TAIL=1
	$(RUN) $(MESSAGES) $(BUILD) at_spill   "credit conservation"          BUG_CREDIT_AT_SPILL=1
	$(RUN) $(MESSAGES) $(BUILD) free       "no free slot in spill mode"   BUG_FREE_IGNORES_LENT=1
	$(RUN) $(MESSAGES) $(BUILD) lend_one   "lent slots conserved"         BUG_LEND_ONE=1
	$(RUN) $(MESSAGES) $(BUILD) at_eject   "spill count matches"          BUG_END_AT_EJECT=1
	$(RUN) $(MESSAGES) $(BUILD) short      "spill agent overflow"         BUG_AGENT_SHORT=1
	$(RUN) $(MESSAGES) $(BUILD) pwrup      "per-source order"             POWER=1 BUG_PWRUP_ORDER=1
	$(RUN) $(MESSAGES) $(BUILD) keep       "flush leaves the reset state" POWER=1 BUG_RESET_KEEPS_AGENT=1
	$(RUN) $(MESSAGES) $(BUILD) mailbox    "mailbox overflow"             POWER=1 STALE_HOLD=0

# stop pipeline
stop:
	$(RUN) $(STOP) $(BUILD) spill      pass TRAFFIC=0
	$(RUN) $(STOP) $(BUILD) stream     pass TRAFFIC=1
	$(RUN) $(STOP) $(BUILD) hold       "insertion wait bounded"             TRAFFIC=1 BUG_RSV_HOLD=1
	$(RUN) $(STOP) $(BUILD) steal      "marked slot filled by another stop" BUG_STEAL=1
	$(RUN) $(STOP) $(BUILD) overwrite  "slot filled twice"                  BUG_OVERWRITE=1
	$(RUN) $(STOP) $(BUILD) stale      "ejection queue overflow"            BUG_STALE_FREE=1
	$(RUN) $(STOP) $(BUILD) lost       "lent slots conserved"               BUG_LOST_LEND=1

clean:
	rm -rf $(BUILD)
