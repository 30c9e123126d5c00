# Murphi models of the shared buffer

MODEL_RUN := MODEL_BUILD=build/model sh model/murphi/run_model.sh
MODEL_MESSAGES := model/murphi/buffer_messages.m
MODEL_PIPELINE := model/murphi/buffer_pipeline.m

# pipeline settings of each run
MODEL_FAULTS := '/^-- progress properties/,$$d'
MODEL_PROGRESS := 's/^  FAULT_CLIENTS: 1;/  FAULT_CLIENTS: 0;/'
MODEL_FULL_RATE := $(MODEL_FAULTS) $(MODEL_PROGRESS) \
  's/^  ROWS: 1;/  ROWS: 2;/' 's/^  REGION: 3;/  REGION: 6;/' \
  's/^  PACE_MAX: 2;/  PACE_MAX: 4;/' 's/^  ACTIVE_CLIENTS: 2;/  ACTIVE_CLIENTS: 1;/'
model_planted = 's/^  PLANTED: 0;/  PLANTED: $(1);/'

.PHONY: model

# Check the models, then see each planted rule error give its counterexample
model:
	$(MODEL_RUN) messages $(MODEL_MESSAGES) pass
	$(MODEL_RUN) pipeline_faults $(MODEL_PIPELINE) pass $(MODEL_FAULTS)
	$(MODEL_RUN) pipeline_progress $(MODEL_PIPELINE) pass $(MODEL_PROGRESS)
	$(MODEL_RUN) pipeline_full_rate $(MODEL_PIPELINE) pass $(MODEL_FULL_RATE)
	$(MODEL_RUN) messages_planted_1 $(MODEL_MESSAGES) 'mark of a marked word\|read of the wrong word\|read of an unwritten' $(call model_planted,1)
	$(MODEL_RUN) messages_planted_2 $(MODEL_MESSAGES) 'stale mark matches the epoch' $(call model_planted,2)
	$(MODEL_RUN) messages_planted_3 $(MODEL_MESSAGES) 'read of the wrong word\|write over an unread word' $(call model_planted,3)
	$(MODEL_RUN) pipeline_planted_1 $(MODEL_PIPELINE) 'grant beyond\|read of an unwritten' $(MODEL_FAULTS) $(call model_planted,1)
	$(MODEL_RUN) pipeline_planted_2 $(MODEL_PIPELINE) 'read of an unwritten or stale word\|out-of-range value into context' $(MODEL_FAULTS) $(call model_planted,2)
	$(MODEL_RUN) pipeline_planted_3 $(MODEL_PIPELINE) 'not hit' $(MODEL_FULL_RATE) $(call model_planted,3)
	$(MODEL_RUN) pipeline_planted_4 $(MODEL_PIPELINE) 'no mark outside the unread words' $(MODEL_FAULTS) $(call model_planted,4)
	$(MODEL_RUN) pipeline_planted_5 $(MODEL_PIPELINE) 'grant beyond\|read of an unwritten' $(MODEL_FAULTS) $(call model_planted,5)
	$(MODEL_RUN) pipeline_planted_6 $(MODEL_PIPELINE) 'liveness property' $(MODEL_PROGRESS) $(call model_planted,6)
	@echo "model: all runs as expected"
