CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CHECKS_BUILD = $(CHECKS_ROOT)/build/checks
FLOW_HOME ?= /opt/orfs/flow

# final databases of both levels, overridable to check an earlier stage
CHECK_LANE_RESULTS ?= $(CHECKS_ROOT)/build/hse_lane/results
CHECK_TOP_RESULTS ?= $(CHECKS_ROOT)/build/hse/results
CHECK_LANE_PLACED_DB ?= $(CHECK_LANE_RESULTS)/3_place.odb
CHECK_LANE_DB ?= $(CHECK_LANE_RESULTS)/6_final.odb
CHECK_LANE_SPEF ?= $(CHECK_LANE_RESULTS)/6_final.spef
CHECK_LANE_SDC ?= $(CHECKS_ROOT)/constraints/hse_lane.func.sdc
CHECK_LANE_VIEW ?= $(CHECK_LANE_RESULTS)/hse_lane_slow.lib
CHECK_TOP_DB ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TOP_SPEF ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TOP_SDC ?= $(CHECKS_ROOT)/constraints/hse.func.sdc

CHECK_RUN = openroad -no_init -no_splash -threads 4 -exit
CHECK_SCRIPTS = $(CHECKS_ROOT)/flow/scripts
CHECK_FAULTS = $(CHECKS_ROOT)/tests/faults
CHECK_SLICES = LANE_SLICES=$(CHECKS_ROOT)/flow/hse_lane/slices.tcl

# the flow's own settings of a level (libraries, layer resistance), written under build/checks
check_vars = $(MAKE) -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CHECKS_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(CHECKS_BUILD)/$(1) RESULTS_DIR=$(CHECKS_BUILD)/$(1) LOG_DIR=$(CHECKS_BUILD)/$(1) \
	REPORTS_DIR=$(CHECKS_BUILD)/$(1) OBJECTS_DIR=$(CHECKS_BUILD)/$(1) vars > /dev/null

.PHONY: checks checks-fault check-vt-mix check-vt-mix-fault check-slices check-slices-fault \
	check-clock-tree check-clock-tree-fault check-floorplan-final check-floorplan-final-fault

checks: check-vt-mix check-slices check-clock-tree check-floorplan-final

checks-fault: check-vt-mix-fault check-slices-fault check-clock-tree-fault check-floorplan-final-fault

check-vt-mix:
	VT_DB=$(CHECK_LANE_DB) $(CHECK_RUN) $(CHECK_SCRIPTS)/check_vt_mix.tcl
	VT_DB=$(CHECK_TOP_DB) $(CHECK_RUN) $(CHECK_SCRIPTS)/check_vt_mix.tcl

# each check must fail on a database made bad on purpose
check-vt-mix-fault:
	mkdir -p $(CHECKS_BUILD)/faults
	VT_DB=$(CHECK_LANE_DB) FAULT_DB=$(CHECKS_BUILD)/faults/vt_slvt.odb \
	  $(CHECK_RUN) $(CHECK_FAULTS)/vt_slvt_swap.tcl > $(CHECKS_BUILD)/faults/vt_slvt.log
	if VT_DB=$(CHECKS_BUILD)/faults/vt_slvt.odb $(CHECK_RUN) $(CHECK_SCRIPTS)/check_vt_mix.tcl \
	  > $(CHECKS_BUILD)/faults/vt_check.log; then \
	  echo "check-vt-mix passed a lane with two cells in five swapped to SLVT"; exit 1; fi
	grep "^FAIL slvt share .* is over 32%" $(CHECKS_BUILD)/faults/vt_check.log

check-slices:
	$(CHECK_SLICES) SLICE_PLACED_DB=$(CHECK_LANE_PLACED_DB) SLICE_DB=$(CHECK_LANE_DB) \
	  $(CHECK_RUN) $(CHECK_SCRIPTS)/check_slices.tcl

