# Worst path of each class

PATHS_STAGES ?= $(FLOW_RESULTS)
PATHS_DIR ?= build/paths
PATHS_COUNT ?= 400
PATHS_TABLE ?= $(PATHS_DIR)/classes.rst

PATHS_ENV = RESULTS_DIR=$(abspath $(PATHS_STAGES)) SYNTH_NETLIST=$(abspath $(PATHS_STAGES)/1_synth.v) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) PATHS_COUNT=$(PATHS_COUNT)

.PHONY: paths-report

# Time each mode at SS and FF, one session each, then keep the worst path of each class
paths-report:
	@for mode in func shift; do \
	  for corner in SS FF; do \
	    echo "paths-report: $(PATHS_STAGES)/6_final.odb, $$mode at $$corner"; \
	    mkdir -p $(PATHS_DIR)/timing/$$mode/$$corner; \
	    $(PATHS_ENV) PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_OUT=$(abspath $(PATHS_DIR))/timing/$$mode/$$corner \
	      $(PNR) scripts/reports/class_paths.tcl > $(PATHS_DIR)/timing/$$mode/$$corner/paths.log 2>&1 \
	      || { tail -20 $(PATHS_DIR)/timing/$$mode/$$corner/paths.log; echo "FAIL paths-report: $$mode at $$corner"; exit 1; }; \
	    grep '^Paths: [sh]' $(PATHS_DIR)/timing/$$mode/$$corner/paths.log; \
	  done; \
	done
	$(CHECKS_PYTHON) scripts/reports/worst_paths.py $(PATHS_DIR)/timing --by-class --unit ps --count 12 > $(PATHS_TABLE)
	@echo "paths-report: table in $(PATHS_TABLE)"
