# release 2.1: release 2.0's function at the 1.125 GHz speed grade, laid out
# anew in release 2.0's outline with its pins, and with the SRAM held to the
# kit's corner spread in the constraints of every stage
R21_DIR = build/r21
R21_PNR = $(R21_DIR)/pnr
R21_SYN = $(R21_DIR)/syn
R21_VIEWS = $(R21_DIR)/views
R21_CHECKS = $(R21_DIR)/checks
R21_CONFIG = signoff/tiznit_nlc_2_1.toml

# the grade's design description, release 1.4's: rtl/ with the grade's clocks
R21_DESIGN = releases/1.4.json

# the SRAM's factors, written once in the sign-off configuration's [vars]
r21_var = $(shell python3 -c "import tomllib; print(tomllib.load(open('$(R21_CONFIG)', 'rb'))['vars']['$(1)'])")
R21_SRAM_FACTORS = SRAM_DELAY_LATE=$(call r21_var,sram_delay_late) SRAM_DELAY_EARLY=$(call r21_var,sram_delay_early) \
  SRAM_SETUP=$(call r21_var,sram_setup) SRAM_HOLD=$(call r21_var,sram_hold)

R21_GRADE_SETTINGS = CLK_PERIOD=888.889 $(R21_SRAM_FACTORS)
R21_OUTLINE_SETTINGS = $(R20_OUTLINE_SETTINGS)
R21_BASE_SETTINGS = $(R20_BASE_SETTINGS) SPARE_LEAF_REACH=1
R21_POWER_SETTINGS = $(R20_POWER_SETTINGS)
R21_CLOCK_SETTINGS = $(R20_CLOCK_SETTINGS)
# a third pass of the ECO stage repairs the limits and hold that the hold
# buffers of the second leave (run 140: two delay cells at 453 and 404 ps of
# slew, one SRAM input at -1.2 ps), and each pass judges the wires of the
# last on their own extraction (run 141: the stage read 7.5 ps of hold where
# the sign-off read -1.2)
R21_ECO_SETTINGS = ECO_PASSES=3 ECO_SPEF_RELOAD=1

# bounds of the checks: release 1.4's cells' power at TT (run 98) at full load,
# and release 1.2's leakage at SS
R21_CHECK_SETTINGS = POWER_MAX_MW='full=20.985' LEAKAGE_MAX_MW='SS 0.3205' $(R21_SRAM_FACTORS)
R21_FLOW_SETTINGS = $(R21_GRADE_SETTINGS) $(R21_OUTLINE_SETTINGS) $(R21_BASE_SETTINGS) $(R21_POWER_SETTINGS) \
  $(R21_CLOCK_SETTINGS) $(R21_ECO_SETTINGS)
R21_THREADS = NUM_CORES=8 THREADS=4

# drawn at release 2.0's scale, so that the pictures of the 2.x releases compare
R21_PICTURES = PICTURE_WIDTH=1000 PICTURE_SCALE=$(R20_PICTURE_SCALE)

R21_SETTINGS = DESIGN=$(R21_DESIGN) SYN_DIR=$(R21_SYN) PNR_DIR=$(R21_PNR) $(R21_PICTURES) \
  SYNTH_NETLIST_FILES=$(R21_SYN)/tiznit_nlc.v VIEWS_DIR=$(R21_VIEWS) CHECKS_DIR=$(R21_CHECKS) \
  $(R21_THREADS) $(R21_FLOW_SETTINGS)
R21_MAKE = $(MAKE) --no-print-directory $(R21_SETTINGS)

$(eval $(call layout_release,2.1,R21))

R21_SPARE_MODE = $(filter REVISION_TIES=% SPARE_CLOCK_LEAF=% REVISION_VIAS=% SPARE_REACH=% SPARE_LEAF_REACH=%,$(R21_BASE_SETTINGS))
$(eval $(call spare_release,2.1,$(R21_PNR),$(R21_SPARE_MODE)))
$(eval $(call revision_release,2.1,$(R21_PNR),$(R21_DIR),$(R21_CONFIG)))