check-slices-fault:
	mkdir -p $(CHECKS_BUILD)/faults
	$(CHECK_SLICES) SLICE_DB=$(CHECK_LANE_DB) FAULT_DB=$(CHECKS_BUILD)/faults/slices_moved.odb \
	  $(CHECK_RUN) $(CHECK_FAULTS)/slices_move_register.tcl > $(CHECKS_BUILD)/faults/slices_moved.log
	if $(CHECK_SLICES) SLICE_PLACED_DB=$(CHECK_LANE_PLACED_DB) SLICE_DB=$(CHECKS_BUILD)/faults/slices_moved.odb \
	  $(CHECK_RUN) $(CHECK_SCRIPTS)/check_slices.tcl > $(CHECKS_BUILD)/faults/slices_check.log; then \
	  echo "check-slices passed a lane with a sliced register moved by 5 um"; exit 1; fi
	grep "^FAIL 1 sliced registers moved, the worst by 5.000 um" $(CHECKS_BUILD)/faults/slices_check.log

# both levels are checked even when the first fails, and the target fails if either does
check-clock-tree:
	$(call check_vars,hse_lane)
	$(call check_vars,hse)
	status=0; \
	FLOW_HOME=$(FLOW_HOME) CLOCK_VARS=$(CHECKS_BUILD)/hse_lane/vars.tcl CLOCK_DB=$(CHECK_LANE_DB) \
	  CLOCK_SPEF=$(CHECK_LANE_SPEF) CLOCK_SDC=$(CHECK_LANE_SDC) \
	  $(CHECK_RUN) $(CHECK_SCRIPTS)/check_clock_tree.tcl || status=1; \
	FLOW_HOME=$(FLOW_HOME) CLOCK_VARS=$(CHECKS_BUILD)/hse/vars.tcl CLOCK_DB=$(CHECK_TOP_DB) \
	  CLOCK_SPEF=$(CHECK_TOP_SPEF) CLOCK_SDC=$(CHECK_TOP_SDC) CLOCK_LANE_LIB=$(CHECK_LANE_VIEW) \
	  $(CHECK_RUN) $(CHECK_SCRIPTS)/check_clock_tree.tcl || status=1; \
	exit $$status

# the rewired nets no longer match the SPEF, so the fault is timed on estimated parasitics
check-clock-tree-fault:
	mkdir -p $(CHECKS_BUILD)/faults
	$(call check_vars,hse_lane)
	CLOCK_DB=$(CHECK_LANE_DB) FAULT_DB=$(CHECKS_BUILD)/faults/clock_bypass.odb \
	  $(CHECK_RUN) $(CHECK_FAULTS)/clock_tree_bypass.tcl > $(CHECKS_BUILD)/faults/clock_bypass.log
	if FLOW_HOME=$(FLOW_HOME) CLOCK_VARS=$(CHECKS_BUILD)/hse_lane/vars.tcl CLOCK_DB=$(CHECKS_BUILD)/faults/clock_bypass.odb \
	  CLOCK_SPEF= CLOCK_SDC=$(CHECK_LANE_SDC) $(CHECK_RUN) $(CHECK_SCRIPTS)/check_clock_tree.tcl \
	  > $(CHECKS_BUILD)/faults/clock_check.log; then \
	  echo "check-clock-tree passed a lane with registers taken off the tree"; exit 1; fi
	grep "^FAIL skew .* is over 45 ps" $(CHECKS_BUILD)/faults/clock_check.log

check-floorplan-final:
	FLOORPLAN_LANE_DB=$(CHECK_LANE_DB) FLOORPLAN_TOP_DB=$(CHECK_TOP_DB) \
	  $(CHECK_RUN) $(CHECK_SCRIPTS)/check_floorplan_final.tcl

check-floorplan-final-fault:
	mkdir -p $(CHECKS_BUILD)/faults
	FLOORPLAN_TOP_DB=$(CHECK_TOP_DB) FAULT_DB=$(CHECKS_BUILD)/faults/channel_widened.odb \
	  $(CHECK_RUN) $(CHECK_FAULTS)/floorplan_widen_channel.tcl > $(CHECKS_BUILD)/faults/channel_widened.log
	if FLOORPLAN_LANE_DB=$(CHECK_LANE_DB) FLOORPLAN_TOP_DB=$(CHECKS_BUILD)/faults/channel_widened.odb \
	  $(CHECK_RUN) $(CHECK_SCRIPTS)/check_floorplan_final.tcl > $(CHECKS_BUILD)/faults/channel_check.log; then \
	  echo "check-floorplan-final passed a top with a lane moved 5 um west"; exit 1; fi
	grep "^FAIL channel between .* is [0-9.]* um, over 12 um" $(CHECKS_BUILD)/faults/channel_check.log
