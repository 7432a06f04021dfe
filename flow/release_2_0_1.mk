# release 2.0.1: release 2.0's routed layout, timed with the SRAM held to the
# kit's corner spread, and the paths that miss under it mended by an ECO stage
# on that database
R201_DIR = build/r201
R201_PNR = $(R201_DIR)/pnr
R201_VIEWS = $(R201_DIR)/views
R201_CHECKS = $(R201_DIR)/checks
R201_CONFIG = signoff/tiznit_nlc_2_0_1.toml

# the SRAM's factors, written once in the sign-off configuration's [vars]
r201_var = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(R201_CONFIG)', 'rb'))['vars']['$(1)'])")
R201_SRAM_FACTORS = SRAM_DELAY_LATE=$(call r201_var,sram_delay_late) SRAM_DELAY_EARLY=$(call r201_var,sram_delay_early) \
  SRAM_SETUP=$(call r201_var,sram_setup) SRAM_HOLD=$(call r201_var,sram_hold)

# the paths into the SRAMs are mended to this hold slack at FF, in ps. The
# sign-off read the worst of them 5.4 ps below the stage's own timing at a
# margin of 5 ps (run 127) and 6.9 ps below it at 10 ps (run 132), so the
# margin leaves the sign-off about release 2.0's 8.5 ps
R201_HOLD_MARGIN = 15
R201_ECO_SETTINGS = $(R201_SRAM_FACTORS) SRAM_ECO_HOLD_MARGIN=$(R201_HOLD_MARGIN)

# the routed database of release 2.0 and its extracted wires are the start
R201_START_INPUTS = $(R20_PNR)/final.odb $(R20_VIEWS)/stamp
$(eval $(call track_settings,sram_eco,R201_ECO_SETTINGS))

$(R201_PNR)/final.odb: $(R201_START_INPUTS) $(call content_stamp,flow/sram_eco.tcl) $(call content_stamp,flow/sram_strips.tcl) \
    $(call content_stamp,flow/revision_vias.tcl) $(call content_stamp,flow/revision_ties.tcl) \
    $(call content_stamp,flow/setup.tcl) $(call content_stamp,constraints/func.sdc) $(PNR_STAMPS)/sram_eco.settings
	mkdir -p $(R201_PNR)/logs $(R201_PNR)/reports
	RESULTS_DIR=$(R201_PNR) ECO_START_DB=$(R20_PNR)/final.odb ECO_START_SPEF=$(R20_VIEWS)/tiznit_nlc_FF.spef \
	  SDC_FILE=constraints/func.sdc $(R20_SETTINGS) $(R201_ECO_SETTINGS) \
	  $(PNR) $(PNR_OPTIONS) -log $(R201_PNR)/logs/sram_eco.log flow/sram_eco.tcl
	grep "^start: \|^final: \|cells added\|routed again\|^limit violations\|^round \|routed wires" $(R201_PNR)/logs/sram_eco.log
	# the ECO adds no flop, so the chains are the start's
	cp $(R20_PNR)/reports/scan_chains.rpt $(R201_PNR)/reports/scan_chains.rpt

$(R201_PNR)/final.gds: $(R201_PNR)/final.odb $(call content_stamp,scripts/def2gds.py) $(PNR_STAMPS)/gds.settings
	$(call merge_gds,$(R201_PNR))

# drawn at release 2.0's scale, so that the two pictures compare
$(R201_PNR)/final.png: PNR_LOGS = $(R201_PNR)/logs
$(R201_PNR)/final.png: PICTURE_WIDTH = 1000
$(R201_PNR)/final.png: PICTURE_SCALE = $(R20_PICTURE_SCALE)
$(R201_PNR)/final.png: $(R201_PNR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(R201_PNR)/final.def,$@,final_picture)

.PHONY: layout-2.0.1 views-2.0.1 views-check-2.0.1 checks-2.0.1 overflow-check-2.0.1 sram-margin-2.0.1 \
  sram-margin-selftest
layout-2.0.1: $(R201_PNR)/final.gds $(R201_PNR)/final.png

# hand-off views, with the SRAM's factors in the constraints that they carry
$(R201_VIEWS)/stamp: $(R201_PNR)/final.gds $(call content_stamp,flow/views.tcl) $(PNR_STAMPS)/sram_eco.settings
	export $(R201_SRAM_FACTORS) $(R20_FLOW_SETTINGS) $(R20_THREADS); $(call make_views,$(R201_PNR),$(R201_VIEWS))

views-2.0.1: $(R201_VIEWS)/stamp

views-check-2.0.1: $(R201_VIEWS)/stamp
	@$(call views_check,$(R201_VIEWS),$(R201_CHECKS)/views,$(R201_VIEWS)/readback.txt,$(R201_PNR))

