# Revision 1, the metal-only change on the base's final database
#
# Outside the build and CI: the README names the commit at which this file,
# eco/rev2/metal.mk and tools/eco.mk are included and run. It reads the
# variables of eco/eco.mk and of the base's layout rules.

ECO_CONES := eco/rev1_cones.sv
ECO_CONES_TOP := rev1_cones
ECO_TAPS := eco/rev1_taps.tsv
ECO_LAYERS := M2-M5
ECO_LOGS := $(ECO_DIR)/logs
ECO_ENV = RESULTS_DIR=$(abspath $(ECO_DIR)) BASE_RESULTS=$(abspath $(FLOW_RESULTS)) \
	SYNTH_NETLIST=$(abspath $(ECO_DIR)/1_synth.v) FLOW_SDC=$(abspath $(FLOW_SDC)) \
	ECO_EDITS=$(abspath $(ECO_DIR)/edits.tcl) ECO_NETS=$(abspath $(ECO_DIR)/changed_nets.txt) \
	ECO_LAYERS=$(ECO_LAYERS)
ECO_FINAL := $(addprefix $(ECO_DIR)/6_final,.odb .def .v) \
	$(foreach corner,$(PARASITIC_CORNERS),$(ECO_DIR)/6_final_$(corner).spef)

.PHONY: eco-synth eco eco-gds

eco-synth: $(ECO_DIR)/1_synth.v

# Spare masters that the base offers to the cones
$(ECO_DIR)/spare_masters.txt: $(FLOW_RESULTS)/6_final.def FORCE
	@mkdir -p $(@D)
	@python3 eco/map_spares.py --def $< --list-masters > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Map the cones onto the nearest free spares
$(ECO_DIR)/map.inputs: $(ECO_DIR)/cones.v $(FLOW_RESULTS)/6_final.def FORCE
	$(call content_stamp,$(ECO_DIR)/cones.v $(FLOW_RESULTS)/6_final.def $(ECO_TAPS) eco/map_spares.py)

$(ECO_DIR)/edits.tcl $(ECO_DIR)/changed_nets.txt $(ECO_DIR)/spares_used.tsv &: $(ECO_DIR)/map.inputs
	python3 eco/map_spares.py --def $(FLOW_RESULTS)/6_final.def --cones $(ECO_DIR)/cones.v --taps $(ECO_TAPS) \
		--edits $(ECO_DIR)/edits.tcl --nets $(ECO_DIR)/changed_nets.txt --report $(ECO_DIR)/spares_used.tsv

# Router sessions of the change, each saving its result
define run_eco_stage
	@mkdir -p $(ECO_LOGS)
	@echo "Layout: revision 1 $(2)"
	@start=$$(date +%s); \
	if $(ECO_ENV) $(PNR) eco/$(1).tcl > $(ECO_LOGS)/$(2).log 2>&1; then \
	  echo "Layout: revision 1 $(2) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(ECO_LOGS)/$(2).log; rm -f $(ECO_DIR)/$(2).def $(ECO_DIR)/$(2).odb; \
	  echo "Layout: revision 1 $(2) failed, see $(ECO_LOGS)/$(2).log"; exit 1; \
	fi
endef

$(ECO_DIR)/6_1_edit.inputs: $(ECO_DIR)/edits.tcl $(FLOW_RESULTS)/6_final.odb FORCE
	$(call content_stamp,$(ECO_DIR)/edits.tcl $(ECO_DIR)/changed_nets.txt $(FLOW_RESULTS)/6_final.odb eco/edit.tcl $(FLOW_COMMON))

$(ECO_DIR)/6_1_edit.def: $(ECO_DIR)/6_1_edit.inputs
	$(call run_eco_stage,edit,6_1_edit)

$(ECO_DIR)/6_2_route.inputs: $(ECO_DIR)/6_1_edit.def FORCE
	$(call content_stamp,$(ECO_DIR)/6_1_edit.def eco/route.tcl $(ROUTE_COMMON) eco/eco.mk)

$(ECO_DIR)/6_2_route.def: $(ECO_DIR)/6_2_route.inputs
	$(call run_eco_stage,route,6_2_route)

$(ECO_DIR)/6_3_splice.def: $(ECO_DIR)/6_1_edit.def $(ECO_DIR)/6_2_route.def
	python3 eco/splice_routes.py --base $(ECO_DIR)/6_1_edit.def --routed $(ECO_DIR)/6_2_route.def \
		--nets $(ECO_DIR)/changed_nets.txt --out $@

