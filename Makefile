include tools/tools.mk

.DELETE_ON_ERROR:
.SECONDEXPANSION:

# KIT
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM    := RM_IHPSG13_2P_256x32_c2_bm_bist

export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF     := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export STDCELL_LIB  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_LIB_TYP  := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_LIB_FAST := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export THREADS

SRAM_LEF := $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef
SRAM_LIB := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# LEVELS
TILE     := raster_tile
TOP      := palmira_rast
TILE_DIR := build/$(TILE)
TOP_DIR  := build/$(TOP)

WRAPPERS := rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_bit.sv
TILE_RTL ?= rtl/raster_tile.sv $(wildcard rtl/tile_*.sv) $(WRAPPERS)
TOP_RTL  ?= $(wildcard rtl/*.sv)
# The drain and the merge slices are kept as modules, so that every one of
# their cells carries the instance name and global placement can be guided
# by unit.
TOP_KEEP_MODULES := drain_engine merge_slice

TILE_SDC ?= constraints/$(TILE).func.sdc
TOP_SDC  ?= constraints/$(TOP).func.sdc
TILE_SDCS = $(TILE_SDC) $(filter-out $(TILE_SDC),$(wildcard constraints/$(TILE).*.sdc))
TOP_SDCS  = $(TOP_SDC) $(filter-out $(TOP_SDC),$(wildcard constraints/$(TOP).*.sdc))

# The port budgets in the constraints use the SDC procedures of the sign-off command.
export SDC_READ_DIR := /opt/signoff

ABSTRACT  := $(TILE_DIR)/abstract
TILE_LEF  := $(ABSTRACT)/$(TILE).lef
TILE_LIBS := $(ABSTRACT)/$(TILE)_slow.lib $(ABSTRACT)/$(TILE)_typ.lib $(ABSTRACT)/$(TILE)_fast.lib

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
	DESIGN=$(TILE) OUT_DIR=$(TILE_DIR) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) \
	  PARAMETERS="$(TILE_PARAMETERS)" \
	  $(SYNTHESIZE) > $(TILE_DIR)/logs/1_synth.log 2>&1

$(TOP_DIR)/1_synth.v: $(call stamp,$(TOP_RTL) $(TOP_SDCS) $(SYNTH_COMMON) $(TOP_DIR)/synth.settings \
                      $(TILE_LEF) $(firstword $(TILE_LIBS)))
	@mkdir -p $(@D)/logs
	DESIGN=$(TOP) OUT_DIR=$(TOP_DIR) RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
	  BLACKBOXES=$(TILE) KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  MACRO_LIBS="$(firstword $(TILE_LIBS)) $(SRAM_LIB)" \
	  MACRO_LEFS="$(TILE_LEF) $(SRAM_LEF)" \
	  $(SYNTHESIZE) > $(TOP_DIR)/logs/1_synth.log 2>&1

# Cell counts of the tile at other lane counts, in scratch folders.
LANES_TRIALS := 3 4 5
lanes: $(foreach n,$(LANES_TRIALS),build/flow/lanes$(n)/1_synth.v)

build/flow/lanes%/1_synth.v: $(call stamp,$(TILE_RTL) $(TILE_SDCS) $(SYNTH_COMMON))
	@mkdir -p $(@D)/logs
	DESIGN=$(TILE) OUT_DIR=$(@D) RTL_FILES="$(TILE_RTL)" SDC_FILE=$(TILE_SDC) \
	  PARAMETERS="LANES=$*" \
	  $(SYNTHESIZE) > $(@D)/logs/1_synth.log 2>&1

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with
# a DEF beside it.
STAGES := 2_floorplan 3_scan_swap 4_grid 5_place_global 6_scan_stitch 7_place_detail

script_2_floorplan     = flow/floorplan/$(1).tcl
script_3_scan_swap     = flow/scan/swap.tcl
script_4_grid          = flow/grid/$(1).tcl
script_5_place_global  = flow/place/global.tcl flow/settings/$(1)/place_global.tcl
script_6_scan_stitch   = flow/scan/stitch.tcl flow/settings/$(1)/scan.tcl
script_7_place_detail  = flow/place/detail.tcl flow/settings/$(1)/place_detail.tcl

input_2_floorplan      = 1_synth.v
input_3_scan_swap      = 2_floorplan.odb
input_4_grid           = 3_scan_swap.odb
input_5_place_global   = 4_grid.odb
input_6_scan_stitch    = 5_place_global.odb
input_7_place_detail   = 6_scan_stitch.odb

TILE_ENV = DESIGN=$(TILE) BUILD_DIR=$(TILE_DIR) SDC_FILE=$(TILE_SDC)
TOP_ENV  = DESIGN=$(TOP) BUILD_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) \
           MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" MACRO_LIBS="$(SRAM_LIB) $(firstword $(TILE_LIBS))"

stage_inputs = $(call stamp,$(2)/$(input_$(1)) $(call script_$(1),$(3)) flow/common.tcl $(4))

$(foreach s,$(STAGES),$(TILE_DIR)/$(s).odb): $(TILE_DIR)/%.odb: \
    $$(call stage_inputs,$$*,$(TILE_DIR),$(TILE),$(TILE_SDCS))
	@mkdir -p $(@D)/logs $(@D)/reports
	$(TILE_ENV) STAGE=$* $(PLACE_ROUTE) $(firstword $(call script_$*,$(TILE))) \
	  > $(@D)/logs/$*.log 2>&1

$(foreach s,$(STAGES),$(TOP_DIR)/$(s).odb): $(TOP_DIR)/%.odb: \
    $$(call stage_inputs,$$*,$(TOP_DIR),$(TOP),$(TOP_SDCS) $(TILE_LEF) $(firstword $(TILE_LIBS)))
	@mkdir -p $(@D)/logs $(@D)/reports
	$(TOP_ENV) STAGE=$* $(PLACE_ROUTE) $(firstword $(call script_$*,$(TOP))) \
	  > $(@D)/logs/$*.log 2>&1

# TILE ABSTRACT
# Each corner's timing view is written in a session of its own, so that no
# corner takes on another's clock-to-output delays.
$(TILE_LEF): $(call stamp,$(TILE_DIR)/7_place_detail.odb flow/abstract/write.tcl flow/common.tcl $(TILE_SDCS))
	@mkdir -p $(@D) $(TILE_DIR)/logs
	$(TILE_ENV) VIEW=lef $(PLACE_ROUTE) flow/abstract/write.tcl > $(TILE_DIR)/logs/abstract_lef.log 2>&1

$(ABSTRACT)/$(TILE)_%.lib: $(call stamp,$(TILE_DIR)/7_place_detail.odb flow/abstract/write.tcl flow/common.tcl $(TILE_SDCS))
	@mkdir -p $(@D) $(TILE_DIR)/logs
	$(TILE_ENV) VIEW=$* $(PLACE_ROUTE) flow/abstract/write.tcl > $(TILE_DIR)/logs/abstract_$*.log 2>&1

# PICTURES
# OpenROAD draws them, since the place-and-route tool writes no image.
DRAW := openroad -no_init -no_splash -exit

%/placed.png: $$(call stamp,$$*/7_place_detail.def flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen BUILD_DIR=$* MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" \
	  $(DRAW) flow/picture.tcl > $*/logs/picture.log 2>&1

# DEF files come with their databases.
%/7_place_detail.def: %/7_place_detail.odb ;

# TARGETS
.PHONY: synth-tile floorplan-tile place-tile abstract-tile picture-tile
.PHONY: synth-top floorplan-top place-top picture-top tile top all lanes model ci versions
.PHONY: $(addprefix tile-,$(STAGES)) $(addprefix top-,$(STAGES))

# One stage of one level, as make tile-5_place_global or top-7_place_detail.
$(addprefix tile-,$(STAGES)): tile-%: $(TILE_DIR)/%.odb
$(addprefix top-,$(STAGES)): top-%: $(TOP_DIR)/%.odb

synth-tile:     $(TILE_DIR)/1_synth.v
floorplan-tile: $(TILE_DIR)/2_floorplan.odb
place-tile:     $(TILE_DIR)/7_place_detail.odb
abstract-tile:  $(TILE_LEF) $(TILE_LIBS)
picture-tile:   $(TILE_DIR)/placed.png
tile:           place-tile abstract-tile picture-tile

synth-top:      $(TOP_DIR)/1_synth.v
floorplan-top:  $(TOP_DIR)/2_floorplan.odb
place-top:      $(TOP_DIR)/7_place_detail.odb
picture-top:    $(TOP_DIR)/placed.png
top:            place-top picture-top

all: tile top

model:
	python3 model/gen_cases.py

ci:
	@echo "ci: the integration run is not defined yet" >&2
	@false

versions:
	@$(TOOL_VERSIONS)
