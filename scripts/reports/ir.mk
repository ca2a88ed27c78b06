# Static IR drop of the virus and sustained workloads

SIGNOFF_DIR ?= build/signoff/$(DESIGN)
IR_MAP_DIR ?= doc
IR_MAP = $(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(FINAL_DEF)

.PHONY: ir-report

# Keep the check's exit status through tee
ir-report: SHELL := /bin/bash
ir-report: .SHELLFLAGS := -o pipefail -c

ir-report:
	@mkdir -p $(CHECKS_DIR) $(IR_MAP_DIR)
	$(IR_MAP) virus --voltages $(SIGNOFF_DIR)/ir --sources signoff/$(DESIGN).power.toml \
		--signoff-report $(SIGNOFF_DIR)/report.json --png $(IR_MAP_DIR)/ir_virus.png \
		--title "sign-off, $(notdir $(abspath $(SIGNOFF_DIR)))"
	$(CHECKS_PYTHON) $(CHECKS)/check_ir_sustained.py $(FINAL_DEF) --netlist $(FINAL_NETLIST) \
		--sources $(POWER_SOURCES) --parasitics $(CHECKS_SPEF) --report $(SIGNOFF_DIR)/report.json \
		| tee $(CHECKS_DIR)/ir_sustained.log
	$(IR_MAP) sustained --voltages $(CHECKS_DIR)/ir_sustained --sources $(POWER_SOURCES) \
		--check-log $(CHECKS_DIR)/ir_sustained.log --png $(IR_MAP_DIR)/ir_sustained.png \
		--title "project check"
