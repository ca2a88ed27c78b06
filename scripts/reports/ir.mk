# Static IR drop of the virus and sustained workloads

SIGNOFF_DIR ?= build/signoff/$(DESIGN)
IR_SIGNOFF_ROOT ?= build/signoff
IR_MAP_DIR ?= doc
IR_RUN ?=
ir_title = sign-off run $(or $(IR_RUN),$(1))
IR_MAP = $(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(FINAL_DEF) --sources signoff/$(DESIGN).power.toml

.PHONY: ir-report ir-signoff-virus ir-signoff-sustained

# Run sign-off's power and ir checks on one workload
#
# Each workload gets its own folder, because every run empties its folder
# first. The map script then refuses the run unless both checks passed on
# that workload and every figure is present.
ir-signoff-virus ir-signoff-sustained: ir-signoff-%:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_CONFIG) -D workload=$* --only power,ir \
		--out $(IR_SIGNOFF_ROOT)/$(DESIGN)-$*
	$(IR_MAP) $* --voltages $(IR_SIGNOFF_ROOT)/$(DESIGN)-$*/ir \
		--signoff-report $(IR_SIGNOFF_ROOT)/$(DESIGN)-$*/report.json

# Draw both maps from runs already made, the virus from the whole run in SIGNOFF_DIR
#
# IR_RUN names the run in both titles, in place of the output folders.
ir-report:
	@mkdir -p $(IR_MAP_DIR)
	$(IR_MAP) virus --voltages $(SIGNOFF_DIR)/ir --signoff-report $(SIGNOFF_DIR)/report.json \
		--png $(IR_MAP_DIR)/ir_virus.png --title "$(call ir_title,$(notdir $(abspath $(SIGNOFF_DIR))))"
	$(IR_MAP) sustained --voltages $(IR_SIGNOFF_ROOT)/$(DESIGN)-sustained/ir \
		--signoff-report $(IR_SIGNOFF_ROOT)/$(DESIGN)-sustained/report.json \
		--png $(IR_MAP_DIR)/ir_sustained.png --title "$(call ir_title,$(DESIGN)-sustained)"
