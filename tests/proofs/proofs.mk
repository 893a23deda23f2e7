# FORMAL PROOFS
# Each proof reads the RTL, applies one mutant with Yosys, and must pass with
# SBY. Its bad input is another mutant of the same place, on which the proof
# must fail (status 2). Work folders are kept in build/proofs.
PROOF_DIR := build/proofs
PROOFS    := clear drain lane tile_reset

proof_tasks = $(if $(filter clear,$(1)),reference mutant,mutant)

# $(call proof_run,PROOF,TASK)
proof_run = sby -f -d $(PROOF_DIR)/$(1)_$(2) tests/proofs/$(1).sby $(2) > $(PROOF_DIR)/$(1)_$(2).log 2>&1; \
  status=$$?; grep -E '(summary|DONE)' $(PROOF_DIR)/$(1)_$(2).log | tail -n 4; exit $$status

.PHONY: proofs $(addprefix proof-,$(PROOFS)) $(addsuffix -bad,$(addprefix proof-,$(PROOFS)))

proofs: $(addprefix proof-,$(PROOFS))

$(addprefix proof-,$(PROOFS)): proof-%:
	@mkdir -p $(PROOF_DIR)
	@$(foreach task,$(call proof_tasks,$*),( $(call proof_run,$*,$(task)) ) &&) true

$(addsuffix -bad,$(addprefix proof-,$(PROOFS))): proof-%-bad:
	@mkdir -p $(PROOF_DIR)
	@$(call proof_run,$*,bad)
