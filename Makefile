# lic_engine build

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: all
all: synth
