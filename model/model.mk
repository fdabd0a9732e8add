# Model checks of the flow-queue protocol (rumur), run by hand outside CI

MODEL_SOURCE := model/protocol
MODEL_OUT := build/model
MODEL_RUN := sh $(MODEL_SOURCE)/run_model.sh $(MODEL_OUT)
QUEUE_MODEL := $(MODEL_SOURCE)/queue_messages.m
PIPELINE_MODEL := $(MODEL_SOURCE)/flow_pipeline.m

.PHONY: model model-tools model-queue model-pipeline model-faults

model: model-queue model-pipeline model-faults

model-tools:
	@command -v rumur >/dev/null 2>&1 || { \
	  echo "make model: rumur not found. Install the Debian package rumur first." >&2; \
	  exit 1; }
	@command -v gcc >/dev/null 2>&1 || { \
	  echo "make model: no C compiler for the generated verifiers." >&2; \
	  exit 1; }

# messages between ingress, flow manager, link manager and two builders
model-queue: model-tools
	$(MODEL_RUN) queue_one_flow $(QUEUE_MODEL) "" NO_LIVENESS
	$(MODEL_RUN) queue_two_flows $(QUEUE_MODEL) "" \
	  FLOW_COUNT=2 FRAME_BUDGET=2 GRANT_BUDGET=2 NO_LIVENESS
	$(MODEL_RUN) queue_drain $(QUEUE_MODEL) "" FRAME_BUDGET=2

# flow manager read-modify-write pipeline, cycle by cycle
model-pipeline: model-tools
	$(MODEL_RUN) pipeline_one_flow $(PIPELINE_MODEL) ""
	$(MODEL_RUN) pipeline_one_flow_large $(PIPELINE_MODEL) "" \
	  FRAME_MAX=3 ROOM_MAX=3 DEPTH_MAX=6 NO_LIVENESS
	$(MODEL_RUN) pipeline_two_flows $(PIPELINE_MODEL) "" \
	  FLOW_COUNT=2 FRAME_MAX=1 ROOM_MAX=1 DEPTH_MAX=2 NO_LIVENESS
	$(MODEL_RUN) pipeline_three_builders $(PIPELINE_MODEL) "" \
	  BUILDER_COUNT=3 FRAME_MAX=1 ROOM_MAX=1 DEPTH_MAX=2

# Each fault must be caught with its own message, so that a model that
# can no longer fail shows up here.
model-faults: model-tools
	$(MODEL_RUN) queue_fault1 $(QUEUE_MODEL) "next pointer that is not yet written" FAULT=1
	$(MODEL_RUN) queue_fault2 $(QUEUE_MODEL) "claim served out of dispatch order" FAULT=2
	$(MODEL_RUN) queue_fault3 $(QUEUE_MODEL) "no cell leaked and no free cell in use" FAULT=3
	$(MODEL_RUN) queue_fault4 $(QUEUE_MODEL) "no cell leaked and no free cell in use" FAULT=4
	$(MODEL_RUN) queue_fault5 $(QUEUE_MODEL) "continuation takes bytes after a later segment" FAULT=5
	$(MODEL_RUN) queue_fault6 $(QUEUE_MODEL) "claim takes more bytes than the grant has left" FAULT=6
	$(MODEL_RUN) pipeline_fault1 $(PIPELINE_MODEL) "lost a depth update" FAULT=1
	$(MODEL_RUN) pipeline_fault2 $(PIPELINE_MODEL) "claim uses a stale head" FAULT=2
	$(MODEL_RUN) pipeline_fault3 $(PIPELINE_MODEL) "claim uses a stale head" FAULT=3
	$(MODEL_RUN) pipeline_fault4 $(PIPELINE_MODEL) "agrees with the queued bytes" FAULT=4
	$(MODEL_RUN) pipeline_fault5 $(PIPELINE_MODEL) "claim uses a stale head" FAULT=5
	$(MODEL_RUN) pipeline_fault6 $(PIPELINE_MODEL) "claim served out of dispatch order" \
	  FAULT=6 FLOW_COUNT=2 FRAME_MAX=1 ROOM_MAX=1 DEPTH_MAX=2 NO_LIVENESS
	$(MODEL_RUN) pipeline_fault7 $(PIPELINE_MODEL) "flow table read and write in one cycle" FAULT=7
	$(MODEL_RUN) pipeline_fault8 $(PIPELINE_MODEL) "continuation takes bytes after a later segment" FAULT=8
	$(MODEL_RUN) pipeline_fault9 $(PIPELINE_MODEL) "continuation waits too long" \
	  FAULT=9 BUILDER_COUNT=3 FRAME_MAX=1 ROOM_MAX=1 DEPTH_MAX=1 NO_LIVENESS
