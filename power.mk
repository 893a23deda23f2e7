# POWER BY GROUP
# The workload's power of each level is split into the clock network (tree
# buffers, clock gates and their copies, and the registers' clock pins), the
# other sequential power, logic and macros, with the cell counts and depth
# of the tree. It reads the routed layout, the typical parasitics and the
# pin activity of the level's last whole sign-off run, with the typical
# Liberty that the sign-off power check reads, and counts each tile of the
# top at the power of the tile's run. OpenROAD times it (tools/README.rst).
POWER_DIR      ?= $(GRADE_BUILD)/power
POWER_TIMER    := openroad -no_init -no_splash -exit -threads $(THREADS)
POWER_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_TOP_RUN  ?= $(CI_OUT)/$(TOP)
POWER_TILE_RUN ?= $(CI_OUT)/$(TILE)
HOLD_PATTERN   := ^hold[0-9]+$$

# POWER_TILE_ACTIVITY replaces the tile's activity, for a bad input.
POWER_TILE_ACTIVITY ?= $(POWER_TILE_RUN)/activity/activity.tcl
POWER_TOP_ACTIVITY  ?= $(POWER_TOP_RUN)/activity/activity.tcl

# The tile's power as its sign-off run reported it.
run_power = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
              $(1)/report.json 2>/dev/null)

power_tile_env = DESIGN=$(TILE_MODULE) LIBERTY="$(POWER_LIB)" MACRO_LEFS= \
  SDC_FILE=constraints/$(TILE).func.sdc HOLD_PATTERN='$(HOLD_PATTERN)'

power_top_env = DESIGN=$(TOP_MODULE) LIBERTY="$(POWER_LIB) $(SRAM_LIB_TYP) $(word 2,$(TILE_LIBS))" \
  MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" SDC_FILE=constraints/$(TOP).func.sdc HOLD_PATTERN='$(HOLD_PATTERN)' \
  TILE=$(TILE_MODULE) TILE_POWER_MW=$(or $(call run_power,$(POWER_TILE_RUN)),missing)

# $(call power_run,LEVEL,ENVIRONMENT,LABEL)
power_run = @mkdir -p $(POWER_DIR); \
  $(2) LABEL=$(3) REPORT=$(POWER_DIR)/$(3).txt $(POWER_TIMER) scripts/power_groups.tcl \
    > $(POWER_DIR)/$(3).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) power/' $(POWER_DIR)/$(3).log || echo "FAIL power/$(3): no verdict in $(POWER_DIR)/$(3).log"; \
  [ $$status -eq 0 ] && grep -q '^PASS power/' $(POWER_DIR)/$(3).log && cat $(POWER_DIR)/$(3).txt

.PHONY: power-groups power-groups-tile power-groups-top power-groups-bad power-estimate

power-groups: power-groups-tile power-groups-top

power-groups-tile:
	$(call power_run,$(TILE),$(power_tile_env) DATABASE=$(TILE_DIR)/final.def \
	  SPEF=$(POWER_TILE_RUN)/parasitics/typ_1p20V_25C.spef ACTIVITY=$(POWER_TILE_ACTIVITY),$(TILE))

power-groups-top:
	$(call power_run,$(TOP),$(power_top_env) DATABASE=$(TOP_DIR)/final.def \
	  SPEF=$(POWER_TOP_RUN)/parasitics/typ_1p20V_25C.spef ACTIVITY=$(POWER_TOP_ACTIVITY),$(TOP))

# An estimate of a stage before routing, with wires from the placement and
# the activity of the level's last sign-off run, as make power-estimate
# LEVEL=tile STAGE=10_cts.
LEVEL ?= tile
STAGE ?= 10_cts
level_tile := $(TILE_DIR)
level_top  := $(TOP_DIR)
level_name_tile := $(TILE)
level_name_top  := $(TOP)

power-estimate:
	$(call power_run,$(LEVEL),$(power_$(LEVEL)_env) ESTIMATE=1 DATABASE=$(level_$(LEVEL))/$(STAGE).def SPEF= \
	  ACTIVITY=$(POWER_$(shell echo $(LEVEL) | tr a-z A-Z)_ACTIVITY),$(LEVEL)_$(STAGE)_estimate)

# Bad input, on which the script must stop: the tile's activity with one
# line cut short.
POWER_BAD_ACTIVITY := $(POWER_DIR)/bad/activity.tcl

$(POWER_BAD_ACTIVITY): $(POWER_TILE_RUN)/activity/activity.tcl
	@mkdir -p $(@D)
	awk 'NR == 1000 {print substr($$0, 1, 40); next} {print}' $< > $@

power-groups-bad: $(POWER_BAD_ACTIVITY)
	@! $(MAKE) --no-print-directory power-groups-tile POWER_DIR=$(POWER_DIR)/bad POWER_TILE_ACTIVITY=$<
	@grep -q '^FAIL power/$(TILE): .* line 1000 not understood' $(POWER_DIR)/bad/$(TILE).log
	@echo "power-groups-bad: the cut activity line stopped the script as expected"

