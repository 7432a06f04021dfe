# release 2.0: release 1.3's function at the specification's clock, laid out
# anew in a smaller outline sized for 54% starting utilization of its own
# netlist, with pins in release 1.3's order on the new edges
R20_DIR = build/r20
R20_PNR = $(R20_DIR)/pnr
R20_SYN = $(R20_DIR)/syn
R20_VIEWS = $(R20_DIR)/views
R20_CHECKS = $(R20_DIR)/checks

# outline
# 87.264 um (202 steps of 0.432) by 122.04 um (452 rows, the count nearest
# 1.4 times the width), 1.3985:1, gives a core of 82.944 by 117.72 um, 54.3% of
# which is release 1.3's start area of 5,302 um2. The AXI strip is the eight
# rows that its block fills at the regions' fill, and the regions tile the rest
# of the core around the SRAM group, whose rows and channel stand wider apart
# than release 1.0's for the wires that cross the group
R20_OUTLINE_SETTINGS = DIE_WIDTH=87.264 DIE_HEIGHT=122.04 AXI_STRIP_HEIGHT=2.16 MACRO_ROW_GAP=6.48 MACRO_CHANNEL=6.912 \
  REGION_FILL=tiled REGION_SEAM=1.08 REGION_TYPE=INCLUSIVE
# scan chains, spares and revision bits as release 1.4, with no spare clock
# buffer on a leaf that clocks a port register, traced through buffers, and
# spare groups within release 1.4's reach of every logic cell
R20_BASE_SETTINGS = SCAN_BALANCE=1 BASE_SPARES=1 REVISION_TIES=required SPARE_FLOPS='spare_*_flop' \
  SPARE_CLOCK_LEAF=traced REVISION_VIAS=1 SPARE_REACH=19.1
# release 1.4's power settings
R20_POWER_SETTINGS = $(R14_POWER_SETTINGS)
# the root of clk's tree stands far from its pin, past the SRAM group's
# keep-outs, so a buffer at the pin drives the wire, and the tree builder keeps
# its skew within 30 ps, so that the port registers, which the east strip's
# far corner makes the latest, stay within the 47 ps that their budgets allow
R20_CLOCK_SETTINGS = CLOCK_PIN_BUFFER=BUFx8_ASAP7_75t_L CTS_MAX_SKEW=30
# bounds of the checks: release 1.3's cells' power at TT (run 85) at full
# load, and release 1.2's leakage at SS
R20_CHECK_SETTINGS = POWER_MAX_MW='full=19.866' LEAKAGE_MAX_MW='SS 0.3205'
R20_FLOW_SETTINGS = $(R20_OUTLINE_SETTINGS) $(R20_BASE_SETTINGS) $(R20_POWER_SETTINGS) $(R20_CLOCK_SETTINGS)
R20_THREADS = NUM_CORES=8 THREADS=4

# pictures 11 pixels a micrometre, the layout's 1,004 pixels wide, and the
# others 1,000
R20_PICTURE_SCALE = 11
R20_PICTURES = PICTURE_WIDTH=1000 PICTURE_SCALE=$(R20_PICTURE_SCALE)

R20_SETTINGS = DESIGN=design.json SYN_DIR=$(R20_SYN) PNR_DIR=$(R20_PNR) $(R20_PICTURES) \
  SYNTH_NETLIST_FILES=$(R20_SYN)/tiznit_nlc.v VIEWS_DIR=$(R20_VIEWS) CHECKS_DIR=$(R20_CHECKS) \
  $(R20_THREADS) $(R20_FLOW_SETTINGS)
R20_MAKE = $(MAKE) --no-print-directory $(R20_SETTINGS)

$(eval $(call layout_release,2.0,R20))

# the class table of failing and near-zero endpoints, after the sign-off run,
# and of the placed design with ideal clocks on the placement's wires
.PHONY: endpoint-classes-2.0 endpoint-classes-placed-2.0
endpoint-classes-2.0:
	$(R20_MAKE) CLASSES_SPEF_DIR=build/signoff/tiznit_nlc-2.0/parasitics endpoint-classes

endpoint-classes-placed-2.0:
	$(R20_MAKE) CLASSES_PLACED=1 CHECK_DEF=$(R20_PNR)/6_stitch.def CLASSES_DIR=$(R20_CHECKS)/classes_placed \
	  endpoint-classes

# the final layout holds no global-route overflow, and the check must refuse
# a report with one track over
.PHONY: overflow-check-2.0 overflow-check-selftest
overflow-check-2.0:
	$(R20_MAKE) overflow-check

