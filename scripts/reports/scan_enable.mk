# Scan enable report

SCAN_ENABLE_STAGES ?= $(FLOW_RESULTS)
SCAN_ENABLE_TREE_LOG ?= $(SCAN_ENABLE_STAGES)/logs/4_1_cts.log
SCAN_ENABLE_DIR ?= build/scan_enable
SCAN_ENABLE_CORNERS := SS FF
SCAN_ENABLE_CASE := tests/cases/scan_enable_held.sdc

SCAN_ENABLE_ENV = RESULTS_DIR=$(abspath $(SCAN_ENABLE_STAGES)) SYNTH_NETLIST=$(abspath $(SCAN_ENABLE_STAGES)/1_synth.v) \
	FLOW_SDC=$(abspath $(FLOW_SDC))

# Run the report in one session, and pass only on PASS as its last line
# Arguments: label, corner, constraints (empty for the shift mode's own)
define scan_enable_session
	$(SCAN_ENABLE_ENV) SCAN_ENABLE_CORNER=$(2) SCAN_ENABLE_SDC=$(if $(3),$(abspath $(3))) \
		SCAN_ENABLE_OUT=$(abspath $(SCAN_ENABLE_DIR))/$(1).tsv \
		$(PNR) scripts/reports/scan_enable.tcl > $(SCAN_ENABLE_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E '^(Scan enable|FAIL)' $(SCAN_ENABLE_DIR)/$(1).log | grep -v 'tree cells'; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(SCAN_ENABLE_DIR)/$(1).log)" = PASS ]
endef

.PHONY: scan-enable-report scan-enable-case

# Time scan_en in shift at SS and FF, one corner a session, after the bad case
scan-enable-report: scan-enable-case
	@mkdir -p $(SCAN_ENABLE_DIR)
	@grep -h '^Scan enable:' $(SCAN_ENABLE_TREE_LOG) | sed 's/^/scan-enable-report: clock tree stage: /' \
		|| { echo "FAIL scan-enable-report: the clock tree log gives no scan enable tree"; exit 1; }
	@for corner in $(SCAN_ENABLE_CORNERS); do \
		echo "scan-enable-report: $(SCAN_ENABLE_STAGES)/6_final.odb at $$corner"; \
		{ $(call scan_enable_session,shift_$$corner,$$corner,); } \
			|| { echo "FAIL scan-enable-report: $$corner"; exit 1; }; \
	done
	@echo "scan-enable-report: PASS, figures in $(SCAN_ENABLE_DIR)/shift_{SS,FF}.tsv"

# The report must fail, and for its untimed SE pins, when scan_en is still held by case analysis
scan-enable-case:
	@mkdir -p $(SCAN_ENABLE_DIR)
	@echo "scan-enable-case: $(SCAN_ENABLE_CASE) at SS"
	@if { $(call scan_enable_session,held_SS,SS,$(SCAN_ENABLE_CASE)); }; then \
		echo "FAIL scan-enable-case: the report passed with scan_en held"; exit 1; \
	elif [ "$$(tail -n 1 $(SCAN_ENABLE_DIR)/held_SS.log)" = FAIL ] \
		&& grep -q '^FAIL .* SE pins are untimed' $(SCAN_ENABLE_DIR)/held_SS.log; then \
		echo "scan-enable-case: refused as it must"; \
	else \
		echo "FAIL scan-enable-case: the session ended without judging; see $(SCAN_ENABLE_DIR)/held_SS.log"; exit 1; \
	fi
