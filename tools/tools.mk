# synthesis, layout and the other installed tools' command lines

# $(call synthesize,TOP,SDC,BLACKBOX,THREADS)
synthesize = env THREADS=$(4) gatesyn tools/synth.tcl $(1) $(BUILD)/$(1) $(2) $(3) $(RTL)

# $(call layout,LEVEL,SDC,THREADS,SCRIPT[,CORNER])
layout = env BUILD=$(BUILD) LEVEL=$(1) SDC=$(2) CORNER=$(or $(5),SS) HOOKS=tools/hooks laypnr -threads $(3) -no_splash -exit $(4)

SYNTH_SCRIPTS := tools/synth.tcl
# $(call hooks,NAME...): the hook files that a stage sources, so that a stage is redone only
# when one of its own hooks changes
hooks = $(foreach name,$(1),$(wildcard tools/hooks/$(name).tcl))

# $(call prove,LEVEL,NETLIST,CLOCKS,MACROS,BLACKBOX,THREADS)
prove = env BUILD=$(BUILD) tools/equivalence.sh $(1) $(2) "$(3)" "$(4)" $(5) $(6) $(RTL)

# the top synthesized with every module's borders kept, for its size by unit
.PHONY: size-units
size-units:
	@mkdir -p $(BUILD)/size_units
	env THREADS=$(THREADS) KEEP_HIERARCHY=1 gatesyn tools/synth.tcl kobellite_rob $(BUILD)/size_units $(TOP_SDC) rob_port $(RTL) \
	  > $(BUILD)/size_units/synth.log 2>&1
	python3 scripts/size_by_unit.py $(BUILD)/size_units/synth.v kobellite_rob | tee $(BUILD)/size_units/units.txt

# the top-level bench in the four-state simulator, one run: make sim-bench TEST=latency
BENCH_FILES = $(RTL) sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v tb/rob_reference.sv tb/kobellite_rob_tb.sv
TEST ?= workload
SEED ?= 1
.PHONY: sim-bench
# the simulator prints its own warnings after the bench's verdict, so they are left out of the check
sim-bench:
	@mkdir -p $(BUILD)/sim
	poppy sim --timescale 1ns/1ps -nospecify --top kobellite_rob_tb $(BENCH_FILES) +test=$(TEST) +seed=$(SEED) +period_ns=0.833 \
	  > $(BUILD)/sim/$(TEST).log 2>&1; status=$$?; grep -v '^poppy: ' $(BUILD)/sim/$(TEST).log | tail -n 3; \
	  test $$status -eq 0 && grep -v '^poppy: ' $(BUILD)/sim/$(TEST).log | tail -n 1 | grep -q '^BENCH PASS'

# the workload run with a monitor of what fills each input queue while it holds its partition
.PHONY: probe-hold
probe-hold:
	@mkdir -p $(BUILD)/sim
	poppy sim --timescale 1ns/1ps -nospecify --top kobellite_rob_tb --top rob_hold_monitor $(BENCH_FILES) tb/rob_hold_monitor.sv \
	  +test=$(TEST) +seed=$(SEED) +period_ns=0.833 > $(BUILD)/sim/probe_hold.log 2>&1; status=$$?; \
	  grep -E '^(HOLD|FIGURE)' $(BUILD)/sim/probe_hold.log; test $$status -eq 0 && grep -q '^HOLD port 7' $(BUILD)/sim/probe_hold.log

# the latency run with a monitor that counts core cycles from each header's read out of link FIFO 0
.PHONY: sim-latency
sim-latency:
	@mkdir -p $(BUILD)/sim
	poppy sim --timescale 1ns/1ps -nospecify --top kobellite_rob_tb --top rob_latency_monitor $(BENCH_FILES) tb/rob_latency_monitor.sv \
	  +test=latency +seed=$(SEED) +period_ns=0.833 > $(BUILD)/sim/latency_monitor.log 2>&1; status=$$?; \
	  grep -E '^(latency from read: worst|BENCH)' $(BUILD)/sim/latency_monitor.log; \
	  test $$status -eq 0 && grep -q '^BENCH PASS' $(BUILD)/sim/latency_monitor.log

# scan shift through every chain of the placed netlists, in the four-state simulator:
# make scan-shift runs both levels, and scan-shift-broken must fail on a netlist with a chain broken
SCAN = $(BUILD)/scan_shift
MACRO_MODELS = sim/fakeram_256x64.v sim/fakeram7_256x32.v sim/fakeregfile_64x64.v
SIM_THREADS ?= 2

