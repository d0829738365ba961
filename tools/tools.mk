# synthesis, layout and the other installed tools' command lines

# $(call synthesize,TOP,SDC,BLACKBOX,THREADS)
synthesize = env THREADS=$(4) gatesyn tools/synth.tcl $(1) build/$(1) $(2) $(3) $(RTL)

# $(call layout,LEVEL,SDC,THREADS,SCRIPT[,CORNER])
layout = env LEVEL=$(1) SDC=$(2) CORNER=$(or $(5),SS) HOOKS=tools/hooks laypnr -threads $(3) -no_splash -exit $(4)

SYNTH_SCRIPTS := tools/synth.tcl
LAYOUT_HOOKS := $(wildcard tools/hooks/*.tcl)

# $(call prove,LEVEL,NETLIST,CLOCKS,MACROS,BLACKBOX,THREADS)
prove = tools/equivalence.sh $(1) $(2) "$(3)" "$(4)" $(5) $(6) $(RTL)

# the top-level bench in the four-state simulator, one run: make sim-bench TEST=latency
BENCH_FILES = $(RTL) sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/rob_reference.sv tb/kobellite_rob_tb.sv
TEST ?= workload
.PHONY: sim-bench
sim-bench:
	@mkdir -p build/sim
	poppy sim --timescale 1ns/1ps -nospecify --top kobellite_rob_tb $(BENCH_FILES) +test=$(TEST) +seed=1 +period_ns=0.833 \
	  > build/sim/$(TEST).log 2>&1; status=$$?; tail -n 3 build/sim/$(TEST).log; \
	  test $$status -eq 0 && tail -n 1 build/sim/$(TEST).log | grep -q "BENCH PASS"
