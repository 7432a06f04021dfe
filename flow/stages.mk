PNR_DIR ?= build/pnr
PNR_STAMPS = $(PNR_DIR)/stamps
PNR_LOGS = $(PNR_DIR)/logs

export DESIGN_NAME = tiznit_nlc
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export RESULTS_DIR = $(PNR_DIR)
export SYNTH_NETLIST_FILES ?= build/syn/tiznit_nlc.v
export SDC_FILE ?= constraints/func.sdc
export NUM_CORES ?= 8

# setup
export ASAP7_VT_TAGS = L R SL
export MACRO_NAMES = fakeregfile_128x64
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SETUP_SETTINGS = PLATFORM_DIR ASAP7_VT_TAGS MACRO_NAMES DONT_USE_CELLS NUM_CORES

# floorplan
# the outline was frozen with the RTL, as the specification derives it
export DIE_WIDTH = 91.152
export DIE_HEIGHT = 127.71
export DIE_ASPECT_RATIO = 1.4
export CORE_MARGIN = 2.16
export CORE_UTILIZATION = 54
export PLACE_SITE = asap7sc7p5t
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export AXI_STRIP_HEIGHT = 6.48
export MACRO_CHANNEL = 6.48
export MACRO_ROW_GAP = 4.32
export MACRO_HALO = 1.08
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export REGION_TYPE = EXCLUSIVE
export REGION_FILL = 0.68
export REGION_MIN_WIDTH = 2.16
FLOORPLAN_SETTINGS = DIE_WIDTH DIE_HEIGHT CORE_MARGIN PLACE_SITE \
  PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL AXI_STRIP_HEIGHT MACRO_CHANNEL \
  MACRO_ROW_GAP MACRO_HALO TAP_CELL_NAME TAP_DISTANCE REGION_TYPE REGION_FILL REGION_MIN_WIDTH
ifneq ($(REGION_SEAM),)
export REGION_SEAM
FLOORPLAN_SETTINGS += REGION_SEAM
endif

# scan
export SCAN_CHAINS = 10
SCAN_SETTINGS = SCAN_CHAINS

# power grid
PDN_SETTINGS = MACRO_HALO TAP_CELL_NAME TAP_DISTANCE

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY = 0.62
export PLACE_SEED = 1
PLACE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_SEED

# clock trees
export CTS_WIRE_LAYER = M5
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_GATE_CELLS = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
export CTS_MAX_SLEW = 60
export CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_TOLERANCE = 10
export HOLD_MARGIN = 10
CTS_SETTINGS = CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_GATE_CELLS CTS_MAX_SLEW \
  CTS_DELAY_BUFFER CTS_BALANCE_TOLERANCE HOLD_MARGIN
# settings that only later releases give, tracked once they are set
# the SRAM's timing factors reach the constraints of every stage through setup
SRAM_FACTOR_SETTINGS = SRAM_DELAY_LATE SRAM_DELAY_EARLY SRAM_SETUP SRAM_HOLD
OPTIONAL_SETTINGS = SCAN_FLOP_VT RECOVER_POWER RECOVER_POWER_MARGIN CLK_PERIOD CLOCK_PIN_BUFFER CTS_MAX_SKEW \
  $(SRAM_FACTOR_SETTINGS) ECO_SPEF_RELOAD
$(foreach name,$(OPTIONAL_SETTINGS),$(if $($(name)),$(eval export $(name))))
SETUP_SETTINGS += $(foreach name,CLK_PERIOD $(SRAM_FACTOR_SETTINGS),$(if $($(name)),$(name)))
SCAN_SETTINGS += $(if $(SCAN_FLOP_VT),SCAN_FLOP_VT)
CTS_SETTINGS += $(foreach name,RECOVER_POWER RECOVER_POWER_MARGIN CLOCK_PIN_BUFFER CTS_MAX_SKEW,$(if $($(name)),$(name)))

# routing
export MIN_CLOCK_LAYER = M4
export ROUTE_ADJUSTMENTS = M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.0 M7 0.1
export ROUTE_ITERATIONS = 64
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTE_ADJUSTMENTS \
  ROUTE_ITERATIONS HOLD_MARGIN

