# Revision 2, a metal-only change on revision 1's final database

ECO2_DIR := build/$(DESIGN)_eco2
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO2_SOURCE := $(ECO2_DIR)/src/design.json
ECO2_RTL_FILES = $(addprefix $(ECO2_DIR)/src/,$(RTL_FILES))
ECO2_PATCHES := eco/rtl.patch eco/rev2/rtl.patch eco/bench.patch eco/rev2/bench.patch eco/rev2/bench_tests.txt
ECO2_BENCH_DATA := tests/cases/order_stim.hex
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

.PHONY: eco2-source eco2-synth eco2 eco2-gds eco2-bench

# Patched copy of the sources, revision 1's patches first
$(ECO2_DIR)/source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES) $(ECO2_BENCH_DATA) eco/source.py)

$(ECO2_SOURCE): $(ECO2_DIR)/source.inputs
	python3 eco/source.py --rtl-patch eco/rtl.patch --rtl-patch eco/rev2/rtl.patch \
		--bench-patch eco/bench.patch --bench-patch eco/rev2/bench.patch \
		--tests eco/rev2/bench_tests.txt --bench-data $(ECO2_BENCH_DATA) --out $(ECO2_DIR)/src

eco2-source: $(ECO2_SOURCE)
eco2-synth: $(ECO2_DIR)/1_synth.v

# Patched testbench on the patched RTL
eco2-bench: $(ECO2_SOURCE)
	signoff run -j $(THREADS) $(ECO2_CONFIG) --only lock,design,bench --out $(ECO2_DIR)/signoff_bench

# Revision 2's testbench on revision 1's patched RTL, for the race case
$(ECO2_DIR)/rev1_src/design.json: $(ECO2_DIR)/source.inputs
	python3 eco/source.py --rtl-patch eco/rtl.patch --bench-patch eco/bench.patch --bench-patch eco/rev2/bench.patch \
		--tests eco/rev2/bench_tests.txt --bench-data $(ECO2_BENCH_DATA) --out $(ECO2_DIR)/rev1_src

# Status race of design review row 29, in the simulator with the race model
# The model forces the node's synchronized reset and deposits its status
# register, which the sign-off bench may not do, so it runs here. The case
# must fail on revision 1 and pass on revision 2.
RACE_DIR := build/race_eco2
RACE_RUN := +test=core_reset
RACE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: eco2-race-case

eco2-race-case: $(ECO2_SOURCE) $(ECO2_DIR)/rev1_src/design.json
	@mkdir -p $(RACE_DIR)
	@for revision in rev1 rev2; do \
	  if [ $$revision = rev1 ]; then src=$(ECO2_DIR)/rev1_src; else src=$(ECO2_DIR)/src; fi; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $$src/design.json $(wildcard tb/macros/*.v) $(RACE_CELLS) > $(RACE_DIR)/$$revision.f; \
	  tools/race.sh $(RACE_DIR)/$$revision.log $(RACE_DIR)/$$revision.f $(RACE_RUN) || true; \
	  grep -E '^(ERROR|BENCH|status race)' $(RACE_DIR)/$$revision.log | sed "s/^/eco2-race-case: $$revision: /"; \
	done
	@grep -q '^BENCH PASS' $(RACE_DIR)/rev2.log \
		|| { echo "FAIL eco2-race-case: revision 2 does not pass the race case"; exit 1; }
	@grep -q '^ERROR status race' $(RACE_DIR)/rev1.log && grep -q '^BENCH FAIL' $(RACE_DIR)/rev1.log \
		|| { echo "FAIL eco2-race-case: the race model does not catch revision 1"; exit 1; }
	@echo "eco2-race-case: PASS, the race fails revision 1 and revision 2 passes it"

# Spare masters that revision 1 leaves free
$(ECO2_DIR)/spare_masters.txt: $(ECO_DIR)/6_final.def FORCE
	@mkdir -p $(@D)
	@python3 eco/map_spares.py --def $< --list-masters > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The clock tree stage writes the base's chain order beside its database
$(FLOW_RESULTS)/4_1_scan_chains.txt: $(FLOW_RESULTS)/4_1_cts.odb
	@test -f $@ || { echo "the clock tree stage left no $@"; exit 1; }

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

.PHONY: order-cases

# The order cases at four ring phases, and with each correction of the bench taken out
order-cases: $(ECO2_SOURCE)
	python3 scripts/order_cases.py --design $(ECO2_SOURCE) --out build/order_cases --jobs 4

# Bad inputs of the bench scripts: the slot trace must report the row that a
# hand-written trace gets wrong, and the sweep must fail a draw that revision
# 2's bench fails without its command correction.
SWEEP_BAD_SRC := build/sweep_bad/src

.PHONY: bench-script-cases

bench-script-cases: $(ECO2_SOURCE)
	@mkdir -p build/sweep_bad
	@python3 scripts/trace_slot.py --design $(ECO2_SOURCE) --seed 1 --period 1.176 --slot 5 \
		--out build/sweep_bad/trace_good --log tests/cases/trace_slot_good_row.log \
		|| { echo "FAIL bench-script-cases: the trace does not accept a right row"; exit 1; }
	@python3 scripts/trace_slot.py --design $(ECO2_SOURCE) --seed 1 --period 1.176 --slot 5 \
		--out build/sweep_bad/trace_bad --log tests/cases/trace_slot_bad_row.log; \
	  [ $$? -eq 1 ] || { echo "FAIL bench-script-cases: the trace misses a wrong row"; exit 1; }
	@python3 eco/source.py --rtl-patch eco/rtl.patch --rtl-patch eco/rev2/rtl.patch \
		--bench-patch eco/bench.patch --bench-patch eco/rev2/bench.patch \
		--bench-patch tests/cases/order_without_command_fix.patch \
		--tests eco/rev2/bench_tests.txt --bench-data $(ECO2_BENCH_DATA) --out $(SWEEP_BAD_SRC) > /dev/null
	@python3 scripts/sweep_random.py --design $(SWEEP_BAD_SRC)/design.json --out build/sweep_bad/sweep \
		--signed-periods "" --other-periods 1.10 --other-seeds 33 \
		--plusarg +ring_period_ns=10.000 --plusarg +ring_offset_ns=0.000 > build/sweep_bad/sweep.log 2>&1; \
	  status=$$?; tail -n 4 build/sweep_bad/sweep.log; \
	  [ $$status -eq 1 ] && tail -n 1 build/sweep_bad/sweep.log | grep -qx 'SWEEP FAIL' \
	  || { echo "FAIL bench-script-cases: the sweep passes a failing draw"; exit 1; }
	@echo "bench-script-cases: PASS, the trace and the sweep fail their bad inputs"
