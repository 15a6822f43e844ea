# Team tools and their fixed options

TOOLS_MK_INCLUDED := 1

# threads of each level
TOOL_THREADS := 8
TOP_THREADS := 4

# synthesis, a Tcl script at a thread count
SYNTH_SCRIPT := tools/synth.tcl
TOP_SYNTH_SCRIPT := tools/synth_top.tcl
synthesis_at = env THREADS=$(1) gatesyn $(2)
SYNTHESIS = $(call synthesis_at,$(TOOL_THREADS),$(SYNTH_SCRIPT))
TOP_SYNTHESIS = $(call synthesis_at,$(TOP_THREADS),$(TOP_SYNTH_SCRIPT))

# placement and routing, a Tcl script given after the options
layout_at = laypnr -exit -no_splash -threads $(1)
LAYOUT = $(call layout_at,$(TOOL_THREADS))
TOP_LAYOUT = $(call layout_at,$(TOP_THREADS))

# stage hooks with the router's own commands
FLOW_HOOKS := tools/hooks

# simulation, equivalence
SIMULATOR := poppy
EQUIVALENCE := eqcheck
