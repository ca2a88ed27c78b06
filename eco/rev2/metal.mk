# Revision 2, the metal-only change on revision 1's final database
#
# Outside the build and CI: the README names the commit at which this file,
# eco/metal.mk and tools/eco.mk are included and run. It reads the variables
# of eco/rev2/eco2.mk, eco/metal.mk and the base's layout rules.

ECO2_CONES := eco/rev2/cones.sv
ECO2_CONES_TOP := rev2_cones
ECO2_TAPS := eco/rev2/taps.tsv
ECO2_LOGS := $(ECO2_DIR)/logs
ECO2_ENV = RESULTS_DIR=$(abspath $(ECO2_DIR)) BASE_RESULTS=$(abspath $(ECO_DIR)) \
	SYNTH_NETLIST=$(abspath $(ECO2_DIR)/1_synth.v) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	ECO_EDITS=$(abspath $(ECO2_DIR)/edits.tcl) ECO_NETS=$(abspath $(ECO2_DIR)/changed_nets.txt) \
	ECO_LAYERS=$(ECO_LAYERS)
ECO2_FINAL := $(addprefix $(ECO2_DIR)/6_final,.odb .def .v) \
	$(foreach corner,$(PARASITIC_CORNERS),$(ECO2_DIR)/6_final_$(corner).spef)

.PHONY: eco2-synth eco2 eco2-gds

eco2-synth: $(ECO2_DIR)/1_synth.v

# Spare masters that revision 1 leaves free
$(ECO2_DIR)/spare_masters.txt: $(ECO_DIR)/6_final.def FORCE
	@mkdir -p $(@D)
	@python3 eco/map_spares.py --def $< --list-masters > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Map the cones onto the nearest free spares and splice the new registers into chain 15
$(ECO2_DIR)/map.inputs: $(ECO2_DIR)/cones.v $(ECO_DIR)/6_final.def $(ECO_DIR)/4_1_scan_chains.txt FORCE
	$(call content_stamp,$(ECO2_DIR)/cones.v $(ECO_DIR)/6_final.def $(ECO_DIR)/4_1_scan_chains.txt $(ECO2_TAPS) eco/map_spares.py)

$(ECO2_DIR)/edits.tcl $(ECO2_DIR)/changed_nets.txt $(ECO2_DIR)/spares_used.tsv $(ECO2_DIR)/4_1_scan_chains.txt &: \
		$(ECO2_DIR)/map.inputs
	python3 eco/map_spares.py --def $(ECO_DIR)/6_final.def --cones $(ECO2_DIR)/cones.v --taps $(ECO2_TAPS) \
		--prefix eco2 --chains $(ECO_DIR)/4_1_scan_chains.txt --chains-out $(ECO2_DIR)/4_1_scan_chains.txt \
		--edits $(ECO2_DIR)/edits.tcl --nets $(ECO2_DIR)/changed_nets.txt --report $(ECO2_DIR)/spares_used.tsv

# Router sessions of the change, each saving its result
define run_eco2_stage
	@mkdir -p $(ECO2_LOGS)
	@echo "Layout: revision 2 $(2)"
	@start=$$(date +%s); \
	if $(ECO2_ENV) $(PNR) eco/$(1).tcl > $(ECO2_LOGS)/$(2).log 2>&1; then \
	  echo "Layout: revision 2 $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO2_LOGS)/$(2).log; rm -f $(ECO2_DIR)/$(2).def $(ECO2_DIR)/$(2).odb; \
	  echo "Layout: revision 2 $(2) failed, see $(ECO2_LOGS)/$(2).log"; exit 1; \
	fi
endef

$(ECO2_DIR)/6_1_edit.inputs: $(ECO2_DIR)/edits.tcl $(ECO_DIR)/6_final.odb FORCE
	$(call content_stamp,$(ECO2_DIR)/edits.tcl $(ECO2_DIR)/changed_nets.txt $(ECO_DIR)/6_final.odb eco/edit.tcl $(FLOW_COMMON))