overflow-check-selftest:
	$(call expect_failure,$(MAKE) --no-print-directory overflow-check OVERFLOW_REPORT=tests/cases/overflow_one_track.rpt,$(R20_CHECKS)/overflow_selftest.log,"FAIL global-route overflow")
	echo "the overflow check refused the report with a track over as it should"

# spares of the routed layout
R20_SPARE_MODE = $(filter REVISION_TIES=% SPARE_CLOCK_LEAF=% REVISION_VIAS=% SPARE_REACH=%,$(R20_BASE_SETTINGS))

$(eval $(call spare_release,2.0,$(R20_PNR),$(R20_SPARE_MODE)))

.PHONY: spares-selftest-2.0
# the spare clock buffers of the tree, spoiled as the two cases tell, must be
# refused for each fault: off their leaves, and on the leaf of a port register
# that its port's buffer reaches through a repair buffer
R20_BAD = $(R20_CHECKS)/bad_spares

spares-selftest-2.0:
	$(R20_MAKE) cts
	mkdir -p $(R20_BAD)
	$(call expect_failure,SPARE_DB=$(R20_PNR)/7_cts.odb SPARE_TABLE=$(R20_BAD)/spares.rst \
	  SPARE_SPOIL=tests/cases/spoiled_clock_leaf.tcl $(filter-out REVISION_VIAS=%,$(R20_SPARE_MODE)) \
	  $(PNR_RUN) flow/spare_check.tcl,$(R20_BAD)/spares.log,"pin A of spare_engine_1_clkbuf is on spare_engine_1_hi")
	grep -q "pin A of spare_lane2_0_clkbuf is on .*, not on an ungated leaf of clk" $(R20_BAD)/spares.log
	grep -q "spare_east0_0_clkbuf drives spare_east0_0_clock" $(R20_BAD)/spares.log
	$(call expect_failure,SPARE_DB=$(R20_PNR)/7_cts.odb SPARE_TABLE=$(R20_BAD)/port_leaf.rst \
	  SPARE_SPOIL=tests/cases/spoiled_port_leaf.tcl $(filter-out REVISION_VIAS=%,$(R20_SPARE_MODE)) \
	  $(PNR_RUN) flow/spare_check.tcl,$(R20_BAD)/port_leaf.log,"which clocks the port register")
	echo "the spare check refused the spare clock buffers off their leaves and on a port register's leaf as it should"

# the committed pictures of release 2.0, indexed so that they stay small, and
# release 1.4's layout at the same scale
R20_IMAGES = doc/images/layout_2_0.png doc/images/clock_tree_2_0.png doc/images/spares_2_0.png \
  doc/images/layout_1_4_beside_2_0.png

$(R20_DIR)/layout_1_4.png: $(R14_PNR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(MAKE) --no-print-directory PNR_DIR=$(R14_PNR) PICTURE_SCALE=$(R20_PICTURE_SCALE) \
	  PICTURE_FILE_1_4=$@ picture-at-scale

.PHONY: picture-at-scale pictures-2.0
picture-at-scale:
	$(call draw_picture,$(PNR_DIR)/final.def,$(PICTURE_FILE_1_4),picture_at_scale)

pictures-2.0: $(R20_DIR)/layout_1_4.png
	$(PYTHON) scripts/png_palette.py $(R20_PNR)/final.png doc/images/layout_2_0.png
	$(PYTHON) scripts/png_palette.py $(R20_PNR)/clock_tree.png doc/images/clock_tree_2_0.png
	$(PYTHON) scripts/png_palette.py $(R20_PNR)/spares.png doc/images/spares_2_0.png
	$(PYTHON) scripts/png_palette.py $(R20_DIR)/layout_1_4.png doc/images/layout_1_4_beside_2_0.png

# density and congestion maps of the placed design, in 10 um bins
R20_MAPS = $(R20_PNR)/maps

$(R20_MAPS)/density.png: $(R20_PNR)/6_stitch.odb flow/maps.tcl
	mkdir -p $(R20_MAPS)
	QT_QPA_PLATFORM=offscreen MAPS_DEF=$(R20_PNR)/6_stitch.def MAPS_DIR=$(R20_MAPS) MAPS_WIDTH=500 \
	  $(OPENROAD) -no_init -exit -log $(R20_MAPS)/maps.log flow/maps.tcl > /dev/null

.PHONY: maps-2.0
maps-2.0: $(R20_MAPS)/density.png
	$(PYTHON) scripts/png_palette.py $(R20_MAPS)/density.png doc/images/density_2_0.png
	$(PYTHON) scripts/png_palette.py $(R20_MAPS)/congestion.png doc/images/congestion_2_0.png
