# AIMS
# Most clock latency at the aim corner, in ns: the tile's registers from the
# tile's port, and every register from the top's port, tile registers
# included. The skew aim bounds the spread of the latter.
CLOCK_TILE_AIM   ?= 1.5
CLOCK_TOP_AIM    ?= 3.5
CLOCK_SKEW_AIM   ?= 0.256
CLOCK_AIM_CORNER ?= slow

# CLOCK LATENCY
# The latency, skew and tree depth of every clock are measured on the tile
# alone, on the top alone with the tile's timing view, and across the
# hierarchy with the tile's netlist and parasitics in every instance, as the
# flat timing check reads them. Each corner is one session.
CLOCK_DIR         ?= $(GRADE_BUILD)/clock
CLOCK_TOP_RUN     ?= $(FLAT_TOP_RUN)
CLOCK_TILE_RUN    ?= $(FLAT_TILE_RUN)
CLOCK_CORNERS     := slow fast
CLOCK_TOP_CLOCKS  := clk apb_clk
CLOCK_TILE_CLOCKS := clk
CLOCK_SECTIONS    := $(addprefix top/,$(CLOCK_TOP_CLOCKS)) $(addprefix tile/,$(CLOCK_TILE_CLOCKS)) \
                     $(addprefix flat/,$(CLOCK_TOP_CLOCKS))
CLOCK_REPORT       = $(CLOCK_DIR)/report.txt

# CLOCK_TOP_SPEF and CLOCK_TILE_SPEF replace the parasitics of both
# corners, for scratch copies.
clock_env = CORNER=$(1) DESIGN=$(TOP_MODULE) TILE=$(TILE_MODULE) REPORT=$(CLOCK_DIR)/$(1).rpt \
  LIBERTY="$(flat_liberty_$(1))" TILE_LIBERTY=$(ABSTRACT)/$(TILE_MODULE)_$(1).lib \
  TOP_NETLIST=$(CLOCK_TOP_RUN)/layout/final.v TILE_NETLIST=$(CLOCK_TILE_RUN)/layout/final.v \
  TOP_SPEF=$(or $(CLOCK_TOP_SPEF),$(CLOCK_TOP_RUN)/parasitics/$(flat_extraction_$(1)).spef) \
  TILE_SPEF=$(or $(CLOCK_TILE_SPEF),$(CLOCK_TILE_RUN)/parasitics/$(flat_extraction_$(1)).spef) \
  TOP_SDC=constraints/$(TOP).func.sdc TILE_SDC=constraints/$(TILE).func.sdc \
  TOP_CLOCKS="$(CLOCK_TOP_CLOCKS)" TILE_CLOCKS="$(CLOCK_TILE_CLOCKS)" \
  TILE_AIM=$(CLOCK_TILE_AIM) TOP_AIM=$(CLOCK_TOP_AIM) SKEW_AIM=$(CLOCK_SKEW_AIM) AIM_CORNER=$(CLOCK_AIM_CORNER)

# A corner passes only with exit status 0, its verdict lines, every section
# in its report and, at the aim corner, a verdict on both aims. The
# sessions and checks append their faults to failed.
clock_aims = grep -qE '^(PASS|FAIL) clock/$(1): tile aim' $(CLOCK_DIR)/$(1).log \
  && grep -qE '^(PASS|FAIL) clock/$(1): top aim' $(CLOCK_DIR)/$(1).log \
  && grep -qE '^(PASS|FAIL) clock/$(1): skew aim' $(CLOCK_DIR)/$(1).log \
  || failed="$$failed $(1):aims";

clock_session = $(call clock_env,$(1)) $(PLACE_ROUTE) scripts/clock_latency.tcl > $(CLOCK_DIR)/$(1).log 2>&1 \
  || failed="$$failed $(1):exit"; \
  grep -E '^(PASS|FAIL) clock/' $(CLOCK_DIR)/$(1).log || failed="$$failed $(1):verdict"; \
  for section in $(CLOCK_SECTIONS); do \
    grep -qxF "[$$section $(1)]" $(CLOCK_DIR)/$(1).rpt 2>/dev/null || failed="$$failed $(1):$$section"; \
  done; \
  $(if $(filter $(1),$(CLOCK_AIM_CORNER)),$(call clock_aims,$(1))) \
  cat $(CLOCK_DIR)/$(1).rpt >> $(CLOCK_REPORT) 2>/dev/null; echo >> $(CLOCK_REPORT);

.PHONY: clock-report clock-report-bad

# The report is kept when the run fails, because that is when it is read.
clock-report:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_REPORT) $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_DIR)/$(corner).rpt)
	@started=$$(date +%s); failed=""; \
	  $(foreach corner,$(CLOCK_CORNERS),$(call clock_session,$(corner))) \
	  elapsed=$$(( $$(date +%s) - started )); \
	  if [ -n "$$failed" ]; then \
	    echo "FAIL clock:$$failed ($$elapsed s)" | tee -a $(CLOCK_REPORT); \
	  else \
	    echo "PASS clock: $(CLOCK_CORNERS) ($$elapsed s)" | tee -a $(CLOCK_REPORT); \
	  fi; \
	  echo "report in $(CLOCK_REPORT)"; \
	  [ -z "$$failed" ]

# Bad inputs, on which the report must fail: the tile's parasitics missing,
# and the tile's slow parasitics without the net that the root buffer
# drives, with the aims set far out, so that only the bad input can fail;
# and a skew aim that no layout meets.
CLOCK_BAD_DIR  := $(CLOCK_DIR)/bad
CLOCK_BAD_SPEF := $(CLOCK_BAD_DIR)/$(TILE)_no_root.spef
CLOCK_BAD_AIMS := CLOCK_TILE_AIM=20 CLOCK_TOP_AIM=20 CLOCK_SKEW_AIM=20

$(CLOCK_BAD_SPEF): $(CLOCK_TILE_RUN)/parasitics/$(flat_extraction_slow).spef
	@mkdir -p $(@D)
	awk '$$1 ~ /^\*[0-9]+$$/ && $$2 == "clknet_0_clk" {root = $$1} \
	  $$1 == "*D_NET" && $$2 == root {skip = 1} !skip {print} skip && /^\*END/ {skip = 0}' $< > $@

clock-report-bad: $(CLOCK_BAD_SPEF)
	@! $(MAKE) --no-print-directory clock-report $(CLOCK_BAD_AIMS) CLOCK_DIR=$(CLOCK_BAD_DIR)/missing \
	  CLOCK_TILE_SPEF=$(CLOCK_BAD_DIR)/missing/$(TILE).spef
	@grep -q '^FAIL clock/slow: missing' $(CLOCK_BAD_DIR)/missing/slow.log
	@! $(MAKE) --no-print-directory clock-report $(CLOCK_BAD_AIMS) CLOCK_DIR=$(CLOCK_BAD_DIR)/no_root \
	  CLOCK_TILE_SPEF=$<
	@grep -q '^FAIL clock/slow: .*clock drivers without parasitics' $(CLOCK_BAD_DIR)/no_root/slow.log
	@! $(MAKE) --no-print-directory clock-report CLOCK_SKEW_AIM=0.01 CLOCK_DIR=$(CLOCK_BAD_DIR)/skew
	@grep -q '^FAIL clock/slow: skew aim, clk' $(CLOCK_BAD_DIR)/skew/slow.log
	@echo "clock-report-bad: the three bad inputs failed as expected"