$(ECO2_DIR)/6_1_edit.def: $(ECO2_DIR)/6_1_edit.inputs
	$(call run_eco2_stage,edit,6_1_edit)

$(ECO2_DIR)/6_2_route.inputs: $(ECO2_DIR)/6_1_edit.def FORCE
	$(call content_stamp,$(ECO2_DIR)/6_1_edit.def eco/route.tcl $(ROUTE_COMMON) eco/rev2/eco2.mk)

$(ECO2_DIR)/6_2_route.def: $(ECO2_DIR)/6_2_route.inputs
	$(call run_eco2_stage,route,6_2_route)

$(ECO2_DIR)/6_3_splice.def: $(ECO2_DIR)/6_1_edit.def $(ECO2_DIR)/6_2_route.def
	python3 eco/splice_routes.py --base $(ECO2_DIR)/6_1_edit.def --routed $(ECO2_DIR)/6_2_route.def \
		--nets $(ECO2_DIR)/changed_nets.txt --out $@

$(ECO2_DIR)/6_final.inputs: $(ECO2_DIR)/6_3_splice.def FORCE
	$(call content_stamp,$(ECO2_DIR)/6_3_splice.def eco/splice_routes.py eco/finish.tcl $(ROUTE_COMMON) $(ROUTE_SDC))

$(ECO2_FINAL) &: $(ECO2_DIR)/6_final.inputs
	$(call run_eco2_stage,finish,6_final)

eco2: $(ECO2_FINAL) $(ECO2_DIR)/1_synth.v

# GDS of the changed layout
$(ECO2_DIR)/6_final.gds.inputs: $(ECO2_DIR)/6_final.def FORCE
	$(call content_stamp,$< flow/gds.py)

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.gds.inputs
	@echo "Layout: revision 2 GDS"
	@$(PYTHON_EXE) flow/gds.py $(ECO2_DIR)/6_final.def $@ --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    $(if $(GDS_EMPTY),--allow-empty $(GDS_EMPTY)) > $(ECO2_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO2_LOGS)/6_final_gds.log; rm -f $@; exit 1; }

eco2-gds: $(ECO2_DIR)/6_final.gds

# Hand-off views of the changed layout, one session each
ECO2_VIEW_DIR := $(ECO2_DIR)/views
ECO2_VIEWS := $(ECO2_VIEW_DIR)/$(DESIGN).lef \
	$(foreach mode,$(VIEW_MODES),$(ECO2_VIEW_DIR)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(PARASITIC_CORNERS),$(ECO2_VIEW_DIR)/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(PARASITIC_CORNERS),$(ECO2_VIEW_DIR)/$(DESIGN)_shift_$(corner).lib)
ECO2_VIEW_COPIES := $(ECO2_VIEW_DIR)/$(DESIGN).v $(foreach corner,$(PARASITIC_CORNERS),$(ECO2_VIEW_DIR)/$(DESIGN)_$(corner).spef)

$(ECO2_VIEW_DIR)/views.inputs: $(ECO2_FINAL) FORCE
	$(call content_stamp,$(ECO2_FINAL) $(ROUTE_COMMON) flow/views.tcl $(VIEW_TIMING_TCL) $(ROUTE_SDC))

define eco2_view_stamp
	@{ cat $(ECO2_VIEW_DIR)/views.inputs; sha256sum $@; } > $@.inputs
endef

define run_eco2_view
	@mkdir -p $(ECO2_LOGS)
	@echo "Layout: revision 2 view $(1)"
	@rm -f $@.inputs
	@if VIEW=$(1) VIEW_TIMING_TCL=$(abspath $(VIEW_TIMING_TCL)) $(ECO2_ENV) $(PNR) flow/views.tcl \
	    > $(ECO2_LOGS)/view_$(1).log 2>&1; then :; else \
	  tail -n 20 $(ECO2_LOGS)/view_$(1).log; rm -f $@; exit 1; \
	fi
	$(eco2_view_stamp)
endef

$(ECO2_VIEW_DIR)/$(DESIGN).lef: $(ECO2_VIEW_DIR)/views.inputs
	$(call run_eco2_view,lef)