.PHONY: overflow-check-2.1 endpoint-classes-2.1 endpoint-classes-2.0.1-at-2.1 sram-margin-2.1
overflow-check-2.1:
	$(R21_MAKE) overflow-check

# the class table after the sign-off run, and that of release 2.0.1's layout at
# the grade's period on the parasitics of its timing run
endpoint-classes-2.1:
	$(R21_MAKE) $(R21_CHECK_SETTINGS) CLASSES_SPEF_DIR=build/signoff/tiznit_nlc-2.1/parasitics endpoint-classes

R21_BEFORE = $(R21_DIR)/before
endpoint-classes-2.0.1-at-2.1: $(R201_PNR)/final.odb
	rm -rf $(R21_BEFORE)/signoff
	mkdir -p $(R21_BEFORE)
	signoff run $(R21_CONFIG) --only timing -j $(THREADS) -D layout=$(R201_PNR)/final \
	  --out $(R21_BEFORE)/signoff > $(R21_BEFORE)/signoff.log 2>&1 || true
	grep "^SIGNOFF\|fail \|^figures" $(R21_BEFORE)/signoff.log
	$(MAKE) --no-print-directory $(R201_CHECK_SETTINGS) CLK_PERIOD=888.889 CLASSES_DIR=$(R21_BEFORE)/classes \
	  CLASSES_SPEF_DIR=$(R21_BEFORE)/signoff/parasitics endpoint-classes

# the factors against the kit's cells at the SRAMs' pins of this layout, at
# every corner on the sign-off's parasitics
R21_MARGIN_DIR = $(R21_CHECKS)/sram_margin
r21_pins = PLATFORM_DIR=$(PLATFORM_DIR) PINS_LIBS='$(call class_libs,$(1))' PINS_DEF=$(R21_PNR)/final.def \
  PINS_SPEF=build/signoff/tiznit_nlc-2.1/parasitics/$(1).spef PINS_SDC=constraints/func.sdc PINS_CORNER=$(1) \
  PINS_OUTPUT=$(R21_MARGIN_DIR)/pins_$(1).tsv CLK_PERIOD=888.889 $(R21_SRAM_FACTORS) \
  $(OPENROAD) -no_init -exit -log $(R21_MARGIN_DIR)/pins_$(1).log scripts/sram_pins.tcl > /dev/null

sram-margin-2.1: $(R21_PNR)/final.odb
	mkdir -p $(R21_MARGIN_DIR)
	$(foreach corner,$(SRAM_MARGIN_CORNERS),$(call r21_pins,$(corner)) && ) true
	$(PYTHON) scripts/sram_margin.py --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --pins $(foreach corner,$(SRAM_MARGIN_CORNERS),$(R21_MARGIN_DIR)/pins_$(corner).tsv) \
	  --factors $(call r21_var,sram_delay_late) $(call r21_var,sram_delay_early) \
	  $(call r21_var,sram_setup) $(call r21_var,sram_hold) --output $(R21_MARGIN_DIR)/factors.txt

# release 2.0's layout has two spare clock buffers out of reach of their
# leaves, which the check must refuse under the leaf reach
.PHONY: spares-selftest-2.1
spares-selftest-2.1: $(R20_PNR)/final.odb
	mkdir -p $(R21_CHECKS)/bad_spares
	$(call expect_failure,SPARE_DB=$(R20_PNR)/final.odb SPARE_TABLE=$(R21_CHECKS)/bad_spares/spares.rst \
	  $(R21_SPARE_MODE) $(PNR_RUN) flow/spare_check.tcl,$(R21_CHECKS)/bad_spares/spares.log,"pin A of spare_east4_0_clkbuf is 36.69 um from the nearest other pin of clknet_leaf_36_clk")
	grep -q "pin A of spare_engine_10_clkbuf is 25.76 um" $(R21_CHECKS)/bad_spares/spares.log
	echo "the spare check refused the clock buffers out of reach of their leaves as it should"

