# Revision 3: revision 2's logic with three mends, synthesized and laid out
# afresh at 850 MHz on the base's outline, pins, bumps and grid
#
# The layout rules are the base's, run in a second make with revision 3's
# design description, build folder and sign-off configuration.

REV3_DIR := build/$(DESIGN)_rev3
REV3_CONFIG := signoff/$(DESIGN)_rev3.toml
REV3_SOURCE := $(REV3_DIR)/src/design.json
REV3_RTL_PATCHES := eco/rtl.patch eco/rev2/rtl.patch rev3/rtl.patch
REV3_BENCH_PATCHES := eco/bench.patch eco/rev2/bench.patch rev3/bench.patch
REV3_BENCH_DATA := tests/cases/order_stim.hex
REV3_RTL_FILES = $(addprefix $(REV3_DIR)/src/,$(RTL_FILES))
REV3_BENCH_FILES = $(addprefix $(REV3_DIR)/src/,$(BENCH_FILES))
REV3_MAKE = $(MAKE) DESIGN_JSON=$(REV3_SOURCE) BUILD_DIR=$(REV3_DIR) SIGNOFF_CONFIG=$(REV3_CONFIG)

.PHONY: rev3-source rev3-synth rev3-place rev3 rev3-gds rev3-views rev3-picture rev3-bench rev3-bench-full rev3-build \
	rev3-early rev3-equivalence rev3-floorplan-check

# Patched copy of the sources, revisions 1 and 2 first
$(REV3_DIR)/source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(REV3_RTL_PATCHES) $(REV3_BENCH_PATCHES) \
		rev3/bench_tests.txt $(REV3_BENCH_DATA) eco/source.py)

$(REV3_SOURCE): $(REV3_DIR)/source.inputs
	python3 eco/source.py $(addprefix --rtl-patch ,$(REV3_RTL_PATCHES)) $(addprefix --bench-patch ,$(REV3_BENCH_PATCHES)) \
		--tests rev3/bench_tests.txt $(addprefix --bench-data ,$(REV3_BENCH_DATA)) --out $(REV3_DIR)/src

rev3-source: $(REV3_SOURCE)

rev3-synth: $(REV3_SOURCE)
	+$(REV3_MAKE) synth

rev3-place: $(REV3_SOURCE)
	+$(REV3_MAKE) detail_place

rev3: $(REV3_SOURCE)
	+$(REV3_MAKE) final

rev3-gds: $(REV3_SOURCE)
	+$(REV3_MAKE) gds

rev3-views: $(REV3_SOURCE)
	+$(REV3_MAKE) views

rev3-picture: $(REV3_SOURCE)
	+$(REV3_MAKE) routed_picture

# The final database, GDS and views in one make, so that a parallel make
# never runs two layouts of revision 3 into the same folder
rev3-build: $(REV3_SOURCE)
	+$(REV3_MAKE) final gds views

# Continuous integration: the bench, sign-off's early checks, the floorplan
# checks and the equivalence of the placed netlist with the RTL
rev3-bench: $(REV3_SOURCE)
	signoff run -j $(THREADS) $(REV3_CONFIG) --only lock,design,bench --out $(REV3_DIR)/signoff_bench

# The same with coverage and mutants, then the random-start runs
rev3-bench-full: $(REV3_SOURCE)
	signoff run -j $(THREADS) $(REV3_CONFIG) --only lock,design,bench,coverage,mutants \
		--out $(REV3_DIR)/signoff_bench_full
	+$(REV3_MAKE) bench-random-start

# The floorplan check reports revision 3's starting utilization as a waived miss
UTILIZATION_WAIVER := the outline is the base's, fixed at RTL freeze, and revision 3's mends add 119 um2 of cells; README, Open items

rev3-early: $(REV3_SOURCE)
	+$(REV3_MAKE) early

rev3-floorplan-check: $(REV3_SOURCE)
	+$(REV3_MAKE) floorplan-check FLOORPLAN_UTILIZATION_WAIVER="$(UTILIZATION_WAIVER)"

rev3-equivalence: $(REV3_SOURCE)
	+$(REV3_MAKE) equivalence

# Sign-off of revision 3, its sustained workload and the project's checks
.PHONY: rev3-signoff rev3-signoff-run rev3-ir-signoff-sustained rev3-checks rev3-ports rev3-paths handoff-rev3

