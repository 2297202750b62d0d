# Timing probe of release 1.1's layout at the grade's period

GRADE_PROBE = $(GRADE_BUILD)/probe
PROBE_SPEF = $(ECO_HOME)/lic_engine.final.spef
PROBE_THREADS ?= 4

.PHONY: probe-1.2

# Setup, hold and the worst paths of the ECO's routed database with the grade's constraints, then the stage report
# of the same layout at the grade's period with release 1.1's latency runs. The probe takes the ECO layout as it
# stands and never rebuilds it, so it stops when that layout is missing.
probe-1.2:
	@test -e $(ECO_READY) || { echo "probe-1.2: the ECO layout is not finished, run make eco1-layout first"; exit 1; }
	@for file in $(ECO_VARS) $(ECO_ODB) $(PROBE_SPEF); do \
	  $(call require_file,$$file,probe-1.2); \
	done
	@mkdir -p $(GRADE_PROBE)
	@set -o pipefail; bash -c '. $(ECO_VARS) && PROBE_ODB=$(ECO_ODB) PROBE_SPEF=$(PROBE_SPEF) PROBE_SDC=$(GRADE_SDC) \
	  PROBE_DIR=$(GRADE_PROBE) $(CHECK_PIN) $(PNR) -threads $(PROBE_THREADS) -exit grade/probe.tcl' \
	  2>&1 | tee $(GRADE_PROBE)/probe.log
	@$(MAKE) --no-print-directory stage-report $(ECO_CHECK_SETTINGS) CHECKS_DIR=$(GRADE_PROBE) CHECK_SDC=$(GRADE_SDC)
	@echo "probe-1.2: $(GRADE_PROBE)/probe.txt and $(GRADE_PROBE)/stage_report.txt written"
