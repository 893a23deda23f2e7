include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:

# KIT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM    := RM_IHPSG13_2P_256x32_c2_bm_bist

# The technology and cell LEFs are the platform's, as the sign-off command
# reads them. The kit's own technology LEF names the TopMetal via rules
# viaTop1Array and viaTop2Array, and a DEF written with it names rules that
# the sign-off command does not know.
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export STDCELL_LEF  := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export STDCELL_GDS  := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
export EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export STDCELL_LIB  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_LIB_TYP  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export THREADS

export SRAM_MASTER := $(SRAM)
export SRAM_LEF    := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
export SRAM_GDS    := $(KIT_REF)/sg13g2_sram/gds/$(SRAM).gds
SRAM_LIB      := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LIB_TYP  := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib

# SPEED GRADES AND LEVELS
# One RTL gives two speed grades: 140 MHz (clk at 7.142 ns) and 160 MHz
# (6.25 ns). GRADE selects the grade that a make call builds and checks; make
# signoff runs every grade in GRADES. A level is named after its module in the
# 140 MHz grade and after its module with _160 in the 160 MHz grade, and has
# its own constraints, settings, build folder and sign-off configuration. The
# checks' folders of the 160 MHz grade stand under build/grade_160.
GRADES ?= 140 160
GRADE  ?= 140
grade_suffix_140 :=
grade_suffix_160 := _160
ifeq ($(filter $(GRADE),$(GRADES) 140 160),)
$(error GRADE is 140 or 160, not '$(GRADE)')
endif
SUFFIX := $(grade_suffix_$(GRADE))
GRADE_BUILD := build$(if $(SUFFIX),/grade$(SUFFIX))

TILE_MODULE := raster_tile
TOP_MODULE  := palmira_rast
TILE     := $(TILE_MODULE)$(SUFFIX)
TOP      := $(TOP_MODULE)$(SUFFIX)
TILE_DIR := build/$(TILE)
TOP_DIR  := build/$(TOP)
module_$(TILE) := $(TILE_MODULE)
module_$(TOP)  := $(TOP_MODULE)

