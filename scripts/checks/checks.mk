# Project checks beside the sign-off command

CHECKS_STAGES ?= build/quilotoa_rtx
CHECKS_PYTHON ?= python3
CHECKS := scripts/checks
CHECKS_CASES := tests/cases
CHECKS_DIR ?= build/checks
export CHECKS_DIR := $(abspath $(CHECKS_DIR))

# Stage files that the checks read
FLOORPLAN_DEF ?= $(CHECKS_DIR)/utilization/2_1_floorplan.def
FINAL_DEF ?= $(CHECKS_STAGES)/6_final.def
FINAL_NETLIST ?= $(CHECKS_STAGES)/6_final.v
# The flow's FINAL_SPEF lists every corner, so the checks use a name of their own
CHECKS_SPEF ?= $(CHECKS_STAGES)/6_final_TT.spef

PROJECT_CHECKS := check-scan-shift check-fourstate check-clock check-vt-share check-utilization \
	check-power-ratio check-timing-model check-pin-plan

.PHONY: checks check-cases pin-table $(PROJECT_CHECKS)

checks: $(PROJECT_CHECKS)

check-scan-shift:
	$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py $(FINAL_NETLIST)

check-fourstate:
	$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py --rtl --netlist $(FINAL_NETLIST)

check-clock:
	$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(FINAL_DEF) --parasitics $(CHECKS_SPEF)

check-vt-share:
	$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(FINAL_NETLIST)

check-utilization: $(FLOORPLAN_DEF)
	$(CHECKS_PYTHON) $(CHECKS)/check_utilization.py $(FLOORPLAN_DEF)

# Write the floorplan DEF, because the floorplan stage keeps only the router's database
$(CHECKS_DIR)/utilization/2_1_floorplan.def: $(CHECKS_STAGES)/2_1_floorplan.odb
	@mkdir -p $(@D)
	tools/floorplan_def.sh $< $@

check-power-ratio:
	$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py $(FINAL_NETLIST) --def $(FINAL_DEF) \
		$(if $(filter-out extract,$(CHECKS_SPEF)),--spef $(CHECKS_SPEF))

check-timing-model:
	$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(FINAL_DEF)

# Pins of the final layout, the scan chain ends and the integration notes' table against the pin plan
PIN_TABLE := doc/pin_plan.rst

check-pin-plan:
	$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(FINAL_DEF) --doc $(PIN_TABLE) \
		--chains $(CHECKS_STAGES)/4_1_scan_chains.txt

pin-table:
	$(CHECKS_PYTHON) scripts/pins/pin_table.py $(PIN_TABLE)

# Each check must fail on its bad case
#
# A case passes here only when its check prints FAIL as its last line and
# exits non-zero, so a check that crashes before judging is caught too.
define expect_fail
	@echo "check-cases: $(1)"
	@CHECKS_DIR=$(abspath $(CHECKS_DIR_CASES))/work $(2) > $(CHECKS_DIR_CASES)/$(1).log 2>&1; status=$$?; \
	last=$$(tail -n 1 $(CHECKS_DIR_CASES)/$(1).log); \
	grep '^FAIL ' $(CHECKS_DIR_CASES)/$(1).log | head -n 3; \
	if [ $$status -ne 0 ] && [ "$$last" = FAIL ]; then echo "check-cases: $(1) failed as it should"; \
	else echo "check-cases: $(1) did not fail (exit $$status, last line $$last)"; exit 1; fi
endef

CHECKS_DIR_CASES := build/checks/cases
# The timing model cases start from revision 4's views
CHECK_CASES_STAGES ?= build/quilotoa_rtx_rev4

check-cases:
	@mkdir -p $(CHECKS_DIR_CASES)
	$(call expect_fail,scan_stuck_enable,$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py \
		$(CHECKS_CASES)/scan_stuck_enable.v --chains 2)
	$(call expect_fail,fourstate_unreset,$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py \
		--netlist $(CHECKS_CASES)/fourstate_unreset.v --cycles 200)
	$(call expect_fail,clock_skewed,$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(CHECKS_CASES)/clock_skewed.def \
		--sdc $(CHECKS_CASES)/clock_skewed.sdc --parasitics placement)
	$(call expect_fail,random_start_unreset,$(call random_start,$(CHECKS_DIR_CASES)/random_start, \
		$(filter-out rtl/qrtx_out_stream.sv,$(RTL_FILES)) $(CHECKS_CASES)/random_start_unreset.sv))
	$(call expect_fail,vt_slvt_heavy,$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(CHECKS_CASES)/vt_slvt_heavy.v)
	$(call expect_fail,utilization_loose,$(CHECKS_PYTHON) $(CHECKS)/check_utilization.py \
		$(CHECKS_CASES)/utilization_loose.def)
	$(call expect_fail,power_same_load,$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py \
		$(CHECKS_CASES)/power_toggle.v --rtl $(CHECKS_CASES)/power_toggle.v \
		--bench $(CHECKS_CASES)/power_same_load_tb.sv --bench-top power_same_load_tb \
		--sdc $(CHECKS_CASES)/power_same_load.sdc)
	$(call expect_fail,power_spare_unlisted,$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py \
		$(CHECKS_CASES)/power_spare.v --rtl $(CHECKS_CASES)/power_spare_rtl.sv \
		--bench $(CHECKS_CASES)/power_spare_tb.sv --bench-top power_spare_tb \
		--sdc $(CHECKS_CASES)/power_same_load.sdc)
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/timing_model_late_clock.py $(CHECK_CASES_STAGES)/views/quilotoa_rtx_SS.lib \
		$(CHECKS_DIR_CASES)/timing_model_late_clock_SS.lib
	$(call expect_fail,timing_model_late_clock,$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(CHECK_CASES_STAGES)/6_final.def \
		--model $(abspath $(CHECKS_DIR_CASES))/timing_model_late_clock_{corner}.lib --corners SS)
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/timing_model_late_clock.py $(CHECK_CASES_STAGES)/views/quilotoa_rtx_shift_SS.lib \
		$(CHECKS_DIR_CASES)/timing_model_late_clock_shift_SS.lib
	$(call expect_fail,timing_model_late_clock_shift,$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(CHECK_CASES_STAGES)/6_final.def \
		--shift-model $(abspath $(CHECKS_DIR_CASES))/timing_model_late_clock_shift_{corner}.lib --corners SS)
	$(call expect_fail,pins_moved,$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(CHECKS_CASES)/pins_moved.def)
	$(call expect_fail,chains_far,$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(CHECKS_CASES)/chains_far.def \
		--chains $(CHECKS_CASES)/chains_far.txt)
	@echo "check-cases: every check failed on its bad case"
