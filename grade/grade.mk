# 950 MHz grade: revision 4's logic, synthesized and laid out afresh at a
# 1.052 ns core period on the base's outline, pins, bumps and grid
#
# The grade's rules are the base's, run in a second make with the grade's
# design description, constraints, build folder and layout settings.

GRADE_DIR := build/$(DESIGN)_950
GRADE_CONFIG := signoff/$(DESIGN)_950.toml
GRADE_LIMITS := signoff/$(DESIGN)_950.limits.toml
GRADE_SRC := $(GRADE_DIR)/src
GRADE_SOURCE := $(GRADE_SRC)/design.json
GRADE_SDC := $(GRADE_SRC)/constraints
GRADE_SDC_FILES := $(addprefix $(GRADE_SDC)/,$(notdir $(wildcard constraints/*.sdc)))
GRADE_SETTINGS := grade/settings.tcl
GRADE_CLOCKS := clk=1.052
GRADE_MAKE = $(MAKE) DESIGN_JSON=$(GRADE_SOURCE) BUILD_DIR=$(GRADE_DIR) FLOW_SDC=$(GRADE_SDC)/flow.sdc \
	SDC_FILES="$(GRADE_SDC_FILES)" SIGNOFF_CONFIG=$(GRADE_CONFIG) SIGNOFF_LIMITS=$(GRADE_LIMITS) \
	FLOW_SETTINGS=$(GRADE_SETTINGS)
GRADE_SIGNOFF := build/signoff/$(DESIGN)_950
GRADE_SUSTAINED := build/signoff/$(DESIGN)_950-sustained
GRADE_CHECKS_DIR := build/checks_950

.PHONY: grade-source grade-synth grade-place grade grade-gds grade-views grade-picture grade-build \
	grade-early grade-bench grade-equivalence grade-floorplan-check

# Revision 4's patched sources with the grade's clock period and constraints
$(GRADE_DIR)/source.inputs: $(REV4_SOURCE) FORCE
	$(call content_stamp,$(REV4_SOURCE) $(wildcard constraints/*.sdc) grade/constraints.patch grade/source.py)

$(GRADE_SOURCE): $(GRADE_DIR)/source.inputs
	python3 grade/source.py --design $(REV4_SOURCE) --sdc-patch grade/constraints.patch \
		$(foreach clock,$(GRADE_CLOCKS),--clock $(clock)) --out $(GRADE_SRC)

grade-source: $(GRADE_SOURCE)

grade-synth: $(GRADE_SOURCE)
	+$(GRADE_MAKE) synth

grade-place: $(GRADE_SOURCE)
	+$(GRADE_MAKE) detail_place

grade: $(GRADE_SOURCE)
	+$(GRADE_MAKE) final

grade-gds: $(GRADE_SOURCE)
	+$(GRADE_MAKE) gds

grade-views: $(GRADE_SOURCE)
	+$(GRADE_MAKE) views

grade-picture: $(GRADE_SOURCE)
	+$(GRADE_MAKE) routed_picture

# The final database, GDS and views in one make, so that a parallel make
# never runs two layouts of the grade into the same folder
grade-build: $(GRADE_SOURCE)
	+$(GRADE_MAKE) final gds views

# Continuous integration: sign-off's early checks on the placed grade, its
# floorplan checks and the equivalence of its placed netlist with the RTL
grade-early: $(GRADE_SOURCE)
	+$(GRADE_MAKE) early

grade-floorplan-check: $(GRADE_SOURCE)
	+$(GRADE_MAKE) floorplan-check FLOORPLAN_UTILIZATION_WAIVER="$(UTILIZATION_WAIVER)"

grade-equivalence: $(GRADE_SOURCE)
	+$(GRADE_MAKE) equivalence

# The grade runs revision 4's bench at its own clock period
grade-bench: $(GRADE_SOURCE)
	signoff run -j $(THREADS) $(GRADE_CONFIG) --only lock,design,bench --out $(GRADE_DIR)/signoff_bench

# Sign-off of the grade, its sustained workload and the project's checks
.PHONY: grade-signoff grade-signoff-run grade-ir-signoff-sustained grade-checks grade-ports handoff-950 \
	grade-paths

grade-signoff-run:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) $(GRADE_CONFIG)

grade-ir-signoff-sustained:
	signoff run -j $(SIGNOFF_THREADS) $(GRADE_CONFIG) -D workload=sustained --only power,ir --out $(GRADE_SUSTAINED)
	$(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(GRADE_DIR)/6_final.def --sources signoff/$(DESIGN).power.toml \
		sustained --voltages $(GRADE_SUSTAINED)/ir --signoff-report $(GRADE_SUSTAINED)/report.json

grade-signoff: grade-signoff-run
	$(MAKE) grade-ir-signoff-sustained
	$(MAKE) grade-checks

# The port registers sit within 5% of the grade's period (52.6 ps) of the mean arrival
GRADE_PORT_OFFSET_PS := 52.6

grade-checks: export CHECKS_DIR := $(abspath $(GRADE_CHECKS_DIR))
grade-checks: $(GRADE_SOURCE)
	$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py $(GRADE_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py --rtl --design $(GRADE_SOURCE) --netlist $(GRADE_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(GRADE_DIR)/6_final.def --parasitics $(GRADE_DIR)/6_final_TT.spef \
		--sdc $(GRADE_SDC)/func.sdc --port-offset $(GRADE_PORT_OFFSET_PS)
	$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(GRADE_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py $(GRADE_DIR)/6_final.v --def $(GRADE_DIR)/6_final.def \
		--spef $(GRADE_DIR)/6_final_TT.spef --sdc $(GRADE_SDC)/func.sdc --design $(GRADE_SOURCE) \
		--rtl $(REV4_RTL_FILES) $(addprefix tb/macros/,$(addsuffix .v,$(MACROS))) --bench $(REV4_BENCH_FILES)
	$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(GRADE_DIR)/6_final.def --constraints $(GRADE_SDC)
	$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(GRADE_DIR)/6_final.def --doc $(PIN_TABLE) \
		--chains $(GRADE_DIR)/4_1_scan_chains.txt
	+$(GRADE_MAKE) scan-enable-report SCAN_ENABLE_DIR=build/scan_enable_950
	@# The outline is the base's, fixed at RTL freeze, and the grade carries
	@# revisions 3 and 4's added cells in it, so this check fails the grade (a listed
	@# miss). It runs last so that every other check has run.
	$(MAKE) check-utilization CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECKS_STAGES=$(GRADE_DIR)

# Clock arrival at the port registers and the port paths of the grade
grade-ports: $(GRADE_SOURCE)
	+$(GRADE_MAKE) port-clock port-report PORT_DIR=build/ports_950

# Hand-off package of the grade, beside revision 4's
handoff-950:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --stages $(GRADE_DIR) --signoff $(GRADE_SIGNOFF) \
		--sustained $(GRADE_SUSTAINED) --out $(GRADE_DIR)/handoff

# Worst setup and hold path of each class of the grade
grade-paths: $(GRADE_SOURCE)
	+$(GRADE_MAKE) paths-report PATHS_DIR=build/paths_950