# TREE ESTIMATE
# A stage's tree judged before routing: the slow-corner latency of every
# register from the placement, and the power estimate above.
tree_latency_libs_tile := $(STDCELL_LIB)
tree_latency_libs_top  := $(STDCELL_LIB) $(SRAM_LIB) $(firstword $(TILE_LIBS))
tree_latency_lefs_tile :=
tree_latency_lefs_top  := $(SRAM_LEF) $(TILE_LEF)

.PHONY: tree-estimate

tree-estimate: power-estimate
	@LABEL=$(LEVEL)_$(STAGE) LIBERTY="$(tree_latency_libs_$(LEVEL))" MACRO_LEFS="$(tree_latency_lefs_$(LEVEL))" \
	  DATABASE=$(level_$(LEVEL))/$(STAGE).odb SDC_FILE=constraints/$(level_name_$(LEVEL)).func.sdc CLOCK=clk \
	  $(PLACE_ROUTE) scripts/tree_latency.tcl > $(POWER_DIR)/$(LEVEL)_$(STAGE)_latency.log 2>&1; \
	  grep -E '^(PASS|FAIL) tree/' $(POWER_DIR)/$(LEVEL)_$(STAGE)_latency.log \
	  || echo "FAIL tree/$(LEVEL)_$(STAGE): no verdict"; \
	  grep -q '^PASS tree/' $(POWER_DIR)/$(LEVEL)_$(STAGE)_latency.log

# HOLD BUFFERS
# The hold buffers of each routed level, counted by the pin that each one
# serves, with their area. The bad input is the tile's netlist cut short.
HOLD_LEF := $(STDCELL_LEF)

.PHONY: hold-buffers hold-buffers-bad

hold-buffers:
	python3 scripts/hold_buffers.py $(TILE_DIR)/final.v --lef $(HOLD_LEF) --pattern '$(HOLD_PATTERN)'
	python3 scripts/hold_buffers.py $(TOP_DIR)/final.v --lef $(HOLD_LEF) --pattern '$(HOLD_PATTERN)'

hold-buffers-bad:
	@mkdir -p $(POWER_DIR)/bad
	head -c 100000 $(TILE_DIR)/final.v > $(POWER_DIR)/bad/$(TILE).v
	@! python3 scripts/hold_buffers.py $(POWER_DIR)/bad/$(TILE).v --lef $(HOLD_LEF) --pattern '$(HOLD_PATTERN)'
	@echo "hold-buffers-bad: the cut netlist stopped the script as expected"

# HOLD TABLE
# The top's hold buffers by start unit, end unit and clock branch. The
# Liberty files give the pin directions, the timing checks and the clock
# pins that they relate to. The bad input is the netlist with the first hold
# buffer's output moved to a net that reaches nothing.
HOLD_TABLE_NETLIST ?= $(TOP_DIR)/final.v
HOLD_TABLE_LIBERTY ?= $(STDCELL_LIB) $(SRAM_LIB) $(firstword $(TILE_LIBS))
HOLD_TABLE_BAD     := $(POWER_DIR)/bad/hold_open.v

hold_table = python3 scripts/hold_table.py $(1) $(addprefix --liberty ,$(HOLD_TABLE_LIBERTY)) \
               --pattern '$(HOLD_PATTERN)'

.PHONY: hold-table hold-table-bad

hold-table:
	$(call hold_table,$(HOLD_TABLE_NETLIST))

$(HOLD_TABLE_BAD): $(HOLD_TABLE_NETLIST)
	@mkdir -p $(@D)
	awk '/ hold[0-9]+ \(/ && !done {found = 1} found && /\.X\(/ {sub(/\.X\([^)]*\)/, ".X(hold_open)"); \
	  found = 0; done = 1} {print}' $< > $@

hold-table-bad: $(HOLD_TABLE_BAD)
	@! $(call hold_table,$<) > $(POWER_DIR)/bad/hold_table.log
	@grep '^FAIL hold_table: ' $(POWER_DIR)/bad/hold_table.log
	@grep -q '^FAIL hold_table: hold[0-9]* leads nowhere' $(POWER_DIR)/bad/hold_table.log
	@echo "hold-table-bad: the open buffer output stopped the script as expected"

# Bad input for the tree estimate: the tile's stage asked for a clock that
# reaches none of its registers, on which the script must stop.
.PHONY: tree-estimate-bad
tree-estimate-bad:
	@mkdir -p $(POWER_DIR)/bad
	@! LABEL=bad LIBERTY="$(tree_latency_libs_tile)" MACRO_LEFS= DATABASE=$(TILE_DIR)/$(STAGE).odb \
	  SDC_FILE=constraints/$(TILE).func.sdc CLOCK=apb_clk \
	  $(PLACE_ROUTE) scripts/tree_latency.tcl > $(POWER_DIR)/bad/tree_latency.log 2>&1
	@grep -q '^FAIL tree/bad: no register on apb_clk' $(POWER_DIR)/bad/tree_latency.log
	@echo "tree-estimate-bad: the script stopped on a clock without registers as expected"
