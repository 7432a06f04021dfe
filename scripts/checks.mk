PNR_FINAL ?= $(PNR_DIR)/final
CHECK_NETLIST ?= $(PNR_FINAL).v
CHECK_DEF ?= $(PNR_FINAL).def
# fill, the last step, leaves the wires of the ECO as they are
CHECK_SPEF ?= $(firstword $(wildcard $(PNR_FINAL).spef $(PNR_DIR)/9_eco.spef))
CHECK_CHAINS ?= $(PNR_DIR)/reports/scan_chains.rpt
CHECKS_DIR ?= $(BUILD)/checks
LEAKAGE_DIR ?= $(CHECKS_DIR)/leakage
NETSIM ?= tools/netsim.sh
PYTHON ?= python3
export NETSIM
export NETSIM_THREADS = $(THREADS)

# targets
GATED_MIN_PERCENT = 90
SLVT_MAX_PERCENT = 32
IDLE_MAX_PERCENT = 15
HALF_MAX_PERCENT = 60
# a release's own bounds on the cells' power in mW (full=, half=, idle=) and
# on their leakage by corner (SS 0.321)
POWER_MAX_MW ?=
LEAKAGE_MAX_MW ?=
INSERTION_MAX_PS = 350
CLOCK_SLEW_MAX_PS = 60

# the setup uncertainty, as the specification matches the trees
CLOCK_MATCH_PS = 28

CLOCK_CORNERS = SS TT FF
CLOCK_MODES = func shift
MACRO_MW = 2.0
SPARE_FLOPS ?=

# the bench runs at the release's core period
PERIOD_NS ?= $(call design,d['clocks'][0]['period_ns'])

CELL_MODELS = $(CHECKS_DIR)/cells.v
MEMORY_MODEL = $(filter %fakeregfile_128x64.sv,$(BENCH_FILES))
BENCH_FILES ?= $(call design,d['bench']['files'])
BAD_INPUTS = tests/cases/make_bad_inputs.py
BAD_DIR = $(CHECKS_DIR)/bad

# the placed layout has no clock tree, so its clocks fail every bar, and the
# routed one with its most loaded tree buffer shrunk fails the slew bar
CLOCK_BAD_DEF ?= $(PNR_DIR)/6_stitch.def
CLOCK_WEAK_DEF = $(BAD_DIR)/weak_clock_buffer.def

.PHONY: checks check-scan check-reset check-power check-gating check-slvt check-clocks check-leakage checks-selftest

checks: check-scan check-reset check-power check-gating check-slvt check-clocks check-leakage

$(CELL_MODELS): scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --platform $(PLATFORM_DIR) --output $@

# scan shift through every chain
scan_check = $(PYTHON) scripts/scan_chains.py --netlist $(1) --report $(CHECK_CHAINS) \
  --bench scripts/scan_shift_tb.sv --models $(CELL_MODELS) $(MEMORY_MODEL) --out $(2) --spares '$(SPARE_FLOPS)'

check-scan: $(CELL_MODELS) $(DESIGN_SOURCES)
	$(call scan_check,$(CHECK_NETLIST),$(CHECKS_DIR)/scan)

# four-state reset, on the RTL and on the netlist
reset_check = $(NETSIM) $(2) reset_x_tb $(CELL_MODELS) $(MEMORY_MODEL) $(1) scripts/reset_x_tb.sv && \
  grep -h "^checked cycles" $(2) && grep "^RESET X PASS" $(2)

check-reset: $(CELL_MODELS) $(DESIGN_SOURCES)
	$(call reset_check,$(RTL_FILES),$(CHECKS_DIR)/reset/rtl.log)
	$(call reset_check,$(CHECK_NETLIST),$(CHECKS_DIR)/reset/netlist.log)

# power ratios at the typical corner
power_check = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc OPENROAD=$(OPENROAD) \
  $(PYTHON) scripts/power_ratios.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" \
  --bench $(BENCH_FILES) --models $(CELL_MODELS) --macro-mw $(MACRO_MW) \
  --idle-max-percent $(IDLE_MAX_PERCENT) --half-max-percent $(HALF_MAX_PERCENT) \
  $(if $(POWER_MAX_MW),--max-mw $(POWER_MAX_MW)) --period-ns $(PERIOD_NS)

check-power: $(CELL_MODELS) $(DESIGN_SOURCES)
	$(power_check) --out $(CHECKS_DIR)/power

# power by unit and kind in each window, on the activity of check-power
POWER_BREAKDOWN_DIR = $(CHECKS_DIR)/power_breakdown

.PHONY: power-breakdown
power-breakdown: check-power
	mkdir -p $(POWER_BREAKDOWN_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=constraints/func.sdc POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) \
	  POWER_LOADS="full half idle" POWER_ACTIVITY_DIR=$(CHECKS_DIR)/power POWER_SCOPE=tiznit_nlc_tb/dut/u_netlist \
	  POWER_TABLE=$(POWER_BREAKDOWN_DIR)/instances.txt \
	  $(OPENROAD) -no_init -exit -log $(POWER_BREAKDOWN_DIR)/split.log scripts/power_split.tcl > /dev/null
	$(PYTHON) scripts/power_breakdown.py --table $(POWER_BREAKDOWN_DIR)/instances.txt --netlist $(CHECK_NETLIST) \
	  --output $(POWER_BREAKDOWN_DIR)/breakdown.txt

