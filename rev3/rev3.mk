# Revision 3: revision 2's logic with three mends
#
# Revision 3 was laid out and signed off at release 1.7, whose commit the
# README names with its layout, sign-off and hand-off targets. Its patched
# sources stay in the build, since revision 4 and revision 3's fault cases
# are written on them.

REV3_DIR := build/$(DESIGN)_rev3
REV3_SOURCE := $(REV3_DIR)/src/design.json
REV3_RTL_PATCHES := eco/rtl.patch eco/rev2/rtl.patch rev3/rtl.patch
REV3_BENCH_PATCHES := eco/bench.patch eco/rev2/bench.patch rev3/bench.patch
REV3_BENCH_DATA := tests/cases/order_stim.hex

.PHONY: rev3-source

# Patched copy of the sources, revisions 1 and 2 first
$(REV3_DIR)/source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) $(REV3_RTL_PATCHES) $(REV3_BENCH_PATCHES) \
		rev3/bench_tests.txt $(REV3_BENCH_DATA) eco/source.py)

$(REV3_SOURCE): $(REV3_DIR)/source.inputs
	python3 eco/source.py $(addprefix --rtl-patch ,$(REV3_RTL_PATCHES)) $(addprefix --bench-patch ,$(REV3_BENCH_PATCHES)) \
		--tests rev3/bench_tests.txt $(addprefix --bench-data ,$(REV3_BENCH_DATA)) --out $(REV3_DIR)/src

rev3-source: $(REV3_SOURCE)

