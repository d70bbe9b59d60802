# Window cache models

BUILD ?= ../../build/murphi
RUN = ./run_model.sh

CHECKS = tile_protocol tile_protocol_resets tile_protocol_buffer_tags fetch_pipeline

COUNTEREXAMPLES = \
	position_tag \
	filling_replaced \
	abandon_cancels_requests \
	discard_without_ar_register \
	discard_by_beat_count \
	pin_unpin_lost \
	early_resident \
	unpin_at_issue \
	unpin_one_read_early

# Model and constant settings of each run
tile_protocol_model = tile_protocol
tile_protocol_settings =
RESETS = ENTRIES=2 POSITIONS=3 DISRUPTIONS=1
BUFFER_TAGS = TAG_HOLDS_BUFFER=true INVALIDATE_AT_FRAME_START=false ABANDON_DROPS_BLOCKS=true
tile_protocol_resets_model = tile_protocol
tile_protocol_resets_settings = $(RESETS)
tile_protocol_buffer_tags_model = tile_protocol
tile_protocol_buffer_tags_settings = $(RESETS) $(BUFFER_TAGS)
fetch_pipeline_model = fetch_pipeline
fetch_pipeline_settings =

position_tag_model = tile_protocol
position_tag_settings = ENTRIES=2 POSITIONS=3 INVALIDATE_AT_FRAME_START=false
filling_replaced_model = tile_protocol
filling_replaced_settings = $(RESETS) ABANDON_DROPS_BLOCKS=true FILLING_REPLACEABLE=true
abandon_cancels_requests_model = tile_protocol
abandon_cancels_requests_settings = $(RESETS) ABANDON_KEEPS_REQUESTS=false
discard_without_ar_register_model = tile_protocol
discard_without_ar_register_settings = $(RESETS) STALE_COUNT_HOLDS_AR_REGISTER=false
discard_by_beat_count_model = tile_protocol
discard_by_beat_count_settings = $(RESETS) STALE_COUNT_PER_ID=false
pin_unpin_lost_model = fetch_pipeline
pin_unpin_lost_settings = MERGE_PIN_UNPIN=false
early_resident_model = fetch_pipeline
early_resident_settings = RESIDENT_AFTER_LAST_WORD=false
unpin_at_issue_model = tile_protocol
unpin_at_issue_settings = UNPIN_AT_ISSUE=true
unpin_one_read_early_model = fetch_pipeline
unpin_one_read_early_settings = UNPIN_ONE_READ_EARLY=true

.PHONY: all counterexamples clean $(CHECKS) $(COUNTEREXAMPLES)

# Each verifier takes two threads of the machine
.NOTPARALLEL:

all: $(CHECKS)

counterexamples: $(COUNTEREXAMPLES)

$(CHECKS):
	THREADS=2 $(RUN) check $@ $($@_model) $(BUILD) $($@_settings)

# One thread gives the shortest trace
$(COUNTEREXAMPLES):
	THREADS=1 $(RUN) counterexample $@ $($@_model) $(BUILD) $($@_settings)

clean:
	rm -rf $(BUILD)
