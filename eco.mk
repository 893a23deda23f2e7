# REVISION C
# Release 1.4's RTL and testbench stay as they are in rtl/ and tb/.
# Revision C is made by applying the patches in eco/ to copies of both in
# the build folder, and everything of revision C reads those copies.
REV_C         := build/revision_c
REV_C_PATCHES := eco/revision_c.patch eco/revision_c_tb.patch
TB_FILES      := $(sort $(shell find tb -type f))
REV_C_RTL     := $(patsubst rtl/%,$(REV_C)/rtl/%,$(TOP_RTL))
REV_C_LIST    := $(REV_C)/patched.md5

$(REV_C_LIST): $(call stamp,$(TOP_RTL) $(TB_FILES) $(REV_C_PATCHES))
	rm -rf $(REV_C) && mkdir -p $(REV_C)
	cp -r rtl tb $(REV_C)/
	for patch in $(REV_C_PATCHES); do patch --quiet -p1 -d $(REV_C) < $$patch || exit 1; done
	cd $(REV_C) && find rtl tb -type f ! -name '*.orig' | sort | xargs md5sum > $(notdir $@)

$(REV_C_RTL): $(REV_C_LIST) ;

.PHONY: revision-c
revision-c: $(REV_C_LIST)

# REVISION C SYNTHESIS
# Revision C is synthesized with the same script and settings as the top,
# as the reference of the ECO's equivalence check.
ECO_LEVEL := palmira_rast_eco
ECO_DIR   := build/$(ECO_LEVEL)
ECO_STAGE := 14_metal_eco

$(eval $(call settings_file,$(ECO_DIR)/synth.settings,"$(REV_C_RTL)" "$(TOP_SDC)" "$(TOP_KEEP_MODULES)"))

$(ECO_DIR)/1_synth.v: $(call stamp,$(REV_C_RTL) $(TOP_SDCS) $(SYNTH_COMMON) $(ECO_DIR)/synth.settings \
                      $(TILE_LEF) $(firstword $(TILE_LIBS)))
	@mkdir -p $(@D)/logs
	DESIGN=$(TOP) OUT_DIR=$(ECO_DIR) RTL_FILES="$(REV_C_RTL)" SDC_FILE=$(TOP_SDC) \
	  BLACKBOXES=$(TILE) KEEP_MODULES="$(TOP_KEEP_MODULES)" \
	  MACRO_LIBS="$(firstword $(TILE_LIBS)) $(SRAM_LIB)" \
	  MACRO_LEFS="$(TILE_LEF) $(SRAM_LEF)" \
	  $(SYNTHESIZE) > $(ECO_DIR)/logs/1_synth.log 2>&1

# START CHECK
# The ECO starts from release 1.4's routed top, which make rebuilds from the
# unchanged scripts. Both levels' final DEFs must equal release 1.4's bit
# for bit: runs/release-1.4.md5 holds their checksums, written by make
# start-checksum from the release's own build.
START_SUMS := runs/release-1.4.md5
START_DEFS := $(TILE_DIR)/final.def $(TOP_DIR)/final.def

.PHONY: start-check start-check-bad start-checksum
start-checksum: $(START_DEFS)
	( echo "# Release 1.4 (commit bb33760): final DEFs of both levels, written by make start-checksum"; \
	  md5sum $(START_DEFS) ) > $(START_SUMS)

$(ECO_DIR)/start.md5: $(START_DEFS) $(START_SUMS)
	@mkdir -p $(@D)
	grep -v '^#' $(START_SUMS) | md5sum --quiet -c -
	md5sum $(START_DEFS) > $@

start-check: $(ECO_DIR)/start.md5
	@echo "start-check: both final DEFs equal release 1.4's"

# Bad input, on which the check must fail: the top's DEF with one cell moved
# by one database unit.
START_BAD_DIR := build/bad/start
start-check-bad: $(TOP_DIR)/final.def
	@rm -rf $(START_BAD_DIR) && mkdir -p $(START_BAD_DIR)
	awk '/^    - spare_u_bridge_and2_1_1 / && !done {sub(/\( 425280 /, "( 425281 "); done = 1} {print}' $< \
	  > $(START_BAD_DIR)/final.def
	grep -v '^#' $(START_SUMS) | sed 's|$(TOP_DIR)/final.def|$(START_BAD_DIR)/final.def|' > $(START_BAD_DIR)/sums.md5
	@! md5sum --quiet -c $(START_BAD_DIR)/sums.md5
	@echo "start-check-bad: a DEF with one cell moved fails the start check as expected"

