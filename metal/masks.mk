# release 1.2.1: the change of release 1.2 made again on the routed database of
# release 1.1 with every untouched wire held, so that fewer masks change
MASK_DIR = build/masks
MASK_PNR = $(MASK_DIR)/pnr
MASK_VIEWS = $(MASK_DIR)/views
MASK_CHECKS = $(MASK_DIR)/checks

.PHONY: mask-patch mask-route mask-finish mask-layout mask-views mask-views-check mask-checks

# the touched nets are routed on M2 to M4 alone, so that no wire above M4 is
# drawn anew
export HOLD_BOTTOM_LAYER = M2
export HOLD_TOP_LAYER = M4
MASK_STAGE_SETTINGS = NUM_CORES ROUTE_ITERATIONS HOLD_BOTTOM_LAYER HOLD_TOP_LAYER HOLD_WINDOW_REACH HOLD_BARRED_CUT HOLD_ANEW \
  MAX_ROUTING_LAYER FILL_CELLS MASK_AVOID MASK_JOIN_PAIRS MASK_REPEAT_UM METAL_CRITICAL_PS
$(eval $(call track_settings,mask_stages,$(MASK_STAGE_SETTINGS)))

MASK_SCRIPTS = metal/hold.tcl metal/held_routes.py metal/join.tcl metal/mask_xor.py tools/route_hooks.tcl
$(foreach input,$(MASK_SCRIPTS),$(eval $(call track_content,$(input))))

MASK_PNR_RUN = mkdir -p $(MASK_PNR)/logs $(MASK_PNR)/reports && \
  RESULTS_DIR=$(MASK_PNR) SPARE_FLOPS='spare_*_flop' $(3) $(PNR) $(PNR_OPTIONS) -log $(MASK_PNR)/logs/$(1).log $(2)
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# the mapping of release 1.2, but for spare cells whose new pins no router
# reaches on M2 to M4 without moving a wire of another net. The output of the
# XOR2 of group engine_12 lies under three held wires, so the XOR2 of group
# engine_13 takes its place. B1 of the AO22 of group engine_0 shares its one
# free track with the tie on B2 beside it, so B2 joins B1 (and A2 joins A1),
# which leaves the OR that the cell makes as it was
MASK_AVOID = spare_engine_12_xor2
MASK_JOIN_PAIRS = spare_engine_0_mux2
# a group register's output runs up to 100 um to the flag, which a spare
# flop's weak output cannot drive on M2 to M4 within the slew limit, so spare
# buffers repeat it every 30 um
MASK_REPEAT_UM = 30
$(MASK_PNR)/patch_commands.tcl: $(METAL_START).odb $(METAL_PNR)/arrivals.txt \
    $(call content_stamp,$(METAL_SYN)/tiznit_nlc.v) $(call content_stamp,metal/map.py) \
    $(call content_stamp,scripts/logic_sim.py) $(call content_stamp,scripts/netlist.py) $(PNR_STAMPS)/mask_stages.settings
	mkdir -p $(MASK_PNR)/reports
	$(PYTHON) metal/map.py --new $(METAL_SYN)/tiznit_nlc.v --layout $(METAL_START).v --def $(METAL_START).def \
	  --platform $(PLATFORM_DIR) --macros $(MACRO_NAMES) --arrivals $(METAL_PNR)/arrivals.txt \
	  --avoid $(MASK_AVOID) --join-pairs $(MASK_JOIN_PAIRS) --repeat-um $(MASK_REPEAT_UM) --commands $@.new --report $(MASK_PNR)/reports/map.rpt > /dev/null
	if cmp -s $@.new $@; then rm $@.new; else mv -f $@.new $@; fi

# the nets of paths within this many ps of the worst setup slack keep new
# wire a track away
export METAL_CRITICAL_PS = 5

