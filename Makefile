# Quilotoa-RTX build

DESIGN := quilotoa_rtx
BUILD_DIR := build/$(DESIGN)
THREADS ?= 4
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_LIMITS := signoff/$(DESIGN).limits.toml
# The 950 MHz grade runs these rules with its own design description
DESIGN_JSON := design.json

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_SDC := constraints/flow.sdc
SYNTH_NETLIST := $(abspath $(BUILD_DIR)/1_synth.v)

# Layout results that the checks read, unless the flow names others
PLACED_DEF ?= $(BUILD_DIR)/3_3_detail_place.def
PLACED_NETLIST ?= $(BUILD_DIR)/3_3_detail_place.v
EQUIV_NETLIST = $(PLACED_NETLIST)

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place equivalence early bench model signoff ci clean FORCE

all: synth

include tools/tools.mk
include tools/layout.mk

ifeq ($(wildcard flow/flow.mk),)
floorplan place detail_place check_floorplan check_floorplan_bad:
	@echo "$@: flow/flow.mk is missing, so the layout stages cannot run"
	@exit 1
else
include flow/flow.mk
include flow/route.mk
include scripts/checks/checks.mk
include scripts/handoff/handoff.mk
include scripts/reports/hold.mk
include scripts/reports/ir.mk
include scripts/reports/ports.mk
include scripts/reports/scan_enable.mk
include scripts/reports/paths.mk
# Revisions 1 and 2: patched sources, benches and cases. Their metal changes
# (eco/metal.mk, eco/rev2/metal.mk and tools/eco.mk) are outside the build and
# CI, and run at the commit that the README names.
include eco/eco.mk
include eco/rev2/eco2.mk
include eco/rev2/variant.mk
include rev3/rev3.mk
include rev4/rev4.mk
include rev3/cases.mk
include rev4/cases.mk
include grade/grade.mk
endif

# Content stamps
#
# A stage's inputs are listed with their sha256 sums and the tool versions in
# a stamp beside its outputs. The stamp is rewritten only when that text
# changes, so a stage is redone when the content of an input changes and not
# when a file is merely touched. The new text goes to a file of its own
# for each make, so that makes running side by side (as in continuous
# integration) never read one another's half-written text, and the stamp is
# replaced in one rename.
define content_stamp
	@mkdir -p $(dir $@)
	@new=$$(mktemp $@.new.XXXXXX) || exit 1; \
	{ echo "$(TOOL_VERSIONS)"; sha256sum $(1); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@ && echo "stamp: $(notdir $@) changed"; fi
endef

$(BUILD_DIR)/synth.inputs: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))

$(EQUIV_STAMP): FORCE
	$(call content_stamp,$(EQUIV_INPUTS))

EARLY_INPUTS = $(PLACED_DEF) $(SDC_FILES) $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) $(DESIGN_JSON)
$(BUILD_DIR)/early.inputs: FORCE
	$(call content_stamp,$(EARLY_INPUTS))

BENCH_INPUTS = $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/macros/*.v) $(wildcard tests/cases/directed_*.hex) $(SIGNOFF_CONFIG) $(DESIGN_JSON)
$(BUILD_DIR)/bench.inputs: FORCE
	$(call content_stamp,$(BENCH_INPUTS))

# Synthesis
synth: $(SYNTH_NETLIST)

# Equivalence of the placed netlist with the RTL
equivalence: $(EQUIV_PASS)

# Constraints and taps on the placed design
early: $(BUILD_DIR)/early.pass

$(BUILD_DIR)/early.pass: $(BUILD_DIR)/early.inputs
	@rm -f $@
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff_early > $(BUILD_DIR)/early.log 2>&1; \
		status=$$?; grep -vE '^PASS' $(BUILD_DIR)/early.log; exit $$status
	touch $@

# Testbench on the RTL, with coverage and mutants, then from random start values
bench: $(BUILD_DIR)/bench.pass bench-random-start

$(BUILD_DIR)/bench.pass: $(BUILD_DIR)/bench.inputs
	@rm -f $@
	signoff run -j $(THREADS) $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff_bench
	touch $@

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# Whole sign-off run on the routed design, sign-off's power and ir on the
# sustained workload, then the project's own checks, on revision 4 and on
# the 950 MHz grade
#
# Both are laid out side by side, and their two whole runs fit in memory side
# by side. SIGNOFF_OPTIONS passes options such as --release to both whole runs.
# The base, the metal changes of revisions 1 and 2 and revision 3 are outside
# this target.
SIGNOFF_THREADS ?= 7
SIGNOFF_OPTIONS ?=

signoff: rev4-build grade-build
	$(MAKE) -j 2 rev4-signoff grade-signoff

# Small routed pictures for the README and the integration guide, from the
# routed layout pictures of revision 4 and the grade (make rev4-picture
# grade-picture)
doc/quilotoa_rtx.png: build/$(DESIGN)_rev4/$(DESIGN)_routed.png
	convert $< -resize 480x -colors 64 $@

doc/quilotoa_rtx_950.png: build/$(DESIGN)_950/$(DESIGN)_routed.png
	convert $< -resize 480x -colors 64 $@

# Continuous integration
ci: rev4-bench-full rev4-place rev4-equivalence rev4-early rev4-floorplan-check rev3-cases rev4-cases

clean:
	rm -rf $(BUILD_DIR)
