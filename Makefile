SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# the layout stages build release 1.0, on which later releases are ECOs
DESIGN ?= releases/1.0.json
BUILD ?= build
SYN_DIR ?= $(BUILD)/syn
SYNTH_SDC ?= constraints/func.sdc

# design description
design = $(shell python3 -c "import json; d = json.load(open('$(DESIGN)')); value = $(1); \
  print(' '.join(value) if isinstance(value, list) else value or '')" 2>/dev/null)
TOP := $(call design,d['top'])
RTL_FILES := $(call design,d['files'])
RTL_INCLUDES := $(call design,d.get('inc') or [])
RTL_DEFINES := $(call design,d.get('defines') or [])
CLOCKS := $(call design,[clock['port'] for clock in d.get('clocks') or []])
MACROS := $(call design,[m if isinstance(m, str) else m['name'] for m in d.get('macros') or []])

# A macro that also has a simulation model among the sources stays a black box.
MODELLED_MACROS := $(foreach macro,$(MACROS),$(if $(RTL_FILES),$(if $(shell grep -slE '^\s*module\s+$(macro)\b' $(RTL_FILES)),$(macro))))

# empty keeps the default of the RTL
UPDATE_LANES ?=
PARAMETERS = $(if $(UPDATE_LANES),UPDATE_LANES=$(UPDATE_LANES))

# the sources of an earlier release are made first
DESIGN_SOURCES = $(if $(filter releases/1.0.json,$(DESIGN)),$(SOURCES_1.0)/applied,$(if $(filter releases/1.1.json,$(DESIGN)),$(SOURCES_1.1)/applied,$(if $(filter releases/1.2.json,$(DESIGN)),$(SOURCES_1.2)/applied)))

include tools/tools.mk
include releases/releases.mk
-include flow/stages.mk
-include flow/overflow.mk
-include flow/spares_picture.mk
include flow/layout_release.mk
-include flow/release_1_3.mk
-include flow/release_1_4.mk
-include flow/release_2_0.mk
-include flow/revision.mk
-include flow/release_2_0_1.mk
-include flow/release_2_1.mk
-include tests/tests.mk
-include scripts/checks.mk
-include eco/eco.mk
-include metal/metal.mk
-include metal/masks.mk
-include flow/base13.mk

# Stamps hold a hash of their inputs' content and settings, and are only
# rewritten when it changes, so a stage redoes for a new content and never
# for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: help synth equiv clean-synth check-design ci signoff bench FORCE

help:
	@echo "targets:"
	@echo "  synth        netlist $(SYN_DIR)/$(TOP).v, cell counts and slack in $(SYN_DIR)/counts.txt"
	@echo "  equiv      proves the netlist of synth, or EQ_NETLIST=FILE, equal to the RTL"
	@echo "  clean-synth  removes $(SYN_DIR)"
	@echo "  ci           the checks of every landing (scripts/ci.sh)"
	@echo "  bench        every testbench run in the four-state simulator"
	@echo "  signoff      the layouts to GDS, the whole sign-off run and the project's own checks of"
	@echo "               release 2.0.1 (release 2.0 with the SRAM held to the kit's corner spread),"
	@echo "               or RELEASE=2.1 (the 1.125 GHz grade of release 2.0.1 in its outline),"
	@echo "               2.0 (release 1.3's function in a smaller outline), 1.4 (the"
	@echo "               1.125 GHz grade of release 1.3), 1.3, 1.2.1, 1.2, 1.1 or 1.0"
	@echo "variables:"
	@echo "  sources-1.0  sources of release 1.0 (and sources-1.1), from rtl/, model/, tb/ and sim/"
	@echo "               and the patches of releases/"
	@echo "  UPDATE_LANES=N  overrides the parameter of $(TOP) (1 to 4)"
	@echo "  SYN_DIR=DIR     build folder of synth and equiv, $(SYN_DIR) by default"
	@echo "  DESIGN=FILE     design description, $(DESIGN) (release 1.0, the base layout) by default"

check-design:
	@test -n "$(TOP)" -a -n "$(RTL_FILES)" || { echo "no top or sources in $(DESIGN)"; exit 1; }

# synthesis
$(SYN_DIR)/inputs.sha256: FORCE $(DESIGN_SOURCES) | check-design
	$(call stamp,$(DESIGN) $(RTL_FILES) $(SYNTH_SDC) $(SYNTH_SCRIPTS),$(SYNTH_VERSION) $(SYNTH_OPTIONS) $(SYNTH_EFFORT)$(if $(SYNTH_SMALL_CELLS), $(SYNTH_SMALL_CELLS))$(if $(CLK_PERIOD), CLK_PERIOD=$(CLK_PERIOD))$(if $(SRAM_DELAY_LATE), SRAM $(SRAM_DELAY_LATE) $(SRAM_DELAY_EARLY) $(SRAM_SETUP) $(SRAM_HOLD)))

$(SYN_DIR)/$(TOP).v: $(SYN_DIR)/inputs.sha256
	rm -rf $@ $(SYN_DIR)/stages $(SYN_DIR)/counts.txt
	$(SYNTH_RUN) > $(SYN_DIR)/synth.log 2>&1 || { tail -20 $(SYN_DIR)/synth.log; exit 1; }