# the checks read release 2.0.1's layout by name, while the stages' folder
# stays release 2.0's, so that no stage rule of a sub-make reaches this one
R201_CHECK_SETTINGS = $(R20_SETTINGS) PNR_FINAL=$(R201_PNR)/final CHECK_SPEF=$(R201_PNR)/final.spef \
  CHECK_CHAINS=$(R201_PNR)/reports/scan_chains.rpt CHECKS_DIR=$(R201_CHECKS) \
  $(R20_CHECK_SETTINGS) $(R201_SRAM_FACTORS)

checks-2.0.1: $(R201_PNR)/final.odb
	$(MAKE) --no-print-directory $(R201_CHECK_SETTINGS) checks

# overflow on a copy of the final layout, measured here because the stages'
# rule for the report would build the layout anew in release 2.0.1's folder
$(R201_PNR)/reports/overflow.rpt: PNR_LOGS = $(R201_PNR)/logs
$(R201_PNR)/reports/overflow.rpt: $(R201_PNR)/final.odb $(call content_stamp,flow/overflow.tcl)
	$(call measure_overflow,$<,$@,overflow)

overflow-check-2.0.1: $(R201_PNR)/reports/overflow.rpt
	$(MAKE) --no-print-directory OVERFLOW_REPORT=$< overflow-check

$(eval $(call spare_release,2.0.1,$(R201_PNR),$(R20_SPARE_MODE)))
$(eval $(call revision_release,2.0.1,$(R201_PNR),$(R201_DIR),$(R201_CONFIG)))

# the class table of release 2.0.1 after its sign-off run, and of release
# 2.0's layout under release 2.0.1's factors on that run's parasitics
.PHONY: endpoint-classes-2.0.1 endpoint-classes-2.0-under-2.0.1
endpoint-classes-2.0.1:
	$(MAKE) --no-print-directory $(R201_CHECK_SETTINGS) CLASSES_SPEF_DIR=build/signoff/tiznit_nlc-2.0.1/parasitics \
	  endpoint-classes

endpoint-classes-2.0-under-2.0.1:
	$(R20_MAKE) $(R201_SRAM_FACTORS) CLASSES_SPEF_DIR=build/signoff/tiznit_nlc-2.0/parasitics \
	  CLASSES_DIR=$(R201_CHECKS)/classes_2_0 endpoint-classes

# the factors against the kit's cells, at the transitions and loads that the
# SRAMs' pins see in the routed layout at every corner
SRAM_MARGIN_DIR = $(R201_CHECKS)/sram_margin
SRAM_MARGIN_CORNERS = SS TT FF
sram_pins = PLATFORM_DIR=$(PLATFORM_DIR) PINS_LIBS='$(call class_libs,$(1))' PINS_DEF=$(R201_PNR)/final.def \
  PINS_SPEF=build/signoff/tiznit_nlc-2.0.1/parasitics/$(1).spef PINS_SDC=constraints/func.sdc PINS_CORNER=$(1) \
  PINS_OUTPUT=$(SRAM_MARGIN_DIR)/pins_$(1).tsv $(R201_SRAM_FACTORS) \
  $(OPENROAD) -no_init -exit -log $(SRAM_MARGIN_DIR)/pins_$(1).log scripts/sram_pins.tcl > /dev/null
sram_margin = $(PYTHON) scripts/sram_margin.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
  --pins $(foreach corner,$(SRAM_MARGIN_CORNERS),$(SRAM_MARGIN_DIR)/pins_$(corner).tsv)

sram-margin-2.0.1: $(R201_PNR)/final.odb
	mkdir -p $(SRAM_MARGIN_DIR)
	$(foreach corner,$(SRAM_MARGIN_CORNERS),$(call sram_pins,$(corner)) && ) true
	$(sram_margin) --factors $(call r201_var,sram_delay_late) $(call r201_var,sram_delay_early) \
	  $(call r201_var,sram_setup) $(call r201_var,sram_hold) --output $(SRAM_MARGIN_DIR)/factors.txt

# factors that are each a step short of the kit's spread must all be refused
SRAM_MARGIN_BAD = 1.50 0.75 2.40 1.60
sram-margin-selftest: sram-margin-2.0.1
	$(call expect_failure,$(sram_margin) --factors $(SRAM_MARGIN_BAD) --output $(SRAM_MARGIN_DIR)/bad.txt,$(SRAM_MARGIN_DIR)/bad.log,"SRAM FACTORS FAIL: late setup hold early")
	echo "the factor check refused the factors short of the kit's spread as it should"

