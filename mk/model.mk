MODEL_DIR := model/murphi
MODEL_BUILD := build/murphi
MODEL_THREADS := 2
MODEL_TIME_LIMIT := 300
MODEL_PYTHON ?= python3

.PHONY: model model_mutants

model:
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_DIR)/wqf_messages.m $(MODEL_BUILD)/wqf_messages_collision.m
	$(MODEL_PYTHON) $(MODEL_DIR)/variants.py order $(MODEL_DIR)/wqf_messages.m $(MODEL_BUILD)/wqf_messages_order.m
	cp $(MODEL_DIR)/wqf_context.m $(MODEL_BUILD)/wqf_context.m
	$(MODEL_DIR)/run_model.sh $(MODEL_BUILD)/wqf_messages_order.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
	$(MODEL_DIR)/run_model.sh $(MODEL_BUILD)/wqf_messages_collision.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
	$(MODEL_DIR)/run_model.sh $(MODEL_BUILD)/wqf_context.m $(MODEL_BUILD) $(MODEL_THREADS) $(MODEL_TIME_LIMIT)

model_mutants:
	$(MODEL_PYTHON) $(MODEL_DIR)/variants.py mutants $(MODEL_DIR) $(MODEL_BUILD)/mutants $(MODEL_THREADS) $(MODEL_TIME_LIMIT)