# METAL-ONLY ECO
# Revision C goes onto the checked start with a spare cell that is already
# placed: the edits, a scratch route of the changed nets alone with every
# other wire held, the splice of that wiring, and the checks of the result.
ECO_ENV = $(TOP_ENV) BUILD_DIR=$(ECO_DIR) STAGE=$(ECO_STAGE) START_ODB=$(TOP_DIR)/final.odb
ECO_SCRIPTS := flow/eco/snapshot_reset.tcl flow/eco/route_held.tcl flow/eco/splice.py flow/eco/check.tcl \
               flow/settings/$(TOP)/metal_eco.tcl flow/common.tcl

$(ECO_DIR)/$(ECO_STAGE).odb: $(ECO_DIR)/start.md5 $(call stamp,$(ECO_SCRIPTS) $(TOP_SDCS) $(LAYOUT_HOOK_FILES))
	@mkdir -p $(@D)/logs $(@D)/reports
	$(ECO_ENV) $(PLACE_ROUTE) flow/eco/snapshot_reset.tcl > $(@D)/logs/$(ECO_STAGE)_edit.log 2>&1
	$(ECO_ENV) $(PLACE_ROUTE) flow/eco/route_held.tcl > $(@D)/logs/$(ECO_STAGE)_route.log 2>&1
	echo 'source $(@D)/route_list.tcl; puts "--nets $$route_nets --branch $$branch_net"' | tclsh > $(@D)/splice.args
	python3 flow/eco/splice.py --edited $(@D)/$(ECO_STAGE)_edited.def --routed $(@D)/$(ECO_STAGE)_routed_nets.def \
	  $$(cat $(@D)/splice.args) --out $(@D)/$(ECO_STAGE)_spliced.def
	$(ECO_ENV) $(PLACE_ROUTE) flow/eco/check.tcl > $(@D)/logs/$(ECO_STAGE)_check.log 2>&1

$(ECO_DIR)/final.def: $(ECO_DIR)/$(ECO_STAGE).odb flow/final/write.tcl
	DESIGN=$(TOP) BUILD_DIR=$(ECO_DIR) STAGE=$(ECO_STAGE) $(PLACE_ROUTE) flow/final/write.tcl > $(ECO_DIR)/logs/final.log 2>&1

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(TILE_DIR)/final.gds flow/final/merge.py
	DEF=$< GDS=$@ LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(TILE_LEF)" \
	  CELL_GDS="$(STDCELL_GDS) $(SRAM_GDS) $(TILE_DIR)/final.gds" $(MERGE) > $(ECO_DIR)/logs/gds.log 2>&1

# The wire that the ECO took away and added, by net and layer.
$(ECO_DIR)/reports/$(ECO_STAGE)_wires.txt: $(call stamp,$(TOP_DIR)/final.def $(ECO_DIR)/final.def flow/eco/wire_report.py)
	python3 flow/eco/wire_report.py --start $(TOP_DIR)/final.def --eco $(ECO_DIR)/final.def > $@

.PHONY: eco-top
eco-top: $(ECO_DIR)/1_synth.v $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/reports/$(ECO_STAGE)_wires.txt

# PICTURE
# The changed nets and the spare cluster in the north-west corner, drawn by
# OpenROAD as the other pictures are.
$(ECO_DIR)/eco.png: $(call stamp,$(ECO_DIR)/final.def flow/eco/metal_picture.tcl flow/settings/$(TOP)/metal_eco.tcl)
	QT_QPA_PLATFORM=offscreen DESIGN=$(TOP) BUILD_DIR=$(ECO_DIR) IMAGE=$(abspath $@) \
	  MACRO_LEFS="$(SRAM_LEF) $(TILE_LEF)" $(DRAW) flow/eco/metal_picture.tcl > $(ECO_DIR)/logs/picture.log 2>&1

doc/images/eco_snapshot_reset.png: $(ECO_DIR)/eco.png
	cp $< $@

images: doc/images/eco_snapshot_reset.png
include tests/snapshot/snapshot.mk
