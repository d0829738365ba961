# views of both levels for chip integration, from their final layouts as they stand
# the hand-off starts no flow stage, and stops at a level whose final stage, GDS or views left
# no stamp, since those did not run to the end
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_LEVELS ?= rob_port kobellite_rob
HANDOFF_RUN = $(HANDOFF)/run
READBACK_SESSION = openroad -threads $(THREADS) -no_splash -exit

.PHONY: handoff handoff-port handoff-top handoff-readback

# $(call require,FILES)
require = $(foreach file,$(1),test -f $(file) || { echo "handoff: $(file) is missing"; exit 1; };)

# $(call deliver,LEVEL): the final GDS, netlist, parasitics and constraints under the level's name
# the kit has one set of extraction rules, so every corner gets the same parasitics. The
# constraints are taken from the tree, which must be the one that the level was closed with.
deliver = mkdir -p $(HANDOFF)/$(1) && \
  cp $(BUILD)/$(1)/final.gds $(HANDOFF)/$(1)/$(1).gds && \
  cp $(BUILD)/$(1)/final.v $(HANDOFF)/$(1)/$(1).v && \
  cp $(BUILD)/$(1)/final.spef $(HANDOFF)/$(1)/$(1)_$(firstword $(HANDOFF_CORNERS)).spef && \
  $(foreach corner,$(wordlist 2,9,$(HANDOFF_CORNERS)),ln -f $(HANDOFF)/$(1)/$(1)_$(firstword $(HANDOFF_CORNERS)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) \
  cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/

# the partition's abstract and timing models are those that the top was closed against
handoff-port:
	@$(call require,$(foreach stage,final gds $(foreach corner,$(HANDOFF_CORNERS),views_$(corner)),$(PORT)/$(stage).stamp))
	@$(call deliver,rob_port)
	@cp $(PORT)/rob_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT)/rob_port_$(corner).lib) $(HANDOFF)/rob_port/
	@echo "handoff-port: views in $(HANDOFF)/rob_port"

# the top's models are written as the partition's are, one corner a run from constraints
# without driving cells or derates
handoff-top:
	@$(call require,$(TOP)/final.stamp $(TOP)/gds.stamp $(TOP)/final.odb)
	@$(call deliver,kobellite_rob)
	@mkdir -p $(HANDOFF_RUN)
	@grep -v $(VIEW_SDC_FILTER) $(TOP_SDC) > $(HANDOFF_RUN)/kobellite_rob.abstract.sdc
	@$(foreach corner,$(HANDOFF_CORNERS),$(STAGE) $(HANDOFF_RUN)/kobellite_rob_$(corner).stamp $(HANDOFF_RUN)/kobellite_rob_$(corner).log \
	  $(TOP)/final.def $(TOP)/final.spef $(HANDOFF_RUN)/kobellite_rob.abstract.sdc $(PORT)/rob_port.lef $(PORT)/rob_port_$(corner).lib \
	  $(LIB_SCRIPTS) flow/kobellite_rob/setup.tcl flow/lib/handoff.tcl $(call hooks,abstract_setup) -- \
	  env HANDOFF=$(HANDOFF) $(call layout,kobellite_rob,$(HANDOFF_RUN)/kobellite_rob.abstract.sdc,$(THREADS),flow/lib/handoff.tcl,$(corner)) &&) true
	@echo "handoff-top: views in $(HANDOFF)/kobellite_rob"

# $(call readback,LEVEL[,MODE]): one line for each view, and a failure when a view is missing or
# does not read back, or when the session stops early
readback = mkdir -p $(HANDOFF_RUN) && log=$(HANDOFF_RUN)/readback_$(1)$(if $(2),_$(2)).log && \
  { env LEVEL=$(1) HANDOFF=$(HANDOFF) CORNERS="$(HANDOFF_CORNERS)" $(if $(2),MODE=$(2)) \
  $(READBACK_SESSION) scripts/handoff_readback.tcl > $$log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL)' $$log; \
  if test $$code -ne 0 && ! grep -q '^FAIL' $$log; then echo "FAIL $(1) read-back: stopped with exit $$code, see $$log"; fi; \
  test $$code -eq 0 && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; }

# the top reads the partition's hand-off, so both levels are read back once both are written
readback_levels = status=0; $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,- func shift,\
  $(call readback,$(level),$(filter-out -,$(mode))) || status=1;)) exit $$status

handoff: handoff-port handoff-top
	@$(readback_levels)

handoff-readback:
	@$(readback_levels)
