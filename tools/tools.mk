# synthesis, layout and the other installed tools' command lines

# $(call synthesize,TOP,SDC,BLACKBOX,THREADS)
synthesize = env THREADS=$(4) gatesyn tools/synth.tcl $(1) build/$(1) $(2) $(3) $(RTL)

# $(call layout,LEVEL,SDC,THREADS,SCRIPT[,CORNER])
layout = env LEVEL=$(1) SDC=$(2) CORNER=$(or $(5),SS) HOOKS=tools/hooks laypnr -threads $(3) -no_splash -exit $(4)

SYNTH_SCRIPTS := tools/synth.tcl
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# $(call prove,LEVEL,NETLIST,CLOCKS,MACROS,BLACKBOX,THREADS)
prove = tools/equivalence.sh $(1) $(2) "$(3)" "$(4)" $(5) $(6) $(RTL)
