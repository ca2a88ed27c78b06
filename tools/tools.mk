# Tool commands and rules

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

TOOL_VERSIONS := $(shell for tool in $(GATESYN) $(LAYPNR) $(EQCHECK); do $$tool --version 2>&1 | head -1; done)

# Layout scripts run in the router's Tcl shell, one session a stage
PNR = $(LAYPNR) -no_init -no_splash -exit -threads $(THREADS)

# Router settings that the hand-off models are written with
VIEW_TIMING_TCL := tools/view_timing.tcl

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_HINTS := $(BUILD_DIR)/synth_hints

$(SYNTH_NETLIST): $(BUILD_DIR)/synth.inputs
	@echo "synth: $(DESIGN) at the slow corner, $(THREADS) threads"
	@$(GATESYN) $(SYNTH_SCRIPT) $(DESIGN_JSON) $(FLOW_SDC) $(BUILD_DIR) $(THREADS) > $(BUILD_DIR)/synth.log 2>&1 \
		|| { tail -20 $(BUILD_DIR)/synth.log; exit 1; }
	@grep -E '^(synth:|Note: \[FLOW-04[06]\])' $(BUILD_DIR)/synth.log
	@cat $(BUILD_DIR)/synth_vt.txt

SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT) tools/tools.mk

# Equivalence of the flow's last netlist with the RTL
#
# The checker refuses a path through a link and inputs in its own folder, so
# the job runs in the real build folder with its inputs one folder below.
EQUIV_DIR = $(shell realpath -m $(BUILD_DIR))/eqcheck
EQUIV_JOB := tools/eqcheck.job
EQUIV_WALL_S ?= 900
LIBERTY_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY := $(foreach vt,LVT RVT SLVT,$(wildcard $(LIBERTY_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2[0-9]*.lib*)) \
	$(foreach macro,$(MACROS),$(LIBERTY_DIR)/$(macro).lib)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY_LIST = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(EQUIV_LIBERTY))))
SCAN_OUTPUTS := scan_out

EQUIV_PASS := $(BUILD_DIR)/eqcheck.pass
EQUIV_STAMP := $(BUILD_DIR)/eqcheck.inputs

$(EQUIV_PASS): $(EQUIV_STAMP)
	@rm -f $@
	@echo "eqcheck: reference from the RTL in $(EQUIV_DIR)"
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
		$(foreach macro,$(MACROS),--blackbox $(macro)) --remove-port $(SCAN_OUTPUTS) \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@python3 tools/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/netlist.v $(SCAN_OUTPUTS)
	@cp -r $(SYNTH_HINTS) $(EQUIV_DIR)/in/hints
	@sed -e 's|@TOP@|$(DESIGN)|' \
		-e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
		-e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQUIV_WALL_S)|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@echo "eqcheck: $(EQUIV_NETLIST) against the RTL"
	@cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1 \
		|| { grep -E 'Verdict|difference|UNCHECKABLE' run.log | tail -20; exit 1; }
	@grep 'Verdict' $(EQUIV_DIR)/run.log
	@touch $@

EQUIV_INPUTS = $(EQUIV_NETLIST) $(SYNTH_HINTS)/hints.lec $(RTL_FILES) $(EQUIV_JOB) tools/strip_ports.py tools/tools.mk

# Testbench from random register start values
#
# The RTL instantiates the kit's clock gate, so the kit's own model of it is
# read ahead of the design.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
RANDOM_START_SEEDS ?= 1 2 3 4 5 6 7 8
RANDOM_START_RUNS ?= test=directed test=first_burst test=core_reset test=ring_reset
RANDOM_START_DIR ?= $(BUILD_DIR)/random_start

random_start = tools/random_start.sh $(1) $(THREADS) "$(RANDOM_START_SEEDS)" "$(RANDOM_START_RUNS)" \
	$(KIT_CELL_MODELS) $(2) $(wildcard tb/macros/*.v) $(BENCH_FILES)

.PHONY: bench-random-start

bench-random-start:
	@$(call random_start,$(RANDOM_START_DIR),$(RTL_FILES))
