# Synthesis warnings against their list

PYTHON ?= python3
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_LOG ?= $(SYNTH_DIR)/synth.log
SYNTH_WARNINGS = tools/eco/synth_warnings.toml

# Set WARNINGS_SOURCES to a source tree to check that it holds the listed assertions
WARNINGS_SOURCES ?=

.PHONY: check-synth-warnings
check-synth-warnings:
	$(PYTHON) tools/eco/check_synth_warnings.py --list $(SYNTH_WARNINGS) \
	  $(if $(WARNINGS_SOURCES),--sources $(WARNINGS_SOURCES)) $(SYNTH_LOG)
