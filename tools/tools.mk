# TOOL COMMANDS
THREADS := 8

SYNTHESIZE   = gatesyn tools/synth.tcl
PLACE_ROUTE  = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIMULATE     = poppy
PROVE        = eqcheck

# Stage hooks with the place-and-route tool's own commands.
export LAYOUT_HOOKS := tools/hooks
LAYOUT_HOOK_FILES   := $(wildcard $(LAYOUT_HOOKS)/*.tcl)

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version

# SIMULATION
# $(call simulate,TOP,ARGUMENTS) compiles and runs at once in four states,
# and exits non-zero on $error. A netlist runs with $(SIM_NETLIST), which leaves
# out the cells' specify blocks.
SIM_SEED ?= 1

simulate      = $(SIMULATE) sim --threads $(THREADS) --build-threads $(THREADS) --seed $(SIM_SEED) --top $(1) $(2)
sim_files     = -f $(1)
sim_parameter = -G$(1)
SIM_NETLIST   = -nospecify
