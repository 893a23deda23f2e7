# EQUIVALENCE
# The tile's placed netlist against its RTL. The chains drive scan_out,
# which the RTL ties low, so those outputs come off both sides, and scan_en
# is held at 0. Registers that reset to 1 are built as reset flops holding
# the complement, which the checker's control rule cannot pair with the
# RTL, so that rule is off for this job.
EQUIV_TILE_STAGE ?= $(PLACED)

.PHONY: equiv-tile
equiv-tile: $(TILE_DIR)/$(EQUIV_TILE_STAGE).odb $(TILE_DIR)/1_synth.v
	python3 tools/equiv.py --top $(TILE_MODULE) --netlist $(TILE_DIR)/$(EQUIV_TILE_STAGE).v \
	  --liberty $(STDCELL_LIB) --stages $(TILE_DIR)/stages --work $(TILE_DIR)/equiv \
	  --clock clk --constant scan_en=0 --remove-port scan_out --control-rule off \
	  $(foreach parameter,$(TILE_PARAMETERS),--parameter $(parameter)) \
	  --budget-s 1200 --threads $(THREADS) $(TILE_RTL)