# the connections, with every wire of release 1.1 left in place
$(MASK_PNR)/1_patch.def: $(MASK_PNR)/patch_commands.tcl $(call content_stamp,metal/patch.tcl) \
    $(call content_stamp,flow/chain_report.tcl) $(PNR_STAMPS)/mask_stages.settings
	$(call MASK_PNR_RUN,1_patch,metal/patch.tcl,$(METAL_START_FILES) METAL_HOLD=1 \
	  METAL_START_CHAINS=$(ECO_PNR)/reports/scan_chains.rpt METAL_COMMANDS=$<)

# the branches that led to pins which their nets lost
$(MASK_PNR)/1_pruned.def: $(MASK_PNR)/1_patch.def $(call content_stamp,metal/held_routes.py)
	$(PYTHON) metal/held_routes.py prune --def $< --lost $(MASK_PNR)/reports/lost_pins.txt \
	  --lef $(CELL_LEFS) --output $@.new --report $(MASK_PNR)/reports/pruned.txt > /dev/null
	mv -f $@.new $@

# the touched nets routed among the held wires, and spliced back, in two
# rounds. The nets that lie on M4 and below come first, with the router kept
# to M4, while the others are held; then those with wire above M4, which the
# router must load as it is, so that its top layer stays M7 and vias to M5
# are barred around their new pins
export HOLD_WINDOW_REACH = 15
export HOLD_ANEW =
export HOLD_BARRED_CUT = V4
MASK_HOLD_RUN = $(call MASK_PNR_RUN,$(1),metal/hold.tcl,HOLD_INPUT_DEF=$(2) HOLD_NETS=$(3) \
  HOLD_OUTPUT_DEF=$(4) HOLD_DETAIL_TOP_LAYER=$(5) $(6))

$(MASK_PNR)/reports/low_nets.txt: $(MASK_PNR)/1_pruned.def $(call content_stamp,metal/held_routes.py)
	$(PYTHON) metal/held_routes.py split --def $< --touched $(MASK_PNR)/reports/metal_nets.txt \
	  --gained $(MASK_PNR)/reports/gained_pins.txt --top $(HOLD_TOP_LAYER) --low $@ \
	  --high $(MASK_PNR)/reports/high_nets.txt --windows $(MASK_PNR)/reports/high_windows.txt

$(MASK_PNR)/2_low.def: $(MASK_PNR)/reports/low_nets.txt $(call content_stamp,metal/hold.tcl) $(call content_stamp,tools/route_hooks.tcl) \
    $(PNR_STAMPS)/mask_stages.settings
	$(call MASK_HOLD_RUN,2_low,$(MASK_PNR)/1_pruned.def,$<,$(MASK_PNR)/2_low_routed.def,$(HOLD_TOP_LAYER),HOLD_CRITICAL=$(MASK_PNR)/reports/critical_nets.txt)
	$(PYTHON) metal/held_routes.py splice --held $(MASK_PNR)/1_pruned.def --routed $(MASK_PNR)/2_low_routed.def \
	  --touched $< --output $@.new
	mv -f $@.new $@

$(MASK_PNR)/2_both.def: $(MASK_PNR)/2_low.def
	$(call MASK_HOLD_RUN,2_high,$<,$(MASK_PNR)/reports/high_nets.txt,$(MASK_PNR)/2_high_routed.def,$(MAX_ROUTING_LAYER),HOLD_WINDOWS=$(MASK_PNR)/reports/high_windows.txt)
	$(PYTHON) metal/held_routes.py splice --held $< --routed $(MASK_PNR)/2_high_routed.def \
	  --touched $(MASK_PNR)/reports/high_nets.txt --output $@.new
	mv -f $@.new $@

# touched nets whose new wire slows the path with the least setup slack at
# the slow corner, by the table of metal/aggressors.py on the sign-off's
# parasitics (run record Release 1.2.1). They lose their new wire and are
# routed once more with every other net held, in two rounds. The first takes
# those beside the path's data nets and on its clock leaf, a track or more
# away from the M2 to M4 wire of the nets of the paths with the least slack
MASK_MOVE = clknet_leaf_67_clk metal_group_3_state_n metal_group_0_state_n_1 \
  u_coefficient_bank._03116_ u_coefficient_bank._03119_ u_coefficient_bank._04311_
