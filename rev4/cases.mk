# Revision 4's bench case on revision 3's RTL
#
# The first-burst run names each NACK or trim to an idle go-back slot as a
# first_burst_goback case. Every such case must fail on revision 3's RTL, and
# revision 4's first-burst run must pass.
REV4_CASES_DIR := build/rev4_cases
REV4_CASES_RUN := first_burst
REV4_CASES_TEST := first_burst_goback
REV3_WITH_REV4_BENCH := $(REV4_DIR)/rev3_src/design.json
# The design that must pass: set it to another design description to see the target fail
REV4_CASES_GOOD ?= $(REV4_SOURCE)

.PHONY: rev4-cases

# Revision 3's RTL under revision 4's bench
$(REV4_CASES_DIR)/rev3_src.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(REV3_RTL_PATCHES) \
		$(REV4_BENCH_PATCHES) rev3/bench_tests.txt $(REV4_BENCH_DATA) eco/source.py)

$(REV3_WITH_REV4_BENCH): $(REV4_CASES_DIR)/rev3_src.inputs
	python3 eco/source.py $(addprefix --rtl-patch ,$(REV3_RTL_PATCHES)) \
		$(addprefix --bench-patch ,$(REV4_BENCH_PATCHES)) --tests rev3/bench_tests.txt \
		$(addprefix --bench-data ,$(REV4_BENCH_DATA)) --out $(REV4_DIR)/rev3_src

# Run the first-burst run on both revisions at once, then judge the logs. A
# case is named by the text of its line up to the first colon. A log with no
# verdict, from a run that could not start or timed out, fails either side.
rev4-cases: $(REV4_SOURCE) $(REV3_WITH_REV4_BENCH)
	@rm -rf $(REV4_CASES_DIR)/logs
	@mkdir -p $(REV4_CASES_DIR)/logs
	@for revision in rev3 rev4; do \
	  if [ $$revision = rev3 ]; then design=$(REV3_WITH_REV4_BENCH); else design=$(REV4_CASES_GOOD); fi; \
	  echo "rev4-cases: $$revision runs $$design"; \
	  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $$design $(KIT_CELL_MODELS) $(wildcard tb/macros/*.v) > $(REV4_CASES_DIR)/$$revision.f || exit 1; \
	done
	@period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(REV4_SOURCE)); \
	for revision in rev3 rev4; do \
	  log=$(REV4_CASES_DIR)/logs/$${revision}_$(REV4_CASES_RUN).log; \
	  echo "rev4-cases: $$revision +test=$(REV4_CASES_RUN) started in the simulator"; \
	  ( start=$$(date +%s); \
	    BENCH_CACHE=$(REV4_CASES_DIR)/cache_$$revision tools/bench_run.sh $$log $(REV4_CASES_DIR)/$$revision.f -- \
	      +test=$(REV4_CASES_RUN) +error_limit=1000 +period_ns=$$period || true; \
	    echo "rev4-cases: $$revision +test=$(REV4_CASES_RUN) ended in $$(( $$(date +%s) - start )) s:" \
	      "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log 2>/dev/null | tail -n 1 || true)" ) & \
	done; \
	wait
	@test=$(REV4_CASES_TEST); old=$(REV4_CASES_DIR)/logs/rev3_$(REV4_CASES_RUN).log; \
	new=$(REV4_CASES_DIR)/logs/rev4_$(REV4_CASES_RUN).log; failed=0; \
	grep -E "^$$test, " $$old | sed 's/: .*//' | sort -u > $(REV4_CASES_DIR)/cases.txt; \
	grep -E "^ERROR $$test, " $$old | sed 's/^ERROR //; s/: .*//' | sort -u > $(REV4_CASES_DIR)/caught.txt; \
	cases=$$(wc -l < $(REV4_CASES_DIR)/cases.txt); \
	missed=$$(comm -23 $(REV4_CASES_DIR)/cases.txt $(REV4_CASES_DIR)/caught.txt | wc -l); \
	grep -m 2 -E "^ERROR $$test, " $$old | cut -c 1-200 | sed "s/^/rev4-cases: rev3: /"; \
	grep -E "^FIGURE first_burst_cycles|^trim first burst" $$old | sed "s/^/rev4-cases: rev3: /"; \
	grep -E "^FIGURE first_burst_cycles|^trim first burst" $$new | sed "s/^/rev4-cases: rev4: /"; \
	if ! grep -qx 'BENCH FAIL' $$old; then \
	  echo "rev4-cases: $$test: revision 3's +test=$(REV4_CASES_RUN) gave no BENCH FAIL"; failed=1; \
	elif [ $$cases -eq 0 ] || [ $$missed -ne 0 ]; then \
	  echo "rev4-cases: $$test: revision 3 fails $$((cases - missed)) of $$cases cases"; failed=1; \
	else \
	  echo "rev4-cases: $$test: revision 3 fails all $$cases cases"; \
	fi; \
	if grep -qx 'BENCH PASS' $$new && ! grep -q -E '^(ERROR|BENCH FAIL)' $$new && grep -q -E "^$$test, " $$new; then \
	  echo "rev4-cases: $$test: revision 4's +test=$(REV4_CASES_RUN) passes"; \
	else \
	  echo "rev4-cases: $$test: revision 4's +test=$(REV4_CASES_RUN) does not pass, see $$new"; failed=1; \
	fi; \
	if [ $$failed -ne 0 ]; then \
	  echo "FAIL rev4-cases: the first-burst run misses revision 3's fault or revision 4 does not pass"; exit 1; \
	fi; \
	echo "rev4-cases: PASS, every first_burst_goback case fails revision 3 and revision 4 passes"
