# release 1.3's base layer: balanced scan chains, spare cells and the ties of
# the revision field, each behind a setting that release 1.0 leaves unset
BASE_SETTINGS = SCAN_BALANCE BASE_SPARES REVISION_TIES
BASE_SCRIPTS = flow/spares.tcl flow/revision_ties.tcl

# the stamps and exports exist only where a setting is given, so that release
# 1.0's stages keep their inputs
ifneq ($(strip $(foreach name,$(BASE_SETTINGS),$($(name)))),)
$(foreach name,$(BASE_SETTINGS),$(if $($(name)),$(eval export $(name))))
$(eval $(call track_settings,base,$(BASE_SETTINGS) SPARE_REACH SPARE_SHARE SPARE_VT CTS_BUFFERS))
$(PNR_DIR)/5_place.odb: $(PNR_STAMPS)/base.settings $(call content_stamp,flow/revision_ties.tcl)
$(PNR_DIR)/6_stitch.odb: $(PNR_STAMPS)/base.settings $(foreach script,$(BASE_SCRIPTS),$(call content_stamp,$(script)))
endif

# spares of the routed layout
# after layout-1.3: the table and check of the routed layout, and its pictures
# by the script of the earlier releases, with no spare used
BASE_REVISION_MODE = $(or $(filter REVISION_TIES=%,$(R13_BASE_SETTINGS)),REVISION_TIES=)
base_spare_check = mkdir -p $(R13_PNR)/logs && SPARE_DB=$(1) SPARE_TABLE=$(2) $(BASE_REVISION_MODE) \
  $(PNR_RUN) -log $(R13_PNR)/logs/$(3).log flow/spare_check.tcl

.PHONY: spares-1.3
spares-1.3: $(R13_PNR)/reports/spares_final.rst $(R13_PNR)/spares.png

$(R13_PNR)/reports/spares_final.rst: $(R13_PNR)/final.odb flow/spare_check.tcl $(BASE_SCRIPTS)
	$(call base_spare_check,$<,$@.new,spare_check)
	mv -f $@.new $@

$(R13_PNR)/spares.png: PNR_LOGS = $(R13_PNR)/logs
$(R13_PNR)/spares.png: $(R13_PNR)/final.odb flow/spares_picture.tcl
	$(call draw_spares,$(R13_PNR)/final.def,,,$@,$(R13_PNR)/spares_close.png,spares_picture)

# self-tests
# release 1.0's chains, held to the balance that release 1.3's report asks,
# must be refused for their spread. The spares and revision ties of release
# 1.3's placed layout, spoiled as tests/cases/spoiled_base_spares.tcl tells,
# must be refused for each fault
BASE_BAD = $(R13_CHECKS)/bad_base
BASE_UNBALANCED = $(BUILD)/pnr

.PHONY: base-selftest-1.3 scan-balance-selftest-1.3 spares-selftest-1.3
base-selftest-1.3: scan-balance-selftest-1.3 spares-selftest-1.3

scan-balance-selftest-1.3: $(CELL_MODELS) $(BASE_UNBALANCED)/final.odb
	mkdir -p $(BASE_BAD)
	{ cat $(BASE_UNBALANCED)/reports/scan_chains.rpt; echo "balanced within 1 flop"; } > $(BASE_BAD)/scan_chains.rpt
	$(call expect_failure,$(PYTHON) scripts/scan_chains.py --netlist $(BASE_UNBALANCED)/final.v \
	  --report $(BASE_BAD)/scan_chains.rpt --bench scripts/scan_shift_tb.sv \
	  --models $(CELL_MODELS) $(MEMORY_MODEL) --out $(BASE_BAD)/scan,$(BASE_BAD)/scan.log,"FAIL the chains of the report differ by")
	grep -q "SCAN SHIFT PASS" $(BASE_BAD)/scan/shift.log
	echo "the scan check refused the unbalanced chains as it should"

spares-selftest-1.3: place-1.3
	mkdir -p $(BASE_BAD)
	$(call expect_failure,SPARE_DB=$(R13_PNR)/6_stitch.odb SPARE_TABLE=$(BASE_BAD)/spares.rst \
	  SPARE_SPOIL=tests/cases/spoiled_base_spares.tcl REVISION_TIES=required \
	  $(PNR_RUN) flow/spare_check.tcl,$(BASE_BAD)/spares.log,"region axi holds no spare group")
	grep -q "spare_lane2_0_flop is not dont_touch" $(BASE_BAD)/spares.log
	grep -q "pin CLK of spare_lane2_0_flop is not tied lo" $(BASE_BAD)/spares.log
	grep -q "group engine_1 has no clkbuf" $(BASE_BAD)/spares.log
	grep -q "revision_[0-9]_tie[a-z]* does not abut its tie" $(BASE_BAD)/spares.log
	echo "the spare check refused the spoiled spares and revision ties as it should"

# spare clock buffers on leaves of the clk tree, from release 1.4
ifneq ($(SPARE_CLOCK_LEAF),)
export SPARE_CLOCK_LEAF
$(eval $(call track_settings,spare_clock,SPARE_CLOCK_LEAF))
$(PNR_DIR)/7_cts.odb: $(PNR_STAMPS)/spare_clock.settings $(call content_stamp,flow/spares.tcl)
endif

# each spare clock buffer within the groups' reach of its leaf, from release 2.1
ifneq ($(SPARE_LEAF_REACH),)
export SPARE_LEAF_REACH
$(eval $(call track_settings,spare_leaf,SPARE_LEAF_REACH))
$(PNR_DIR)/7_cts.odb: $(PNR_STAMPS)/spare_leaf.settings
endif

# spares of release 1.4's routed layout
R14_SPARE_MODE = $(filter REVISION_TIES=% SPARE_CLOCK_LEAF=% REVISION_VIAS=%,$(R14_BASE_SETTINGS))

$(eval $(call spare_release,1.4,$(R14_PNR),$(R14_SPARE_MODE)))

# the spare clock buffers of release 1.4's tree, spoiled as
# tests/cases/spoiled_clock_leaf.tcl tells, must be refused for each fault
R14_BAD = $(R14_CHECKS)/bad_spares

.PHONY: spares-selftest-1.4
spares-selftest-1.4:
	$(R14_MAKE) cts
	mkdir -p $(R14_BAD)
	$(call expect_failure,SPARE_DB=$(R14_PNR)/7_cts.odb SPARE_TABLE=$(R14_BAD)/spares.rst \
	  SPARE_SPOIL=tests/cases/spoiled_clock_leaf.tcl $(filter-out REVISION_VIAS=%,$(R14_SPARE_MODE)) \
	  $(PNR_RUN) flow/spare_check.tcl,$(R14_BAD)/spares.log,"pin A of spare_engine_1_clkbuf is on spare_engine_1_hi")
	grep -q "pin A of spare_lane2_0_clkbuf is on .*, not on an ungated leaf of clk" $(R14_BAD)/spares.log
	grep -q "spare_east0_0_clkbuf drives spare_east0_0_clock" $(R14_BAD)/spares.log
	echo "the spare check refused the spare clock buffers off their leaves as it should"
