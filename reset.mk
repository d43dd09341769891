# RESETS FROM A RANDOM START
# The bench is built with every variable random at the start, and each kit's clocks run the reset
# tests under several seeds. reset-random-bad must see a copy of the RTL refused whose OVERRIDE
# registers keep their skew values through reset.
RESET_OUT := $(BUILD)/reset
RESET_SEEDS ?= 1 2 3 4

.PHONY: reset-random reset-random-bad
reset-random:
	python3 scripts/reset_random.py $(RESET_OUT)/rtl --seeds $(RESET_SEEDS) --threads $(THREADS)

reset-random-bad:
	@mkdir -p $(BAD)
	python3 tests/cases/reset_override_kept.py $(BAD)/override_kept
	@$(call refused,python3 scripts/reset_random.py $(RESET_OUT)/bad --rtl $(BAD)/override_kept --kits asap7 \
	  --seeds 1 --tests reset_minimum --threads $(THREADS),reset_random)
	@grep "FAIL asap7 seed 1 reset_minimum: read of 0[4-7][0-9a-f] returned [0-9a-f]*, expected 00000000" $(BAD)/reset_random.log
