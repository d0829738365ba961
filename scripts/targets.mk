# checks of the targets that the sign-off command does not measure
# they read the levels in TARGETS_LEVELS and the sign-off runs in SIGNOFF_OUT, and write only to
# TARGETS_OUT
TARGETS_LEVELS ?= $(BUILD)
TARGETS_OUT ?= $(BUILD)/targets
TARGETS_THREADS ?= 2
SIGNOFF_OUT ?= build/signoff
FLAT_TOP ?= $(SIGNOFF_OUT)/kobellite_rob
FLAT_PORT ?= $(SIGNOFF_OUT)/rob_port
SKEW_SCHEDULE ?= flow/kobellite_rob/skew_schedule.tsv
# the two levels' parasitics merged into one file a corner, which the flat checks share
FLAT_PARASITICS ?= $(TARGETS_OUT)/flat_parasitics
LATENCY_LOG ?= $(BUILD)/sim/latency_monitor.log

LAYOUT_SESSION = openroad -threads $(TARGETS_THREADS) -no_splash -exit
TIMING_SESSION = sta -no_splash -threads $(TARGETS_THREADS) -exit

# the last stage of a level that has a layout, from a list of stages in flow order
last_stage = $(TARGETS_LEVELS)/$(1)/$(or $(lastword $(foreach stage,$(2),$(if $(wildcard $(TARGETS_LEVELS)/$(1)/$(stage).def),$(stage)))),$(firstword $(2)))
PORT_LAYOUT = $(call last_stage,rob_port,placed clock route final)
TOP_LAYOUT = $(call last_stage,kobellite_rob,placed clock route final)
PORT_REPAIRED = $(call last_stage,rob_port,clock route final)
TOP_REPAIRED = $(call last_stage,kobellite_rob,clock route final)

# $(call check,NAME,COMMAND) passes only on a zero exit, a PASS line and no FAIL line
check = mkdir -p $(TARGETS_OUT) && { $(2) > $(TARGETS_OUT)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|note)' $(TARGETS_OUT)/$(1).log; \
  test $$status -eq 0 && grep -q '^PASS' $(TARGETS_OUT)/$(1).log && ! grep -q '^FAIL' $(TARGETS_OUT)/$(1).log; }

# $(call must_fail,NAME,COMMAND[,WORDS]) is a negative case, which passes only when the check fails,
# and with WORDS only when each word opens a FAIL line
must_fail = mkdir -p $(TARGETS_OUT)/negative && { $(2) > $(TARGETS_OUT)/negative/$(1).log 2>&1; status=$$?; \
  grep -E '^FAIL' $(TARGETS_OUT)/negative/$(1).log; \
  if test $$status -ne 0 && grep -q '^FAIL' $(TARGETS_OUT)/negative/$(1).log \
    $(foreach word,$(3),&& grep -q '^FAIL $(word) ' $(TARGETS_OUT)/negative/$(1).log); then echo "negative case $(1) failed as it must"; \
  else echo "FAIL negative case $(1) was not caught"; exit 1; fi; }

# $(call clock_check,SCHEDULE,TOP_OUT,PARASITICS) times the clock trees flat against a skew schedule
clock_check = env BUILD=$(TARGETS_LEVELS) SCHEDULE=$(1) TOP_OUT=$(2) PORT_OUT=$(FLAT_PORT) FLAT_PARASITICS=$(3) \
  $(TIMING_SESSION) scripts/clock_tree.tcl

.PHONY: targets targets-rob_port targets-kobellite_rob targets-hold-port targets-hold-top targets-utilization \
	targets-channels targets-outline targets-slvt targets-cells targets-latency targets-clocks targets-flat \
	targets-flat-func targets-flat-shift targets-clocked targets-clocked-port targets-clocked-top targets-stub \
	targets-negative targets-negative-clocks

targets: targets-rob_port targets-kobellite_rob
targets-rob_port: targets-hold-port targets-utilization targets-clocked-port
targets-kobellite_rob: targets-hold-top targets-channels targets-outline targets-slvt targets-cells targets-latency \
	targets-clocks targets-flat targets-clocked-top

