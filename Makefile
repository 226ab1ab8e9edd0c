# Organetto-GSP build entry points

.PHONY: all
all: place

-include flow/flow.mk
-include model/model.mk
-include tests/tests.mk