synth: $(SYN_DIR)/$(TOP).v
	@cat $(SYN_DIR)/counts.txt

# equivalence
EQ_NETLIST ?= $(SYN_DIR)/$(TOP).v
EQ_DIR ?= $(dir $(EQ_NETLIST))equiv

$(EQ_DIR)/inputs.sha256: $(EQ_NETLIST) FORCE $(DESIGN_SOURCES)
	$(call stamp,$(EQ_NETLIST) $(DESIGN) $(RTL_FILES) $(EQUIV_SCRIPTS),$(EQUIV_VERSION) $(EQUIV_OPTIONS))

$(EQ_DIR)/passed: $(EQ_DIR)/inputs.sha256
	rm -f $@
	$(EQUIV_RUN) $(EQ_NETLIST) $(EQ_DIR) $(wildcard $(SYN_DIR)/stages)
	touch $@

equiv: $(EQ_DIR)/passed

clean-synth:
	rm -rf $(SYN_DIR)

FORCE:

# testbench runs in the four-state simulator, beside the sign-off command's
bench: $(CELL_MODELS)
	scripts/bench.sh $(CELL_MODELS) $(BUILD)/bench

# checks of every landing
ci:
	scripts/ci.sh


# sign-off: every stage to GDS and the hand-off views, the sign-off command,
# then the own checks, which run even where the command fails so that every
# verdict is recorded. Release 2.0.1, the default, is release 2.0's layout with
# the SRAM's timing held to the kit's corner spread and an ECO for the paths
# that this moves. Release 2.0 is release 1.3's function in a smaller outline. Release 1.4 is release 1.3's function laid out for
# 1.125 GHz. Release 1.3 is a new layout of release 1.2's
# function for power. Release 1.2.1 is the change of release 1.2 made
# again on V1 to M4 alone, on the routed database of release 1.1, which is the
# ECO on that of release 1.0
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
RELEASE ?= 2.0.1

# every release's layout was built, and repeats byte for byte, on eight threads
# in the layout stages and four in synthesis and the checks
SIGNOFF_THREADS = NUM_CORES=8 THREADS=4
signoff: override NUM_CORES = 8
signoff: override THREADS = 4

ifeq ($(RELEASE),2.0.1)
# release 2.0's layout is the ECO's start, the frozen check holds the pins and
# outline to it, and the floorplan is release 2.0's
signoff: layout-2.0 views-2.0 layout-2.0.1 views-2.0.1
	status=0; \
	signoff run $(R201_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) checks-2.0.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) sram-margin-2.0.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) check-floorplan-2.0 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) overflow-check-2.0.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) spares-2.0.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) views-check-2.0.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) revision-copy-2.0.1 || status=1; \
	exit $$status
else ifeq ($(RELEASE),2.1)
# the frozen check holds the pins and outline to release 2.0.1's layout, and
# the floorplan is release 2.0's
signoff: layout-2.0 views-2.0 layout-2.0.1 layout-2.1 views-2.1
	status=0; \
	signoff run $(R21_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) checks-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) sram-margin-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) sram-ss-hold-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) check-floorplan-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) overflow-check-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) spares-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) views-check-2.1 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) revision-copy-2.1 || status=1; \
	exit $$status
else ifeq ($(RELEASE),2.0)
signoff: layout-2.0 views-2.0
	status=0; \
	signoff run signoff/tiznit_nlc_2_0.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) checks-2.0 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) check-floorplan-2.0 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) overflow-check-2.0 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) spares-2.0 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) views-check-2.0 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) revision-copy-2.0 || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.4)
# the frozen check holds the pins and outline to release 1.3's layout
signoff: layout-1.4 views-1.4 layout-1.3
	status=0; \
	signoff run signoff/tiznit_nlc_1_4.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) checks-1.4 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) spares-1.4 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) views-check-1.4 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) revision-copy-1.4 || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.3)
# the frozen check holds the pins and outline to release 1.2's layout
signoff: layout-1.3 views-1.3 metal-finish
	status=0; \
	signoff run signoff/tiznit_nlc_1_3.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) checks-1.3 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) spares-1.3 || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) views-check-1.3 || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.0)
signoff: layout views
	status=0; \
	signoff run signoff/tiznit_nlc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) checks || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) views-check || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.1)
signoff: eco-layout eco-views
	status=0; \
	signoff run signoff/tiznit_nlc_1_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) eco-checks || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) eco-views-check || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.2)
signoff: metal-layout metal-views
	status=0; \
	signoff run signoff/tiznit_nlc_1_2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) metal-checks || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) metal-views-check || status=1; \
	exit $$status
else ifeq ($(RELEASE),1.2.1)
signoff: mask-layout mask-views
	status=0; \
	signoff run signoff/tiznit_nlc_1_2_1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) mask-checks || status=1; \
	$(MAKE) $(SIGNOFF_THREADS) mask-views-check || status=1; \
	exit $$status
else
signoff:
	@echo "RELEASE must be 1.0, 1.1, 1.2, 1.2.1, 1.3, 1.4, 2.0, 2.0.1 or 2.1"; exit 1
endif
