PORT_SDC ?= constraints/rob_port.func.sdc
TOP_SDC ?= constraints/kobellite_rob.func.sdc
PORT_THREADS ?= 8
THREADS ?= 4

RTL := rtl/rob_pkg.sv $(filter-out rtl/rob_pkg.sv,$(sort $(wildcard rtl/*.sv)))
STAGE := flow/lib/stage.sh
PORT := build/rob_port
TOP := build/kobellite_rob
LIB_SCRIPTS := flow/lib/setup.tcl flow/lib/report.tcl

include tools/tools.mk

.PHONY: flow equivalence-port equivalence-top synth-port floorplan-port scan-port place-port clock-port abstract-port \
	synth-top floorplan-top scan-top place-top pictures check-floorplan test

flow: clock-port abstract-port place-top pictures check-floorplan

# partition
synth-port:
	@$(STAGE) $(PORT)/synth.stamp $(PORT)/synth.log $(SYNTH_SCRIPTS) $(RTL) $(PORT_SDC) -- \
	  $(call synthesize,rob_port,$(PORT_SDC),-,$(PORT_THREADS))

floorplan-port: synth-port
	@$(STAGE) $(PORT)/floorplan.stamp $(PORT)/floorplan.log $(PORT)/synth.v $(PORT_SDC) $(LIB_SCRIPTS) \
	  flow/lib/floorplan.tcl flow/rob_port/setup.tcl flow/rob_port/floorplan.tcl $(LAYOUT_HOOKS) -- \
	  $(call layout,rob_port,$(PORT_SDC),$(PORT_THREADS),flow/lib/floorplan.tcl)

scan-port: floorplan-port
	@$(STAGE) $(PORT)/scan.stamp $(PORT)/scan.log $(PORT)/floorplan.def $(PORT_SDC) $(LIB_SCRIPTS) \
	  flow/rob_port/setup.tcl flow/lib/scan.tcl -- \
	  $(call layout,rob_port,$(PORT_SDC),$(PORT_THREADS),flow/lib/scan.tcl)

place-port: scan-port
	@$(STAGE) $(PORT)/place.stamp $(PORT)/place.log $(PORT)/scan.def $(PORT_SDC) $(LIB_SCRIPTS) \
	  flow/rob_port/setup.tcl flow/lib/place.tcl flow/lib/stitch.tcl $(LAYOUT_HOOKS) -- \
	  $(call layout,rob_port,$(PORT_SDC),$(PORT_THREADS),flow/lib/place.tcl)

clock-port: place-port
	@$(STAGE) $(PORT)/clock.stamp $(PORT)/clock.log $(PORT)/placed.def $(PORT_SDC) $(LIB_SCRIPTS) \
	  flow/rob_port/setup.tcl flow/rob_port/clock.tcl flow/lib/clock.tcl -- \
	  $(call layout,rob_port,$(PORT_SDC),$(PORT_THREADS),flow/lib/clock.tcl)

# the views leave out the driving cells, which would otherwise be counted into every arc of
# the block, and the derates, which the top applies to the block as to its own cells
.PHONY: $(PORT)/abstract.sdc
$(PORT)/abstract.sdc: $(PORT_SDC)
	@mkdir -p $(PORT)
	grep -v -e set_driving_cell -e set_timing_derate $< > $@

abstract-port: place-port $(PORT)/abstract.sdc
	@$(foreach corner,SS TT FF,$(STAGE) $(PORT)/abstract_$(corner).stamp $(PORT)/abstract_$(corner).log \
	  $(PORT)/placed.def $(PORT)/abstract.sdc $(LIB_SCRIPTS) flow/lib/abstract.tcl -- \
	  $(call layout,rob_port,$(PORT)/abstract.sdc,$(THREADS),flow/lib/abstract.tcl,$(corner)) &&) true

# top
synth-top:
	@$(STAGE) $(TOP)/synth.stamp $(TOP)/synth.log $(SYNTH_SCRIPTS) $(RTL) $(TOP_SDC) -- \
	  $(call synthesize,kobellite_rob,$(TOP_SDC),rob_port,$(THREADS))

floorplan-top: synth-top abstract-port
	@$(STAGE) $(TOP)/floorplan.stamp $(TOP)/floorplan.log $(TOP)/synth.v $(TOP_SDC) $(PORT)/rob_port.lef \
	  $(PORT)/rob_port_SS.lib $(LIB_SCRIPTS) flow/lib/floorplan.tcl flow/kobellite_rob/setup.tcl \
	  flow/kobellite_rob/floorplan.tcl $(LAYOUT_HOOKS) -- \
	  $(call layout,kobellite_rob,$(TOP_SDC),$(THREADS),flow/lib/floorplan.tcl)

scan-top: floorplan-top
	@$(STAGE) $(TOP)/scan.stamp $(TOP)/scan.log $(TOP)/floorplan.def $(TOP_SDC) $(LIB_SCRIPTS) \
	  flow/kobellite_rob/setup.tcl flow/lib/scan.tcl -- \
	  $(call layout,kobellite_rob,$(TOP_SDC),$(THREADS),flow/lib/scan.tcl)

place-top: scan-top
	@$(STAGE) $(TOP)/place.stamp $(TOP)/place.log $(TOP)/scan.def $(TOP_SDC) $(PORT)/rob_port_SS.lib $(LIB_SCRIPTS) \
	  flow/kobellite_rob/setup.tcl flow/lib/place.tcl flow/lib/stitch.tcl $(LAYOUT_HOOKS) -- \
	  $(call layout,kobellite_rob,$(TOP_SDC),$(THREADS),flow/lib/place.tcl)

# equivalence of the last netlist of the flow and the RTL
equivalence-port: clock-port
	@$(STAGE) $(PORT)/equivalence.stamp $(PORT)/equivalence.log $(PORT)/clock.v $(RTL) tools/equivalence.sh -- \
	  $(call prove,rob_port,$(PORT)/clock.v,core_clk lnk_clk ring_clk,fakeregfile_64x64,-,$(THREADS))

equivalence-top: place-top
	@$(STAGE) $(TOP)/equivalence.stamp $(TOP)/equivalence.log $(TOP)/placed.v $(RTL) tools/equivalence.sh -- \
	  $(call prove,kobellite_rob,$(TOP)/placed.v,core_clk ring_clk $(foreach n,0 1 2 3 4 5 6 7,lnk$(n)_clk),fakeram_256x64 fakeram7_256x32,rob_port,$(THREADS))

# pictures and checks
# the pictures are shrunk to a size that the repository can carry
pictures:
	$(foreach level,rob_port kobellite_rob,env QT_QPA_PLATFORM=offscreen LEVEL=$(level) \
	  openroad -no_splash -exit flow/lib/picture.tcl && \
	  convert build/$(level)/placed.png -resize 900x900 -colors 64 doc/images/$(level)_placed.png &&) true

check-floorplan:
	env LEVEL=rob_port openroad -no_splash -exit scripts/check_floorplan.tcl
	env LEVEL=kobellite_rob openroad -no_splash -exit scripts/check_floorplan.tcl

# unit benches
test:
	scripts/unit_benches.sh

include model/model.mk
include signoff/signoff.mk
