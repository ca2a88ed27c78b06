# Revision 4: revision 3's logic with the go-back pending bit written as
# early as any other operation's, synthesized and laid out afresh at 850 MHz
# on the base's outline, pins, bumps and grid
#
# The layout rules are the base's, run in a second make with revision 4's
# design description, build folder and sign-off configuration.

REV4_DIR := build/$(DESIGN)_rev4
REV4_CONFIG := signoff/$(DESIGN)_rev4.toml
REV4_SOURCE := $(REV4_DIR)/src/design.json
REV4_RTL_PATCHES := $(REV3_RTL_PATCHES) rev4/rtl.patch
REV4_BENCH_PATCHES := $(REV3_BENCH_PATCHES) rev4/bench.patch
REV4_BENCH_DATA := $(REV3_BENCH_DATA)
REV4_RTL_FILES = $(addprefix $(REV4_DIR)/src/,$(RTL_FILES))
REV4_BENCH_FILES = $(addprefix $(REV4_DIR)/src/,$(BENCH_FILES))
REV4_MAKE = $(MAKE) DESIGN_JSON=$(REV4_SOURCE) BUILD_DIR=$(REV4_DIR) SIGNOFF_CONFIG=$(REV4_CONFIG)

.PHONY: rev4-source rev4-synth rev4-place rev4 rev4-gds rev4-views rev4-picture rev4-bench rev4-bench-full rev4-build \
	rev4-early rev4-equivalence rev4-floorplan-check

# Patched copy of the sources, revisions 1 to 3 first. Revision 4 runs
# revision 3's twelve bench runs.
$(REV4_DIR)/source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(REV4_RTL_PATCHES) $(REV4_BENCH_PATCHES) \
		rev3/bench_tests.txt $(REV4_BENCH_DATA) eco/source.py)

$(REV4_SOURCE): $(REV4_DIR)/source.inputs
	python3 eco/source.py $(addprefix --rtl-patch ,$(REV4_RTL_PATCHES)) $(addprefix --bench-patch ,$(REV4_BENCH_PATCHES)) \
		--tests rev3/bench_tests.txt $(addprefix --bench-data ,$(REV4_BENCH_DATA)) --out $(REV4_DIR)/src

rev4-source: $(REV4_SOURCE)

rev4-synth: $(REV4_SOURCE)
	+$(REV4_MAKE) synth

rev4-place: $(REV4_SOURCE)
	+$(REV4_MAKE) detail_place

rev4: $(REV4_SOURCE)
	+$(REV4_MAKE) final

rev4-gds: $(REV4_SOURCE)
	+$(REV4_MAKE) gds

rev4-views: $(REV4_SOURCE)
	+$(REV4_MAKE) views

rev4-picture: $(REV4_SOURCE)
	+$(REV4_MAKE) routed_picture

# The final database, GDS and views in one make, so that a parallel make
# never runs two layouts of revision 4 into the same folder
rev4-build: $(REV4_SOURCE)
	+$(REV4_MAKE) final gds views

# Continuous integration: the bench, sign-off's early checks, the floorplan
# checks and the equivalence of the placed netlist with the RTL
rev4-bench: $(REV4_SOURCE)
	signoff run -j $(THREADS) $(REV4_CONFIG) --only lock,design,bench --out $(REV4_DIR)/signoff_bench

# The same with coverage and mutants, then the random-start runs
rev4-bench-full: $(REV4_SOURCE)
	signoff run -j $(THREADS) $(REV4_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(REV4_DIR)/signoff_bench_full
	+$(REV4_MAKE) bench-random-start

# The floorplan check reports revision 4's starting utilization as a waived miss
UTILIZATION_WAIVER := the outline is the base's, fixed at RTL freeze, and revision 4 carries revision 3's added cells in it; README, Open items

rev4-early: $(REV4_SOURCE)
	+$(REV4_MAKE) early

rev4-floorplan-check: $(REV4_SOURCE)
	+$(REV4_MAKE) floorplan-check FLOORPLAN_UTILIZATION_WAIVER="$(UTILIZATION_WAIVER)"

rev4-equivalence: $(REV4_SOURCE)
	+$(REV4_MAKE) equivalence

# Sign-off of revision 4, its sustained workload and the project's checks
.PHONY: rev4-signoff rev4-signoff-run rev4-ir-signoff-sustained rev4-checks rev4-ports rev4-paths handoff-rev4

REV4_SIGNOFF := build/signoff/$(DESIGN)_rev4
REV4_SUSTAINED := build/signoff/$(DESIGN)_rev4-sustained
REV4_CHECKS_DIR := build/checks_rev4

rev4-signoff-run:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) $(REV4_CONFIG)

