# ============================================================================
# Makefile
# Murphi models of the pyramid commit protocol
# ============================================================================

BUILD ?= $(abspath ../../build/murphi)
RUN   := ./run_model.sh

MESSAGE  := commit_protocol.m
PIPELINE := arbiter_pipeline.m

RUNS := message message_early_template message_no_closed_count \
        message_per_buffer pipeline pipeline_no_void_held \
        pipeline_no_void_sample pipeline_no_void_compare \
        pipeline_close_early pipeline_no_row_order pipeline_close_by_entry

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

pipeline_no_void_held:
	@$(RUN) $@ $(PIPELINE) "s/^  VOID_RULE   : 0;/  VOID_RULE   : 1;/" \
	    "read returned data of another frame" $(BUILD)

pipeline_no_void_sample:
	@$(RUN) $@ $(PIPELINE) "s/^  VOID_RULE   : 0;/  VOID_RULE   : 2;/" \
	    "read returned data of another frame" $(BUILD)

pipeline_no_void_compare:
	@$(RUN) $@ $(PIPELINE) "s/^  VOID_RULE   : 0;/  VOID_RULE   : 3;/" \
	    "read returned data of another frame" $(BUILD)

pipeline_close_early:
	@$(RUN) $@ $(PIPELINE) "s/^  CLOSE_WAITS : true;/  CLOSE_WAITS : false;/" \
	    "refused a row that the frame commits" $(BUILD)

pipeline_no_row_order:
	@$(RUN) $@ $(PIPELINE) "s/^  ROW_ORDER   : true;/  ROW_ORDER   : false;/" \
	    "read returned data of another frame" $(BUILD)

pipeline_close_by_entry:
	@$(RUN) $@ $(PIPELINE) "s/^  CLOSE_BY_ENTRY : false;/  CLOSE_BY_ENTRY : true;/" \
	    "read returned data of another frame" $(BUILD)

clean:
	rm -rf $(BUILD)