# the same on the widest transitions and loads that the SRAMs' pins saw in
# release 2.0's layout and the ECO trials (runs 126 to 134), typed into a case,
# for the landing checks, which build no routed layout
SRAM_MARGIN_CASE = tests/cases/sram_pins_2_0_1.tsv
.PHONY: sram-margin-case
sram-margin-case:
	mkdir -p $(SRAM_MARGIN_DIR)
	$(PYTHON) scripts/sram_margin.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM --pins $(SRAM_MARGIN_CASE) \
	  --factors $(call r201_var,sram_delay_late) $(call r201_var,sram_delay_early) \
	  $(call r201_var,sram_setup) $(call r201_var,sram_hold) --output $(SRAM_MARGIN_DIR)/case.txt
	$(call expect_failure,$(PYTHON) scripts/sram_margin.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --pins $(SRAM_MARGIN_CASE) --factors $(SRAM_MARGIN_BAD) --output $(SRAM_MARGIN_DIR)/case_bad.txt,$(SRAM_MARGIN_DIR)/case_bad.log,"SRAM FACTORS FAIL: late setup hold early")
	echo "the factor check refused the factors short of the kit's spread as it should"

# analysis of every released layout under release 2.0.1's factors, beside its
# own: the sign-off's timing with the factors given by -D, each run in a folder
# of its own, and the SRAM paths under both sets of factors on its parasitics
ANALYSIS_DIR = build/analysis
ANALYSIS_RELEASES = 2.0 1.4 1.3 1.2.1 1.2 1.1 1.0
ANALYSIS_CONFIG_2.0 = signoff/tiznit_nlc_2_0.toml
ANALYSIS_CONFIG_1.4 = signoff/tiznit_nlc_1_4.toml
ANALYSIS_CONFIG_1.3 = signoff/tiznit_nlc_1_3.toml
ANALYSIS_CONFIG_1.2.1 = signoff/tiznit_nlc_1_2_1.toml
ANALYSIS_CONFIG_1.2 = signoff/tiznit_nlc_1_2.toml
ANALYSIS_CONFIG_1.1 = signoff/tiznit_nlc_1_1.toml
ANALYSIS_CONFIG_1.0 = signoff/tiznit_nlc.toml
ANALYSIS_FACTORS = $(foreach name,sram_delay_late sram_delay_early sram_setup sram_hold,-D $(name)=$(call r201_var,$(name)))
analysis_toml = $(shell python3 -c "import tomllib; c = tomllib.load(open('$(1)', 'rb')); \
  print(c['vars']['$(2)'] if '$(2)' in c['vars'] else c['mode'][0].get('vars', {}).get('$(2)', ''))")

# the SRAM paths of release 1 at corner 2 and mode 3, with the factors 4, into file 5
sram_paths = PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LIBS='$(call class_libs,$(2))' \
  PATHS_DEF=$(call analysis_toml,$(ANALYSIS_CONFIG_$(1)),layout).def \
  PATHS_SPEF=$(ANALYSIS_DIR)/$(1)/signoff/parasitics/$(2).spef PATHS_SDC=constraints/$(3).sdc PATHS_OUTPUT=$(5) \
  $(if $(call analysis_toml,$(ANALYSIS_CONFIG_$(1)),CLK_PERIOD),CLK_PERIOD=$(call analysis_toml,$(ANALYSIS_CONFIG_$(1)),CLK_PERIOD)) \
  $(4) $(OPENROAD) -no_init -exit -log $(5:.tsv=.log) scripts/sram_paths.tcl > /dev/null

# the timing of release 1 under release 2.0.1's factors, and its SRAM paths
# under its own and under those
define sram_analysis
.PHONY: sram-analysis-$(1)
sram-analysis-$(1):
	rm -rf $(ANALYSIS_DIR)/$(1)
	mkdir -p $(ANALYSIS_DIR)/$(1)
	signoff run $(ANALYSIS_CONFIG_$(1)) --only timing -j $$(THREADS) $$(ANALYSIS_FACTORS) \
	  --out $(ANALYSIS_DIR)/$(1)/signoff > $(ANALYSIS_DIR)/$(1)/signoff.log 2>&1 || true
	grep "^SIGNOFF" $(ANALYSIS_DIR)/$(1)/signoff.log
	$$(foreach corner,SS FF,$$(foreach mode,func shift,\
	  $$(call sram_paths,$(1),$$(corner),$$(mode),,$(ANALYSIS_DIR)/$(1)/own_$$(mode)_$$(corner).tsv) && \
	  $$(call sram_paths,$(1),$$(corner),$$(mode),$$(R201_SRAM_FACTORS),$(ANALYSIS_DIR)/$(1)/new_$$(mode)_$$(corner).tsv) && )) true
endef
$(foreach release,$(ANALYSIS_RELEASES),$(eval $(call sram_analysis,$(release))))

.PHONY: sram-analysis sram-analysis-table
sram-analysis: $(addprefix sram-analysis-,$(ANALYSIS_RELEASES))
	$(MAKE) --no-print-directory sram-analysis-table

sram-analysis-table:
	$(PYTHON) scripts/sram_analysis.py --dir $(ANALYSIS_DIR) --releases $(ANALYSIS_RELEASES) \
	  --output $(ANALYSIS_DIR)/analysis.txt