# layout
targets-hold-port:
	@$(call check,hold_rob_port,env BUILD=$(TARGETS_LEVELS) LEVEL=rob_port DEF=$(PORT_REPAIRED).def \
	  $(LAYOUT_SESSION) scripts/hold_cell_area.tcl)

targets-hold-top:
	@$(call check,hold_kobellite_rob,env BUILD=$(TARGETS_LEVELS) LEVEL=kobellite_rob DEF=$(TOP_REPAIRED).def \
	  $(LAYOUT_SESSION) scripts/hold_cell_area.tcl)

targets-utilization:
	@$(call check,utilization,env BUILD=$(TARGETS_LEVELS) DEF=$(TARGETS_LEVELS)/rob_port/placed.def \
	  $(LAYOUT_SESSION) scripts/partition_utilization.tcl)

targets-channels:
	@$(call check,channels,env BUILD=$(TARGETS_LEVELS) DEF=$(TOP_LAYOUT).def $(LAYOUT_SESSION) scripts/partition_channels.tcl)

targets-outline:
	@$(call check,outline,env BUILD=$(TARGETS_LEVELS) DEF=$(TOP_LAYOUT).def $(LAYOUT_SESSION) scripts/outline_ratio.tcl)

targets-slvt:
	@$(call check,slvt,scripts/slvt_share.sh $(TOP_LAYOUT).threshold $(PORT_LAYOUT).threshold)

targets-cells:
	@$(call check,cells,scripts/placed_cells.sh $(TOP_LAYOUT).def $(PORT_LAYOUT).def)

# every register gets its clock's active edge in each mode, on the last layout of each level
CLOCKED_MODES := func shift
# $(call clocked,LEVEL,DEF,MODE[,SDC])
clocked = $(call check,clocked_$(1)_$(3),env BUILD=$(TARGETS_LEVELS) LEVEL=$(1) MODE=$(3) DEF=$(2) $(if $(4),SDC=$(4)) \
  $(LAYOUT_SESSION) scripts/check_clocked.tcl)

targets-clocked: targets-clocked-port targets-clocked-top

targets-clocked-port:
	@failed=0; $(foreach mode,$(CLOCKED_MODES),$(call clocked,rob_port,$(PORT_LAYOUT).def,$(mode)) || failed=1;) exit $$failed

targets-clocked-top:
	@failed=0; $(foreach mode,$(CLOCKED_MODES),$(call clocked,kobellite_rob,$(TOP_LAYOUT).def,$(mode)) || failed=1;) exit $$failed

# latency run of the top-level bench with its monitor; a failure shows in the log, which the check reads
targets-latency:
	@$(MAKE) --no-print-directory -f Makefile sim-latency BUILD=$(BUILD) || true
	@$(call check,latency,scripts/latency.sh $(LATENCY_LOG))

# flat timing of the whole hierarchy from sign-off runs of both levels
targets-clocks:
	@$(call check,clocks,$(call clock_check,$(SKEW_SCHEDULE),$(FLAT_TOP),$(FLAT_PARASITICS)))

targets-flat: targets-flat-func targets-flat-shift

targets-flat-func targets-flat-shift: targets-flat-%:
	@$(call check,flat_$*,env BUILD=$(TARGETS_LEVELS) MODE=$* TOP_OUT=$(FLAT_TOP) PORT_OUT=$(FLAT_PORT) FLAT_PARASITICS=$(FLAT_PARASITICS) \
	  REPORT=$(TARGETS_OUT)/flat_$*.rpt $(TIMING_SESSION) scripts/flat_timing.tcl)

# a stand-in for the sign-off runs while the levels are not routed, with the netlists of the last
# layouts and their estimated parasitics. Flat timing reads it with
# FLAT_TOP=$(TARGETS_OUT)/stub/kobellite_rob and FLAT_PORT=$(TARGETS_OUT)/stub/rob_port.
targets-stub:
	@mkdir -p $(TARGETS_OUT)
	@for level in rob_port kobellite_rob; do \
	  def=$$(test $$level = rob_port && echo $(PORT_LAYOUT).def || echo $(TOP_LAYOUT).def); \
	  env BUILD=$(TARGETS_LEVELS) LEVEL=$$level DEF=$$def OUT=$(TARGETS_OUT)/stub/$$level \
	    $(LAYOUT_SESSION) scripts/estimate_parasitics.tcl > $(TARGETS_OUT)/stub_$$level.log 2>&1 || \
	    { tail -5 $(TARGETS_OUT)/stub_$$level.log; exit 1; }; \
	  tail -1 $(TARGETS_OUT)/stub_$$level.log; \
	done

