# Protocol models

PROTOCOL_BUILD := build/protocol
PROTOCOL_THREADS := 4

.PHONY: model
model:
	protocol/run_models.sh $(PROTOCOL_BUILD) $(PROTOCOL_THREADS)
