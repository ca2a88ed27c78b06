# Hold buffer report

HOLD_STAGES ?= $(FLOW_RESULTS)
HOLD_STAGE ?= 6_final
HOLD_SIGNOFF ?= build/signoff/$(DESIGN)
HOLD_DIR ?= build/hold
HOLD_LABEL ?= $(HOLD_STAGES)/$(HOLD_STAGE).odb, commit $(shell git rev-parse --short HEAD)
HOLD_EARLIER := 4_1_cts 5_1_grt
HOLD_CASES := tests/cases/hold_report
HOLD_PYTHON ?= python3
# The margin that the stages before routing repaired to, for the corner count
HOLD_MARGIN ?= $(shell sed -n 's/^set hold_margin_early_ps \([0-9.]*\)$$/\1/p' flow/route_common.tcl)

HOLD_ENV = RESULTS_DIR=$(abspath $(HOLD_STAGES)) SYNTH_NETLIST=$(abspath $(HOLD_STAGES)/1_synth.v) \
	FLOW_SDC=$(abspath $(FLOW_SDC))

.PHONY: hold-report hold-report-bad

# Time the stage as the change stage does, list the earlier stages' buffers, then class them
hold-report: hold-report-bad
	@mkdir -p $(HOLD_DIR)
	@echo "hold-report: timing $(HOLD_STAGES)/$(HOLD_STAGE).odb with the flow's own parasitics"
	@HOLD_STAGE=$(HOLD_STAGE) HOLD_DUMP=$(abspath $(HOLD_DIR))/flow.tsv $(HOLD_ENV) \
		$(PNR) scripts/reports/hold_buffers.tcl > $(HOLD_DIR)/flow.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/flow.log; echo "FAIL hold-report: the router session failed"; exit 1; }
	@grep '^Hold:' $(HOLD_DIR)/flow.log
	@for stage in $(HOLD_EARLIER); do \
		HOLD_DATABASE=$(HOLD_STAGES)/$$stage.odb HOLD_NAMES=$(HOLD_DIR)/names_$$stage.txt \
			$(PNR) scripts/reports/hold_names.tcl > $(HOLD_DIR)/names_$$stage.log 2>&1 \
			|| { tail -20 $(HOLD_DIR)/names_$$stage.log; echo "FAIL hold-report: $$stage"; exit 1; }; \
		grep '^Hold:' $(HOLD_DIR)/names_$$stage.log; \
	done
	@$(HOLD_PYTHON) scripts/reports/hold_buffers.py $(HOLD_DIR)/flow.tsv $(HOLD_SIGNOFF) \
		$(foreach stage,$(HOLD_EARLIER),--stage $(stage)=$(HOLD_DIR)/names_$(stage).txt) \
		--last-stage 5_3_eco --label "$(HOLD_LABEL)" --json $(HOLD_DIR)/hold_buffers.json \
		> $(HOLD_DIR)/hold_buffers.txt; status=$$?; cat $(HOLD_DIR)/hold_buffers.txt; [ $$status -eq 0 ] || exit $$status
	@echo "hold-report: scan links and hold paths at both corners"
	@HOLD_STAGE=$(HOLD_STAGE) HOLD_LINKS=$(abspath $(HOLD_DIR))/links $(HOLD_ENV) \
		$(PNR) scripts/reports/scan_links.tcl > $(HOLD_DIR)/links.log 2>&1 \
		|| { tail -20 $(HOLD_DIR)/links.log; echo "FAIL hold-report: the router session failed"; exit 1; }
	@grep '^Links:' $(HOLD_DIR)/links.log
	@$(HOLD_PYTHON) scripts/reports/scan_links.py $(HOLD_DIR)/links_fast.json $(HOLD_DIR)/links_slow.json \
		--margin $(HOLD_MARGIN) --label "$(HOLD_LABEL)" --json $(HOLD_DIR)/scan_links.json \
		> $(HOLD_DIR)/scan_links.txt; status=$$?; cat $(HOLD_DIR)/scan_links.txt; exit $$status

# The report must refuse a sign-off run whose endpoint list misses its own worst hold
hold-report-bad:
	@mkdir -p $(HOLD_DIR)
	@echo "hold-report-bad: $(HOLD_CASES)"
	@$(HOLD_PYTHON) scripts/reports/hold_buffers.py $(HOLD_CASES)/flow.tsv $(HOLD_CASES)/signoff \
		> $(HOLD_DIR)/bad_case.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && tail -1 $(HOLD_DIR)/bad_case.log | grep -q '^FAIL'; then \
		echo "hold-report-bad: refused as it must: $$(tail -1 $(HOLD_DIR)/bad_case.log)"; \
	else \
		cat $(HOLD_DIR)/bad_case.log; echo "FAIL hold-report-bad: the bad case passed"; exit 1; \
	fi
	@$(HOLD_PYTHON) scripts/reports/scan_links.py $(HOLD_CASES)/links_cut.json $(HOLD_CASES)/links_cut.json \
		> $(HOLD_DIR)/bad_links.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && tail -1 $(HOLD_DIR)/bad_links.log | grep -q '^FAIL'; then \
		echo "hold-report-bad: refused as it must: $$(tail -1 $(HOLD_DIR)/bad_links.log)"; \
	else \
		cat $(HOLD_DIR)/bad_links.log; echo "FAIL hold-report-bad: the cut path report passed"; exit 1; \
	fi
