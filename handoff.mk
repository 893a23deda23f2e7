# HAND-OFF VIEWS
# The views of the top that chip integration reads, from the routed top and
# the tile's final database. The parasitics come from the last sign-off run
# of each level where that run read the same layout, and from an extraction
# of the project's own otherwise.
HANDOFF          := $(GRADE_BUILD)/handoff
HANDOFF_CORNERS  := slow typ fast
HANDOFF_MODES    := func shift
HANDOFF_RUN      ?= $(CI_OUT)/$(TOP)
HANDOFF_TILE_RUN ?= $(CI_OUT)/$(TILE)

HANDOFF_LEF      := $(HANDOFF)/$(TOP_MODULE).lef
HANDOFF_GDS      := $(HANDOFF)/$(TOP_MODULE).gds
HANDOFF_NETLISTS := $(foreach level,$(TOP_MODULE) $(TILE_MODULE),$(HANDOFF)/$(level).v $(HANDOFF)/$(level).pg.v)
HANDOFF_LIBS     := $(foreach level,$(TOP_MODULE) $(TILE_MODULE),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).lib))
HANDOFF_SPEFS    := $(foreach level,$(TOP_MODULE) $(TILE_MODULE),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef))
HANDOFF_SDCS     := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP_MODULE).$(mode).sdc)
HANDOFF_VIEWS    := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)

HANDOFF_SCRIPTS  := flow/handoff/write.tcl flow/common.tcl

# LAYOUT INPUTS
# The layout is read as it stands and never remade from here. Named as a
# prerequisite, a final database would let make rebuild it, and every stage
# before it, through the flow's own rules, so each input is followed through
# a checksum kept under the hand-off folder, refreshed under make -n too. A
# missing input stops the build.
handoff_input = $(patsubst %,$(HANDOFF)/inputs/%.md5,$(1))

$(HANDOFF)/inputs/%.md5: FORCE
	+@mkdir -p $(@D)
	+@md5sum $* > $@.new
	+@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

TOP_INPUTS  := $(call handoff_input,$(TOP_DIR)/final.odb $(TOP_DIR)/final.def)
TILE_INPUTS := $(call handoff_input,$(TILE_DIR)/final.odb $(TILE_DIR)/final.def)

