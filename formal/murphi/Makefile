# ============================================================================
# Makefile
# Murphi models of the pyramid commit protocol
# ============================================================================

BUILD ?= $(abspath ../../build/murphi)
RUN   := ./run_model.sh

MESSAGE  := commit_protocol.m
PIPELINE := arbiter_pipeline.m

RUNS := message message_early_template message_no_closed_count \
        message_per_buffer pipeline pipeline_no_bypass \
        pipeline_late_started pipeline_close_by_committed

.PHONY: all clean $(RUNS)

all:
	@status=0; \
	for run in $(RUNS); do \
	    $(MAKE) --no-print-directory -s $$run || status=1; \
	done; \
	exit $$status

# message model and its variants
message:
	@$(RUN) $@ $(MESSAGE) "" pass $(BUILD)

message_early_template:
	@$(RUN) $@ $(MESSAGE) "s/^  VARIANT : 0;/  VARIANT : 1;/" \
	    "refused before the frame closed" $(BUILD)

message_no_closed_count:
	@$(RUN) $@ $(MESSAGE) "s/^  VARIANT : 0;/  VARIANT : 2;/" \
	    "read returned data of another frame" $(BUILD)

message_per_buffer:
	@$(RUN) $@ $(MESSAGE) "s/^  VARIANT : 0;/  VARIANT : 3;/" \
	    "refused a row that still holds the frame" $(BUILD)

# pipeline model and its variants
pipeline:
	@$(RUN) $@ $(PIPELINE) "" pass $(BUILD)

pipeline_no_bypass:
	@$(RUN) $@ $(PIPELINE) "s/^  BYPASS          : true;/  BYPASS          : false;/" \
	    "read returned data of another frame" $(BUILD)

pipeline_late_started:
	@$(RUN) $@ $(PIPELINE) "s/^  STARTED_LATENCY : 1;/  STARTED_LATENCY : 2;/" \
	    "read returned data of another frame" $(BUILD)

pipeline_close_by_committed:
	@$(RUN) $@ $(PIPELINE) "s/^  CLOSE_BY_COMMITTED : false;/  CLOSE_BY_COMMITTED : true;/" \
	    "refused a row that the frame commits" $(BUILD)

clean:
	rm -rf $(BUILD)