# hold at the fast corner of a routed database as the flow's stages read it and
# on the sign-off's extraction: the stages' two corners with the SPEF read once
# and for each corner, the fast corner alone, and that on the sign-off's SPEF
HOLD_DIR ?= $(PNR_DIR)/hold_reading
HOLD_DB ?= $(PNR_DIR)/9_eco.odb
HOLD_SPEF ?= $(PNR_DIR)/9_eco.spef
hold_reading = mkdir -p $(HOLD_DIR)/$(1) && RESULTS_DIR=$(HOLD_DIR)/$(1) HOLD_DB=$(HOLD_DB) HOLD_CORNERS='$(2)' \
  HOLD_SPEF=$(3) HOLD_OUTPUT=$(HOLD_DIR)/$(1).txt $(4) $(PNR_RUN) -log $(HOLD_DIR)/$(1).log scripts/hold_reading.tcl > /dev/null

.PHONY: hold-reading hold-reading-2.0 hold-reading-2.1
hold-reading:
	test -f $(HOLD_SIGNOFF_SPEF)
	$(call hold_reading,stages_once,slow fast,$(HOLD_SPEF),)
	$(call hold_reading,stages_each,slow fast,$(HOLD_SPEF),SPEF_BY_CORNER=1)
	$(call hold_reading,fast_alone,fast,$(HOLD_SPEF),)
	$(call hold_reading,fast_signoff_spef,fast,$(HOLD_SIGNOFF_SPEF),)
	grep -H "hold" $(foreach run,stages_once stages_each fast_alone fast_signoff_spef,$(HOLD_DIR)/$(run).txt)

hold-reading-2.0: $(R20_PNR)/final.odb
	mkdir -p $(R21_DIR)/hold_2_0
	test -f $(R21_DIR)/hold_2_0/signoff/parasitics/FF.spef || \
	  signoff run signoff/tiznit_nlc_2_0.toml --only timing -j $(THREADS) --out $(R21_DIR)/hold_2_0/signoff \
	  > $(R21_DIR)/hold_2_0/signoff.log 2>&1 || true
	grep "^figures" $(R21_DIR)/hold_2_0/signoff.log
	$(R20_MAKE) HOLD_SIGNOFF_SPEF=$(R21_DIR)/hold_2_0/signoff/parasitics/FF.spef HOLD_DIR=$(R21_DIR)/hold_2_0 hold-reading

hold-reading-2.1:
	$(R21_MAKE) HOLD_SIGNOFF_SPEF=build/signoff/tiznit_nlc-2.1/parasitics/FF.spef hold-reading

# the SRAM's output transition, which the delay factors leave as its view
# gives it: the read paths with the transition at the first cells after the
# read data scaled by the late factor at SS, and by the early one at FF for hold
r21_slew = PLATFORM_DIR=$(PLATFORM_DIR) SLEW_LIBS='$(call class_libs,$(1))' SLEW_DEF=$(R21_PNR)/final.def \
  SLEW_SPEF=build/signoff/tiznit_nlc-2.1/parasitics/$(1).spef SLEW_SDC=constraints/func.sdc CLK_PERIOD=888.889 \
  $(R21_SRAM_FACTORS) SLEW_FACTOR=$(2) SLEW_DELAY=$(3) SLEW_OUTPUT=$(R21_CHECKS)/sram_slew/$(1).txt \
  $(OPENROAD) -no_init -exit scripts/sram_read_slew.tcl > $(R21_CHECKS)/sram_slew/$(1).log 2>&1

.PHONY: sram-read-slew-2.1 sram-ss-hold-2.1 sram-ss-hold-selftest-2.1
sram-read-slew-2.1: $(R21_PNR)/final.odb
	mkdir -p $(R21_CHECKS)/sram_slew
	$(call r21_slew,SS,$(call r21_var,sram_delay_late),max)
	$(call r21_slew,FF,$(call r21_var,sram_delay_early),min)
	cat $(R21_CHECKS)/sram_slew/SS.txt $(R21_CHECKS)/sram_slew/FF.txt

