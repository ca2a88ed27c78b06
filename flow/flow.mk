# Layout stages

DESIGN ?= quilotoa_rtx
FLOW_RESULTS ?= $(or $(BUILD_DIR),build/$(DESIGN))
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_synth.v
FLOW_SDC ?= constraints/flow.sdc
OPENROAD ?= openroad
PICTURE_WIDTH ?= 800

# A grade of the design may adjust the layout settings in a file of its own
FLOW_SETTINGS ?=
FLOW_ENV = RESULTS_DIR=$(abspath $(FLOW_RESULTS)) SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_SETTINGS=$(if $(FLOW_SETTINGS),$(abspath $(FLOW_SETTINGS)))

FLOW_STAMPS := $(FLOW_RESULTS)/stamps
FLOW_LOGS := $(FLOW_RESULTS)/logs
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(FLOW_SETTINGS)

# A stamp is rewritten only when its file's content changes, so a stage
# restarts only when something it reads is really different.
stamp = $(foreach file,$(1),$(FLOW_STAMPS)/$(subst /,__,$(file)).md5)

$(FLOW_STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(subst __,/,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# Build the netlist and constraints first where the project makes them
$(call stamp,$(SYNTH_NETLIST)): $(SYNTH_NETLIST)
$(call stamp,$(FLOW_SDC)): $(FLOW_SDC)

# Run one stage script; a failed stage leaves no database behind
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "Layout: $(2)"
	@start=$$(date +%s); \
	if $(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1; then \
	  echo "Layout: $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(FLOW_LOGS)/$(2).log; rm -f $(FLOW_RESULTS)/$(2).*; \
	  echo "Layout: $(2) failed, see $(FLOW_LOGS)/$(2).log"; exit 1; \
	fi
endef

$(FLOW_RESULTS)/2_1_floorplan.odb: $(call stamp,$(FLOW_COMMON) flow/floorplan.tcl flow/pin_plan.tsv $(SYNTH_NETLIST) $(FLOW_SDC))
	$(call run_stage,floorplan,2_1_floorplan)

$(FLOW_RESULTS)/2_2_pdn.odb $(FLOW_RESULTS)/power_sources.toml &: $(FLOW_RESULTS)/2_1_floorplan.odb $(call stamp,$(FLOW_COMMON) flow/pdn.tcl)
	$(call run_stage,pdn,2_2_pdn)

$(FLOW_RESULTS)/2_3_scan_swap.odb $(FLOW_RESULTS)/2_3_scan_swap.def &: $(FLOW_RESULTS)/2_2_pdn.odb $(call stamp,$(FLOW_COMMON) flow/scan_swap.tcl)
	$(call run_stage,scan_swap,2_3_scan_swap)

$(FLOW_RESULTS)/3_1_place.odb: $(FLOW_RESULTS)/2_3_scan_swap.odb $(call stamp,$(FLOW_COMMON) flow/place.tcl flow/spares.tcl)
	$(call run_stage,place,3_1_place)

$(FLOW_RESULTS)/3_2_scan_stitch.odb $(FLOW_RESULTS)/scan_chains.txt &: $(FLOW_RESULTS)/3_1_place.odb $(call stamp,$(FLOW_COMMON) flow/scan_stitch.tcl)
	$(call run_stage,scan_stitch,3_2_scan_stitch)

PLACED := $(addprefix $(FLOW_RESULTS)/3_3_detail_place,.odb .def .v)
$(PLACED) &: $(FLOW_RESULTS)/3_2_scan_stitch.odb $(call stamp,$(FLOW_COMMON) flow/detail_place.tcl)
	$(call run_stage,detail_place,3_3_detail_place)

.PHONY: floorplan pdn scan_swap global_place scan_stitch detail_place place
floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
pdn: $(FLOW_RESULTS)/2_2_pdn.odb
scan_swap: $(FLOW_RESULTS)/2_3_scan_swap.odb
global_place: $(FLOW_RESULTS)/3_1_place.odb
scan_stitch: $(FLOW_RESULTS)/3_2_scan_stitch.odb
detail_place place: $(PLACED)

# Floorplan and scan check, on the placed design and on a bad case that must fail
CHECK_FLOORPLAN = $(FLOW_ENV) PLACED_DEF=$(abspath $(FLOW_RESULTS)/3_3_detail_place.def) \
	SCAN_DEF=$(abspath $(FLOW_RESULTS)/2_3_scan_swap.def) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl
FLOORPLAN_BAD := tests/cases/floorplan_bad.tcl

.PHONY: floorplan-check floorplan-check-bad
floorplan-check: $(PLACED) $(FLOW_RESULTS)/2_3_scan_swap.def floorplan-check-bad
	@echo "Floorplan check on $(FLOW_RESULTS)/3_3_detail_place.def"
	@CHECK_CASE= $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/floorplan_check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|WAIVED|Floorplan check)' $(FLOW_LOGS)/floorplan_check.log || tail -n 20 $(FLOW_LOGS)/floorplan_check.log; \
	[ $$status -eq 0 ] || exit $$status; \
	echo "Pin plan check on $(FLOW_RESULTS)/3_3_detail_place.def"; \
	python3 scripts/checks/check_pin_plan.py $(FLOW_RESULTS)/3_3_detail_place.def --doc doc/pin_plan.rst \
		--chains $(FLOW_RESULTS)/scan_chains.txt > $(FLOW_LOGS)/pin_plan_check.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(FLOW_LOGS)/pin_plan_check.log | head -n 5; \
	[ $$status -eq 0 ] || exit $$status; \
	python3 scripts/checks/check_pin_plan.py tests/cases/pins_moved.def > $(FLOW_LOGS)/pin_plan_bad.log 2>&1 \
		&& { echo "Bad case: the pin plan check passed a moved pin"; exit 1; }; \
	tail -n 1 $(FLOW_LOGS)/pin_plan_bad.log | grep -qx FAIL || { echo "Bad case: the pin plan check did not judge"; exit 1; }; \
	echo "Bad case: the pin plan check failed a moved pin as it must"; \
	python3 scripts/checks/check_pin_plan.py tests/cases/chains_far.def --chains tests/cases/chains_far.txt \
		> $(FLOW_LOGS)/pin_plan_chains_bad.log 2>&1 \
		&& { echo "Bad case: the pin plan check passed a chain end far from its pin"; exit 1; }; \
	tail -n 1 $(FLOW_LOGS)/pin_plan_chains_bad.log | grep -qx FAIL || { echo "Bad case: the chain end check did not judge"; exit 1; }; \
	echo "Bad case: the pin plan check failed a far chain end as it must"

floorplan-check-bad: $(PLACED) $(FLOW_RESULTS)/2_3_scan_swap.def
	@mkdir -p $(FLOW_LOGS)
	@echo "Floorplan check on the bad case $(FLOORPLAN_BAD)"
	@CHECK_CASE=$(abspath $(FLOORPLAN_BAD)) FLOORPLAN_UTILIZATION_WAIVER= $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/floorplan_check_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(FLOW_LOGS)/floorplan_check_bad.log; \
	for name in column keep-outs 'pin sides' 'routing layers' 'scan chains' 'spare grid'; do \
	  grep -q "^FAIL $$name" $(FLOW_LOGS)/floorplan_check_bad.log || { echo "Bad case: $$name did not fail"; exit 1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "Bad case: the check passed it"; exit 1; fi; \
	echo "Bad case: failed as it must"

# Layout picture
$(FLOW_RESULTS)/$(DESIGN).png: $(FLOW_RESULTS)/3_3_detail_place.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

.PHONY: picture
picture: $(FLOW_RESULTS)/$(DESIGN).png