WRAPPERS := rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_bit.sv
TILE_RTL ?= rtl/raster_tile.sv $(wildcard rtl/tile_*.sv) $(WRAPPERS)
TOP_RTL  ?= $(wildcard rtl/*.sv)

# The drain and the merge slices are kept as modules, so that every one of
# their cells carries the instance name and global placement can hold them
# east of the tiles.
TOP_KEEP_MODULES := drain_engine merge_slice

TILE_SDC ?= constraints/$(TILE).func.sdc
TOP_SDC  ?= constraints/$(TOP).func.sdc
# The grade's own files and the shared ones that they read.
TILE_SDCS = $(TILE_SDC) $(filter-out $(TILE_SDC),$(sort $(wildcard constraints/$(TILE).*.sdc constraints/$(TILE_MODULE).*.sdc)))
TOP_SDCS  = $(TOP_SDC) $(filter-out $(TOP_SDC),$(sort $(wildcard constraints/$(TOP).*.sdc constraints/$(TOP_MODULE).*.sdc)))

# The port budgets in the constraints use the SDC procedures of the sign-off command.
export SDC_READ_DIR := /opt/signoff

ABSTRACT  := $(TILE_DIR)/abstract
TILE_LEF  := $(ABSTRACT)/$(TILE_MODULE).lef
TILE_LIBS := $(ABSTRACT)/$(TILE_MODULE)_slow.lib $(ABSTRACT)/$(TILE_MODULE)_typ.lib $(ABSTRACT)/$(TILE_MODULE)_fast.lib

# CONTENT STAMPS
# A stage depends on the checksums of its inputs, so that it reruns only
# when an input's content changes, not when a file is merely rewritten.
stamp = $(patsubst %,build/stamps/%.md5,$(1))

# The stamps are refreshed even under make -n, so that a dry run shows only
# the stages whose inputs really changed.
build/stamps/%.md5: % FORCE
	+@mkdir -p $(@D)
	+@md5sum $* | cmp -s - $@ || md5sum $* > $@

# Settings given on the command line are kept in a file of their own.
define settings_file
$(1): FORCE
	+@mkdir -p $$(@D)
	+@printf '%s\n' $(2) | cmp -s - $$@ || printf '%s\n' $(2) > $$@
endef

$(eval $(call settings_file,$(TILE_DIR)/synth.settings,"$(TILE_RTL)" "$(TILE_SDC)" "$(TILE_PARAMETERS)"))
$(eval $(call settings_file,$(TOP_DIR)/synth.settings,"$(TOP_RTL)" "$(TOP_SDC)" "$(TOP_KEEP_MODULES)"))

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_COMMON := tools/synth.tcl

$(TILE_DIR)/1_synth.v: $(call stamp,$(TILE_RTL) $(TILE_SDCS) $(SYNTH_COMMON) $(TILE_DIR)/synth.settings)
	@mkdir -p $(@D)/logs
	DESIGN=$(TILE_MODULE) OUT_DIR=$(TILE_DIR) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) \
	  PARAMETERS="$(TILE_PARAMETERS)" \
	  $(SYNTHESIZE) > $(TILE_DIR)/logs/1_synth.log 2>&1

$(TOP_DIR)/1_synth.v: $(call stamp,$(TOP_RTL) $(TOP_SDCS) $(SYNTH_COMMON) $(TOP_DIR)/synth.settings \
                      $(TILE_LEF) $(firstword $(TILE_LIBS)))
	@mkdir -p $(@D)/logs
	DESIGN=$(TOP_MODULE) OUT_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	  BLACKBOXES=$(TILE_MODULE) KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  MACRO_LIBS="$(firstword $(TILE_LIBS)) $(SRAM_LIB)" \
	  MACRO_LEFS="$(TILE_LEF) $(SRAM_LEF)" \
	  $(SYNTHESIZE) > $(TOP_DIR)/logs/1_synth.log 2>&1

# Cell counts of the tile at other lane counts, in scratch folders.
LANES_TRIALS := 3 4 5
lanes: $(foreach n,$(LANES_TRIALS),build/flow/lanes$(n)/1_synth.v)

build/flow/lanes%/1_synth.v: $(call stamp,$(TILE_RTL) $(TILE_SDCS) $(SYNTH_COMMON))
	@mkdir -p $(@D)/logs
	DESIGN=$(TILE_MODULE) OUT_DIR=$(@D) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) \
	  PARAMETERS="LANES=$*" \
	  $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it.
STAGES := 2_floorplan 3_scan_swap 4_grid 5_place_global 6_scan_stitch 7_place_detail 8_row_clones \
          9_spares 10_cts 11_route_global 12_route_detail 13_eco
PLACED := 8_row_clones
ROUTED := 13_eco

# A level's settings file, and in the 160 MHz grade the 140 MHz grade's file
# that it reads.
settings = $(sort flow/settings/$(1)/$(2).tcl flow/settings/$(module_$(1))/$(2).tcl)

script_2_floorplan     = flow/floorplan/$(module_$(1)).tcl $(call settings,$(1),floorplan) $(pins_$(1))
script_3_scan_swap     = flow/scan/swap.tcl
script_4_grid          = flow/grid/$(module_$(1)).tcl
script_5_place_global  = flow/place/global.tcl $(call settings,$(1),place_global)
script_6_scan_stitch   = flow/scan/stitch.tcl $(call settings,$(1),scan)
script_7_place_detail  = flow/place/detail.tcl $(call settings,$(1),place_detail)
script_8_row_clones    = flow/place/clone.tcl $(call settings,$(1),clone)
script_9_spares        = flow/spares/place.tcl $(call settings,$(1),spares)
script_10_cts          = flow/cts/tree.tcl flow/cts/feed.tcl $(call settings,$(1),cts) flow/scan/reorder.tcl $(call settings,$(1),scan)
script_11_route_global = flow/route/global.tcl $(call settings,$(1),route)
script_12_route_detail = flow/route/detail.tcl $(call settings,$(1),route)
script_13_eco          = flow/route/eco.tcl flow/route/feed_trim.tcl flow/cts/feed.tcl $(call settings,$(1),route)

input_2_floorplan      = 1_synth.v
input_3_scan_swap      = 2_floorplan.odb
input_4_grid           = 3_scan_swap.odb
input_5_place_global   = 4_grid.odb
input_6_scan_stitch    = 5_place_global.odb
input_7_place_detail   = 6_scan_stitch.odb
input_8_row_clones     = 7_place_detail.odb
input_9_spares         = 8_row_clones.odb
input_10_cts           = 9_spares.odb
input_11_route_global  = 10_cts.odb
input_12_route_detail  = 11_route_global.odb
input_13_eco           = 12_route_detail.odb

# The top's pins stay as release 1.3's hand-off LEF has them: the floorplan
# places each one from the committed list of that LEF's pins, which the
# hand-off check compares against too.
TOP_PIN_LIST := runs/release-1.3.pins
pins_$(TOP)  := $(TOP_PIN_LIST)
# The 160 MHz grade's tile places its pins from release 1.6's tile.
pins_raster_tile_160 := runs/release-1.6-tile.pins

TILE_ENV = DESIGN=$(TILE_MODULE) LEVEL_NAME=$(TILE) BUILD_DIR=$(TILE_DIR) SDC_FILE=$(TILE_SDC) PLACED=$(PLACED) ROUTED=$(ROUTED)
# The top's clock feed reads the window of the tile's register clock
# arrivals that the tile's routed stage writes.
TILE_WINDOW := $(TILE_DIR)/reports/$(ROUTED)_clock_window.txt
$(TILE_WINDOW): $(TILE_DIR)/$(ROUTED).odb ;

TOP_ENV  = DESIGN=$(TOP_MODULE) LEVEL_NAME=$(TOP) BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) ROUTED=$(ROUTED) PIN_LIST=$(TOP_PIN_LIST) \
           TILE_CLOCK_WINDOW=$(TILE_WINDOW) \
           MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" MACRO_LIBS="$(SRAM_LIB) $(word 1,$(TILE_LIBS))" \
           MACRO_LIBS_TYP="$(SRAM_LIB_TYP) $(word 2,$(TILE_LIBS))" \
           MACRO_LIBS_FAST="$(SRAM_LIB_FAST) $(word 3,$(TILE_LIBS))"

stage_inputs = $(call stamp,$(2)/$(input_$(1)) $(call script_$(1),$(3)) flow/common.tcl $(LAYOUT_HOOK_FILES) $(4))

$(foreach s,$(STAGES),$(TILE_DIR)/$(s).odb): $(TILE_DIR)/%.odb: \
    $$(call stage_inputs,$$*,$(TILE_DIR),$(TILE),$(TILE_SDCS))
	@mkdir -p $(@D)/logs $(@D)/reports
	$(TILE_ENV) STAGE=$* $(PLACE_ROUTE) $(firstword $(call script_$*,$(TILE))) \
	  > $(@D)/logs/$*.log 2>&1

$(foreach s,$(STAGES),$(TOP_DIR)/$(s).odb): $(TOP_DIR)/%.odb: \
    $$(call stage_inputs,$$*,$(TOP_DIR),$(TOP),$(TOP_SDCS) $(TILE_LEF) $(TILE_LIBS) $(TILE_WINDOW))
	@mkdir -p $(@D)/logs $(@D)/reports
	$(TOP_ENV) STAGE=$* $(PLACE_ROUTE) $(firstword $(call script_$*,$(TOP))) \
	  > $(@D)/logs/$*.log 2>&1

# FINAL VIEWS
# The sign-off command reads the DEF of the last stage and a GDS in which
# the cells' and macros' layouts are merged by KLayout.
MERGE := klayout -zz -r flow/final/merge.py

%/final.def: %/$(ROUTED).odb flow/final/write.tcl
	DESIGN=$(module_$(notdir $*)) LEVEL_NAME=$(notdir $*) BUILD_DIR=$* STAGE=$(ROUTED) $(PLACE_ROUTE) flow/final/write.tcl > $*/logs/final.log 2>&1

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def flow/final/merge.py
	DEF=$< GDS=$@ LEFS="$(TECH_LEF) $(STDCELL_LEF)" CELL_GDS="$(STDCELL_GDS)" $(MERGE) > $(TILE_DIR)/logs/gds.log 2>&1

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TILE_DIR)/final.gds flow/final/merge.py
	DEF=$< GDS=$@ LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TILE_LEF)" \
	  CELL_GDS="$(STDCELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final.gds" $(MERGE) > $(TOP_DIR)/logs/gds.log 2>&1

# TILE ABSTRACT
# The views come from the routed tile with its clock tree. Each corner's
# timing view is written in a session of its own, so that no corner takes on
# another's clock-to-output delays. OpenROAD extracts their wires, with the
# kit's rules, from the routed tile's DEF.
ABSTRACT_INPUTS = $(call stamp,$(TILE_DIR)/$(ROUTED).odb flow/abstract/write.tcl flow/common.tcl $(TILE_SDCS))
VIEW_WIRES      := $(foreach corner,slow typ fast,$(ABSTRACT)/wires_$(corner).spef)

$(TILE_LEF): $(ABSTRACT_INPUTS)
	@mkdir -p $(@D) $(TILE_DIR)/logs
	$(TILE_ENV) VIEW=lef $(PLACE_ROUTE) flow/abstract/write.tcl > $(TILE_DIR)/logs/abstract_lef.log 2>&1

$(VIEW_WIRES) &: $(call stamp,$(TILE_DIR)/$(ROUTED).def flow/abstract/extract.tcl)
	@mkdir -p $(ABSTRACT) $(TILE_DIR)/logs
	DEF=$(TILE_DIR)/$(ROUTED).def OUT=$(ABSTRACT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/abstract/extract.tcl > $(TILE_DIR)/logs/abstract_wires.log 2>&1

$(TILE_LIBS): $(ABSTRACT)/$(TILE_MODULE)_%.lib: $(ABSTRACT_INPUTS) $(call stamp,$(ABSTRACT)/wires_%.spef)
	@mkdir -p $(@D) $(TILE_DIR)/logs
	$(TILE_ENV) VIEW=$* $(PLACE_ROUTE) flow/abstract/write.tcl > $(TILE_DIR)/logs/abstract_$*.log 2>&1

# TILE VIEWS
# The top times both its modes on these views, so each corner's view must
# give every scan_in bit of the tile's LEF its setup and hold on clk and
# every scan_out bit its clock-to-output arc. The bad input is the slow view
# with the timing groups of the scan pins taken out.
TILE_VIEWS_BAD := $(GRADE_BUILD)/bad/tile_views

.PHONY: tile-views tile-views-bad
tile-views: $(TILE_LEF) $(TILE_LIBS)
	@python3 scripts/check_tile_views.py --lef $(TILE_LEF) $(TILE_LIBS)

$(TILE_VIEWS_BAD)/$(TILE_MODULE)_slow.lib: $(firstword $(TILE_LIBS))
	@mkdir -p $(@D)
	awk '/^    pin\("scan_(in|out)\[/ {pin = 1} /^    }$$/ {pin = 0} \
	  pin && /^      timing\(\) \{/ {skip = 1} skip {if (/^      }$$/) skip = 0; next} {print}' $< > $@

tile-views-bad: $(TILE_LEF) $(TILE_VIEWS_BAD)/$(TILE_MODULE)_slow.lib
	@! python3 scripts/check_tile_views.py --lef $(TILE_LEF) $(TILE_VIEWS_BAD)/$(TILE_MODULE)_slow.lib \
	  $(wordlist 2,3,$(TILE_LIBS)) > $(TILE_VIEWS_BAD)/run.log
	@cat $(TILE_VIEWS_BAD)/run.log
	@grep -q '^FAIL tile-views: 1 of 3 views lack scan arcs' $(TILE_VIEWS_BAD)/run.log
	@echo "tile-views-bad: the slow view without scan arcs failed the check as expected"

# PICTURES
# OpenROAD draws them, since the place-and-route tool writes no image. The
# copies in doc/images are refreshed by make images.
DRAW := openroad -no_init -no_splash -exit

%/placed.png: $$(call stamp,$$*/$(PLACED).def flow/picture.tcl flow/settings/$$(notdir $$*)/picture.tcl)
	QT_QPA_PLATFORM=offscreen DESIGN=$(module_$(notdir $*)) LEVEL_NAME=$(notdir $*) BUILD_DIR=$* STAGE=$(PLACED) IMAGE=$(abspath $@) \
	  MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" $(DRAW) flow/picture.tcl > $*/logs/picture.log 2>&1

%/routed.png: $$(call stamp,$$*/final.def flow/picture.tcl flow/settings/$$(notdir $$*)/picture.tcl)
	QT_QPA_PLATFORM=offscreen DESIGN=$(module_$(notdir $*)) LEVEL_NAME=$(notdir $*) BUILD_DIR=$* STAGE=final VIEW=routed IMAGE=$(abspath $@) \
	  MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" $(DRAW) flow/picture.tcl > $*/logs/picture_routed.log 2>&1

# CONGESTION MAP
# The top's gcells over capacity after global route, drawn by KLayout on the
# die with its macros from the stage's congestion report, log and DEF. BUILD
# names the folder of the routed levels, so that a map can be drawn from
# another build without writing into it, and CONGESTION_RUN names the run in
# the title.
BUILD          ?= build
CONGESTION_RUN ?=
CONGESTION_MAP := klayout -zz -r scripts/congestion_map.py
CONGESTION_LEF := $(BUILD)/$(TILE)/abstract/$(TILE_MODULE).lef
CONGESTION_IN  := $(BUILD)/$(TOP)/reports/11_congestion.rpt $(BUILD)/$(TOP)/logs/11_route_global.log \
                  $(BUILD)/$(TOP)/11_route_global.def

# $(call congestion_map,REPORT,IMAGE)
congestion_map = $(CONGESTION_MAP) -rd report=$(1) -rd log=$(word 2,$(CONGESTION_IN)) \
  -rd def_file=$(word 3,$(CONGESTION_IN)) -rd lefs="$(SRAM_LEF) $(CONGESTION_LEF)" \
  -rd sram=$(SRAM) -rd tile=$(TILE_MODULE) -rd level=$(TOP) -rd run=$(CONGESTION_RUN) -rd image=$(abspath $(2))

# The report, log and DEF come with the stage's database.
$(CONGESTION_IN): $(BUILD)/$(TOP)/11_route_global.odb ;

$(TOP_DIR)/congestion.png: $(call stamp,$(CONGESTION_IN) $(CONGESTION_LEF) scripts/congestion_map.py tools/route_log.py)
	$(call congestion_map,$(firstword $(CONGESTION_IN)),$@)

# The bad input is the report with the capacity of its first entry misspelt,
# on which the map must stop.
CONGESTION_BAD_DIR := $(GRADE_BUILD)/bad/congestion

.PHONY: congestion-map congestion-map-bad
congestion-map: $(TOP_DIR)/congestion.png

congestion-map-bad: $(firstword $(CONGESTION_IN))
	@rm -rf $(CONGESTION_BAD_DIR) && mkdir -p $(CONGESTION_BAD_DIR)
	sed '3 s/ capacity:/ capacty:/' $< > $(CONGESTION_BAD_DIR)/11_congestion.rpt
	@! $(call congestion_map,$(CONGESTION_BAD_DIR)/11_congestion.rpt,$(CONGESTION_BAD_DIR)/congestion.png) \
	  > $(CONGESTION_BAD_DIR)/run.log 2>&1
	@grep -q '^FAIL congestion-map: .* line 3 not understood' $(CONGESTION_BAD_DIR)/run.log
	@echo "congestion-map-bad: the misspelt report line stopped the map as expected"

IMAGES := $(foreach level,$(TILE) $(TOP),doc/images/$(level)_placed.png doc/images/$(level)_routed.png) \
          doc/images/$(TOP)_congestion.png

doc/images/%_placed.png: build/%/placed.png
	@mkdir -p $(@D)
	cp $< $@

doc/images/%_routed.png: build/%/routed.png
	@mkdir -p $(@D)
	cp $< $@

doc/images/%_congestion.png: build/%/congestion.png
	@mkdir -p $(@D)
	cp $< $@

# DEF files come with their databases.
%/$(PLACED).def: %/$(PLACED).odb ;

# TARGETS
.PHONY: synth-tile floorplan-tile place-tile spares-tile cts-tile route-tile final-tile abstract-tile picture-tile
.PHONY: synth-top floorplan-top place-top spares-top cts-top route-top final-top picture-top
.PHONY: tile top all lanes model ci versions images
.PHONY: $(addprefix tile-,$(STAGES)) $(addprefix top-,$(STAGES))

# One stage of one level, as make tile-5_place_global or top-7_place_detail.
$(addprefix tile-,$(STAGES)): tile-%: $(TILE_DIR)/%.odb
$(addprefix top-,$(STAGES)): top-%: $(TOP_DIR)/%.odb

synth-tile:     $(TILE_DIR)/1_synth.v
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
place-tile:     $(TILE_DIR)/$(PLACED).odb
spares-tile:    $(TILE_DIR)/9_spares.odb
cts-tile:       $(TILE_DIR)/10_cts.odb
route-tile:     $(TILE_DIR)/$(ROUTED).odb
final-tile:     $(TILE_DIR)/final.def $(TILE_DIR)/final.gds
abstract-tile:  $(TILE_LEF) $(TILE_LIBS)
picture-tile:   $(TILE_DIR)/placed.png $(TILE_DIR)/routed.png
tile:           final-tile abstract-tile picture-tile

synth-top:      $(TOP_DIR)/1_synth.v
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
place-top:      $(TOP_DIR)/$(PLACED).odb
spares-top:     $(TOP_DIR)/9_spares.odb
cts-top:        $(TOP_DIR)/10_cts.odb
route-top:      $(TOP_DIR)/$(ROUTED).odb
final-top:      $(TOP_DIR)/final.def $(TOP_DIR)/final.gds
picture-top:    $(TOP_DIR)/placed.png $(TOP_DIR)/routed.png
top:            final-top picture-top

# The top's floorplan must stop on a pin list that lacks a port of the
# netlist: the bad input is release 1.3's list without rec_valid.
FLOORPLAN_BAD_DIR := $(GRADE_BUILD)/bad/floorplan_pins

.PHONY: floorplan-pins-bad
floorplan-pins-bad: $(TOP_DIR)/1_synth.v $(TILE_LEF) $(TILE_LIBS)
	@rm -rf $(FLOORPLAN_BAD_DIR) && mkdir -p $(FLOORPLAN_BAD_DIR)/reports $(FLOORPLAN_BAD_DIR)/logs
	cp $(TOP_DIR)/1_synth.v $(FLOORPLAN_BAD_DIR)/
	awk '/^PIN rec_valid$$/ {skip = 1} !skip {print} skip && /^END rec_valid$$/ {skip = 0}' \
	  $(TOP_PIN_LIST) > $(FLOORPLAN_BAD_DIR)/pins.lef
	@! $(TOP_ENV) BUILD_DIR=$(FLOORPLAN_BAD_DIR) PIN_LIST=$(FLOORPLAN_BAD_DIR)/pins.lef STAGE=2_floorplan \
	  $(PLACE_ROUTE) flow/floorplan/$(TOP_MODULE).tcl > $(FLOORPLAN_BAD_DIR)/logs/2_floorplan.log 2>&1
	@grep -q "pins: the netlist's ports and the pin list" $(FLOORPLAN_BAD_DIR)/logs/2_floorplan.log
	@echo "floorplan-pins-bad: the list without rec_valid stopped the floorplan as expected"

# The top's floorplan check must fail on a queue macro turned with its pins
# facing the west edge: the bad input is the final DEF with u_queue's
# orientation E.
FLOORPLAN_QUEUE_BAD := $(GRADE_BUILD)/bad/floorplan_queue/final.def

.PHONY: floorplan-queue-bad
floorplan-queue-bad: $(TOP_DIR)/final.def
	@mkdir -p $(dir $(FLOORPLAN_QUEUE_BAD))
	sed -E '/^ *- u_queue\.u_ram\.u_macro /s/\) W ;/) E ;/' $< > $(FLOORPLAN_QUEUE_BAD)
	@grep -q '^ *- u_queue\.u_ram\.u_macro .*) E ;' $(FLOORPLAN_QUEUE_BAD)
	@! python3 scripts/check_floorplan.py $(TOP_MODULE) $(FLOORPLAN_QUEUE_BAD) flow/common.tcl \
	  > $(dir $(FLOORPLAN_QUEUE_BAD))/check.log 2>&1
	@grep -q '^FAIL macros/u_queue.u_ram.u_macro: orientation E, wanted W' $(dir $(FLOORPLAN_QUEUE_BAD))/check.log
	@echo "floorplan-queue-bad: the queue macro facing west failed the check as expected"

all: tile top

images: $(IMAGES)

model:
	python3 model/gen_cases.py

# CONTINUOUS INTEGRATION
# Every step stops the run when it fails, and each sign-off run writes to a
# folder of its own. The top runs its bench, coverage and mutants, and the
# unit bench of the snapshot crossing runs on revision C and on release
# 1.4's apb_bridge, where it must fail. The top's floorplan is built too,
# because only the top holds macros for the floorplan checks to judge. The tile's abstract comes from its routed
# database, so the run routes the tile before the top's synthesis. The
# top's early run reads its synthesized netlist.
SIGNOFF := signoff run
CI_OUT  := build/signoff

ci:
	$(SIGNOFF) signoff/$(TILE).toml --only lock,design,bench,mutants --out $(CI_OUT)/ci_$(TILE) -j $(THREADS)
	$(SIGNOFF) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ci_$(TOP) -j $(THREADS)
	$(MAKE) snapshot-check snapshot-check-release-1.4
	$(MAKE) xcheck-rtl
	$(MAKE) grade-designs
	@for grade in $(GRADES); do $(MAKE) --no-print-directory ci-layout GRADE=$$grade || exit 1; done

# The layout part of CI for one grade: the placed tile, its equivalence,
# chains and floorplan, the scan arcs of its timing views, and both levels'
# early runs. The 160 MHz grade's design files are checked here too, since
# the RTL checks above read the 140 MHz grade's.
.PHONY: ci-layout
ci-layout:
	$(if $(SUFFIX),$(SIGNOFF) signoff/$(TILE).toml --only design --out $(CI_OUT)/ci_$(TILE) -j $(THREADS))
	$(if $(SUFFIX),$(SIGNOFF) signoff/$(TOP).toml --only design --out $(CI_OUT)/ci_$(TOP) -j $(THREADS))
	$(MAKE) place-tile
	$(MAKE) equiv-tile
	$(MAKE) scan-check-tile
	python3 scripts/check_floorplan.py $(TILE_MODULE) $(TILE_DIR)/$(PLACED).def flow/common.tcl
	python3 scripts/check_fanout.py $(TILE_DIR)/$(PLACED).def
	$(SIGNOFF) signoff/$(TILE).toml --early $(TILE_DIR)/$(PLACED).def --out $(CI_OUT)/ci_$(TILE).early -j $(THREADS)
	$(MAKE) abstract-tile floorplan-top
	$(MAKE) tile-views
	$(SIGNOFF) signoff/$(TOP).toml --early $(TOP_DIR)/1_synth.v --out $(CI_OUT)/ci_$(TOP).early -j $(THREADS)

# RELEASE DEFS
# While rtl/ is the release's, each grade's final tile DEF must equal
# release 1.7's bit for bit: release 1.8 lays out the top anew and keeps the
# tiles. The bad input is a copy of the build's tile DEF with one character
# changed.
RELEASE_DEFS := runs/release-1.7-tiles$(SUFFIX).md5

.PHONY: release-defs release-defs-bad
release-defs:
	python3 scripts/check_release_defs.py $(RELEASE_DEFS)

release-defs-bad:
	@rm -rf $(GRADE_BUILD)/bad/release_defs && mkdir -p $(GRADE_BUILD)/bad/release_defs/$(TILE_DIR)
	cp -r rtl $(GRADE_BUILD)/bad/release_defs/
	sed '1s/^/#/' $(TILE_DIR)/final.def > $(GRADE_BUILD)/bad/release_defs/$(TILE_DIR)/final.def
	@! python3 scripts/check_release_defs.py $(RELEASE_DEFS) --root $(GRADE_BUILD)/bad/release_defs
	@echo "release-defs-bad: the changed tile DEF failed the check as expected"

# VIA CURRENT
# The sign-off command's drop analysis writes the current of every via of
# the top's grid, and judges no current density. The largest current on
# each cut layer, over the fewest cuts of the grid's vias there, must stay
# within the technology LEF's limit, read per cut and per square micron of
# cut. The bad input is the analysis with one Via1 current raised a
# hundredfold.
VIA_CURRENTS = $(CI_OUT)/$(TOP)/ir/VDD.current.csv $(CI_OUT)/$(TOP)/ir/VSS.current.csv

.PHONY: via-current via-current-bad
via-current:
	python3 scripts/check_via_current.py $(TECH_LEF) $(TOP_DIR)/final.def $(VIA_CURRENTS)

via-current-bad:
	@mkdir -p $(GRADE_BUILD)/bad/via_current
	awk -F, 'BEGIN {OFS = ","} NR > 1 && !done && $$1 == "Metal1" && $$4 == "Metal2" {$$7 = $$7 * 100; done = 1} {print}' \
	  $(firstword $(VIA_CURRENTS)) > $(GRADE_BUILD)/bad/via_current/VDD.current.csv
	@! python3 scripts/check_via_current.py $(TECH_LEF) $(TOP_DIR)/final.def $(GRADE_BUILD)/bad/via_current/VDD.current.csv \
	  > $(GRADE_BUILD)/bad/via_current/check.log
	@grep -q '^FAIL via-current/Via1' $(GRADE_BUILD)/bad/via_current/check.log
	@echo "via-current-bad: the raised Via1 current failed the check as expected"

# GRADE DESIGN FILES
# The 160 MHz grade's design files are written by scripts/grade_designs.py
# from the 140 MHz grade's, and must equal what it writes. The bad input is
# a copy of the design files with the 160 MHz tile's clock at 7 ns.
.PHONY: grade-designs grade-designs-bad
grade-designs:
	python3 scripts/grade_designs.py --check

grade-designs-bad:
	@rm -rf $(GRADE_BUILD)/bad/designs && mkdir -p $(GRADE_BUILD)/bad/designs
	cp designs/*.json $(GRADE_BUILD)/bad/designs/
	sed -i 's/"period_ns": 6.25/"period_ns": 7.0/' $(GRADE_BUILD)/bad/designs/raster_tile_160.json
	@! python3 scripts/grade_designs.py --check --designs $(GRADE_BUILD)/bad/designs
	@echo "grade-designs-bad: the changed clock failed the check as expected"

versions:
	@$(TOOL_VERSIONS)

include tools/equiv.mk

# SCAN AND X CHECKS
# The scan check shifts a random sequence through every chain of each
# level's netlist after the clock tree stage, where the chains take their
# last order, with the tile's own netlist inside the top, and compares each
# measured length with that stage's chain report. The X check
# runs the top from an unknown state through both resets, idle time and the
# basic case, on the RTL and on the synthesized netlists, and fails on any
# unknown control output. Logs are kept in build/dft.
DFT_DIR    := $(GRADE_BUILD)/dft
SCAN_STAGE ?= 10_cts
KIT_MODELS := tb/kit_models.f
X_CASE     ?= tests/cases/basic

SCAN_TILE_NETLIST := $(DFT_DIR)/$(TILE)/$(SCAN_STAGE).v
SCAN_TOP_NETLIST  := $(DFT_DIR)/$(TOP)/$(SCAN_STAGE).v
TILE_CHAINS       := $(TILE_DIR)/reports/$(SCAN_STAGE)_chains.txt
TOP_CHAINS        := $(TOP_DIR)/reports/$(SCAN_STAGE)_chains.txt

$(DFT_DIR)/%.v: build/%.odb flow/netlist.tcl
	@mkdir -p $(@D)
	DESIGN=$(module_$(notdir $(*D))) LEVEL_NAME=$(notdir $(*D)) BUILD_DIR=build/$(*D) STAGE=$(notdir $*) NETLIST=$@ \
	  $(PLACE_ROUTE) flow/netlist.tcl > $(@D)/netlist.log 2>&1

# $(call scan_run,LEVEL,NETLISTS,CHAIN ARGUMENTS,LOG)
scan_run = $(call simulate,scan_shift_tb,$(call sim_files,$(KIT_MODELS)) $(SIM_NETLIST) \
             $(call sim_parameter,TOP=$(1)) $(2) tb/scan_shift_tb.sv $(3)) > $(4) 2>&1 \
           || { tail -n 40 $(4); exit 1; }; tail -n 36 $(4)

# $(call x_run,FILES,LOG)
x_run = $(call simulate,xcheck_tb,$(call sim_files,$(KIT_MODELS)) $(1) tb/xcheck_tb.sv +cases=$(X_CASE)) \
          > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }; tail -n 12 $(2)

.PHONY: scan-check scan-check-tile scan-check-top xcheck xcheck-rtl xcheck-netlist dft-checks
.PHONY: scan-check-bad xcheck-bad

scan-check-tile: $(SCAN_TILE_NETLIST) $(TILE_DIR)/$(SCAN_STAGE).odb
	$(call scan_run,0,$(SCAN_TILE_NETLIST),+chains=$(TILE_CHAINS),$(DFT_DIR)/$(TILE)/scan_shift.log)

scan-check-top: $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) $(TOP_DIR)/$(SCAN_STAGE).odb
	$(call scan_run,1,$(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST),+chains=$(TOP_CHAINS) +tile_chains=$(TILE_CHAINS),$(DFT_DIR)/$(TOP)/scan_shift.log)

scan-check: scan-check-tile scan-check-top

xcheck-rtl:
	@mkdir -p $(DFT_DIR)/xcheck
	$(call x_run,$(TOP_RTL),$(DFT_DIR)/xcheck/rtl.log)

xcheck-netlist: $(TILE_DIR)/1_synth.v $(TOP_DIR)/1_synth.v
	@mkdir -p $(DFT_DIR)/xcheck
	$(call x_run,$(SIM_NETLIST) $(TILE_DIR)/1_synth.v $(TOP_DIR)/1_synth.v,$(DFT_DIR)/xcheck/netlist.log)

xcheck: xcheck-rtl xcheck-netlist

dft-checks: scan-check xcheck

# Bad inputs, on which both checks must fail: a tile netlist with the scan
# input of one flop tied low, and the RTL with the reset of apb_pready taken
# out.
$(DFT_DIR)/bad/$(TILE).v: $(SCAN_TILE_NETLIST) tests/cases/checks/break_chain.py
	@mkdir -p $(@D)
	python3 tests/cases/checks/break_chain.py $< $@

$(DFT_DIR)/bad/apb_regs.sv: rtl/apb_regs.sv tests/cases/checks/drop_reset.py
	@mkdir -p $(@D)
	python3 tests/cases/checks/drop_reset.py $< $@ apb_pready

scan-check-bad: $(DFT_DIR)/bad/$(TILE).v
	$(call scan_run,0,$<,+chains=$(TILE_CHAINS),$(DFT_DIR)/bad/scan_shift.log)

xcheck-bad: $(DFT_DIR)/bad/apb_regs.sv
	$(call x_run,$(filter-out rtl/apb_regs.sv,$(TOP_RTL)) $<,$(DFT_DIR)/bad/xcheck.log)

# FLAT TIMING
# Both levels are timed as one design, with every tile instance read from
# the tile's own netlist and parasitics instead of its timing view. The
# inputs are those of the last whole sign-off run of each level. The slow
# corner reads the maximum RC extraction and the fast corner the minimum.
FLAT_DIR      := $(GRADE_BUILD)/flat
FLAT_TOP_RUN  ?= $(CI_OUT)/$(TOP)
FLAT_TILE_RUN ?= $(CI_OUT)/$(TILE)
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast
FLAT_RUNS     := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

flat_liberty_slow    := $(STDCELL_LIB) $(SRAM_LIB)
flat_liberty_fast    := $(STDCELL_LIB_FAST) $(SRAM_LIB_FAST)
flat_extraction_slow := slow_1p08V_125C
flat_extraction_fast := fast_1p32V_m40C

flat_mode   = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF and FLAT_TILE_SPEF
# replace one input of every run, for scratch copies.
flat_env = RUN=$(1) DESIGN=$(TOP_MODULE) TILE=$(TILE_MODULE) REPORT=$(FLAT_DIR)/$(1).rpt \
  LIBERTY="$(flat_liberty_$(call flat_corner,$(1)))" \
  TOP_NETLIST=$(or $(FLAT_TOP_NETLIST),$(FLAT_TOP_RUN)/layout/final.v) \
  TILE_NETLIST=$(or $(FLAT_TILE_NETLIST),$(FLAT_TILE_RUN)/layout/final.v) \
  TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(FLAT_TOP_RUN)/parasitics/$(flat_extraction_$(call flat_corner,$(1))).spef) \
  TILE_SPEF=$(or $(FLAT_TILE_SPEF),$(FLAT_TILE_RUN)/parasitics/$(flat_extraction_$(call flat_corner,$(1))).spef) \
  SDC_FILE=constraints/$(TOP).$(call flat_mode,$(1)).sdc

.PHONY: flat-timing flat-timing-bad $(addprefix flat-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-,$(FLAT_RUNS))

# A run passes only with exit status 0 and its PASS line, so that a timer
# that stops early cannot pass.
$(addprefix flat-,$(FLAT_RUNS)): flat-%:
	@mkdir -p $(FLAT_DIR)
	@$(call flat_env,$*) $(PLACE_ROUTE) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) flat/' $(FLAT_DIR)/$*.log || echo "FAIL flat/$*: no verdict in $(FLAT_DIR)/$*.log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS flat/' $(FLAT_DIR)/$*.log

# Bad input, on which the check must fail: the tile's slow parasitics with
# the 100th net taken out.
FLAT_BAD_SPEF := $(FLAT_DIR)/bad/$(TILE)_$(flat_extraction_slow).spef

$(FLAT_BAD_SPEF): $(FLAT_TILE_RUN)/parasitics/$(flat_extraction_slow).spef
	@mkdir -p $(@D)
	awk '/^\*D_NET /{count++} count == 100 && !done {if (/^\*END/) done = 1; next} {print}' $< > $@

flat-timing-bad: $(FLAT_BAD_SPEF)
	$(MAKE) --no-print-directory flat-func_slow FLAT_DIR=$(FLAT_DIR)/bad FLAT_TILE_SPEF=$<

# SIGN-OFF
# make signoff signs off every grade in GRADES, one after the other, and
# fails if any grade fails; make signoff GRADES=160 signs off one grade. For
# each grade, signoff-grade rebuilds both levels, runs the sign-off command on
# the tile and then on the top (the top's levels check reads the tile's run),
# and then the project's own checks. After the build every step runs even where
# an earlier one failed. Its exit status and verdict go to $(VERDICTS), the
# sign-off command's verdict as it printed it. The target fails if any step
# exited non-zero or if either level's verdict is other than SIGNOFF PASS,
# so SIGNOFF OPEN (exit 0) fails it too.
CHECK_LOGS := $(FLAT_DIR)/checks
VERDICTS   := $(CHECK_LOGS)/verdicts.txt

# $(call check_step,NAME,COMMAND)
check_step = ( $(2) ) > $(CHECK_LOGS)/$(1).log 2>&1; status=$$?; \
  verdict=$$(grep -E '^SIGNOFF [A-Z]+' $(CHECK_LOGS)/$(1).log | tail -n 1); \
  [ -n "$$verdict" ] || verdict=$$([ $$status -eq 0 ] && echo PASS || echo FAIL); \
  printf '%-16s exit %-3s %s\n' $(1) $$status "$$verdict" | tee -a $(VERDICTS)

.PHONY: signoff signoff-grade project-checks

# SIGNOFF_FLAGS goes to both sign-off runs: --release for a release, or
# --record after a change that moves the figures.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory signoff-grade GRADE=$$grade || status=1; \
	done; exit $$status

signoff-grade:
	$(MAKE) all
	@mkdir -p $(CHECK_LOGS)
	@rm -f $(VERDICTS)
	@$(call check_step,signoff-tile,$(SIGNOFF) signoff/$(TILE).toml -j $(THREADS) $(SIGNOFF_FLAGS))
	@$(call check_step,signoff-top,$(SIGNOFF) signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_FLAGS))
	@$(MAKE) --no-print-directory project-checks KEEP_VERDICTS=1; status=$$?; \
	  if [ $$(grep -cE '^signoff-(tile|top) +exit 0 +SIGNOFF PASS ' $(VERDICTS)) -ne 2 ]; then \
	    echo "signoff: not every level of the $(GRADE) MHz grade gives SIGNOFF PASS"; exit 1; \
	  fi; exit $$status

# EXTRA DRC RULES
# The kit's extra rules, which a release of this size leaves out, run once on
# each level's final GDS in a drc run of their own: the tile's configuration
# takes them outside a release, the top's from its own file.
.PHONY: drc-extra drc-extra-tile drc-extra-top
drc-extra: drc-extra-tile drc-extra-top

drc-extra-tile:
	$(SIGNOFF) signoff/$(TILE).toml --only drc --out $(CI_OUT)/$(TILE)_extra -j $(THREADS)

drc-extra-top:
	$(SIGNOFF) signoff/$(TOP)_extra.toml --only drc --out $(CI_OUT)/$(TOP)_extra -j $(THREADS)

# The project's own checks, flat timing, clock latency and scan among them,
# and the proofs behind the mutants that survive.
# The floorplan check reads the tile's placement, because its utilization
# target is set for the placed tile, before the clock tree and the hold
# buffers. The top's final DEF needs the macros' LEFs for the fanout check.
project-checks:
	@mkdir -p $(CHECK_LOGS)
	@$(if $(KEEP_VERDICTS),,rm -f $(VERDICTS))
	@$(call check_step,flat-timing,$(MAKE) --no-print-directory -k flat-timing)
	@$(call check_step,dft-checks,$(MAKE) --no-print-directory dft-checks)
	@$(call check_step,floorplan-tile,python3 scripts/check_floorplan.py $(TILE_MODULE) $(TILE_DIR)/$(PLACED).def flow/common.tcl)
	@$(call check_step,floorplan-top,python3 scripts/check_floorplan.py $(TOP_MODULE) $(TOP_DIR)/final.def flow/common.tcl)
	@$(call check_step,fanout-tile,python3 scripts/check_fanout.py $(TILE_DIR)/final.def)
	@$(call check_step,fanout-top,python3 scripts/check_fanout.py $(TOP_DIR)/final.def --lef $(SRAM_LEF) --lef $(TILE_LEF))
	@$(call check_step,ir-sum,python3 scripts/check_ir_sum.py $(CI_OUT)/$(TILE)/report.json $(CI_OUT)/$(TOP)/report.json)
	@$(call check_step,via-current,$(MAKE) --no-print-directory via-current)
	@$(call check_step,clock-report,$(MAKE) --no-print-directory clock-report)
	@$(call check_step,power-groups,$(MAKE) --no-print-directory power-groups)
	@$(call check_step,hold-buffers,$(MAKE) --no-print-directory hold-buffers)
	@$(call check_step,reset-race,$(MAKE) --no-print-directory -k reset-race)
	@$(call check_step,proofs,$(MAKE) --no-print-directory proofs check-feeder_start)
	@$(call check_step,lef-pins,$(MAKE) --no-print-directory lef-pins)
	@$(call check_step,tile-lef-pins,$(MAKE) --no-print-directory tile-lef-pins)
	@$(call check_step,tile-views,$(MAKE) --no-print-directory tile-views)
	@$(call check_step,grade-designs,$(MAKE) --no-print-directory grade-designs)
	@$(call check_step,release-defs,$(MAKE) --no-print-directory release-defs)
	@! grep -qv ' exit 0 ' $(VERDICTS)

# PATH CLASSES
# The worst setup path of each pair of start and end unit at the slow corner,
# with its logic depth, wire share and clock skew: on each level's placed
# stage with estimated wires, and on its last whole sign-off run with that
# run's parasitics. The sign-off command's Liberty is read. The bad input is
# the tile's placed stage with a constraints file that does not exist.
PATH_DIR      := $(GRADE_BUILD)/paths
PATH_LIB      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
path_env_tile  = LEFS="$(TECH_LEF) $(STDCELL_LEF)" LIBERTY="$(PATH_LIB)" SDC_FILE=$(TILE_SDC)
path_env_top   = LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TILE_LEF)" \
                 LIBERTY="$(PATH_LIB) $(SRAM_LIB) $(firstword $(TILE_LIBS))" SDC_FILE=$(TOP_SDC)
path_placed    = DATABASE=$(1)/$(PLACED).def
path_routed    = DATABASE=$(CI_OUT)/$(2)/layout/final.def SPEF=$(CI_OUT)/$(2)/parasitics/$(flat_extraction_slow).spef

# $(call path_run,LEVEL,VIEW,INPUTS)
path_run = $(path_env_$(1)) $(3) LABEL=$(1)_$(2) REPORT=$(PATH_DIR)/$(1)_$(2).txt \
  $(PLACE_ROUTE) scripts/path_classes.tcl > $(PATH_DIR)/$(1)_$(2).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) path-classes/' $(PATH_DIR)/$(1)_$(2).log || echo "FAIL path-classes/$(1)_$(2): no verdict"; \
  [ $$status -eq 0 ] && cat $(PATH_DIR)/$(1)_$(2).txt

.PHONY: path-classes path-classes-bad
path-classes:
	@mkdir -p $(PATH_DIR)
	@$(call path_run,tile,placed,$(call path_placed,$(TILE_DIR)))
	@$(call path_run,tile,routed,$(call path_routed,,$(TILE)))
	@$(call path_run,top,placed,$(call path_placed,$(TOP_DIR)))
	@$(call path_run,top,routed,$(call path_routed,,$(TOP)))

path-classes-bad:
	@mkdir -p $(PATH_DIR)/bad
	@! $(path_env_tile) SDC_FILE=$(PATH_DIR)/bad/missing.sdc DATABASE=$(TILE_DIR)/$(PLACED).def LABEL=bad \
	  REPORT=$(PATH_DIR)/bad/report.txt $(PLACE_ROUTE) scripts/path_classes.tcl > $(PATH_DIR)/bad/run.log 2>&1
	@grep -q '^FAIL path-classes/bad: missing' $(PATH_DIR)/bad/run.log
	@echo "path-classes-bad: the missing constraints stopped the script as expected"

# CELL CLASSES
# Cells by class and their area in both grades' final DEFs, for the 160 MHz
# grade's comparison with the 140 MHz grade. Both grades must be laid out.
# The bad input is the tile's DEF with one cell's master renamed to one that
# no LEF gives, on which the script must stop.
CELL_DIR     := build/cells
CELL_LEFS    := --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --lef build/raster_tile/abstract/raster_tile.lef
CELL_DESIGNS := raster_tile=build/raster_tile/final.def raster_tile_160=build/raster_tile_160/final.def \
                palmira_rast=build/palmira_rast/final.def palmira_rast_160=build/palmira_rast_160/final.def

.PHONY: cell-classes cell-classes-bad
cell-classes:
	@mkdir -p $(CELL_DIR)
	python3 scripts/cell_classes.py $(CELL_LEFS) $(CELL_DESIGNS) | tee $(CELL_DIR)/cell-classes.txt

cell-classes-bad:
	@mkdir -p $(CELL_DIR)/bad
	sed '0,/ sg13g2_o21ai_1 / s// sg13g2_no_such_cell_1 /' build/raster_tile/final.def > $(CELL_DIR)/bad/raster_tile.def
	@! python3 scripts/cell_classes.py $(CELL_LEFS) bad=$(CELL_DIR)/bad/raster_tile.def > $(CELL_DIR)/bad/run.log
	@grep -q '^FAIL cell-classes: .*no LEF gives the size of sg13g2_no_such_cell_1' $(CELL_DIR)/bad/run.log
	@echo "cell-classes-bad: the unknown master stopped the script as expected"

# WORST PATHS
# The five worst setup and hold paths of each level's last whole sign-off
# run, for the run records. The bad input is a copy of the tile's run with
# the slack line of the first slow func setup path taken out, on which the
# script must stop.
WORST_DIR := $(GRADE_BUILD)/worst

.PHONY: worst-paths worst-paths-bad
worst-paths:
	@mkdir -p $(WORST_DIR)
	python3 scripts/worst_paths.py $(CI_OUT)/$(TILE) | tee $(WORST_DIR)/$(TILE).txt
	python3 scripts/worst_paths.py $(CI_OUT)/$(TOP) | tee $(WORST_DIR)/$(TOP).txt

worst-paths-bad:
	@rm -rf $(WORST_DIR)/bad && mkdir -p $(WORST_DIR)/bad
	cp -r $(CI_OUT)/$(TILE)/timing $(WORST_DIR)/bad/
	awk '/slack \((MET|VIOLATED)\)/ && !done {done = 1; next} {print}' \
	  $(CI_OUT)/$(TILE)/timing/func/slow_1p08V_125C/setup.rpt > $(WORST_DIR)/bad/timing/func/slow_1p08V_125C/setup.rpt
	python3 scripts/worst_paths.py $(WORST_DIR)/bad

include clock.mk
include handoff.mk
include power.mk
include tests/proofs/proofs.mk
include tests/snapshot/snapshot.mk
include tests/snapshot/reset_race.mk