# the second takes those on M4 under the M6 wire of the launch clock's trunk
# (clknet_leaf_0_clk), all of them on M4 and below, and keeps new M4 and M3
# wire 0.5 um clear of the M6 and M5 wire of the same nets as well
MASK_MOVE_UNDER = metal_rdata_9_inverted metal_rdata_9 metal_group_6_state_n net2475 \
  metal_group_8_state_n metal_group_3_state_n_1
HOLD_CLEAR_BELOW_UM = 0.5
$(eval $(call track_settings,mask_move,MASK_MOVE MASK_MOVE_UNDER HOLD_CLEAR_BELOW_UM))
$(MASK_PNR)/reports/move_nets.txt: $(PNR_STAMPS)/mask_move.settings
	mkdir -p $(@D)
	printf '%s\n' $(MASK_MOVE) > $@
	printf '%s\n' $(MASK_MOVE_UNDER) > $(MASK_PNR)/reports/move_under_nets.txt

# a round of its own for the nets listed in file 2: their wire of 1_pruned.def
# in DEF 1, routed again among the held nets with the settings that follow,
# spliced into DEF 3
MASK_MOVE_RUN = $(PYTHON) metal/held_routes.py splice --held $(1) --routed $(MASK_PNR)/1_pruned.def \
    --touched $(2) --output $(MASK_PNR)/$(4)_unmoved.def && \
  $(call MASK_HOLD_RUN,$(4),$(MASK_PNR)/$(4)_unmoved.def,$(2),$(MASK_PNR)/$(4)_routed.def,$(5),\
    HOLD_CRITICAL=$(MASK_PNR)/reports/critical_nets.txt $(6)) && \
  $(PYTHON) metal/held_routes.py splice --held $(MASK_PNR)/$(4)_unmoved.def --routed $(MASK_PNR)/$(4)_routed.def \
    --touched $(2) --output $(3)

$(MASK_PNR)/2_moved.def: $(MASK_PNR)/2_both.def $(MASK_PNR)/reports/move_nets.txt
	$(call MASK_MOVE_RUN,$<,$(MASK_PNR)/reports/move_nets.txt,$@.new,2_move,$(MAX_ROUTING_LAYER),HOLD_WINDOWS=$(MASK_PNR)/reports/high_windows.txt)
	mv -f $@.new $@

$(MASK_PNR)/2_route.def: $(MASK_PNR)/2_moved.def
	$(call MASK_MOVE_RUN,$<,$(MASK_PNR)/reports/move_under_nets.txt,$@.new,2_move_under,$(HOLD_TOP_LAYER),HOLD_CLEAR_BELOW=$(HOLD_CLEAR_BELOW_UM))
	mv -f $@.new $@

$(MASK_PNR)/2_route.odb: $(MASK_PNR)/2_route.def $(call content_stamp,metal/join.tcl)
	$(call MASK_PNR_RUN,2_join,metal/join.tcl,JOIN_INPUT_DEF=$<)

$(MASK_PNR)/final.odb: $(MASK_PNR)/2_route.odb $(call content_stamp,eco/finish.tcl)
	$(call MASK_PNR_RUN,final,eco/finish.tcl,FINISH_INPUT_DB=$<)

$(MASK_PNR)/final.gds: $(MASK_PNR)/final.odb $(call content_stamp,scripts/def2gds.py) \
    $(PNR_STAMPS)/gds.settings
	$(call merge_gds,$(MASK_PNR))

$(MASK_PNR)/reports/layers.txt: $(MASK_PNR)/final.odb $(call content_stamp,metal/layers.py)
	$(PYTHON) metal/layers.py --start $(METAL_START).def --final $(MASK_PNR)/final.def --output $@ \
	  --nets $(MASK_PNR)/reports/changed_nets.txt > /dev/null

