# Hand-off package of the signed-off database
#
# The package is built from what sign-off judged and is never rebuilt here:
# run `make gds views`, the whole sign-off and `make ir-signoff-sustained` first.

HANDOFF_PYTHON ?= python3
HANDOFF_SIGNOFF ?= build/signoff/$(DESIGN)
HANDOFF_SUSTAINED ?= build/signoff/$(DESIGN)-sustained
HANDOFF_DIR ?= $(BUILD_DIR)/handoff

.PHONY: handoff handoff-base handoff-cases

# Revision 4 is the block that is handed off
handoff: handoff-rev4

# Revision 0, the base layout
handoff-base:
	$(HANDOFF_PYTHON) scripts/handoff/handoff.py --stages $(BUILD_DIR) --signoff $(HANDOFF_SIGNOFF) \
		--sustained $(HANDOFF_SUSTAINED) --out $(HANDOFF_DIR)

# The package must be refused with a view from another database and with a view missing
HANDOFF_CASES := build/handoff_cases

handoff-cases:
	@HANDOFF_PYTHON=$(HANDOFF_PYTHON) tests/cases/handoff_bad.sh $(REV4_DIR) $(REV4_SIGNOFF) \
		$(REV4_SUSTAINED) $(HANDOFF_CASES)