$(SCAN)/cells.v: scripts/scan_shift.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_shift.py models $@

# $(call scan_shift,BENCH,NETLISTS,FOLDER)
scan_shift = poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --top $(1) $(SCAN)/cells.v $(MACRO_MODELS) $(2) \
  tests/scan/scan_chain_monitor.sv tests/scan/$(1).sv -f $(3)/chains.f > $(3)/shift.log 2>&1; \
  python3 scripts/scan_shift.py verdict $(3) $$?

.PHONY: scan-shift scan-shift-port scan-shift-top scan-shift-broken
scan-shift: scan-shift-port scan-shift-top

scan-shift-port: $(SCAN)/cells.v
	@rm -rf $(SCAN)/rob_port && mkdir -p $(SCAN)/rob_port
	@python3 scripts/scan_shift.py chains --netlist $(PORT)/placed.v --log $(PORT)/place.log --out $(SCAN)/rob_port; \
	  $(call scan_shift,rob_port_scan_tb,$(PORT)/placed.v,$(SCAN)/rob_port)

scan-shift-top: $(SCAN)/cells.v
	@rm -rf $(SCAN)/kobellite_rob && mkdir -p $(SCAN)/kobellite_rob
	@python3 scripts/scan_shift.py chains --netlist $(TOP)/placed.v --log $(TOP)/place.log \
	  --partition $(PORT)/placed.v $(PORT)/place.log --out $(SCAN)/kobellite_rob; \
	  $(call scan_shift,kobellite_rob_scan_tb,$(PORT)/placed.v $(TOP)/placed.v,$(SCAN)/kobellite_rob)

scan-shift-broken: $(SCAN)/cells.v
	@rm -rf $(SCAN)/broken && mkdir -p $(SCAN)/broken
	@python3 scripts/scan_shift.py break --netlist $(PORT)/placed.v --chain 5 --out $(SCAN)/broken/placed.v; \
	  python3 scripts/scan_shift.py chains --netlist $(SCAN)/broken/placed.v --log $(PORT)/place.log --out $(SCAN)/broken; \
	  $(call scan_shift,rob_port_scan_tb,$(SCAN)/broken/placed.v,$(SCAN)/broken)

# four-state reset check: no control output is unknown after each domain's reset, on the RTL
# and on the placed netlists; make reset-x runs all four, and reset-x-fault must fail
RESET_X = $(BUILD)/reset_x
RESET_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(call reset_x,BENCH,SOURCES,RUN[,PLUSARGS])
reset_x = mkdir -p $(RESET_X) && poppy sim --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) --top $(1) $(MACRO_MODELS) $(2) \
  tests/reset/$(1).sv $(4) > $(RESET_X)/$(3).log 2>&1; status=$$?; \
  grep -E "^(reset:|ERROR: tests/reset)" $(RESET_X)/$(3).log | grep -v "samples, 0 unknown" | head -n 24; \
  echo "reset: $$(grep -c "^ERROR" $(RESET_X)/$(3).log) error messages in the log"; \
  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(RESET_X)/$(3).log)" = "RESET X PASS" ]; then \
    echo "RESET X PASS $(3)"; else echo "RESET X FAIL $(3) (exit $$status, $(RESET_X)/$(3).log)"; exit 1; fi

.PHONY: reset-x reset-x-port reset-x-top reset-x-port-placed reset-x-top-placed reset-x-fault
reset-x: reset-x-port reset-x-top reset-x-port-placed reset-x-top-placed

reset-x-port:
	@$(call reset_x,rob_port_reset_tb,$(RESET_CELLS) $(RTL),rob_port)

reset-x-top:
	@$(call reset_x,kobellite_rob_reset_tb,$(RESET_CELLS) $(RTL),kobellite_rob)

reset-x-port-placed: $(SCAN)/cells.v
	@$(call reset_x,rob_port_reset_tb,$(SCAN)/cells.v $(PORT)/placed.v,rob_port_placed)

reset-x-top-placed: $(SCAN)/cells.v
	@$(call reset_x,kobellite_rob_reset_tb,$(SCAN)/cells.v $(PORT)/placed.v $(TOP)/placed.v,kobellite_rob_placed)

reset-x-fault:
	@$(call reset_x,rob_port_reset_tb,$(RESET_CELLS) $(RTL),rob_port_fault,+fault=x_reset)