# one bad input for every check, each of which must fail
CASES = $(TARGETS_OUT)/cases
targets-negative:
	@mkdir -p $(CASES) && scripts/negative_cases.sh $(TARGETS_LEVELS) $(CASES)
	@$(call must_fail,hold,env BUILD=$(TARGETS_LEVELS) LEVEL=rob_port DEF=$(CASES)/hold_over.def \
	  $(LAYOUT_SESSION) scripts/hold_cell_area.tcl)
	@$(call must_fail,utilization,env BUILD=$(TARGETS_LEVELS) DEF=$(CASES)/utilization_low.def \
	  $(LAYOUT_SESSION) scripts/partition_utilization.tcl)
	@$(call must_fail,channels,env BUILD=$(TARGETS_LEVELS) DEF=$(CASES)/channel_wide.def \
	  $(LAYOUT_SESSION) scripts/partition_channels.tcl)
	@$(call must_fail,outline,env BUILD=$(TARGETS_LEVELS) DEF=$(CASES)/outline_square.def \
	  $(LAYOUT_SESSION) scripts/outline_ratio.tcl)
	@$(call must_fail,slvt,scripts/slvt_share.sh $(TOP_LAYOUT).threshold $(CASES)/slvt_over.threshold)
	@$(call must_fail,cells,scripts/placed_cells.sh $(TOP_LAYOUT).def $(TOP_LAYOUT).def)
	@$(call must_fail,latency,scripts/latency.sh $(CASES)/latency_over.log)
	@$(call must_fail,schedule,$(call clock_check,$(CASES)/schedule_over.tsv,$(FLAT_TOP),$(FLAT_PARASITICS)))
	@$(call must_fail,route_unrouted,env BUILD=$(TARGETS_LEVELS) LEVEL=rob_port DEF=$(CASES)/route_unrouted.def \
	  $(LAYOUT_SESSION) scripts/check_route.tcl)
	@$(call must_fail,route_drc,env BUILD=$(TARGETS_LEVELS) LEVEL=rob_port DRC=$(CASES)/route_short.drc \
	  $(LAYOUT_SESSION) scripts/check_route.tcl)
	@$(call must_fail,flat,env BUILD=$(TARGETS_LEVELS) MODE=func TOP_OUT=$(CASES)/no_parasitics PORT_OUT=$(CASES)/no_parasitics \
	  $(TIMING_SESSION) scripts/flat_timing.tcl)
	@{ cat constraints/rob_port.shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(CASES)/scan_en_held.sdc
	@$(call must_fail,clocked,env BUILD=$(TARGETS_LEVELS) LEVEL=rob_port MODE=shift DEF=$(PORT_LAYOUT).def \
	  SDC=$(CASES)/scan_en_held.sdc $(LAYOUT_SESSION) scripts/check_clocked.tcl,clocked)

# the clock check's cases, timed on the sign-off runs that the check reads
# the case with moved clock buffers has parasitics of its own, which it merges into its own folder
targets-negative-clocks:
	@mkdir -p $(CASES) && scripts/negative_cases.sh $(TARGETS_LEVELS) $(CASES) $(FLAT_TOP)
	@$(call must_fail,schedule_empty,$(call clock_check,$(CASES)/schedule_empty.tsv,$(FLAT_TOP),$(FLAT_PARASITICS)),unscheduled)
	@$(call must_fail,schedule_unapplied,$(call clock_check,$(CASES)/schedule_unapplied.tsv,$(FLAT_TOP),$(FLAT_PARASITICS)),applied)
	@$(call must_fail,schedule_unlisted,$(call clock_check,$(CASES)/schedule_unlisted.tsv,$(FLAT_TOP),$(FLAT_PARASITICS)),unscheduled)
	@$(call must_fail,clock_moved,$(call clock_check,$(SKEW_SCHEDULE),$(CASES)/clock_moved,$(CASES)/clock_moved/flat_parasitics),offset group)
