# Revision 3's bench cases on revision 2's RTL

# Each test of revision 3's bench is given as run:test. Every case of each
# test must fail on revision 2's RTL, and revision 3's runs must pass.
REV3_CASES_DIR := build/rev3_cases
REV3_CASES_RUNS := directed:goback_resume saturate:resend_slots core_reset:reset_edge
REV2_WITH_REV3_BENCH := $(REV3_DIR)/rev2_src/design.json
# The design that must pass: set it to another design description to see the target fail
REV3_CASES_GOOD ?= $(REV3_SOURCE)

.PHONY: rev3-cases

# Revision 2's RTL under revision 3's bench
$(REV3_CASES_DIR)/rev2_src.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) eco/rtl.patch eco/rev2/rtl.patch \
		$(REV3_BENCH_PATCHES) rev3/bench_tests.txt $(REV3_BENCH_DATA) eco/source.py)

$(REV2_WITH_REV3_BENCH): $(REV3_CASES_DIR)/rev2_src.inputs
	python3 eco/source.py --rtl-patch eco/rtl.patch --rtl-patch eco/rev2/rtl.patch \
		$(addprefix --bench-patch ,$(REV3_BENCH_PATCHES)) --tests rev3/bench_tests.txt \
		$(addprefix --bench-data ,$(REV3_BENCH_DATA)) --out $(REV3_DIR)/rev2_src

# Run the three runs on both revisions at once, six simulations, then judge the logs.
# A case is named by the text of its lines up to the first colon. A log with no
# verdict, from a run that could not start or timed out, fails either side.
rev3-cases: $(REV3_SOURCE) $(REV2_WITH_REV3_BENCH)
	@rm -rf $(REV3_CASES_DIR)/logs
	@mkdir -p $(REV3_CASES_DIR)/logs
	@for revision in rev2 rev3; do \
	  if [ $$revision = rev2 ]; then design=$(REV2_WITH_REV3_BENCH); else design=$(REV3_CASES_GOOD); fi; \
	  echo "rev3-cases: $$revision runs $$design"; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $$design $(KIT_CELL_MODELS) $(wildcard tb/macros/*.v) > $(REV3_CASES_DIR)/$$revision.f || exit 1; \
	done
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(REV3_SOURCE)); \
	for revision in rev2 rev3; do \
	  for entry in $(REV3_CASES_RUNS); do \
	    run=$${entry%%:*}; log=$(REV3_CASES_DIR)/logs/$${revision}_$$run.log; \
	    echo "rev3-cases: $$revision +test=$$run started in the simulator"; \
	    ( start=$$(date +%s); \
	      BENCH_CACHE=$(REV3_CASES_DIR)/cache_$${revision}_$$run tools/bench_run.sh $$log $(REV3_CASES_DIR)/$$revision.f -- \
	        +test=$$run +error_limit=1000 +period_ns=$$period || true; \
	      echo "rev3-cases: $$revision +test=$$run ended in $$(( $$(date +%s) - start )) s:" \
	        "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | tail -n 1 || true)" ) & \
	  done; \
	done; \
	wait
	@failed=0; \
	for entry in $(REV3_CASES_RUNS); do \
	  run=$${entry%%:*}; test=$${entry##*:}; \
	  old=$(REV3_CASES_DIR)/logs/rev2_$$run.log; new=$(REV3_CASES_DIR)/logs/rev3_$$run.log; \
	  grep -E "^$$test, " $$old | sed 's/: .*//' | sort -u > $(REV3_CASES_DIR)/$${test}_cases.txt; \
	  grep -E "^ERROR $$test, " $$old | sed 's/^ERROR //; s/: .*//' | sort -u > $(REV3_CASES_DIR)/$${test}_caught.txt; \
	  cases=$$(wc -l < $(REV3_CASES_DIR)/$${test}_cases.txt); \
	  missed=$$(comm -23 $(REV3_CASES_DIR)/$${test}_cases.txt $(REV3_CASES_DIR)/$${test}_caught.txt | wc -l); \
	  grep -m 1 -E "^ERROR $$test, " $$old | cut -c 1-200 | sed "s/^/rev3-cases: rev2: /"; \
	  grep -E "^$$test, .*(queue operations|sent|went in)" $$new | cut -c 1-200 | sed "s/^/rev3-cases: rev3: /"; \
	  if ! grep -qx 'BENCH FAIL' $$old; then \
	    echo "rev3-cases: $$test: revision 2's +test=$$run gave no BENCH FAIL"; failed=1; \
	  elif [ $$cases -eq 0 ] || [ $$missed -ne 0 ]; then \
	    echo "rev3-cases: $$test: revision 2 fails $$((cases - missed)) of $$cases cases"; failed=1; \
	  elif [ $$cases -eq 1 ]; then \
	    echo "rev3-cases: $$test: revision 2 fails its one case"; \
	  else \
	    echo "rev3-cases: $$test: revision 2 fails all $$cases cases"; \
	  fi; \
	  if grep -qx 'BENCH PASS' $$new && ! grep -q -E '^(ERROR|BENCH FAIL)' $$new && grep -q -E "^$$test, " $$new; then \
	    echo "rev3-cases: $$test: revision 3's +test=$$run passes"; \
	  else \
	    echo "rev3-cases: $$test: revision 3's +test=$$run does not pass, see $$new"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then \
	  echo "FAIL rev3-cases: a test misses revision 2's fault or revision 3 does not pass"; exit 1; \
	fi; \
	echo "rev3-cases: PASS, every case of goback_resume, resend_slots and reset_edge fails revision 2 and revision 3 passes"
