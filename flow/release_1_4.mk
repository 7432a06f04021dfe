# release 1.4: release 1.3's function at the 1.125 GHz speed grade, laid out
# anew with the stages of flow/ inside release 1.3's outline and pins
R14_DIR = build/r14
R14_PNR = $(R14_DIR)/pnr
R14_SYN = $(R14_DIR)/syn
R14_VIEWS = $(R14_DIR)/views
R14_CHECKS = $(R14_DIR)/checks

# the grade's core period in ps, which the constraints take
R14_GRADE_SETTINGS = CLK_PERIOD=888.889
# spare clock buffers on leaves of clk, and revision bits set by V1 alone
R14_BASE_SETTINGS = $(R13_BASE_SETTINGS) SPARE_CLOCK_LEAF=1 REVISION_VIAS=1
# release 1.3's power settings, with the cells placed closer for shorter
# wires and BUFx8 in place of BUFx16f at the root of each of the 92 gated clock
# nets, whose load is a few leaf buffers
R14_POWER_SETTINGS = $(R13_POWER_SETTINGS) PLACE_DENSITY=0.70 CTS_ROOT_BUFFER=BUFx8_ASAP7_75t_L
# bounds of the checks: release 1.3's cells' power at TT (run 85) scaled by
# the clock at full load, and release 1.2's leakage at SS
R14_CHECK_SETTINGS = POWER_MAX_MW='full=21.03' LEAKAGE_MAX_MW='SS 0.3205'
R14_FLOW_SETTINGS = $(R14_GRADE_SETTINGS) $(R14_BASE_SETTINGS) $(R14_POWER_SETTINGS)
R14_THREADS = NUM_CORES=8 THREADS=4

# pictures wide enough to show a cell row and the channels
R14_PICTURES = PICTURE_WIDTH=1000

R14_SETTINGS = DESIGN=releases/1.4.json SYN_DIR=$(R14_SYN) PNR_DIR=$(R14_PNR) $(R14_PICTURES) \
  SYNTH_NETLIST_FILES=$(R14_SYN)/tiznit_nlc.v VIEWS_DIR=$(R14_VIEWS) CHECKS_DIR=$(R14_CHECKS) \
  $(R14_THREADS) $(R14_FLOW_SETTINGS)
R14_MAKE = $(MAKE) --no-print-directory $(R14_SETTINGS)

$(eval $(call layout_release,1.4,R14))

# the class table of failing and near-zero endpoints, after the sign-off run
.PHONY: endpoint-classes-1.4
endpoint-classes-1.4:
	$(R14_MAKE) endpoint-classes

# the committed pictures of release 1.4, indexed so that they stay small
R14_IMAGES = doc/images/layout_1_4.png doc/images/clock_tree_1_4.png doc/images/spares_1_4.png

.PHONY: pictures-1.4
pictures-1.4:
	$(PYTHON) scripts/png_palette.py $(R14_PNR)/final.png doc/images/layout_1_4.png
	$(PYTHON) scripts/png_palette.py $(R14_PNR)/clock_tree.png doc/images/clock_tree_1_4.png
	$(PYTHON) scripts/png_palette.py $(R14_PNR)/spares.png doc/images/spares_1_4.png