$(ECO_DIR)/6_final.inputs: $(ECO_DIR)/6_3_splice.def FORCE
	$(call content_stamp,$(ECO_DIR)/6_3_splice.def eco/splice_routes.py eco/finish.tcl $(ROUTE_COMMON) $(ROUTE_SDC))

$(ECO_FINAL) &: $(ECO_DIR)/6_final.inputs
	$(call run_eco_stage,finish,6_final)

eco: $(ECO_FINAL) $(ECO_DIR)/1_synth.v

# GDS of the changed layout
$(ECO_DIR)/6_final.gds.inputs: $(ECO_DIR)/6_final.def FORCE
	$(call content_stamp,$< flow/gds.py)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.gds.inputs
	@echo "Layout: revision 1 GDS"
	@$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/6_final.def $@ --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    $(if $(GDS_EMPTY),--allow-empty $(GDS_EMPTY)) > $(ECO_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(ECO_LOGS)/6_final_gds.log; rm -f $@; exit 1; }

eco-gds: $(ECO_DIR)/6_final.gds

# Hand-off views of the changed layout, one session each
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_VIEWS := $(ECO_VIEW_DIR)/$(DESIGN).lef \
	$(foreach mode,$(VIEW_MODES),$(ECO_VIEW_DIR)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(PARASITIC_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(PARASITIC_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_shift_$(corner).lib)
ECO_VIEW_COPIES := $(ECO_VIEW_DIR)/$(DESIGN).v $(foreach corner,$(PARASITIC_CORNERS),$(ECO_VIEW_DIR)/$(DESIGN)_$(corner).spef)

$(ECO_VIEW_DIR)/views.inputs: $(ECO_FINAL) FORCE
	$(call content_stamp,$(ECO_FINAL) $(ROUTE_COMMON) flow/views.tcl $(VIEW_TIMING_TCL) $(ROUTE_SDC))

define eco_view_stamp
	@{ cat $(ECO_VIEW_DIR)/views.inputs; sha256sum $@; } > $@.inputs
endef

define run_eco_view
	@mkdir -p $(ECO_LOGS)
	@echo "Layout: revision 1 view $(1)"
	@rm -f $@.inputs
	@if VIEW=$(1) VIEW_TIMING_TCL=$(abspath $(VIEW_TIMING_TCL)) $(ECO_ENV) $(PNR) flow/views.tcl \
	    > $(ECO_LOGS)/view_$(1).log 2>&1; then :; else \
	  tail -n 20 $(ECO_LOGS)/view_$(1).log; rm -f $@; exit 1; \
	fi
	$(eco_view_stamp)
endef

$(ECO_VIEW_DIR)/$(DESIGN).lef: $(ECO_VIEW_DIR)/views.inputs
	$(call run_eco_view,lef)

$(ECO_VIEW_DIR)/$(DESIGN)_func.sdc $(ECO_VIEW_DIR)/$(DESIGN)_shift.sdc: $(ECO_VIEW_DIR)/$(DESIGN)_%.sdc: $(ECO_VIEW_DIR)/views.inputs
	$(call run_eco_view,sdc_$*)

$(ECO_VIEW_DIR)/$(DESIGN)_%.lib: $(ECO_VIEW_DIR)/views.inputs
	$(call run_eco_view,$*)

$(ECO_VIEW_DIR)/$(DESIGN).v: $(ECO_DIR)/6_final.v $(ECO_VIEW_DIR)/views.inputs
	cp $< $@
	$(eco_view_stamp)

$(ECO_VIEW_DIR)/$(DESIGN)_%.spef: $(ECO_DIR)/6_final_%.spef $(ECO_VIEW_DIR)/views.inputs
	cp $< $@
	$(eco_view_stamp)

.PHONY: eco-views
eco-views: $(ECO_VIEWS) $(ECO_VIEW_COPIES)

# Sign-off of the changed layout, its sustained workload and the project's checks
ECO_SIGNOFF := build/signoff/$(DESIGN)_eco1
ECO_SUSTAINED := build/signoff/$(DESIGN)_eco1-sustained
ECO_CHECKS_DIR := build/checks_eco1
ECO_BENCH_FILES = $(addprefix $(ECO_DIR)/src/,$(BENCH_FILES))

.PHONY: eco-signoff eco-ir-signoff-sustained eco-checks

eco-signoff: eco eco-gds eco-views
	signoff run -j $(SIGNOFF_THREADS) $(ECO_CONFIG)

eco-ir-signoff-sustained:
	signoff run -j $(SIGNOFF_THREADS) $(ECO_CONFIG) -D workload=sustained --only power,ir --out $(ECO_SUSTAINED)
	$(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(ECO_DIR)/6_final.def --sources signoff/$(DESIGN).power.toml \
		sustained --voltages $(ECO_SUSTAINED)/ir --signoff-report $(ECO_SUSTAINED)/report.json

# The scan chains and the floorplan are the base's, which the change keeps
$(ECO_DIR)/4_1_scan_chains.txt: $(FLOW_RESULTS)/4_1_scan_chains.txt
	cp $< $@

eco-checks: export CHECKS_DIR := $(abspath $(ECO_CHECKS_DIR))
eco-checks: $(ECO_DIR)/4_1_scan_chains.txt
	$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py $(ECO_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py --rtl --design $(ECO_SOURCE) --netlist $(ECO_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(ECO_DIR)/6_final.def --parasitics $(ECO_DIR)/6_final_TT.spef
	$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(ECO_DIR)/6_final.v
	$(MAKE) check-utilization CHECKS_DIR=$(ECO_CHECKS_DIR)
	$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py $(ECO_DIR)/6_final.v --def $(ECO_DIR)/6_final.def \
		--spef $(ECO_DIR)/6_final_TT.spef --rtl $(ECO_RTL_FILES) $(addprefix tb/macros/,$(addsuffix .v,$(MACROS))) \
		--bench $(ECO_BENCH_FILES)
	$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(ECO_DIR)/6_final.def
	$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(ECO_DIR)/6_final.def --doc $(PIN_TABLE) \
		--chains $(ECO_DIR)/4_1_scan_chains.txt

# Ring paths into the changed registers, before and after, at SS and FF
RING_DIR := build/ring_paths
RING_CORNERS := SS FF
RING_BASE_REGISTERS := u_ring_node.status[0]$$_DFFE_PP_ u_ring_node.status[1]$$_DFFE_PP_ \
	u_ring_node.ring_out_data[0]$$_DFF_P_ u_ring_node.ring_out_data[1]$$_DFF_P_ u_ring_node.ring_out_data[2]$$_DFF_P_

.PHONY: eco-ring-report

eco-ring-report: $(ECO_DIR)/spares_used.tsv
	@mkdir -p $(RING_DIR)
	@flops="$$(awk -F'\t' '$$1 ~ /^u_ring_node\./ {print $$3}' $(ECO_DIR)/spares_used.tsv)"; \
	for stage in base eco; do \
	  if [ $$stage = base ]; then dir=$(FLOW_RESULTS); registers='$(RING_BASE_REGISTERS)'; \
	  else dir=$(ECO_DIR); registers='$(RING_BASE_REGISTERS)'" $$flops"; fi; \
	  for corner in $(RING_CORNERS); do \
	    RESULTS_DIR=$(abspath $$dir) FLOW_SDC=$(abspath $(FLOW_SDC)) RING_CORNER=$$corner \
	      RING_OUT=$(abspath $(RING_DIR))/$${stage}_$$corner.tsv RING_REGISTERS="$$registers" \
	      $(PNR) scripts/reports/ring_paths.tcl > $(RING_DIR)/$${stage}_$$corner.log 2>&1 \
	      || { tail -20 $(RING_DIR)/$${stage}_$$corner.log; echo "FAIL eco-ring-report: $$stage at $$corner"; exit 1; }; \
	    grep '^Ring: ' $(RING_DIR)/$${stage}_$$corner.log; \
	  done; \
	done

# Picture of the change: the rerouted nets highlighted over the placed cells
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/eco1_change.png

$(ECO_DIR)/eco1_change.png: $(ECO_DIR)/6_final.def $(ECO_DIR)/changed_nets.txt eco/picture.tcl
	PICTURE_DEF=$(abspath $(ECO_DIR)/6_final.def) PICTURE_NETS=$(abspath $(ECO_DIR)/changed_nets.txt) \
	  PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash -exit eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1

doc/eco1_change.png: $(ECO_DIR)/eco1_change.png
	convert $< -resize 480x -colors 64 $@

# Hand-off package of revision 1
.PHONY: handoff-rev1

handoff-rev1:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --stages $(ECO_DIR) --signoff $(ECO_SIGNOFF) \
		--sustained $(ECO_SUSTAINED) --out $(ECO_DIR)/handoff
