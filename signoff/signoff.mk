# sign-off runs for each level, from the project root
SIGNOFF_LEVELS := rob_port kobellite_rob
SIGNOFF_FLAGS ?= -j 8
# RELEASE=1 applies the command's release bars, under which an open item fails; RECORD=1 writes a
# whole run's figures to runs/signoff.csv
SIGNOFF := signoff run $(SIGNOFF_FLAGS) $(if $(RELEASE),--release)

SIGNOFF_SOURCES := $(addprefix signoff-sources-,$(SIGNOFF_LEVELS))
SIGNOFF_MUTANTS := $(addprefix signoff-mutants-,$(SIGNOFF_LEVELS))
SIGNOFF_EARLY := $(addprefix signoff-early-,$(SIGNOFF_LEVELS))
SIGNOFF_FULL := $(addprefix signoff-,$(SIGNOFF_LEVELS))

.PHONY: $(SIGNOFF_SOURCES) $(SIGNOFF_MUTANTS) $(SIGNOFF_EARLY) $(SIGNOFF_FULL)

# lock, design.json and the testbench on the RTL
$(SIGNOFF_SOURCES): signoff-sources-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench --out build/signoff/$*.sources

$(SIGNOFF_MUTANTS): signoff-mutants-%:
	$(SIGNOFF) signoff/$*.toml --only mutants --out build/signoff/$*.mutants

# constraints before routing, on the placed DEF or else the synthesized netlist
$(SIGNOFF_EARLY): signoff-early-%:
	$(SIGNOFF) signoff/$*.toml --early $(firstword $(wildcard build/$*/placed.def) build/$*/synth.v)

# every check, on the routed level
$(SIGNOFF_FULL): signoff-%:
	$(SIGNOFF) $(if $(RECORD),--record) signoff/$*.toml
