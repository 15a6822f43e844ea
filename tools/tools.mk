# Team tools and their fixed options

TOOLS_MK_INCLUDED := 1
TOOL_THREADS := 8

# synthesis, placement and routing, simulation, equivalence
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIS := env THREADS=$(TOOL_THREADS) gatesyn $(SYNTH_SCRIPT)
LAYOUT := laypnr -exit -no_splash -threads $(TOOL_THREADS)
SIMULATOR := poppy
EQUIVALENCE := eqcheck
