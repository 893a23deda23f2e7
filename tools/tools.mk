# TOOL COMMANDS
THREADS := 8

SYNTHESIZE   = gatesyn tools/synth.tcl
PLACE_ROUTE  = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIMULATE     = poppy
PROVE        = eqcheck

# VERSIONS
TOOL_VERSIONS = gatesyn --version; laypnr -version; poppy --version; eqcheck --version
