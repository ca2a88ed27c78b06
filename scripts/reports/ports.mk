# Port path report

PORT_STAGES ?= $(FLOW_RESULTS)
PORT_DIR ?= build/ports
PORT_BEFORE ?=
PORT_CORNERS := SS FF

PORT_ENV = RESULTS_DIR=$(abspath $(PORT_STAGES)) SYNTH_NETLIST=$(abspath $(PORT_STAGES)/1_synth.v) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) VIEW_TIMING_TCL=$(VIEW_TIMING_TCL) PORT_MODE=func

.PHONY: port-report

# Time each interface at SS and FF, one corner a session, then compare with an earlier report
port-report:
	@mkdir -p $(PORT_DIR)
	@for corner in $(PORT_CORNERS); do \
		echo "port-report: $(PORT_STAGES)/6_final.odb at $$corner"; \
		$(PORT_ENV) PORT_CORNER=$$corner PORT_OUT=$(abspath $(PORT_DIR))/func_$$corner.tsv \
			$(PNR) scripts/reports/port_paths.tcl > $(PORT_DIR)/func_$$corner.log 2>&1 \
			|| { tail -20 $(PORT_DIR)/func_$$corner.log; echo "FAIL port-report: the $$corner session failed"; exit 1; }; \
	done
	@$(CHECKS_PYTHON) scripts/reports/port_table.py $(PORT_DIR) $(if $(PORT_BEFORE),--before $(PORT_BEFORE))

# Clock arrival at the port registers of each interface, one corner a session
PORT_CLOCK_CORNERS := SS TT FF

.PHONY: port-clock

port-clock:
	@mkdir -p $(PORT_DIR)
	@for corner in $(PORT_CLOCK_CORNERS); do \
		echo "port-clock: $(PORT_STAGES)/6_final.odb at $$corner"; \
		$(PORT_ENV) PORT_CORNER=$$corner PORT_OUT=$(abspath $(PORT_DIR))/clock_$$corner.tsv \
			$(PNR) scripts/reports/port_clock.tcl > $(PORT_DIR)/clock_$$corner.log 2>&1 \
			|| { tail -20 $(PORT_DIR)/clock_$$corner.log; echo "FAIL port-clock: the $$corner session failed"; exit 1; }; \
		grep '^Clock: ' $(PORT_DIR)/clock_$$corner.log; \
	done
