DRC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
# sign-off runs the DRC deck of a large block on a draw of the die's 10 um windows; --seed N draws
# others. These targets run further draws of the final layouts, 4 cores each, three side by side, and
# tally the windows that sign-off's own run and the draws have covered together.
DRC_LANE_SEEDS ?= $(shell seq 2 31)
DRC_TOP_SEEDS ?= $(shell seq 2 20)
DRC_DRAW_JOBS ?= 3
DRC_DRAWS = $(DRC_ROOT)/build/signoff/draws
DRC_SIGNOFF = $(DRC_ROOT)/build/signoff
DRC_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_TALLY = $(DRC_PYTHON) $(DRC_ROOT)/flow/scripts/drc_windows.py

.PHONY: drc-draws drc-windows drc-windows-fault

drc-draws:
	mkdir -p $(DRC_DRAWS)
	{ for seed in $(DRC_TOP_SEEDS); do echo hse $$seed; done; \
	  for seed in $(DRC_LANE_SEEDS); do echo hse_lane $$seed; done; } | \
	  xargs -P $(DRC_DRAW_JOBS) -n 2 sh -c 'signoff run signoff/$$0.toml --only drc --seed $$1 \
	    --out $(DRC_DRAWS)/$${0}_seed$$1 -j 4 > $(DRC_DRAWS)/$${0}_seed$$1.log 2>&1 || \
	    { echo "the draw of $$0 with seed $$1 failed: $(DRC_DRAWS)/$${0}_seed$$1.log"; exit 1; }'
	$(MAKE) drc-windows

# sign-off's own draw first, then the further draws in the order of their seeds
drc-windows:
	$(DRC_TALLY) $(DRC_ROOT)/build/hse_lane/results/6_final.gds $(DRC_SIGNOFF)/hse_lane \
	  $(foreach seed,$(DRC_LANE_SEEDS),$(DRC_DRAWS)/hse_lane_seed$(seed)) --out $(DRC_DRAWS)/hse_lane.windows.txt
	$(DRC_TALLY) $(DRC_ROOT)/build/hse/results/6_final.gds $(DRC_SIGNOFF)/hse \
	  $(foreach seed,$(DRC_TOP_SEEDS),$(DRC_DRAWS)/hse_seed$(seed)) --out $(DRC_DRAWS)/hse.windows.txt

# the tally must fail on a draw whose window holds no via
drc-windows-fault:
	$(DRC_PYTHON) $(DRC_ROOT)/tests/faults/drc_window_strip.py $(DRC_SIGNOFF)/hse_lane $(DRC_DRAWS)/fault
	if $(DRC_TALLY) $(DRC_ROOT)/build/hse_lane/results/6_final.gds $(DRC_DRAWS)/fault > $(DRC_DRAWS)/fault.log 2>&1; then \
	  echo "drc_windows.py tallied a window with no via"; exit 1; fi
	grep "^FAIL .*window0.gds: holds no via" $(DRC_DRAWS)/fault.log
