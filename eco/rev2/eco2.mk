# Revision 2, a metal-only change on revision 1's final database
#
# Only the patched sources, the bench and its cases are in the build. The
# metal change itself (eco/rev2/metal.mk, with eco/metal.mk and tools/eco.mk)
# is outside the build and CI; it runs at the commit that the README names.

ECO2_DIR := build/$(DESIGN)_eco2
ECO2_CONFIG := signoff/$(DESIGN)_eco2.toml
ECO2_SOURCE := $(ECO2_DIR)/src/design.json
ECO2_RTL_FILES = $(addprefix $(ECO2_DIR)/src/,$(RTL_FILES))
ECO2_PATCHES := eco/rtl.patch eco/rev2/rtl.patch eco/bench.patch eco/rev2/bench.patch eco/rev2/bench_tests.txt
ECO2_BENCH_DATA := tests/cases/order_stim.hex

.PHONY: eco2-source eco2-bench

# Patched copy of the sources, revision 1's patches first
$(ECO2_DIR)/source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES) $(ECO2_BENCH_DATA) eco/source.py)

$(ECO2_SOURCE): $(ECO2_DIR)/source.inputs
	python3 eco/source.py --rtl-patch eco/rtl.patch --rtl-patch eco/rev2/rtl.patch \
		--bench-patch eco/bench.patch --bench-patch eco/rev2/bench.patch \
		--tests eco/rev2/bench_tests.txt --bench-data $(ECO2_BENCH_DATA) --out $(ECO2_DIR)/src

eco2-source: $(ECO2_SOURCE)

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

# The clock tree stage writes the base's chain order beside its database
$(FLOW_RESULTS)/4_1_scan_chains.txt: $(FLOW_RESULTS)/4_1_cts.odb
	@test -f $@ || { echo "the clock tree stage left no $@"; exit 1; }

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
