# FORMAL PROOFS
# Each proof reads the RTL, applies one mutant with Yosys, and must pass with
# SBY. Its bad input, on which the proof must fail (status 2), is another
# mutant of the same place or an input that the unit's contract rules out.
# The stall proof has no mutant. It holds the RTL's count against a shadow
# count, and its bad input is a count that saturates.
# Work folders are kept in build/proofs.
PROOF_DIR := build/proofs
PROOFS    := clear drain edge fifo lane queue stalls tile_reset

proof_tasks = $(if $(filter clear,$(1)),reference mutant,$(if $(filter stalls,$(1)),wrap,mutant))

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

# FEEDER START
# The top's reset runs with a checker bound to palmira_rast, which fails on a
# tile command in the 256 edges after a release of the tiles' reset. The bad
# input moves the limit past the first command seen in compute_reset.
FEEDER_RUNS := compute_reset:3 apb_reset:4 table_hazards:5 reset_sweep:6

# $(call feeder_run,RUN:SEED,ARGUMENTS,LOG)
feeder_run = $(call simulate,palmira_rast_tb,$(call sim_files,tb/palmira_rast_tb.f) tests/proofs/feeder_start.sv \
  +test=$(word 1,$(subst :, ,$(1))) +seed=$(word 2,$(subst :, ,$(1))) +period_ns=7.142 $(2)) > $(3) 2>&1; \
  status=$$?; grep -E '(FEEDER START|BENCH (PASS|FAIL)|tile command .* after a release)' $(3) | head -n 4; exit $$status

.PHONY: check-feeder_start check-feeder_start-bad

check-feeder_start:
	@mkdir -p $(PROOF_DIR)
	@$(foreach run,$(FEEDER_RUNS),( $(call feeder_run,$(run),,$(PROOF_DIR)/feeder_start_$(word 1,$(subst :, ,$(run))).log) ) &&) true

check-feeder_start-bad:
	@mkdir -p $(PROOF_DIR)
	@$(call feeder_run,compute_reset:3,+feeder_first_edge=282,$(PROOF_DIR)/feeder_start_bad.log)
