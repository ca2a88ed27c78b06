# Layout stages after detailed placement

PYTHON_EXE ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ROUTE_COMMON := $(FLOW_COMMON) flow/route_common.tcl
ROUTE_SDC := $(SDC_FILES) /opt/signoff/sdc.tcl
VIEW_DIR := $(FLOW_RESULTS)/views
PARASITIC_CORNERS := SS TT FF
FINAL_SPEF := $(foreach corner,$(PARASITIC_CORNERS),$(FLOW_RESULTS)/6_final_$(corner).spef)

# Stage stamps
#
# Each stamp holds the sums of the database that a stage reads, its scripts
# and the constraints, so a stage restarts only when one of them changes.
$(FLOW_RESULTS)/4_1_cts.inputs: $(FLOW_RESULTS)/3_3_detail_place.odb FORCE
	$(call content_stamp,$< $(FLOW_RESULTS)/scan_chains.txt $(ROUTE_COMMON) flow/cts.tcl flow/scan_order.tcl $(ROUTE_SDC))

$(FLOW_RESULTS)/5_1_grt.inputs: $(FLOW_RESULTS)/4_1_cts.odb FORCE
	$(call content_stamp,$< $(ROUTE_COMMON) flow/global_route.tcl $(ROUTE_SDC))

$(FLOW_RESULTS)/5_2_route.inputs: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call content_stamp,$< $(ROUTE_COMMON) flow/detail_route.tcl $(ROUTE_SDC))

$(FLOW_RESULTS)/5_3_eco.inputs: $(FLOW_RESULTS)/5_2_route.odb FORCE
	$(call content_stamp,$< $(ROUTE_COMMON) flow/eco.tcl tools/layout.mk $(ROUTE_SDC))

$(FLOW_RESULTS)/6_final.inputs: $(FLOW_RESULTS)/5_3_eco.odb FORCE
	$(call content_stamp,$< $(ROUTE_COMMON) flow/finish.tcl $(ROUTE_SDC))

# Clock tree, routing, change and final database
$(FLOW_RESULTS)/4_1_cts.odb: $(FLOW_RESULTS)/4_1_cts.inputs
	$(call run_stage,cts,4_1_cts)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/5_1_grt.inputs
	$(call run_stage,global_route,5_1_grt)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route.inputs
	$(call run_stage,detail_route,5_2_route)

$(FLOW_RESULTS)/5_3_eco.odb: $(FLOW_RESULTS)/5_3_eco.inputs
	$(call run_stage,eco,5_3_eco)

FINAL := $(addprefix $(FLOW_RESULTS)/6_final,.odb .def .v) $(FINAL_SPEF)
$(FINAL) &: $(FLOW_RESULTS)/6_final.inputs
	$(call run_stage,finish,6_final)

# GDS from the final DEF and the cells' own layouts
# A macro without a GDS in the platform stays an empty cell, which sign-off
# treats as a black box.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds))
GDS_EMPTY := $(foreach macro,$(MACROS),$(if $(wildcard $(PLATFORM_DIR)/gds/$(macro).gds),,$(macro)))

$(FLOW_RESULTS)/6_final.gds.inputs: $(FLOW_RESULTS)/6_final.def FORCE
	$(call content_stamp,$< flow/gds.py)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.gds.inputs
	@echo "Layout: GDS"
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/gds.py $(FLOW_RESULTS)/6_final.def $@ --lef $(GDS_LEFS) --gds $(GDS_CELLS) \
	    $(if $(GDS_EMPTY),--allow-empty $(GDS_EMPTY)) > $(FLOW_LOGS)/6_final_gds.log 2>&1; then \
	  echo "Layout: GDS done in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 20 $(FLOW_LOGS)/6_final_gds.log; rm -f $@; exit 1; \
	fi

# Hand-off views, one session each
# Each view gets a stamp of its own beside it, with the sums of the database
# it was read from and its own sum, so that the hand-off can prove from
# content alone that every view belongs to the signed-off database.
VIEW_MODES := func shift
VIEW_SOURCES := $(addprefix $(FLOW_RESULTS)/6_final,.odb .def .v) $(FINAL_SPEF)
VIEWS := $(VIEW_DIR)/$(DESIGN).lef \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN)_$(mode).sdc) \
	$(foreach corner,$(PARASITIC_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) \
	$(foreach corner,$(PARASITIC_CORNERS),$(VIEW_DIR)/$(DESIGN)_shift_$(corner).lib)
VIEW_COPIES := $(VIEW_DIR)/$(DESIGN).v $(foreach corner,$(PARASITIC_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).spef)

$(VIEW_DIR)/views.inputs: $(VIEW_SOURCES) FORCE
	$(call content_stamp,$(VIEW_SOURCES) $(ROUTE_COMMON) flow/views.tcl $(VIEW_TIMING_TCL) $(ROUTE_SDC))

define view_stamp
	@{ cat $(VIEW_DIR)/views.inputs; sha256sum $@; } > $@.inputs
endef

define run_view
	@mkdir -p $(FLOW_LOGS)
	@echo "Layout: view $(1)"
	@rm -f $@.inputs
	@if VIEW=$(1) VIEW_TIMING_TCL=$(abspath $(VIEW_TIMING_TCL)) $(FLOW_ENV) $(PNR) flow/views.tcl > $(FLOW_LOGS)/view_$(1).log 2>&1; then :; else \
	  tail -n 20 $(FLOW_LOGS)/view_$(1).log; rm -f $@; exit 1; \
	fi
	$(view_stamp)
endef

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_DIR)/views.inputs
	$(call run_view,lef)

$(VIEW_DIR)/$(DESIGN)_func.sdc $(VIEW_DIR)/$(DESIGN)_shift.sdc: $(VIEW_DIR)/$(DESIGN)_%.sdc: $(VIEW_DIR)/views.inputs
	$(call run_view,sdc_$*)

$(VIEW_DIR)/$(DESIGN)_%.lib: $(VIEW_DIR)/views.inputs
	$(call run_view,$*)

$(VIEW_DIR)/$(DESIGN).v: $(FLOW_RESULTS)/6_final.v $(VIEW_DIR)/views.inputs
	cp $< $@
	$(view_stamp)

$(VIEW_DIR)/$(DESIGN)_%.spef: $(FLOW_RESULTS)/6_final_%.spef $(VIEW_DIR)/views.inputs
	cp $< $@
	$(view_stamp)

# Picture of the routed layout
$(FLOW_RESULTS)/$(DESIGN)_routed.png: $(FLOW_RESULTS)/6_final.def flow/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_LOGS)/picture_routed.log 2>&1

.PHONY: cts global_route detail_route eco final gds views routed_picture
cts: $(FLOW_RESULTS)/4_1_cts.odb
global_route: $(FLOW_RESULTS)/5_1_grt.odb
detail_route: $(FLOW_RESULTS)/5_2_route.odb
eco: $(FLOW_RESULTS)/5_3_eco.odb
final: $(FINAL)
gds: $(FLOW_RESULTS)/6_final.gds
views: $(VIEWS) $(VIEW_COPIES)
routed_picture: $(FLOW_RESULTS)/$(DESIGN)_routed.png
