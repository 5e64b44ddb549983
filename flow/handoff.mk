# Hand-off of both levels to chip integration: GDS, LEF, Liberty per corner, netlist and SPEF of
# the final layout, and an SDC for each mode and corner. Each SDC is the committed SDC of its mode
# read as sign-off reads it (one corner a session, without the flow's settings, on the final
# layout and parasitics) and written back by the timer; the flow's own SDC (6_final.sdc) carries
# the flow's settings and is not handed off. The check reads each hand-off SDC back on the same
# layout and fails on any constraint that differs from the signed set.
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CHECK ?= $(HANDOFF_ROOT)/build/handoff_check
HANDOFF_LEVELS = hse_lane hse
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typical
HANDOFF_ITEMS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_JOBS ?= 6
FLOW_HOME ?= /opt/orfs/flow

# $(1) level, $(2) corner, $(3) variables, $(4) log
handoff_session = cd $(FLOW_HOME) && . $(HANDOFF_ROOT)/build/$(1)/objects/vars.sh && CORNERS=$(2) $(3) \
  openroad -no_init -no_splash -threads 2 -exit $(HANDOFF_ROOT)/flow/scripts/handoff_sdc.tcl > $(4) 2>&1
item_level = $(word 1,$(subst ., ,$(1)))
item_mode = $(word 2,$(subst ., ,$(1)))
item_corner = $(word 3,$(subst ., ,$(1)))

.PHONY: handoff handoff-files handoff-sdc check-handoff-sdc check-handoff-sdc-fault

handoff:
	$(LANE_FLOW) vars
	$(HSE_ORFS) vars
	$(MAKE) handoff-files
	$(MAKE) -j$(HANDOFF_JOBS) handoff-sdc
	$(MAKE) check-handoff-sdc

handoff-files:
	for level in $(HANDOFF_LEVELS); do \
	  rm -rf $(HANDOFF)/$$level && mkdir -p $(HANDOFF)/$$level && \
	  for file in 6_final.gds 6_final.v 6_final.spef \
	    $$level.lef $${level}_slow.lib $${level}_fast.lib $${level}_typical.lib; do \
	    cp $(HANDOFF_ROOT)/build/$$level/results/$$file $(HANDOFF)/$$level/ || exit 1; \
	  done; \
	done

handoff-sdc: $(addprefix handoff-sdc/,$(HANDOFF_ITEMS))

handoff-sdc/%:
	mkdir -p $(HANDOFF)/$(call item_level,$*)
	$(call handoff_session,$(call item_level,$*),$(call item_corner,$*),\
	  HANDOFF_SIGNED=$(HANDOFF_ROOT)/constraints/$(call item_level,$*).$(call item_mode,$*).sdc \
	  HANDOFF_OUT=$(HANDOFF)/$(call item_level,$*)/$*.sdc,\
	  $(HANDOFF)/$(call item_level,$*)/$*.log)

# each item: the signed constraints written back, the hand-off file (HANDOFF_FILE_$* or the one
# in $(HANDOFF)) read back, and their comparison
check-handoff-sdc:
	rm -rf $(HANDOFF_CHECK)/pass
	status=0; $(MAKE) -k -j$(HANDOFF_JOBS) $(addprefix handoff-check/,$(HANDOFF_ITEMS)) || status=1; \
	cat $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_CHECK)/pass/$(item)/compare.txt) 2>/dev/null | grep -c "^PASS" \
	  | sed 's/$$/ of $(words $(HANDOFF_ITEMS)) hand-off SDCs equal to the signed constraints/'; \
	exit $$status

HANDOFF_CHECK_OUT ?= $(HANDOFF_CHECK)/pass
handoff-check/%:
	rm -rf $(HANDOFF_CHECK_OUT)/$* && mkdir -p $(HANDOFF_CHECK_OUT)/$*
	$(call handoff_session,$(call item_level,$*),$(call item_corner,$*),\
	  HANDOFF_SIGNED=$(HANDOFF_ROOT)/constraints/$(call item_level,$*).$(call item_mode,$*).sdc \
	  HANDOFF_OUT=$(HANDOFF_CHECK_OUT)/$*/signed.sdc,$(HANDOFF_CHECK_OUT)/$*/signed.log)
	$(call handoff_session,$(call item_level,$*),$(call item_corner,$*),\
	  HANDOFF_READ=$(or $(HANDOFF_FILE),$(HANDOFF)/$(call item_level,$*)/$*.sdc) \
	  HANDOFF_OUT=$(HANDOFF_CHECK_OUT)/$*/handoff.sdc,$(HANDOFF_CHECK_OUT)/$*/handoff.log)
	python3 $(HANDOFF_ROOT)/flow/scripts/compare_sdc.py "$(subst ., ,$*)" \
	  $(HANDOFF_CHECK_OUT)/$*/signed.sdc $(HANDOFF_CHECK_OUT)/$*/handoff.sdc \
	  > $(HANDOFF_CHECK_OUT)/$*/compare.txt || { cat $(HANDOFF_CHECK_OUT)/$*/compare.txt; exit 1; }
	cat $(HANDOFF_CHECK_OUT)/$*/compare.txt

# the check must fail on each level's own flow SDC (6_final.sdc), which the flow writes with its
# settings: the lane's without func mode's case analysis on scan_en, the top's with the flow's hold
# exception between clk and axi_clk
HANDOFF_FAULT_STAGE ?= 6_final
check-handoff-sdc-fault:
	rm -rf $(HANDOFF_CHECK)/fault
	if $(MAKE) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/fault \
	  HANDOFF_FILE=$(HANDOFF_ROOT)/build/hse_lane/results/$(HANDOFF_FAULT_STAGE).sdc handoff-check/hse_lane.func.slow; then \
	  echo "check-handoff-sdc passed the lane's flow SDC"; exit 1; fi
	grep "^FAIL hse_lane func slow: the hand-off SDC lacks an exception of the signed constraints: set_case_analysis 0" \
	  $(HANDOFF_CHECK)/fault/hse_lane.func.slow/compare.txt
	if $(MAKE) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/fault \
	  HANDOFF_FILE=$(HANDOFF_ROOT)/build/hse/results/$(HANDOFF_FAULT_STAGE).sdc handoff-check/hse.func.slow; then \
	  echo "check-handoff-sdc passed the top's flow SDC"; exit 1; fi
	grep "^FAIL hse func slow: the hand-off SDC has an exception that the signed constraints lack: set_false_path -hold" \
	  $(HANDOFF_CHECK)/fault/hse.func.slow/compare.txt
