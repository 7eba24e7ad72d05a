BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
export BUILD THREADS LIMIT

RUN = sh ./run_model.sh

# record hits need line 0 to be allocated again while its record is live,
# which only fits in the time limit with two stops
RECORD_HITS = STOPS=2 OTHER_HOLDERS=2

# model.fault, each expected to end in an error
FAULTS = \
	ring_messages.1 ring_messages.3 ring_messages.4 ring_messages.5 \
	ring_messages.6 ring_messages.7 \
	bank_pipeline.1 bank_pipeline.2 bank_pipeline.5 bank_pipeline.6 \
	bank_pipeline.8 bank_pipeline.9 bank_pipeline.10

SETTINGS_ring_messages.1 = $(RECORD_HITS)
SETTINGS_bank_pipeline.9 = PUT_ENTRIES=3 RECORD_CAP=1

.PHONY: all ring_messages record_hits bank_pipeline faults clean

all: ring_messages record_hits bank_pipeline

ring_messages bank_pipeline:
	@$(RUN) $@ 0 pass

record_hits:
	@LABEL=ring_messages.record_hits $(RUN) ring_messages 0 pass $(RECORD_HITS)

faults: $(addprefix fault-,$(FAULTS))

fault-%:
	@$(RUN) $(basename $*) $(subst .,,$(suffix $*)) fail $(SETTINGS_$*)

clean:
	rm -rf $(BUILD)