# setup endpoints within 10 ps of zero slack at SS, on the sign-off's parasitics
NEAR_SPEF ?= build/signoff/tiznit_nlc-1.3/parasitics/SS.spef
NEAR_LIBS = $(foreach vt,$(ASAP7_VT_TAGS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: near-endpoints
near-endpoints:
	mkdir -p $(CHECKS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LIBS='$(NEAR_LIBS)' PATHS_DEF=$(CHECK_DEF) PATHS_SPEF=$(NEAR_SPEF) PATHS_SDC=constraints/func.sdc \
	  PATHS_SLACK_MAX=10 PATHS_OUTPUT=$(CHECKS_DIR)/near_endpoints.rpt \
	  $(OPENROAD) -no_init -exit -log $(CHECKS_DIR)/near_endpoints.log scripts/near_endpoints.tcl > /dev/null
	grep "^endpoints under" $(CHECKS_DIR)/near_endpoints.log

# failing and near-zero endpoints by class, setup and hold, at every corner and
# mode, each in a session of its own on the sign-off's parasitics
CLASSES_SPEF_DIR ?= build/signoff/tiznit_nlc-1.4/parasitics
CLASSES_DIR ?= $(CHECKS_DIR)/classes
CLASSES_CORNERS = SS TT FF
class_libs = $(filter-out %_FAKE.lib %_250407.lib.gz,$(foreach vt,$(ASAP7_VT_TAGS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(1)_nldm_*.lib*))) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
class_run = PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LIBS='$(call class_libs,$(1))' PATHS_DEF=$(CHECK_DEF) \
  PATHS_SPEF=$(if $(CLASSES_PLACED),placement,$(CLASSES_SPEF_DIR)/$(1).spef) PATHS_SDC=constraints/$(2).sdc PATHS_SLACK_MAX=100 \
  PATHS_OUTPUT=$(CLASSES_DIR)/$(2)_$(1) $(OPENROAD) -no_init -exit -log $(CLASSES_DIR)/$(2)_$(1).log \
  scripts/endpoint_classes.tcl > /dev/null

.PHONY: endpoint-classes
endpoint-classes:
	mkdir -p $(CLASSES_DIR)
	@$(foreach corner,$(CLASSES_CORNERS),$(foreach mode,func shift,$(call class_run,$(corner),$(mode)) && )) true
	$(PYTHON) scripts/endpoint_classes.py --output $(CLASSES_DIR)/classes.txt \
	  --runs $(foreach corner,$(CLASSES_CORNERS),$(foreach mode,func shift,$(mode):$(corner):$(CLASSES_DIR)/$(mode)_$(corner)))

# flops behind clock gates and the share of SLVT cells
check-gating:
	$(PYTHON) scripts/gated_flops.py --netlist $(CHECK_NETLIST) --min-percent $(GATED_MIN_PERCENT) \
	  --spares '$(SPARE_FLOPS)'

check-slvt:
	$(PYTHON) scripts/vt_share.py --netlist $(CHECK_NETLIST) --max-percent $(SLVT_MAX_PERCENT) \
	  --macros $(MACRO_NAMES)

# insertion delay and clock slew, a session for each corner and mode
clock_check = PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_DEF=$(1) CLOCK_SPEF="$(2)" CLOCK_CORNER=$(3) \
  CLOCK_MODE=$(4) CLOCK_SDC=constraints/$(4).sdc CLOCK_MAX_INSERTION_PS=$(INSERTION_MAX_PS) \
  CLOCK_MATCH_PS=$(CLOCK_MATCH_PS) CLOCK_MAX_SLEW_PS=$(CLOCK_SLEW_MAX_PS) \
  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_tree.tcl > $(5) 2>&1

check-clocks:
	mkdir -p $(CHECKS_DIR)/clocks
	failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    $(call clock_check,$(CHECK_DEF),$(CHECK_SPEF),$$corner,$$mode,$(CHECKS_DIR)/clocks/$${corner}_$$mode.log) || failed=1; \
	    grep -h "^INSERTION\|^SLEW\|^MATCH\|^FAIL\|^CLOCKS PASS\|ERROR" $(CHECKS_DIR)/clocks/$${corner}_$$mode.log || true; \
	  done; \
	done; \
	test $$failed = 0

# leakage at SS beside TT, a session for each corner
# The SRAMs have a typical view alone. At SS each is taken as its typical
# figure times 13.82, the SS/TT ratio of the kit's RVT inverter INVx1 (707.2 pW
# against 51.16 pW), a stated factor that no cell mix moves
LEAKAGE_SRAM_SCALE = SS 13.82
leakage_check = PLATFORM_DIR=$(PLATFORM_DIR) LEAKAGE_CORNER=$(3) LEAKAGE_NETLIST=$(1) LEAKAGE_MAX_MW='$(LEAKAGE_MAX_MW)' \
  LEAKAGE_DEF=$(CHECK_DEF) LEAKAGE_SPEF="$(CHECK_SPEF)" LEAKAGE_SRAM_SCALE='$(LEAKAGE_SRAM_SCALE)' LEAKAGE_TABLE=$(5) \
  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/leakage.tcl > $(2) 2>&1 && grep "^LEAKAGE PASS $(3)" $(2)

leakage_run = rm -f $(2)/leakage.txt $(2)/TT.log $(2)/SS.log && mkdir -p $(2) && \
  $(call leakage_check,$(1),$(2)/TT.log,TT,,$(2)/leakage.txt) && \
  $(call leakage_check,$(1),$(2)/SS.log,SS,,$(2)/leakage.txt)

check-leakage:
	$(call leakage_run,$(CHECK_NETLIST),$(LEAKAGE_DIR)) || { grep -h "^FAIL\|ERROR" $(LEAKAGE_DIR)/*.log; exit 1; }
	grep -h "^LIBRARIES\|^FLAVOUR\|^LEAKAGE [A-Z]* cells" $(LEAKAGE_DIR)/TT.log $(LEAKAGE_DIR)/SS.log
	cat $(LEAKAGE_DIR)/leakage.txt

# bad inputs
# each check must refuse its bad input, for the reason that the input was made for
expect_failure = if { $(1); } > $(2) 2>&1; then echo "a check passed its bad input, see $(2)"; exit 1; fi; \
  grep -q $(3) $(or $(4),$(2)) || { echo "$(or $(4),$(2)) does not show $(3)"; exit 1; }

checks-selftest: $(CELL_MODELS)
	mkdir -p $(BAD_DIR)
	$(PYTHON) $(BAD_INPUTS) scan-swap $(CHECK_NETLIST) $(BAD_DIR)/scan_swap.v
	$(call expect_failure,$(call scan_check,$(BAD_DIR)/scan_swap.v,$(BAD_DIR)/scan_swap),$(BAD_DIR)/scan_swap.log,"FAIL shift: chain")
	$(PYTHON) $(BAD_INPUTS) scan-cut $(CHECK_NETLIST) $(BAD_DIR)/scan_cut.v
	$(call expect_failure,$(call scan_check,$(BAD_DIR)/scan_cut.v,$(BAD_DIR)/scan_cut),$(BAD_DIR)/scan_cut.log,"in no chain")
	$(PYTHON) $(BAD_INPUTS) reset-term $(CHECK_NETLIST) $(BAD_DIR)/reset_term.v
	$(call expect_failure,$(call reset_check,$(BAD_DIR)/reset_term.v,$(BAD_DIR)/reset/netlist.log),$(BAD_DIR)/reset_term.log,"unknown smp_data",$(BAD_DIR)/reset/netlist.log)
	$(call expect_failure,$(power_check) --out $(BAD_DIR)/power --idle-run workload,$(BAD_DIR)/power.log,"FAIL idle power")
	$(PYTHON) $(BAD_INPUTS) bypass-gate $(CHECK_NETLIST) $(BAD_DIR)/bypass_gate.v
	$(call expect_failure,$(PYTHON) scripts/gated_flops.py --netlist $(BAD_DIR)/bypass_gate.v \
	  --min-percent $(GATED_MIN_PERCENT),$(BAD_DIR)/bypass_gate.log,"clocks no flop")
	$(PYTHON) $(BAD_INPUTS) slvt $(CHECK_NETLIST) $(BAD_DIR)/slvt.v
	$(call expect_failure,$(PYTHON) scripts/vt_share.py --netlist $(BAD_DIR)/slvt.v \
	  --max-percent $(SLVT_MAX_PERCENT) --macros $(MACRO_NAMES),$(BAD_DIR)/slvt.log,"FAIL")
	$(call expect_failure,$(call clock_check,$(CLOCK_BAD_DEF),,TT,func,$(BAD_DIR)/clocks.log),/dev/null,"slew above",$(BAD_DIR)/clocks.log)
	BAD_INPUT=$(CHECK_DEF) BAD_OUTPUT=$(CLOCK_WEAK_DEF) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -exit tests/cases/weak_clock_buffer.tcl > $(BAD_DIR)/weak_clock_buffer.log 2>&1
	$(call expect_failure,$(call clock_check,$(CLOCK_WEAK_DEF),$(CHECK_SPEF),SS,func,$(BAD_DIR)/clocks_weak.log),/dev/null,"FAIL SS func: .* have a slew above",$(BAD_DIR)/clocks_weak.log)
	$(PYTHON) $(BAD_INPUTS) foreign-cell $(CHECK_NETLIST) $(BAD_DIR)/foreign_cell.v
	$(call expect_failure,$(call leakage_run,$(BAD_DIR)/foreign_cell.v,$(BAD_DIR)/leakage),$(BAD_DIR)/leakage.log,"FAIL leakage TT: the netlist does not link",$(BAD_DIR)/leakage/TT.log)
	echo "every check refused its bad input"
