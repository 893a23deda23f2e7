# RESET RACE
# The timer holds the race between the fall of rst_n and the snapshot load
# on the top's netlist and parasitics of its last whole sign-off run, with
# the tiles as their timing views, at both corners. A run passes only with
# exit status 0 and its PASS line. The bad input is that netlist with the
# gating input of the load tied to its open value, on which the check must
# find snapshot inputs that still follow the counts in reset. The gating
# input is the first one named in a report of the check on the good
# netlist. Reports and logs are kept in build/reset_race.
RACE_DIR      := $(GRADE_BUILD)/reset_race
RACE_TOP_RUN  ?= $(CI_OUT)/$(TOP)
RACE_CORNERS  := slow fast
RACE_NETLIST   = $(RACE_TOP_RUN)/layout/final.v
RACE_BAD_DIR   = $(RACE_DIR)/bad
RACE_BAD       = $(RACE_BAD_DIR)/final.v

# $(call race_env,CORNER,REPORT,NETLIST)
race_env = RUN=$(1) DESIGN=$(TOP_MODULE) REPORT=$(2) NETLIST=$(3) \
  LIBERTY="$(flat_liberty_$(1)) $(ABSTRACT)/$(TILE_MODULE)_$(1).lib" \
  SPEF=$(RACE_TOP_RUN)/parasitics/$(flat_extraction_$(1)).spef \
  SDC_FILES="constraints/$(TOP).func.sdc constraints/$(TOP_MODULE).func_mode.sdc constraints/$(TOP_MODULE).common.sdc"

.PHONY: reset-race reset-race-bad $(addprefix reset-race-,$(RACE_CORNERS))

reset-race: $(addprefix reset-race-,$(RACE_CORNERS))

$(addprefix reset-race-,$(RACE_CORNERS)): reset-race-%:
	@mkdir -p $(RACE_DIR)
	@$(call race_env,$*,$(RACE_DIR)/$*.rpt,$(RACE_NETLIST)) $(PLACE_ROUTE) scripts/reset_race.tcl \
	  > $(RACE_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) reset_race/' $(RACE_DIR)/$*.log || echo "FAIL reset_race/$*: no verdict in $(RACE_DIR)/$*.log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS reset_race/' $(RACE_DIR)/$*.log

# The good run's verdict does not matter here, only its gating line.
$(RACE_BAD): $(RACE_NETLIST) scripts/reset_race.tcl tests/snapshot/tie_gating.py
	@mkdir -p $(@D)
	-@$(call race_env,slow,$(@D)/good.rpt,$<) $(PLACE_ROUTE) scripts/reset_race.tcl > $(@D)/good.log 2>&1
	python3 tests/snapshot/tie_gating.py $< $(@D)/good.rpt $@

reset-race-bad: $(RACE_BAD)
	@$(call race_env,slow,$(RACE_BAD_DIR)/slow.rpt,$<) $(PLACE_ROUTE) scripts/reset_race.tcl \
	  > $(RACE_BAD_DIR)/slow.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) reset_race/' $(RACE_BAD_DIR)/slow.log; \
	  if [ $$status -eq 0 ]; then echo "the check passes a load whose gating is tied open"; exit 1; fi; \
	  grep -q '^FAIL reset_race/slow: [0-9]* snapshot inputs still follow other registers while the compute reset is asserted' \
	    $(RACE_BAD_DIR)/slow.log