REV3_SIGNOFF := build/signoff/$(DESIGN)_rev3
REV3_SUSTAINED := build/signoff/$(DESIGN)_rev3-sustained
REV3_CHECKS_DIR := build/checks_rev3

rev3-signoff-run:
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_OPTIONS) $(REV3_CONFIG)

rev3-ir-signoff-sustained:
	signoff run -j $(SIGNOFF_THREADS) $(REV3_CONFIG) -D workload=sustained --only power,ir --out $(REV3_SUSTAINED)
	$(CHECKS_PYTHON) scripts/reports/ir_map.py --def $(REV3_DIR)/6_final.def --sources signoff/$(DESIGN).power.toml \
		sustained --voltages $(REV3_SUSTAINED)/ir --signoff-report $(REV3_SUSTAINED)/report.json

rev3-signoff: rev3-signoff-run
	$(MAKE) rev3-ir-signoff-sustained
	$(MAKE) rev3-checks

rev3-checks: export CHECKS_DIR := $(abspath $(REV3_CHECKS_DIR))
rev3-checks: $(REV3_SOURCE)
	$(CHECKS_PYTHON) $(CHECKS)/check_scan_shift.py $(REV3_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_fourstate.py --rtl --design $(REV3_SOURCE) --netlist $(REV3_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_clock.py $(REV3_DIR)/6_final.def --parasitics $(REV3_DIR)/6_final_TT.spef
	$(CHECKS_PYTHON) $(CHECKS)/check_vt_share.py $(REV3_DIR)/6_final.v
	$(CHECKS_PYTHON) $(CHECKS)/check_power_ratio.py $(REV3_DIR)/6_final.v --def $(REV3_DIR)/6_final.def \
		--spef $(REV3_DIR)/6_final_TT.spef --design $(REV3_SOURCE) \
		--rtl $(REV3_RTL_FILES) $(addprefix tb/macros/,$(addsuffix .v,$(MACROS))) --bench $(REV3_BENCH_FILES)
	$(CHECKS_PYTHON) $(CHECKS)/check_timing_model.py $(REV3_DIR)/6_final.def
	$(CHECKS_PYTHON) $(CHECKS)/check_pin_plan.py $(REV3_DIR)/6_final.def --doc $(PIN_TABLE) \
		--chains $(REV3_DIR)/4_1_scan_chains.txt
	+$(REV3_MAKE) scan-enable-report SCAN_ENABLE_DIR=build/scan_enable_rev3
	$(MAKE) rev3-cases
	@# The outline is the base's, fixed at RTL freeze, and revision 3's mends add
	@# cells to it, so this check fails revision 3 (a listed miss). It runs last
	@# so that every other check has run.
	$(MAKE) check-utilization CHECKS_DIR=$(REV3_CHECKS_DIR) CHECKS_STAGES=$(REV3_DIR)

# Clock arrival at the port registers and the port paths
rev3-ports: $(REV3_SOURCE)
	+$(REV3_MAKE) port-clock port-report PORT_DIR=build/ports_rev3

# Worst setup and hold path of each class
rev3-paths: $(REV3_SOURCE)
	+$(REV3_MAKE) paths-report PATHS_DIR=build/paths_rev3

# Hand-off package of revision 3
handoff-rev3:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --stages $(REV3_DIR) --signoff $(REV3_SIGNOFF) \
		--sustained $(REV3_SUSTAINED) --out $(REV3_DIR)/handoff

# Revision 3's random run over seeds, core clock periods and ring phases
# The whole sweep (80 seeds at 1.176 and 1.052 ns, 40 at eight other periods)
# runs outside CI; CI runs a few drawn ring phases at both signed-off periods.
SWEEP_JOBS ?= 6

.PHONY: sweep sweep-ci

sweep: $(REV3_SOURCE)
	python3 scripts/sweep_random.py --design $(REV3_SOURCE) --out build/sweep --jobs $(SWEEP_JOBS)

sweep-ci: $(REV3_SOURCE)
	python3 scripts/sweep_random.py --design $(REV3_SOURCE) --out build/sweep_ci \
		--signed-seeds 101-104 --other-periods "" --jobs 4
