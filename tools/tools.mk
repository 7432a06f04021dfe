SYNTH = gatesyn
PNR = laypnr
# procedures of the place-and-route tool that the layout scripts call
export ROUTE_HOOKS = $(CURDIR)/tools/route_hooks.tcl
SIM = poppy
EQUIV = eqcheck

# the open flow's folder comes from the environment, as the installed tools set it
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: it must name the installed open flow, whose platforms/asap7 holds the kit)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ifeq ($(wildcard $(PLATFORM_DIR)/lef),)
$(error $(PLATFORM_DIR) holds no kit: FLOW_HOME is $(FLOW_HOME))
endif
THREADS ?= 4

# synthesis
SYNTH_EFFORT ?= high
# small cells that stay barred, where a release lets the others in
SYNTH_SMALL_CELLS ?=
SYNTH_OPTIONS = $(foreach parameter,$(PARAMETERS),-parameter $(parameter)) \
                $(foreach folder,$(RTL_INCLUDES),-include $(folder)) \
                $(foreach define,$(RTL_DEFINES),-define $(define)) \
                $(foreach macro,$(MODELLED_MACROS),-blackbox $(macro))
SYNTH_SCRIPTS = tools/synth.tcl tools/tools.mk
SYNTH_VERSION = $(shell $(SYNTH) --version 2>/dev/null)
SYNTH_RUN = SYNTH_OUT=$(SYN_DIR) SYNTH_TOP=$(TOP) SYNTH_FILES='$(RTL_FILES)' \
            SYNTH_OPTIONS='$(SYNTH_OPTIONS)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_EFFORT=$(SYNTH_EFFORT) \
            SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SMALL_CELLS='$(SYNTH_SMALL_CELLS)' \
            $(SYNTH) --no-guess tools/synth.tcl

# equivalence
EQUIV_SCRIPTS = tools/eqcheck.sh tools/eqcheck.yaml tools/tools.mk
EQUIV_VERSION = $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_OPTIONS = $(foreach parameter,$(PARAMETERS),-G $(parameter)) \
                $(foreach folder,$(RTL_INCLUDES),-I $(folder)) \
                $(foreach define,$(RTL_DEFINES),-D $(define)) \
                $(foreach macro,$(MODELLED_MACROS),--blackbox $(macro))
EQUIV_RUN = EQUIV_TOP=$(TOP) EQUIV_FILES='$(RTL_FILES)' EQUIV_OPTIONS='$(EQUIV_OPTIONS)' \
            EQUIV_CLOCKS='$(CLOCKS)' EQUIV_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
            SYNTH=$(SYNTH) EQUIV=$(EQUIV) tools/eqcheck.sh

# simulation and layout
SIM_RUN = $(SIM) sim --threads $(THREADS)
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)