# hold into the SRAMs at SS under the least factor that the kit's flops give
# from TT to SS (the factor check's figure), beside the FF factor of the
# constraints, in both modes
r21_ss_hold = PLATFORM_DIR=$(PLATFORM_DIR) PATHS_LIBS='$(call class_libs,SS)' PATHS_DEF=$(R21_PNR)/final.def \
  PATHS_SPEF=build/signoff/tiznit_nlc-2.1/parasitics/SS.spef PATHS_SDC=constraints/$(1).sdc \
  PATHS_OUTPUT=$(3)/$(1).tsv CLK_PERIOD=888.889 $(filter-out SRAM_HOLD=%,$(R21_SRAM_FACTORS)) \
  SRAM_HOLD=$(2) $(OPENROAD) -no_init -exit -log $(3)/$(1).log scripts/sram_paths.tcl > /dev/null

# hold slack of the SRAMs' paths in the tables of the folder, each at least 0
ss_hold_verdict = awk -F'\t' '$$1 == "hold" && $$2 ~ /^SRAM/ { print FILENAME ": " $$2 " " $$3 " ps, " $$4 " -> " $$5; \
  rows++; if ($$3 < 0) failed = 1 } END { if (rows != 4) { print "FAIL " rows " SRAM hold rows, 4 expected"; exit 1 } \
  if (failed) { print "FAIL SRAM hold at SS under the factor"; exit 1 } print "SRAM SS HOLD PASS" }' $(1)/func.tsv $(1)/shift.tsv

sram-ss-hold-2.1: $(R21_PNR)/final.odb
	rm -rf $(R21_CHECKS)/sram_ss_hold
	mkdir -p $(R21_CHECKS)/sram_ss_hold
	factor=$$(sed -n 's/^least hold factor at SS \([0-9.]*\),.*/\1/p' $(R21_MARGIN_DIR)/factors.txt); \
	test -n "$$factor" || { echo "FAIL no hold factor at SS in $(R21_MARGIN_DIR)/factors.txt"; exit 1; }; \
	echo "hold factor at SS $$factor"; \
	$(call r21_ss_hold,func,$$factor,$(R21_CHECKS)/sram_ss_hold) && \
	  $(call r21_ss_hold,shift,$$factor,$(R21_CHECKS)/sram_ss_hold)
	@$(call ss_hold_verdict,$(R21_CHECKS)/sram_ss_hold)

# a factor past the slack of the SRAMs' hold at SS must be refused: the write
# paths of run 142 have 205.9 ps from their data to the SRAM's hold edge at
# SS, so 5.0 times the view's 50 ps misses where 4.0 still meets it
R21_BAD_SS_HOLD = 5.0
sram-ss-hold-selftest-2.1: $(R21_PNR)/final.odb
	rm -rf $(R21_CHECKS)/bad_ss_hold
	mkdir -p $(R21_CHECKS)/bad_ss_hold
	$(call r21_ss_hold,func,$(R21_BAD_SS_HOLD),$(R21_CHECKS)/bad_ss_hold) && \
	  $(call r21_ss_hold,shift,$(R21_BAD_SS_HOLD),$(R21_CHECKS)/bad_ss_hold)
	$(call expect_failure,$(call ss_hold_verdict,$(R21_CHECKS)/bad_ss_hold),$(R21_CHECKS)/bad_ss_hold/verdict.log,"FAIL SRAM hold at SS under the factor")
	echo "the SS hold check refused the factor past the slack as it should"

# the committed pictures of release 2.1, indexed so that they stay small, at
# release 2.0.1's scale
R21_IMAGES = doc/images/layout_2_1.png doc/images/clock_tree_2_1.png doc/images/spares_2_1.png

.PHONY: pictures-2.1
pictures-2.1: $(R21_PNR)/final.png $(R21_PNR)/spares.png
	$(R21_MAKE) clock-picture
	$(PYTHON) scripts/png_palette.py $(R21_PNR)/final.png doc/images/layout_2_1.png
	$(PYTHON) scripts/png_palette.py $(R21_PNR)/clock_tree.png doc/images/clock_tree_2_1.png
	$(PYTHON) scripts/png_palette.py $(R21_PNR)/spares.png doc/images/spares_2_1.png