# The sign-off run's report, its copy of the DEF and its parasitics, where
# the run exists.
handoff_run_files = $(call handoff_input,$(wildcard $(1)/report.json $(1)/layout/final.def $(1)/parasitics/*.spef))

# The top's timing views are written with tile views made here in the same
# way, without derates. The tile's abstract carries the derates in its
# input checks, which put the top's scan inputs 90 ps off flat timing.
HANDOFF_ENV = DESIGN=$(TOP_MODULE) BUILD_DIR=$(TOP_DIR) HANDOFF_DIR=$(HANDOFF) SIGNOFF_RUN=$(HANDOFF_RUN) \
  SDC_FILE=$(TOP_SDC) MACRO_LIBS="$(SRAM_LIB) $(HANDOFF)/$(TILE_MODULE)_slow.lib" \
  MACRO_LIBS_TYP="$(SRAM_LIB_TYP) $(HANDOFF)/$(TILE_MODULE)_typ.lib" \
  MACRO_LIBS_FAST="$(SRAM_LIB_FAST) $(HANDOFF)/$(TILE_MODULE)_fast.lib"

# The top's final GDS already holds the tiles' layout and the SRAM cells.
$(HANDOFF_GDS): $(call handoff_input,$(TOP_DIR)/final.gds)
	@mkdir -p $(@D)
	cp $(TOP_DIR)/final.gds $@

$(HANDOFF_LEF): $(TOP_INPUTS) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF)/logs
	DESIGN=$(TOP_MODULE) BUILD_DIR=$(TOP_DIR) HANDOFF_DIR=$(HANDOFF) VIEW=lef \
	  $(PLACE_ROUTE) flow/handoff/write.tcl > $(HANDOFF)/logs/lef.log 2>&1

# $(call handoff_netlists,LEVEL,BUILD FOLDER,INPUTS)
define handoff_netlists
$(HANDOFF)/$(1).v $(HANDOFF)/$(1).pg.v &: $(3) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF)/logs
	DESIGN=$(1) BUILD_DIR=$(2) HANDOFF_DIR=$(HANDOFF) VIEW=netlist \
	  NETLIST=$(HANDOFF)/$(1).v NETLIST_SUPPLY=$(HANDOFF)/$(1).pg.v \
	  $$(PLACE_ROUTE) flow/handoff/write.tcl > $(HANDOFF)/logs/netlist_$(1).log 2>&1
endef
$(eval $(call handoff_netlists,$(TOP_MODULE),$(TOP_DIR),$(TOP_INPUTS)))
$(eval $(call handoff_netlists,$(TILE_MODULE),$(TILE_DIR),$(TILE_INPUTS)))

# Each corner's timing view of each level is written in a session of its
# own, together with the parasitics that it was timed with.
$(HANDOFF)/$(TILE_MODULE)_%.lib $(HANDOFF)/$(TILE_MODULE)_%.spef: $(TILE_INPUTS) $(TILE_SDCS) \
    $(call handoff_run_files,$(HANDOFF_TILE_RUN)) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF)/logs
	DESIGN=$(TILE_MODULE) BUILD_DIR=$(TILE_DIR) HANDOFF_DIR=$(HANDOFF) SIGNOFF_RUN=$(HANDOFF_TILE_RUN) \
	  SDC_FILE=$(TILE_SDC) VIEW=$* $(PLACE_ROUTE) flow/handoff/write.tcl > $(HANDOFF)/logs/timing_$(TILE_MODULE)_$*.log 2>&1

$(HANDOFF)/$(TOP_MODULE)_%.lib $(HANDOFF)/$(TOP_MODULE)_%.spef: $(TOP_INPUTS) $(TOP_SDCS) $(HANDOFF)/$(TILE_MODULE)_%.lib \
    $(call handoff_run_files,$(HANDOFF_RUN)) $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) VIEW=$* $(PLACE_ROUTE) flow/handoff/write.tcl > $(HANDOFF)/logs/timing_$(TOP_MODULE)_$*.log 2>&1

$(HANDOFF)/$(TOP_MODULE).%.sdc: $(TOP_INPUTS) $(TOP_SDCS) $(HANDOFF)/$(TOP_MODULE)_slow.spef $(HANDOFF)/$(TILE_MODULE)_slow.lib \
    $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF)/logs
	$(HANDOFF_ENV) SDC_FILE=constraints/$(TOP).$*.sdc SDC_OUT=$@ VIEW=sdc \
	  $(PLACE_ROUTE) flow/handoff/write.tcl > $(HANDOFF)/logs/sdc_$*.log 2>&1

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

# READ-BACK
# Each corner's timing view is read back with the LEF in a session of its
# own, with one macro instantiated. Its pins are held to the interface
# description and its port arcs to flat timing of the hand-off netlists
# and parasitics. A run passes only with exit status 0 and its PASS line,
# so that a session that stops early cannot pass.
HANDOFF_CHECK     := $(HANDOFF)/check
HANDOFF_INTERFACE ?= doc/interface.rst

handoff_liberty_slow := $(STDCELL_LIB) $(SRAM_LIB)
handoff_liberty_typ  := $(STDCELL_LIB_TYP) $(SRAM_LIB_TYP)
handoff_liberty_fast := $(STDCELL_LIB_FAST) $(SRAM_LIB_FAST)

HANDOFF_CHECK_ENV = DESIGN=$(TOP_MODULE) TILE=$(TILE_MODULE) INTERFACE=$(HANDOFF_INTERFACE) TECH_LEF=$(TECH_LEF)

$(HANDOFF_CHECK)/flat_%.txt: $(HANDOFF)/$(TOP_MODULE).v $(HANDOFF)/$(TILE_MODULE).v $(HANDOFF)/$(TOP_MODULE)_%.spef \
    $(HANDOFF)/$(TILE_MODULE)_%.spef $(TOP_SDCS) scripts/check_views.tcl $(HANDOFF_INTERFACE)
	@mkdir -p $(@D)
	@$(HANDOFF_CHECK_ENV) PART=flat CORNER=$* FLAT_TABLE=$@ LIBERTY="$(handoff_liberty_$*)" SDC_FILE=$(TOP_SDC) \
	  TOP_NETLIST=$(HANDOFF)/$(TOP_MODULE).v TILE_NETLIST=$(HANDOFF)/$(TILE_MODULE).v \
	  TOP_SPEF=$(HANDOFF)/$(TOP_MODULE)_$*.spef TILE_SPEF=$(HANDOFF)/$(TILE_MODULE)_$*.spef \
	  $(PLACE_ROUTE) scripts/check_views.tcl > $(@D)/flat_$*.log 2>&1 \
	  || { grep -E '^FAIL ' $(@D)/flat_$*.log || tail -n 5 $(@D)/flat_$*.log; exit 1; }

# $(call handoff_views_run,CORNER,LEF,LIBERTY,OUTPUT FOLDER)
handoff_views_run = mkdir -p $(4); \
  $(HANDOFF_CHECK_ENV) PART=views CORNER=$(1) FLAT_TABLE=$(HANDOFF_CHECK)/flat_$(1).txt LEF=$(2) LIBERTY=$(3) \
    ARCS=$(4)/arcs_$(1).txt $(PLACE_ROUTE) scripts/check_views.tcl > $(4)/views_$(1).log 2>&1; status=$$?; \
  grep -E '^(pins|arcs|runtime_s) ' $(4)/views_$(1).log; \
  grep -E '^(PASS|FAIL) handoff/' $(4)/views_$(1).log || echo "FAIL handoff/$(1): no verdict in $(4)/views_$(1).log"; \
  [ $$status -eq 0 ] && grep -q '^PASS handoff/' $(4)/views_$(1).log

HANDOFF_CHECKS := $(addprefix handoff-check-,$(HANDOFF_CORNERS))

.PHONY: handoff-check handoff-check-bad $(HANDOFF_CHECKS)

handoff-check: $(HANDOFF_CHECKS) lef-pins

# PINS AGAINST RELEASE 1.3
# Every pin of the top keeps release 1.3's name, direction, layer and shape.
# Its pins stand in runs/release-1.3.pins (TOP_PIN_LIST, from which the
# top's floorplan places them), which scripts/lef_pin_list.py wrote from
# that release's hand-off LEF. The bad input moves one shape of rec_valid
# by one grid step.
HANDOFF_START_LEF := $(TOP_PIN_LIST)

# The list of a release is written once, from its own hand-off LEF, as
# make lef-pin-list PIN_LIST_LEF=LEF PIN_LIST_LABEL="release ..." PIN_LIST=runs/release-N.pins
.PHONY: lef-pin-list lef-pins lef-pins-bad
lef-pin-list:
	python3 scripts/lef_pin_list.py $(PIN_LIST_LEF) --label "$(PIN_LIST_LABEL)" > $(PIN_LIST)

lef-pins: $(HANDOFF_START_LEF) $(HANDOFF_LEF)
	@python3 scripts/compare_lef_pins.py $^

# The tile's LEF pins in either grade are those of release 1.6's tile, so
# that the top's floorplan takes either grade's tile. Its list stands in
# runs/release-1.6-tile.pins, written by scripts/lef_pin_list.py from that
# release's tile abstract. The bad input moves one shape of clk.
TILE_PIN_LIST := runs/release-1.6-tile.pins

.PHONY: tile-lef-pins tile-lef-pins-bad
tile-lef-pins: $(TILE_PIN_LIST) $(TILE_LEF)
	@python3 scripts/compare_lef_pins.py $^

$(HANDOFF_CHECK)/bad/tile_pins.lef: $(TILE_LEF)
	@mkdir -p $(@D)
	awk '/^ *PIN clk$$/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.005; done = 1} {print}' $< > $@

tile-lef-pins-bad: $(TILE_PIN_LIST) $(HANDOFF_CHECK)/bad/tile_pins.lef
	@! python3 scripts/compare_lef_pins.py $^
	@echo "tile-lef-pins-bad: the moved clk shape failed the check as expected"

$(HANDOFF_CHECK)/bad/pins.lef: $(HANDOFF_LEF)
	@mkdir -p $(@D)
	awk '/^ *PIN rec_valid$$/ {pin = 1} pin && /RECT/ && !done {$$2 = $$2 + 0.005; done = 1} {print}' $< > $@

lef-pins-bad: $(HANDOFF_START_LEF) $(HANDOFF_CHECK)/bad/pins.lef
	@python3 scripts/compare_lef_pins.py $^

$(HANDOFF_CHECKS): handoff-check-%: $(HANDOFF_CHECK)/flat_%.txt $(HANDOFF_LEF) $(HANDOFF)/$(TOP_MODULE)_%.lib
	@$(call handoff_views_run,$*,$(HANDOFF_LEF),$(HANDOFF)/$(TOP_MODULE)_$*.lib,$(HANDOFF_CHECK))

# Bad views, on which the check must fail: the LEF with rec_valid moved
# from the west edge to the east edge, and the slow timing view with the
# clock-to-output delays of rec_ready 5% longer.
HANDOFF_BAD := $(HANDOFF_CHECK)/bad

$(HANDOFF_BAD)/$(TOP_MODULE).lef: $(HANDOFF_LEF)
	@mkdir -p $(@D)
	awk '/^  SIZE / {width = $$2} /^  PIN rec_valid$$/ {pin = 1} /^  END rec_valid$$/ {pin = 0} \
	  pin && /^ *RECT / {$$0 = sprintf("        RECT  %g %s %g %s ;", width - ($$4 - $$2), $$3, width, $$5)} {print}' $< > $@

$(HANDOFF_BAD)/$(TOP_MODULE)_slow.lib: $(HANDOFF)/$(TOP_MODULE)_slow.lib
	@mkdir -p $(@D)
	awk '/^    pin\("rec_ready"\)/ {pin = 1} pin && /^    }$$/ {pin = 0} pin && /cell_(rise|fall)\(/ {table = 1} \
	  table && /[0-9]\.[0-9]/ {line = $$0; $$0 = ""; \
	    while (match(line, /-?[0-9]+\.[0-9]+/)) { \
	      $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", 1.05 * substr(line, RSTART, RLENGTH)); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = $$0 line} \
	  table && /\);/ {table = 0} {print}' $< > $@

handoff-check-bad: $(HANDOFF_CHECK)/flat_slow.txt $(HANDOFF_BAD)/$(TOP_MODULE).lef $(HANDOFF_BAD)/$(TOP_MODULE)_slow.lib
	@$(call handoff_views_run,slow,$(HANDOFF_BAD)/$(TOP_MODULE).lef,$(HANDOFF_BAD)/$(TOP_MODULE)_slow.lib,$(HANDOFF_BAD))

# CLONE RECORD
# The routed slack of every row-setup candidate, from the final netlist and
# slow parasitics of each level's whole sign-off run. The records are
# committed beside the clone stage's own, with the run named in them.
CLONE_RECORDS   := runs/$(TILE)-row-clones-routed.rst runs/$(TOP)-row-clones-routed.rst
CLONE_RUN_NAME  ?= the last whole sign-off run

clone_record_env_$(TILE) = NETLIST=$(HANDOFF_TILE_RUN)/layout/final.v \
  SPEF=$(HANDOFF_TILE_RUN)/parasitics/$(flat_extraction_slow).spef SDC_FILE=$(TILE_SDC) \
  LIBERTY="$(STDCELL_LIB)"
clone_record_env_$(TOP) = NETLIST=$(HANDOFF_RUN)/layout/final.v \
  SPEF=$(HANDOFF_RUN)/parasitics/$(flat_extraction_slow).spef SDC_FILE=$(TOP_SDC) \
  LIBERTY="$(STDCELL_LIB) $(SRAM_LIB) $(firstword $(TILE_LIBS))"

# $(call clone_record_run,LEVEL,RUN NAME,RECORD,EXTRA ENVIRONMENT)
clone_record_run = env DESIGN=$(module_$(1)) LEVEL_NAME=$(1) RUN="$(2)" RECORD=$(3) $(clone_record_env_$(1)) $(4) \
    $(PLACE_ROUTE) scripts/clone_record.tcl > $(HANDOFF)/logs/clone_record_$(1)$(5).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) clone-record/' $(HANDOFF)/logs/clone_record_$(1)$(5).log \
    || echo "FAIL clone-record/$(1): no verdict in $(HANDOFF)/logs/clone_record_$(1)$(5).log"; \
  [ $$status -eq 0 ] && grep -q '^PASS clone-record/' $(HANDOFF)/logs/clone_record_$(1)$(5).log

.PHONY: clone-record clone-record-bad
clone-record:
	@mkdir -p $(HANDOFF)/logs
	@$(call clone_record_run,$(TILE),$(CLONE_RUN_NAME),runs/$(TILE)-row-clones-routed.rst)
	@$(call clone_record_run,$(TOP),$(CLONE_RUN_NAME),runs/$(TOP)-row-clones-routed.rst)

# Bad input, on which the record must stop: the tile's slow parasitics
# with the 100th net taken out.
clone-record-bad: $(FLAT_BAD_SPEF)
	@mkdir -p $(HANDOFF)/logs
	@$(call clone_record_run,$(TILE),bad,$(HANDOFF)/logs/bad-row-clones-routed.rst,SPEF=$(FLAT_BAD_SPEF),_bad)

# PORT PATH
# The worst setup path to one output port, timed on the tiles' views and
# flat, for a run record: make port-path PORT='scan_out[0]' CORNER=slow.
PORT_PATH_DIR := $(HANDOFF)/path

.PHONY: port-path
port-path:
	@mkdir -p $(PORT_PATH_DIR)
	@for part in views flat; do \
	  PART=$$part HANDOFF_DIR=$(HANDOFF) CORNER=$(CORNER) PORT='$(PORT)' DESIGN=$(TOP_MODULE) TILE=$(TILE_MODULE) \
	    LIBERTY="$(handoff_liberty_$(CORNER))" SDC_FILE=$(TOP_SDC) \
	    $(PLACE_ROUTE) scripts/port_path.tcl > $(PORT_PATH_DIR)/$$part.log 2>&1 \
	    || { tail -n 5 $(PORT_PATH_DIR)/$$part.log; exit 1; }; \
	  echo "== $$part"; grep -vE '^\[(INFO|WARNING)|^read |^generated-by' $(PORT_PATH_DIR)/$$part.log; \
	done
