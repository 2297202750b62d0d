# lic_engine build

BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk

.PHONY: all
all: synth