rev4-ir-signoff-sustained:
	signoff run -j $(SIGNOFF_THREADS) $(REV4_CONFIG) -D workload=sustained --only power,ir --out $(REV4_SUSTAINED)
	$(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(REV4_DIR)/6_final.def --sources signoff/$(DESIGN).power.toml \
		sustained --voltages $(REV4_SUSTAINED)/ir --signoff-report $(REV4_SUSTAINED)/report.json

rev4-signoff: rev4-signoff-run
	$(MAKE) rev4-ir-signoff-sustained
	$(MAKE) rev4-checks

rev4-checks: export CHECKS_DIR := $(abspath $(REV4_CHECKS_DIR))
rev4-checks: $(REV4_SOURCE)
	$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py $(REV4_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py --rtl --design $(REV4_SOURCE) --netlist $(REV4_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(REV4_DIR)/6_final.def --parasitics $(REV4_DIR)/6_final_TT.spef
	$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(REV4_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py $(REV4_DIR)/6_final.v --def $(REV4_DIR)/6_final.def \
		--spef $(REV4_DIR)/6_final_TT.spef --design $(REV4_SOURCE) \
		--rtl $(REV4_RTL_FILES) $(addprefix tb/macros/,$(addsuffix .v,$(MACROS))) --bench $(REV4_BENCH_FILES)
	$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(REV4_DIR)/6_final.def
	$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(REV4_DIR)/6_final.def --doc $(PIN_TABLE) \
		--chains $(REV4_DIR)/4_1_scan_chains.txt
	+$(REV4_MAKE) scan-enable-report SCAN_ENABLE_DIR=build/scan_enable_rev4
	$(MAKE) rev3-cases rev4-cases
	@# The outline is the base's, fixed at RTL freeze, and revision 4 carries
	@# revision 3's added cells in it, so this check fails revision 4 (a listed
	@# miss). It runs last so that every other check has run.
	$(MAKE) check-utilization CHECKS_DIR=$(REV4_CHECKS_DIR) CHECKS_STAGES=$(REV4_DIR)

# Clock arrival at the port registers and the port paths
rev4-ports: $(REV4_SOURCE)
	+$(REV4_MAKE) port-clock port-report PORT_DIR=build/ports_rev4

# Worst setup and hold path of each class
rev4-paths: $(REV4_SOURCE)
	+$(REV4_MAKE) paths-report PATHS_DIR=build/paths_rev4

# Hand-off package of revision 4
handoff-rev4:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --stages $(REV4_DIR) --signoff $(REV4_SIGNOFF) \
		--sustained $(REV4_SUSTAINED) --out $(REV4_DIR)/handoff

# Revision 4's random run over seeds, core clock periods and ring phases
# The whole sweep (80 seeds at 1.176 and 1.052 ns, 40 at eight other periods)
# runs outside CI; CI runs a few drawn ring phases at both signed-off periods.
SWEEP_JOBS ?= 6

.PHONY: sweep sweep-ci

sweep: $(REV4_SOURCE)
	python3 scripts/sweep_random.py --design $(REV4_SOURCE) --out build/sweep --jobs $(SWEEP_JOBS)

sweep-ci: $(REV4_SOURCE)
	python3 scripts/sweep_random.py --design $(REV4_SOURCE) --out build/sweep_ci \
		--signed-seeds 101-104 --other-periods "" --jobs 4
