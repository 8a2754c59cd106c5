# Protocol models

PROTOCOL_BUILD := build/protocol
PROTOCOL_JOBS := 4

.PHONY: model
model:
	protocol/run_models.sh $(PROTOCOL_BUILD) $(PROTOCOL_JOBS)