mask-patch: $(MASK_PNR)/1_pruned.def
mask-route: $(MASK_PNR)/2_route.def
mask-finish: $(MASK_PNR)/final.odb

$(MASK_PNR)/final.png: $(MASK_PNR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(MASK_PNR)/final.def,$@,mask_picture)

# the README's picture, large enough to read the floorplan, with its legend
$(MASK_PNR)/layout.png: PICTURE_WIDTH = 1300
$(MASK_PNR)/layout.png: export PICTURE_LEGEND = 1
$(MASK_PNR)/layout.png: $(MASK_PNR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(MASK_PNR)/final.def,$@,mask_layout_picture)

$(MASK_PNR)/spares.png: CLOSE_BOX_UM = 54 55 80 80
$(MASK_PNR)/spares.png: $(MASK_PNR)/final.odb $(call content_stamp,flow/spares_picture.tcl)
	$(call draw_spares,$(MASK_PNR)/final.def,$(MASK_PNR)/reports/used_spares.txt,$(MASK_PNR)/reports/new_nets.txt,$@,$(MASK_PNR)/change.png,mask_spares_picture)

$(MASK_PNR)/reports/overflow.rpt: $(MASK_PNR)/final.odb $(call content_stamp,flow/overflow.tcl)
	$(call measure_overflow,$(MASK_PNR)/final.odb,$@,mask_overflow)

$(MASK_PNR)/reports/spare_table.rst: $(MASK_PNR)/final.odb $(call content_stamp,metal/spare_table.py)
	$(PYTHON) metal/spare_table.py --def $(MASK_PNR)/final.def --used $(MASK_PNR)/reports/used_spares.txt --output $@

# masks remade: each layer's merged shapes, drawn and pin purposes together,
# against release 1.1's, for release 1.2 and for this release
MASK_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
mask_xor = $(PYTHON_EXE) metal/mask_xor.py --tech $(MASK_TECH) --before $(1) --after $(2) --output $(3) --boxes $(3:.txt=.boxes) > /dev/null
$(MASK_PNR)/reports/mask_xor.txt: $(MASK_PNR)/final.gds $(ECO_PNR)/final.gds $(call content_stamp,metal/mask_xor.py)
	$(call mask_xor,$(ECO_PNR)/final.gds,$<,$@)
$(METAL_PNR)/reports/mask_xor.txt: $(METAL_PNR)/final.gds $(ECO_PNR)/final.gds $(call content_stamp,metal/mask_xor.py)
	$(call mask_xor,$(ECO_PNR)/final.gds,$<,$@)

.PHONY: mask-xor mask-xor-selftest
mask-xor: $(MASK_PNR)/reports/mask_xor.txt $(METAL_PNR)/reports/mask_xor.txt
	@tail -n 1 $(METAL_PNR)/reports/mask_xor.txt $(MASK_PNR)/reports/mask_xor.txt

# release 1.1's layout against a copy with one M4 shape of the top cell moved
# by half a micron: the comparison must find M4 alone
MASK_XOR_BAD = $(MASK_DIR)/checks/xor_selftest
mask-xor-selftest: $(ECO_PNR)/final.gds
	mkdir -p $(MASK_XOR_BAD)
	$(PYTHON_EXE) tests/cases/move_one_shape.py --input $< --output $(MASK_XOR_BAD)/moved.gds --layer 40
	$(call mask_xor,$<,$(MASK_XOR_BAD)/moved.gds,$(MASK_XOR_BAD)/mask_xor.txt)
	grep -qx "masks changed: 1 (M4)" $(MASK_XOR_BAD)/mask_xor.txt
	@grep "^M4 " $(MASK_XOR_BAD)/mask_xor.txt
	@echo "MASK XOR SELFTEST PASS: one moved M4 shape found"

