# SNAPSHOT ACROSS RESETS
# The unit bench holds apb_bridge and apb_regs alone and fails on any change
# of the 113 snapshot bits between a load edge and its copy edge, compute
# reset included. Revision C (rtl/) must pass. Release 1.4 reloads the
# snapshot during a compute reset, so its run must fail with such a change,
# and its target passes only then. Release 1.4's units are made by taking
# eco/revision_c.patch back out of a copy of rtl/ in the build folder. Both
# runs read the bench in tb/. Logs are kept in build/snapshot.
SNAPSHOT_DIR   := build/snapshot
SNAPSHOT_UNITS := reset_sync sync_bit apb_bridge apb_regs
SNAPSHOT_BENCH := tb/snapshot_reset_tb.sv
RELEASE_14     := $(SNAPSHOT_DIR)/release_1.4
RELEASE_14_RTL := $(patsubst %,$(RELEASE_14)/rtl/%.sv,$(SNAPSHOT_UNITS))

# $(call snapshot_run,RTL FOLDER,LOG)
snapshot_run = $(call simulate,snapshot_reset_tb,$(patsubst %,$(1)/%.sv,$(SNAPSHOT_UNITS)) $(SNAPSHOT_BENCH)) > $(2) 2>&1

$(RELEASE_14)/reversed.md5: $(call stamp,$(patsubst %,rtl/%.sv,$(SNAPSHOT_UNITS)) eco/revision_c.patch)
	rm -rf $(RELEASE_14) && mkdir -p $(RELEASE_14)/rtl
	cp $(patsubst %,rtl/%.sv,$(SNAPSHOT_UNITS)) $(RELEASE_14)/rtl/
	patch --quiet -R -p1 -d $(RELEASE_14) < eco/revision_c.patch
	cd $(RELEASE_14) && md5sum rtl/*.sv > $(notdir $@)

.PHONY: snapshot-check snapshot-check-release-1.4

snapshot-check:
	@mkdir -p $(SNAPSHOT_DIR)
	$(call snapshot_run,rtl,$(SNAPSHOT_DIR)/revision_c.log) \
	  || { tail -n 30 $(SNAPSHOT_DIR)/revision_c.log; exit 1; }; \
	  tail -n 3 $(SNAPSHOT_DIR)/revision_c.log; grep -qx 'BENCH PASS' $(SNAPSHOT_DIR)/revision_c.log

snapshot-check-release-1.4: $(RELEASE_14)/reversed.md5
	@mkdir -p $(SNAPSHOT_DIR)
	if $(call snapshot_run,$(RELEASE_14)/rtl,$(SNAPSHOT_DIR)/release_1.4.log); then \
	  tail -n 3 $(SNAPSHOT_DIR)/release_1.4.log; echo "release 1.4 passes the snapshot bench"; exit 1; \
	fi; \
	grep -m 1 'BENCH FAIL .* changed from' $(SNAPSHOT_DIR)/release_1.4.log \
	  || { tail -n 30 $(SNAPSHOT_DIR)/release_1.4.log; exit 1; }
