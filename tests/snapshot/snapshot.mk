# SNAPSHOT ACROSS RESETS
# The unit bench holds apb_bridge and apb_regs alone and fails on any change
# of the 113 snapshot bits between a load edge and its copy edge, compute
# reset included. Revision C must pass. Release 1.4 reloads the snapshot
# during a compute reset, so its run must fail with such a change, and its
# target passes only then. Both runs read revision C's copy of the bench.
# Logs are kept in build/snapshot.
SNAPSHOT_DIR   := build/snapshot
SNAPSHOT_UNITS := reset_sync sync_bit apb_bridge apb_regs
SNAPSHOT_BENCH  = $(REV_C)/tb/snapshot_reset_tb.sv

# $(call snapshot_run,RTL FOLDER,LOG)
snapshot_run = $(call simulate,snapshot_reset_tb,$(patsubst %,$(1)/%.sv,$(SNAPSHOT_UNITS)) $(SNAPSHOT_BENCH)) > $(2) 2>&1

.PHONY: snapshot-check snapshot-check-release-1.4

snapshot-check: $$(REV_C_LIST)
	@mkdir -p $(SNAPSHOT_DIR)
	$(call snapshot_run,$(REV_C)/rtl,$(SNAPSHOT_DIR)/revision_c.log) \
	  || { tail -n 30 $(SNAPSHOT_DIR)/revision_c.log; exit 1; }; \
	  tail -n 3 $(SNAPSHOT_DIR)/revision_c.log; grep -qx 'BENCH PASS' $(SNAPSHOT_DIR)/revision_c.log

snapshot-check-release-1.4: $$(REV_C_LIST)
	@mkdir -p $(SNAPSHOT_DIR)
	if $(call snapshot_run,rtl,$(SNAPSHOT_DIR)/release_1.4.log); then \
	  tail -n 3 $(SNAPSHOT_DIR)/release_1.4.log; echo "release 1.4 passes the snapshot bench"; exit 1; \
	fi; \
	grep -m 1 'BENCH FAIL .* changed from' $(SNAPSHOT_DIR)/release_1.4.log \
	  || { tail -n 30 $(SNAPSHOT_DIR)/release_1.4.log; exit 1; }