# the setup paths of this release at the slow corner within a picosecond of
# the goal, against the same paths of release 1.1, from the parasitics that
# the sign-off extracted for each
MASK_AGGRESSORS = $(MASK_DIR)/aggressors
AGGRESSORS_BEFORE = build/signoff/tiznit_nlc-1.1/parasitics/SS.spef
AGGRESSORS_AFTER = build/signoff/tiznit_nlc-1.2.1/parasitics/SS.spef
MASK_GOAL_PS = 30.0
PATHS_LIBS = $(foreach vt,$(ASAP7_VT_TAGS),$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_*.lib*)) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
paths_run = PATHS_LIBS='$(PATHS_LIBS)' PATHS_DB=$(1) PATHS_SPEF=$(2) PATHS_SDC=$(SDC_FILE) PATHS_OUTPUT=$(3) $(4) \
  $(PNR) $(PNR_OPTIONS) -log $(3:.rpt=.log) metal/paths.tcl > /dev/null
.PHONY: mask-aggressors
mask-aggressors: $(MASK_PNR)/final.odb $(ECO_PNR)/final.odb $(AGGRESSORS_BEFORE) $(AGGRESSORS_AFTER)
	mkdir -p $(MASK_AGGRESSORS)
	$(call paths_run,$(MASK_PNR)/final.odb,$(AGGRESSORS_AFTER),$(MASK_AGGRESSORS)/after.rpt,PATHS_SLACK_MAX=$(MASK_GOAL_PS))
	$(PYTHON) metal/aggressors.py through --after $(MASK_AGGRESSORS)/after.rpt --through $(MASK_AGGRESSORS)/through.txt
	$(call paths_run,$(ECO_PNR)/final.odb,$(AGGRESSORS_BEFORE),$(MASK_AGGRESSORS)/before.rpt,PATHS_THROUGH=$(MASK_AGGRESSORS)/through.txt)
	$(PYTHON) metal/aggressors.py table --after $(MASK_AGGRESSORS)/after.rpt --before $(MASK_AGGRESSORS)/before.rpt \
	  --spef-before $(AGGRESSORS_BEFORE) --spef-after $(AGGRESSORS_AFTER) \
	  --def-before $(ECO_PNR)/final.def --def-after $(MASK_PNR)/final.def --touched $(MASK_PNR)/reports/metal_nets.txt \
	  --output $(MASK_AGGRESSORS)/table.txt --aggressors $(MASK_AGGRESSORS)/aggressors.txt --victims $(MASK_AGGRESSORS)/victims.txt

mask-layout: $(MASK_PNR)/reports/mask_xor.txt $(METAL_PNR)/reports/mask_xor.txt $(MASK_PNR)/final.gds $(MASK_PNR)/final.png $(MASK_PNR)/layout.png $(MASK_PNR)/spares.png $(MASK_PNR)/reports/overflow.rpt \
  $(MASK_PNR)/reports/spare_table.rst $(MASK_PNR)/reports/layers.txt

# hand-off views and the project's checks on the changed layout
$(MASK_VIEWS)/stamp: $(MASK_PNR)/final.gds $(call content_stamp,flow/views.tcl) $(call content_stamp,eco/views.tcl)
	$(call make_views,$(MASK_PNR),$(MASK_VIEWS),eco/views.tcl)

mask-views: $(MASK_VIEWS)/stamp

mask-views-check: $(MASK_VIEWS)/stamp
	@$(call views_check,$(MASK_VIEWS),$(MASK_CHECKS)/views,$(MASK_VIEWS)/readback.txt,$(MASK_PNR))

mask-checks: mask-finish
	$(MAKE) --no-print-directory checks PNR_DIR=$(MASK_PNR) CHECKS_DIR=$(MASK_CHECKS) DESIGN=$(METAL_DESIGN) \
	  SPARE_FLOPS="$$(tr "\n" " " < $(MASK_PNR)/reports/unused_spare_flops.txt)"
