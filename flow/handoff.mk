# Hand-off of both levels to chip integration: GDS, LEF, Liberty per corner, netlist and SPEF of
# the final layout, and an SDC for each mode and corner. Each SDC is the committed SDC of its mode
# as sign-off read it: written by the timer in a session that loads what sign-off's timing of that
# mode and corner loaded (flow/scripts/handoff_sdc.tcl), so it needs the level's sign-off run. The
# flow's own SDC (6_final.sdc) carries the flow's settings and is not handed off. The check reads
# each hand-off SDC back in the same way and compares it with the constraints that sign-off wrote
# out as it read them (effective.sdc), failing on any difference.
HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_CHECK ?= $(HANDOFF_ROOT)/build/handoff_check
HANDOFF_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff
HANDOFF_LEVELS = hse_lane hse
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow fast typical
HANDOFF_ITEMS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_JOBS ?= 5

item_level = $(word 1,$(subst ., ,$(1)))
item_mode = $(word 2,$(subst ., ,$(1)))
item_corner = $(word 3,$(subst ., ,$(1)))
# sign-off's folder of a level (HANDOFF_SIGNOFF_<level> overrides it)
signoff_dir = $(or $(HANDOFF_SIGNOFF_$(1)),$(HANDOFF_SIGNOFF)/$(1))
# sign-off's timing folder of an item: the one whose script sets the corner's role
handoff_run = $$(grep -l '"SIGNOFF_ROLE" "$(call item_corner,$(1))"' \
  $(call signoff_dir,$(call item_level,$(1)))/timing/$(call item_mode,$(1))/*/sta.tcl | xargs -r dirname)
# $(1) item, $(2) variables, $(3) log
handoff_session = run=$(call handoff_run,$(1)); \
  if [ -z "$$run" ]; then echo "FAIL $(1): no sign-off timing of this mode and corner in $(call signoff_dir,$(call item_level,$(1)))"; exit 1; fi; \
  HANDOFF_RUN=$$run $(2) openroad -no_init -no_splash -threads 2 -exit $(HANDOFF_ROOT)/flow/scripts/handoff_sdc.tcl > $(3) 2>&1 \
  || { tail -5 $(3); exit 1; }

.PHONY: handoff handoff-files handoff-sdc check-handoff-sdc check-handoff-sdc-fault

handoff:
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
	$(call handoff_session,$*,HANDOFF_OUT=$(HANDOFF)/$(call item_level,$*)/$*.sdc,$(HANDOFF)/$(call item_level,$*)/$*.log)

# each item: the hand-off file (or HANDOFF_FILE) read back and written in sign-off's units, then
# compared with sign-off's effective.sdc of that mode and corner
check-handoff-sdc:
	status=0; $(MAKE) -k -j$(HANDOFF_JOBS) $(addprefix handoff-check/,$(HANDOFF_ITEMS)) || status=1; \
	echo "$$(cat $(foreach item,$(HANDOFF_ITEMS),$(HANDOFF_CHECK_OUT)/$(item)/compare.txt) 2>/dev/null | grep -c '^PASS') of $(words $(HANDOFF_ITEMS)) hand-off SDCs equal to the signed constraints"; \
	exit $$status

HANDOFF_CHECK_OUT ?= $(HANDOFF_CHECK)/pass
handoff-check/%:
	rm -rf $(HANDOFF_CHECK_OUT)/$* && mkdir -p $(HANDOFF_CHECK_OUT)/$*
	$(call handoff_session,$*,HANDOFF_READ=$(or $(HANDOFF_FILE),$(HANDOFF)/$(call item_level,$*)/$*.sdc) \
	  HANDOFF_OUT=$(HANDOFF_CHECK_OUT)/$*/read_back.sdc,$(HANDOFF_CHECK_OUT)/$*/read_back.log)
	run=$(call handoff_run,$*); python3 $(HANDOFF_ROOT)/flow/scripts/compare_sdc.py "$(subst ., ,$*)" \
	  $$run/effective.sdc $(HANDOFF_CHECK_OUT)/$*/read_back.sdc \
	  > $(HANDOFF_CHECK_OUT)/$*/compare.txt || { cat $(HANDOFF_CHECK_OUT)/$*/compare.txt; exit 1; }
	cat $(HANDOFF_CHECK_OUT)/$*/compare.txt

# the check must fail on each level's own flow SDC (6_final.sdc), which the flow writes with its
# settings: the lane's without func mode's case analysis on scan_en, the top's with the flow's hold
# exception between clk and axi_clk
check-handoff-sdc-fault:
	rm -rf $(HANDOFF_CHECK)/fault
	if $(MAKE) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/fault \
	  HANDOFF_FILE=$(HANDOFF_ROOT)/build/hse_lane/results/6_final.sdc handoff-check/hse_lane.func.slow; then \
	  echo "check-handoff-sdc passed the lane's flow SDC"; exit 1; fi
	grep "^FAIL hse_lane func slow: the hand-off SDC lacks an exception of the signed constraints: set_case_analysis 0" \
	  $(HANDOFF_CHECK)/fault/hse_lane.func.slow/compare.txt
	if $(MAKE) HANDOFF_CHECK_OUT=$(HANDOFF_CHECK)/fault \
	  HANDOFF_FILE=$(HANDOFF_ROOT)/build/hse/results/6_final.sdc handoff-check/hse.func.slow; then \
	  echo "check-handoff-sdc passed the top's flow SDC"; exit 1; fi
	grep "^FAIL hse func slow: the hand-off SDC has an exception that the signed constraints lack: set_false_path -hold" \
	  $(HANDOFF_CHECK)/fault/hse.func.slow/compare.txt
