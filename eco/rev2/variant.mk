# Revision 2 variant with a withheld SNAP that still sets snap_outstanding

VARIANT_SRC := $(ECO2_DIR)/variant_src
VARIANT_SOURCE := $(VARIANT_SRC)/design.json
VARIANT_PATCH := tests/cases/rev2_withheld_snap_arms.patch
VARIANT_CONFIG := signoff/$(DESIGN)_eco2_variant.toml
VARIANT_DIR := $(ECO2_DIR)/variant_case
VARIANT_RUN := test=ring_reset
VARIANT_ERROR := ERROR SNAP withheld by a 2-cycle core reset first seen at R3 after a ring reset: COUNT
VARIANT_CLEAN := SNAP withheld by a 2-cycle core reset first seen at R3 after a ring reset: COUNT0 to COUNT7 read 0

.PHONY: eco2-variant-case

# Patched copy with the variant's patch after revision 2's
$(ECO2_DIR)/variant_source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES) $(ECO2_BENCH_DATA) $(VARIANT_PATCH) eco/source.py)

$(VARIANT_SOURCE): $(ECO2_DIR)/variant_source.inputs
	python3 eco/source.py --rtl-patch eco/rtl.patch --rtl-patch eco/rev2/rtl.patch --rtl-patch $(VARIANT_PATCH) \
		--bench-patch eco/bench.patch --bench-patch eco/rev2/bench.patch \
		--tests eco/rev2/bench_tests.txt --bench-data $(ECO2_BENCH_DATA) --out $(VARIANT_SRC)

# Revision 2's bench on revision 2, then on the variant, one after the other
# The sign-off command builds and runs every run of the bench, so the ring
# reset run, which holds the case, is read from its own log. The variant must
# fail that run with the case's error, and revision 2 must pass it.
eco2-variant-case: $(ECO2_SOURCE) $(VARIANT_SOURCE)
	@mkdir -p $(VARIANT_DIR)
	@for revision in rev2 variant; do \
	  if [ $$revision = rev2 ]; then config=$(ECO2_CONFIG); else config=$(VARIANT_CONFIG); fi; \
	  echo "eco2-variant-case: $$revision bench"; \
	  signoff run -j $(THREADS) $$config --only lock,design,bench --out $(VARIANT_DIR)/$$revision \
	    > $(VARIANT_DIR)/$$revision.log 2>&1; \
	  echo $$? > $(VARIANT_DIR)/$$revision.status; \
	  grep -E '^(PASS|FAIL|SIGNOFF) ' $(VARIANT_DIR)/$$revision.log | sed "s/^/eco2-variant-case: $$revision: /"; \
	  grep -E '^(ERROR|BENCH)|COUNT0 to COUNT7' "$(VARIANT_DIR)/$$revision/bench/run.$(VARIANT_RUN).log" \
	    | sed "s/^/eco2-variant-case: $$revision $(VARIANT_RUN): /"; \
	done
	@run=$(VARIANT_DIR)/rev2/bench/run.$(VARIANT_RUN).log; \
	[ "$$(cat $(VARIANT_DIR)/rev2.status)" = 0 ] && grep -q '^PASS  bench' $(VARIANT_DIR)/rev2.log \
	  && grep -q '^BENCH PASS' $$run && grep -qF '$(VARIANT_CLEAN)' $$run \
	  || { echo "FAIL eco2-variant-case: revision 2 does not pass the withheld SNAP case"; exit 1; }
	@run=$(VARIANT_DIR)/variant/bench/run.$(VARIANT_RUN).log; \
	[ "$$(cat $(VARIANT_DIR)/variant.status)" != 0 ] && grep -q '^PASS  design' $(VARIANT_DIR)/variant.log \
	  && grep -q '^BENCH FAIL' $$run && grep -q '^$(VARIANT_ERROR)' $$run \
	  || { echo "FAIL eco2-variant-case: the variant is not caught by the withheld SNAP case"; exit 1; }
	@echo "eco2-variant-case: PASS, the withheld SNAP case fails the variant and revision 2 passes it"