$(ECO2_VIEW_DIR)/$(DESIGN)_func.sdc $(ECO2_VIEW_DIR)/$(DESIGN)_shift.sdc: $(ECO2_VIEW_DIR)/$(DESIGN)_%.sdc: $(ECO2_VIEW_DIR)/views.inputs
	$(call run_eco2_view,sdc_$*)

$(ECO2_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO2_VIEW_DIR)/views.inputs
	$(call run_eco2_view,$*)

$(ECO2_VIEW_DIR)/$(DESIGN).v: $(ECO2_DIR)/6_final.v $(ECO2_VIEW_DIR)/views.inputs
	cp $< $@
	$(eco2_view_stamp)

$(ECO2_VIEW_DIR)/$(DESIGN)_%.spef: $(ECO2_DIR)/6_final_%.spef $(ECO2_VIEW_DIR)/views.inputs
	cp $< $@
	$(eco2_view_stamp)

.PHONY: eco2-views
eco2-views: $(ECO2_VIEWS) $(ECO2_VIEW_COPIES)

# Sign-off of the changed layout, its sustained workload and the project's checks
ECO2_SIGNOFF := build/signoff/$(DESIGN)_eco2
ECO2_SUSTAINED := build/signoff/$(DESIGN)_eco2-sustained
ECO2_CHECKS_DIR := build/checks_eco2
ECO2_BENCH_FILES = $(addprefix $(ECO2_DIR)/src/,$(BENCH_FILES))

.PHONY: eco2-signoff eco2-ir-signoff-sustained eco2-checks

eco2-signoff: eco2 eco2-gds eco2-views
	signoff run -j $(SIGNOFF_THREADS) $(ECO2_CONFIG)