# ECO
export ECO_HOLD_MARGIN = 5
export ECO_PASSES = 2
# a tenth under the clock-path slew limit of the tree, with the sizes that a
# tree driver may grow through
export ECO_CLOCK_SLEW = 54
export ECO_CLOCK_BUFFERS = $(CTS_BUFFERS) BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export ECO_CLOCK_GATES = $(CTS_GATE_CELLS) ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
ECO_SETTINGS = ECO_HOLD_MARGIN ECO_PASSES ECO_CLOCK_SLEW ECO_CLOCK_BUFFERS ECO_CLOCK_GATES \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ITERATIONS
ECO_SETTINGS += $(if $(ECO_SPEF_RELOAD),ECO_SPEF_RELOAD)

# fill
FILL_MASTERS = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,$(ASAP7_VT_TAGS),$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))
FINISH_SETTINGS = FILL_CELLS

# GDS
PYTHON_EXE ?= python3
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(ASAP7_VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile_.*
GDS_SETTINGS = GDS_LEFS GDS_CELLS GDS_ALLOW_EMPTY

# a stage restarts when the content of one of its inputs changes, not its date
# each input has a checksum stamp that is rewritten only when the sum differs
content_stamp = $(PNR_STAMPS)/$(subst /,_,$(1)).md5

define track_content
$(call content_stamp,$(1)): $(1)
	@mkdir -p $$(@D)
	@md5sum $$< > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define track_settings
$(PNR_STAMPS)/$(1).settings: FORCE
	@mkdir -p $$(@D)
	@printf '%s\n' $$(foreach name,$(2),'$$(name)=$$($$(name))') > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_INPUTS = $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(wildcard flow/*.tcl) scripts/def2gds.py
$(foreach input,$(FLOW_INPUTS),$(eval $(call track_content,$(input))))
$(eval $(call track_settings,setup,$(SETUP_SETTINGS)))
$(eval $(call track_settings,floorplan,$(FLOORPLAN_SETTINGS)))
$(eval $(call track_settings,scan,$(SCAN_SETTINGS)))
$(eval $(call track_settings,pdn,$(PDN_SETTINGS)))
$(eval $(call track_settings,place,$(PLACE_SETTINGS)))
$(eval $(call track_settings,cts,$(CTS_SETTINGS)))
$(eval $(call track_settings,route,$(ROUTE_SETTINGS)))
$(eval $(call track_settings,eco,$(ECO_SETTINGS)))
$(eval $(call track_settings,finish,$(FINISH_SETTINGS)))
$(eval $(call track_settings,gds,$(GDS_SETTINGS)))

PNR_OPTIONS = -exit -no_init -no_splash -threads $(NUM_CORES)
run_stage = mkdir -p $(PNR_LOGS) $(PNR_DIR)/reports && \
  $(PNR) $(PNR_OPTIONS) -log $(PNR_LOGS)/$(1).log $(2)
SETUP_INPUTS = $(foreach input,$(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/setup.tcl,$(call content_stamp,$(input)))

$(PNR_DIR)/1_setup.odb: $(SETUP_INPUTS) $(PNR_STAMPS)/setup.settings
	$(call run_stage,1_setup,flow/setup.tcl)

$(PNR_DIR)/2_floorplan.odb: $(PNR_DIR)/1_setup.odb $(call content_stamp,flow/floorplan.tcl) \
    $(PNR_STAMPS)/floorplan.settings
	$(call run_stage,2_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/3_scan.odb: $(PNR_DIR)/2_floorplan.odb $(call content_stamp,flow/scan.tcl) \
    $(PNR_STAMPS)/scan.settings
	$(call run_stage,3_scan,flow/scan.tcl)

$(PNR_DIR)/4_pdn.odb: $(PNR_DIR)/3_scan.odb $(call content_stamp,flow/pdn.tcl) \
    $(PNR_STAMPS)/pdn.settings
	$(call run_stage,4_pdn,flow/pdn.tcl)

$(PNR_DIR)/5_place.odb: $(PNR_DIR)/4_pdn.odb $(call content_stamp,flow/place.tcl) \
    $(PNR_STAMPS)/place.settings
	$(call run_stage,5_place,flow/place.tcl)

$(PNR_DIR)/6_stitch.odb: $(PNR_DIR)/5_place.odb $(call content_stamp,flow/stitch.tcl) \
    $(PNR_STAMPS)/scan.settings
	$(call run_stage,6_stitch,flow/stitch.tcl)

# timing of a stage, each corner in a session of its own
REPORT_CORNERS = slow typical fast
report_stage = for corner in $(REPORT_CORNERS); do \
    REPORT_DB=$(PNR_DIR)/$(1).odb REPORT_NAME=$(1) REPORT_CORNER=$$corner REPORT_PARASITICS=$(2) \
    $(PNR) $(PNR_OPTIONS) -log $(PNR_LOGS)/$(1)_$$corner.log flow/report.tcl || exit 1; done
REPORT_SCRIPTS = $(call content_stamp,flow/report.tcl)

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_stitch.odb $(call content_stamp,flow/cts.tcl) \
    $(PNR_STAMPS)/cts.settings $(REPORT_SCRIPTS)
	$(call run_stage,7_cts,flow/cts.tcl)
	$(call report_stage,7_cts,placement)

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_cts.odb $(call content_stamp,flow/route.tcl) \
    $(PNR_STAMPS)/route.settings $(REPORT_SCRIPTS)
	$(call run_stage,8_route,flow/route.tcl)
	$(call report_stage,8_route,$(PNR_DIR)/8_route.spef)

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_route.odb $(call content_stamp,flow/eco.tcl) \
    $(PNR_STAMPS)/eco.settings $(REPORT_SCRIPTS)
	$(call run_stage,9_eco,flow/eco.tcl)
	$(call report_stage,9_eco,$(PNR_DIR)/9_eco.spef)

$(PNR_DIR)/final.odb: $(PNR_DIR)/9_eco.odb $(call content_stamp,flow/finish.tcl) \
    $(PNR_STAMPS)/finish.settings
	$(call run_stage,final,flow/finish.tcl)

# the GDS of the routed layout in a folder
merge_gds = mkdir -p $(1)/logs && \
  $(PYTHON_EXE) scripts/def2gds.py --def $(1)/final.def \
  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --allow-empty '$(GDS_ALLOW_EMPTY)' \
  --output $(1)/final.gds.new > $(1)/logs/gds.log 2>&1 || { tail -5 $(1)/logs/gds.log; exit 1; }; \
  mv -f $(1)/final.gds.new $(1)/final.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(call content_stamp,scripts/def2gds.py) \
    $(PNR_STAMPS)/gds.settings
	$(call merge_gds,$(PNR_DIR))

# the merge must refuse a layout whose cells it cannot all find, so it is run
# once without the SLVT library and without the SRAM's leave to stay empty
.PHONY: gds-selftest
gds-selftest: $(PNR_DIR)/final.odb
	mkdir -p $(PNR_LOGS) $(CHECK_DIR)
	if $(PYTHON_EXE) scripts/def2gds.py --def $(PNR_DIR)/final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	    $(foreach gds,$(filter-out %_SL_220121a.gds,$(GDS_CELLS)),--gds $(gds)) \
	    --output $(CHECK_DIR)/incomplete.gds > $(PNR_LOGS)/gds_selftest.log 2>&1; then \
	  echo "the GDS merge passed a layout with cells missing"; exit 1; fi
	grep -q "cells without a layout: .*_SL fakeregfile_128x64" $(PNR_LOGS)/gds_selftest.log
	echo "the GDS merge refused the incomplete layout as it should"

# picture
# the width keeps each picture under 150 kB
OPENROAD ?= openroad
PICTURE_WIDTH = 286
draw_picture = mkdir -p $(PNR_LOGS) && \
  QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(PICTURE_WIDTH) \
  $(if $(PICTURE_SCALE),PICTURE_SCALE=$(PICTURE_SCALE)) \
  $(OPENROAD) -no_init -exit -log $(PNR_LOGS)/$(3).log flow/picture.tcl

$(PNR_DIR)/placed.png: $(PNR_DIR)/6_stitch.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(PNR_DIR)/6_stitch.def,$@,picture)

$(PNR_DIR)/final.png: $(PNR_DIR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(PNR_DIR)/final.def,$@,final_picture)

# the clock trees of the routed layout, trunk and leaves apart
$(PNR_DIR)/clock_tree.png: $(PNR_DIR)/final.odb flow/clock_picture.tcl
	mkdir -p $(PNR_LOGS)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PNR_DIR)/final.def PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(OPENROAD) -no_init -exit -log $(PNR_LOGS)/clock_picture.log flow/clock_picture.tcl

.PHONY: clock-picture
clock-picture: $(PNR_DIR)/clock_tree.png

.PHONY: pnr-setup pnr-floorplan pnr-scan pnr-pdn pnr-place pnr-stitch pnr-picture place cts route eco finish gds layout FORCE
pnr-setup: $(PNR_DIR)/1_setup.odb
pnr-floorplan: $(PNR_DIR)/2_floorplan.odb
pnr-scan: $(PNR_DIR)/3_scan.odb
pnr-pdn: $(PNR_DIR)/4_pdn.odb
pnr-place: $(PNR_DIR)/5_place.odb
pnr-stitch: $(PNR_DIR)/6_stitch.odb
pnr-picture: $(PNR_DIR)/placed.png
place: pnr-stitch pnr-picture
cts: $(PNR_DIR)/7_cts.odb
route: $(PNR_DIR)/8_route.odb
eco: $(PNR_DIR)/9_eco.odb
finish: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds
layout: gds $(PNR_DIR)/final.png
FORCE:

# floorplan check
export UTILIZATION_TOLERANCE = 2
export PLACED_UTILIZATION_MAX = 70
CHECK_DIR = $(PNR_DIR)/check
check_floorplan = CHECK_DEF=$(1) CHECK_STAGE=$(3) $(OPENROAD) -no_init -exit -log $(CHECK_DIR)/$(2).log \
  scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(PNR_DIR)/6_stitch.odb
	mkdir -p $(CHECK_DIR)
	$(call check_floorplan,$(PNR_DIR)/2_floorplan.def,floorplan,floorplan)
	$(call check_floorplan,$(PNR_DIR)/6_stitch.def,good,placed)

# the bad layout is the placed one with one SRAM flipped, the die one step wider
# and one west pin moved north, and the check must refuse it
check-floorplan-selftest: $(PNR_DIR)/6_stitch.odb
	mkdir -p $(CHECK_DIR)
	BAD_INPUT=$(PNR_DIR)/6_stitch.def BAD_OUTPUT=$(CHECK_DIR)/flipped.def \
	  $(OPENROAD) -no_init -exit -log $(CHECK_DIR)/make_bad.log tests/cases/flipped_floorplan.tcl
	if $(call check_floorplan,$(CHECK_DIR)/flipped.def,bad,placed); then \
	  echo "the floorplan check passed a flipped SRAM"; exit 1; fi
	grep -q "has orientation MX" $(CHECK_DIR)/bad.log
	grep -q "port raw_valid\[0\] is on the north edge" $(CHECK_DIR)/bad.log
	grep -q "die is 91.584 um wide" $(CHECK_DIR)/bad.log
	echo "the floorplan check refused the bad layout as it should"

# hand-off views
# The timing views come from the constraints without set_driving_cell, because
# a timing model counts the driving cell of the clock port into every arc.
VIEWS_DIR = build/views
VIEW_CORNERS = slow typical fast

# the views of the routed layout in folder 1, written to folder 2 by the
# script named third or flow/views.tcl
make_views = mkdir -p $(2) $(1)/logs && \
  grep -v '^set_driving_cell' $(SDC_FILE) > $(2)/views_input.sdc && \
  for corner in $(VIEW_CORNERS); do \
    RESULTS_DIR=$(1) SDC_FILE=$(2)/views_input.sdc VIEW_CORNER=$$corner VIEWS_DIR=$(2) \
    $(PNR) $(PNR_OPTIONS) -log $(1)/logs/views_$$corner.log $(or $(3),flow/views.tcl) || exit 1; done && \
  cp $(1)/final.gds $(2)/$(DESIGN_NAME).gds && \
  touch $(2)/stamp

$(VIEWS_DIR)/stamp: $(PNR_DIR)/final.gds $(call content_stamp,flow/views.tcl)
	$(call make_views,$(PNR_DIR),$(VIEWS_DIR))

.PHONY: views
views: $(VIEWS_DIR)/stamp

# read-back of the views
# each view is read as the integrator gets it and held to the routed design and
# the kit, and the interface figures of the timing models go to readback.txt
VIEW_TAGS = SS TT FF
VIEWS_CHECK_DIR = $(CHECK_DIR)/views
VIEWS_BAD_DIR = $(CHECK_DIR)/bad_views
BAD_VIEWS = tests/cases/make_bad_views.py
VIEW_READS = abstract $(foreach tag,$(VIEW_TAGS),parasitics_$(tag) timing_$(tag))

read_view = READ_VIEWS=$(1) READ_WORK=$(2) READ_STEP=$(3) READ_CORNER=$(4) ROUTED_DEF=$$READ_LAYOUT/final.def \
  $(PNR_RUN) $(5) > $(2)/$(6).log 2>&1

# a read without its closing line fails, so that a crash never passes
views_check = rm -rf $(2) $(3) && mkdir -p $(2) && failed=0; READ_LAYOUT=$(or $(4),$(PNR_DIR)); \
  $(call read_view,$(1),$(2),abstract,,scripts/read_views.tcl,abstract) || failed=1; \
  for tag in $(VIEW_TAGS); do \
    $(call read_view,$(1),$(2),parasitics,$$tag,scripts/read_parasitics.tcl,parasitics_$$tag) || failed=1; \
    $(call read_view,$(1),$(2),timing,$$tag,scripts/read_views.tcl,timing_$$tag) || failed=1; \
  done; \
  for read in $(VIEW_READS); do \
    grep -h "^FAIL\|^read back\|^Error" $(2)/$$read.log || true; \
    grep -q "^read back" $(2)/$$read.log || failed=1; \
  done; \
  if [ $$failed = 0 ]; then \
    { echo "Times in ps from the rising edge at the block's clock pin, with ideal transitions at every input and 5 fF on every output."; \
      awk 'NR == 1 || FNR > 1' $(foreach tag,$(VIEW_TAGS),$(2)/timing_$(tag).txt); } > $(3); \
    cat $(3); echo "VIEWS CHECK PASS"; \
  else echo "VIEWS CHECK FAIL, logs in $(2)"; false; fi

.PHONY: views-check views-check-selftest
views-check: $(VIEWS_DIR)/stamp
	@$(call views_check,$(VIEWS_DIR),$(VIEWS_CHECK_DIR),$(VIEWS_DIR)/readback.txt)

# each bad view stands among links to the good ones, and the read-back must
# refuse it for the reason that it was made for
bad_views = $(PYTHON_EXE) $(BAD_VIEWS) $(1) $(VIEWS_DIR) $(VIEWS_BAD_DIR)/$(1) && \
  $(call expect_failure,$(call views_check,$(VIEWS_BAD_DIR)/$(1),$(VIEWS_BAD_DIR)/$(1)/check,$(VIEWS_BAD_DIR)/$(1)/readback.txt),$(VIEWS_BAD_DIR)/$(1).log,$(2))

views-check-selftest: $(VIEWS_DIR)/stamp
	rm -rf $(VIEWS_BAD_DIR)
	$(call bad_views,lef,"FAIL abstract: the LEF macro is .* um.* the routed die")
	grep -q "FAIL abstract: pin raw_valid\[0\] has shapes" $(VIEWS_BAD_DIR)/lef.log
	$(call bad_views,liberty,"FAIL timing FF: tiznit_nlc_FF.lib gives nom_voltage .* the kit.s FF Liberty")
	grep -q "FAIL timing FF: smp_valid\[0\] has no output arc" $(VIEWS_BAD_DIR)/liberty.log
	$(call bad_views,spef,"FAIL parasitics TT: tiznit_nlc_TT.spef does not match the netlist")
	grep -q "FAIL parasitics TT: drivers with loads but without full parasitics" $(VIEWS_BAD_DIR)/spef.log
	echo "the read-back refused every bad view as it should"
