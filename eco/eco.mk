# Revision 1, a metal-only change on the base's final database
#
# Only the patched sources and the bench are in the build. The metal change
# itself (eco/metal.mk and tools/eco.mk) is outside the build and CI; it runs
# at the commit that the README names.

ECO_DIR := build/$(DESIGN)_eco1
ECO_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO_SOURCE := $(ECO_DIR)/src/design.json
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/src/,$(RTL_FILES))

.PHONY: eco-source

# Patched copy of the sources
$(ECO_DIR)/source.inputs: FORCE
	$(call content_stamp,design.json $(RTL_FILES) $(BENCH_FILES) eco/rtl.patch eco/bench.patch eco/bench_tests.txt eco/source.py)

$(ECO_SOURCE): $(ECO_DIR)/source.inputs
	python3 eco/source.py --out $(ECO_DIR)/src

eco-source: $(ECO_SOURCE)

# Patched testbench on the patched RTL
.PHONY: eco-bench
eco-bench: $(ECO_SOURCE)
	signoff run -j $(THREADS) $(ECO_CONFIG) --only lock,design,bench --out $(ECO_DIR)/signoff_bench