eco2-ir-signoff-sustained:
	signoff run -j $(SIGNOFF_THREADS) $(ECO2_CONFIG) -D workload=sustained --only power,ir --out $(ECO2_SUSTAINED)
	$(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(ECO2_DIR)/6_final.def --sources signoff/$(DESIGN).power.toml \
		sustained --voltages $(ECO2_SUSTAINED)/ir --signoff-report $(ECO2_SUSTAINED)/report.json

# The chains are revision 1's with the spliced spare flops
eco2-checks: export CHECKS_DIR := $(abspath $(ECO2_CHECKS_DIR))
eco2-checks: $(ECO2_DIR)/4_1_scan_chains.txt
	$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py $(ECO2_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py --rtl --design $(ECO2_SOURCE) --netlist $(ECO2_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(ECO2_DIR)/6_final.def --parasitics $(ECO2_DIR)/6_final_TT.spef
	$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(ECO2_DIR)/6_final.v
	$(MAKE) check-utilization CHECKS_DIR=$(ECO2_CHECKS_DIR)
	$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py $(ECO2_DIR)/6_final.v --def $(ECO2_DIR)/6_final.def \
		--spef $(ECO2_DIR)/6_final_TT.spef --rtl $(ECO2_RTL_FILES) $(addprefix tb/macros/,$(addsuffix .v,$(MACROS))) \
		--bench $(ECO2_BENCH_FILES)
	$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(ECO2_DIR)/6_final.def
	$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(ECO2_DIR)/6_final.def --doc $(PIN_TABLE) \
		--chains $(ECO2_DIR)/4_1_scan_chains.txt
	$(MAKE) eco2-race-case
	$(MAKE) eco2-variant-case
	$(MAKE) scan-enable-report SCAN_ENABLE_STAGES=$(ECO2_DIR) SCAN_ENABLE_DIR=build/scan_enable_eco2 \
		SCAN_ENABLE_TREE_LOG=$(FLOW_RESULTS)/logs/4_1_cts.log

# Ring paths and the snapshot gate's enable, on revision 1 and revision 2, at SS and FF,
# and the spliced scan links of revision 2 in shift at FF
RING2_DIR := build/ring_paths_eco2
RING2_POINTS := $(RING_BASE_REGISTERS) u_ring_node.request_toggle$$_DFFE_PP_ \
	u_ring_node.snap_outstanding$$_DFFE_PP_ u_ring_node.u_core.u_snap_gate.u_icg/ENA

.PHONY: eco2-ring-report

eco2-ring-report: $(ECO2_DIR)/spares_used.tsv $(ECO_DIR)/spares_used.tsv
	@mkdir -p $(RING2_DIR)
	@flops1="$$(awk -F'\t' '$$1 ~ /^u_ring_node\./ && $$2 ~ /^SDFH/ {print $$3}' $(ECO_DIR)/spares_used.tsv)"; \
	flops2="$$(awk -F'\t' '$$1 ~ /^u_ring_node\./ && $$2 ~ /^SDFH/ {print $$3}' $(ECO2_DIR)/spares_used.tsv)"; \
	for stage in eco1 eco2; do \
	  if [ $$stage = eco1 ]; then dir=$(ECO_DIR); points='$(RING2_POINTS)'" $$flops1"; \
	  else dir=$(ECO2_DIR); points='$(RING2_POINTS)'" $$flops1 $$flops2"; fi; \
	  for corner in $(RING_CORNERS); do \
	    RESULTS_DIR=$(abspath $$dir) FLOW_SDC=$(abspath $(FLOW_SDC)) RING_CORNER=$$corner \
	      RING_OUT=$(abspath $(RING2_DIR))/$${stage}_$$corner.tsv RING_REGISTERS="$$points" \
	      $(PNR) scripts/reports/ring_paths.tcl > $(RING2_DIR)/$${stage}_$$corner.log 2>&1 \
	      || { tail -20 $(RING2_DIR)/$${stage}_$$corner.log; echo "FAIL eco2-ring-report: $$stage at $$corner"; exit 1; }; \
	    grep '^Ring: ' $(RING2_DIR)/$${stage}_$$corner.log; \
	  done; \
	done
	@links="$$(awk -F'\t' '$$2 ~ /^chain/ {print $$3 "/SI", $$6 "/SI"}' $(ECO2_DIR)/spares_used.tsv)"; \
	RESULTS_DIR=$(abspath $(ECO2_DIR)) FLOW_SDC=$(abspath $(FLOW_SDC)) RING_CORNER=FF RING_MODE=shift \
	  RING_OUT=$(abspath $(RING2_DIR))/eco2_links_FF.tsv RING_REGISTERS="$$links" \
	  $(PNR) scripts/reports/ring_paths.tcl > $(RING2_DIR)/eco2_links_FF.log 2>&1 \
	  || { tail -20 $(RING2_DIR)/eco2_links_FF.log; echo "FAIL eco2-ring-report: scan links at FF"; exit 1; }; \
	grep '^Ring: ' $(RING2_DIR)/eco2_links_FF.log

# Picture of the change
.PHONY: eco2-picture
eco2-picture: $(ECO2_DIR)/eco2_change.png

$(ECO2_DIR)/eco2_change.png: $(ECO2_DIR)/6_final.def $(ECO2_DIR)/changed_nets.txt eco/picture.tcl
	PICTURE_DEF=$(abspath $(ECO2_DIR)/6_final.def) PICTURE_NETS=$(abspath $(ECO2_DIR)/changed_nets.txt) \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit eco/picture.tcl > $(ECO2_LOGS)/picture.log 2>&1

doc/eco2_change.png: $(ECO2_DIR)/eco2_change.png
	convert $< -resize 480x -colors 64 $@

# Hand-off package of revision 2
.PHONY: handoff-rev2 eco2-paths

handoff-rev2:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --stages $(ECO2_DIR) --signoff $(ECO2_SIGNOFF) \
		--sustained $(ECO2_SUSTAINED) --out $(ECO2_DIR)/handoff

# Worst setup and hold path of each class of revision 2
eco2-paths:
	+$(MAKE) -f Makefile -f eco/metal.mk -f eco/rev2/metal.mk -f tools/eco.mk paths-report PATHS_STAGES=$(ECO2_DIR) \
		PATHS_DIR=build/paths_eco2
