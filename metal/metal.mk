# release 1.2: the revision field and the saturation flag, made in the metal
# layers alone on the spare cells of the routed database of release 1.1
METAL_DIR = build/metal
METAL_DESIGN = releases/1.2.json
METAL_SYN = $(METAL_DIR)/syn
METAL_PNR = $(METAL_DIR)/pnr
METAL_VIEWS = $(METAL_DIR)/views
METAL_CHECKS = $(METAL_DIR)/checks
METAL_START = $(ECO_PNR)/final

.PHONY: metal-synth metal-equiv metal-bench metal-patch metal-finish metal-layout metal-views \
  metal-views-check metal-checks

# synthesis of release 1.2, with the settings of release 1.0
ifneq ($(SYN_DIR),$(METAL_SYN))
$(METAL_SYN)/tiznit_nlc.v: FORCE
	$(MAKE) --no-print-directory synth DESIGN=$(METAL_DESIGN) SYN_DIR=$(METAL_SYN)
endif

metal-synth: $(METAL_SYN)/tiznit_nlc.v

metal-equiv: metal-synth
	$(MAKE) --no-print-directory equiv DESIGN=$(METAL_DESIGN) SYN_DIR=$(METAL_SYN)

metal-bench: $(CELL_MODELS)
	scripts/bench.sh $(CELL_MODELS) $(METAL_DIR)/bench $(METAL_DESIGN)

# settings of the stages
# the touched nets are routed globally on M2 to M4, so that the layers above
# change only where a net that gains a pin had wire there
export METAL_TOP_LAYER = M4
METAL_STAGE_SETTINGS = NUM_CORES ROUTE_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_ADJUSTMENTS \
  METAL_TOP_LAYER FILL_CELLS
$(eval $(call track_settings,metal_stages,$(METAL_STAGE_SETTINGS)))

METAL_SCRIPTS = metal/map.py metal/arrivals.tcl metal/patch.tcl scripts/logic_sim.py \
  metal/spare_table.py metal/layers.py
$(foreach input,$(METAL_SCRIPTS),$(eval $(call track_content,$(input))))
$(eval $(call track_content,$(METAL_SYN)/tiznit_nlc.v))

METAL_PNR_RUN = mkdir -p $(METAL_PNR)/logs $(METAL_PNR)/reports && \
  RESULTS_DIR=$(METAL_PNR) SPARE_FLOPS='spare_*_flop' $(3) $(PNR) $(PNR_OPTIONS) -log $(METAL_PNR)/logs/$(1).log $(2)
METAL_START_FILES = METAL_START_DB=$(METAL_START).odb METAL_START_SPEF=$(METAL_START).spef

# arrivals of the start, which order the trees of the patch
$(METAL_PNR)/arrivals.txt: $(METAL_START).odb $(call content_stamp,metal/arrivals.tcl)
	$(call METAL_PNR_RUN,arrivals,metal/arrivals.tcl,$(METAL_START_FILES) METAL_ARRIVALS=$@.new)
	if cmp -s $@.new $@; then rm $@.new; else mv -f $@.new $@; fi

# the mapping of the new functions onto spare cells
$(METAL_PNR)/patch_commands.tcl: $(METAL_START).odb $(METAL_PNR)/arrivals.txt \
    $(call content_stamp,$(METAL_SYN)/tiznit_nlc.v) $(call content_stamp,metal/map.py) \
    $(call content_stamp,scripts/logic_sim.py) $(call content_stamp,scripts/netlist.py)
	mkdir -p $(METAL_PNR)/reports
	$(PYTHON) metal/map.py --new $(METAL_SYN)/tiznit_nlc.v --layout $(METAL_START).v --def $(METAL_START).def \
	  --platform $(PLATFORM_DIR) --macros $(MACRO_NAMES) --arrivals $(METAL_PNR)/arrivals.txt \
	  --commands $@.new --report $(METAL_PNR)/reports/map.rpt > /dev/null
	if cmp -s $@.new $@; then rm $@.new; else mv -f $@.new $@; fi

# the patch connects the spare cells and routes the touched nets in one session
$(METAL_PNR)/2_route.odb: $(METAL_PNR)/patch_commands.tcl $(call content_stamp,metal/patch.tcl) \
    $(call content_stamp,flow/chain_report.tcl) \
    $(PNR_STAMPS)/metal_stages.settings
	$(call METAL_PNR_RUN,1_patch,metal/patch.tcl,$(METAL_START_FILES) \
	  METAL_START_CHAINS=$(ECO_PNR)/reports/scan_chains.rpt METAL_COMMANDS=$<)

# the final checks and files are those of the ECO of release 1.1
$(METAL_PNR)/final.odb: $(METAL_PNR)/2_route.odb $(call content_stamp,eco/finish.tcl)
	$(call METAL_PNR_RUN,final,eco/finish.tcl,FINISH_INPUT_DB=$<)

$(METAL_PNR)/final.gds: $(METAL_PNR)/final.odb $(call content_stamp,scripts/def2gds.py) \
    $(PNR_STAMPS)/gds.settings
	$(call merge_gds,$(METAL_PNR))

$(METAL_PNR)/final.png: $(METAL_PNR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(METAL_PNR)/final.def,$@,metal_picture)

# pictures of the spare groups, used and unused, and a close view of the
# change around the group registers 4 and 5, in the middle of the bank
$(METAL_PNR)/spares.png: CLOSE_BOX_UM = 54 55 80 80
$(METAL_PNR)/spares.png: $(METAL_PNR)/final.odb $(call content_stamp,flow/spares_picture.tcl)
	$(call draw_spares,$(METAL_PNR)/final.def,$(METAL_PNR)/reports/used_spares.txt,$(METAL_PNR)/reports/new_nets.txt,$@,$(METAL_PNR)/change.png,spares_picture)

# global-route overflow of the changed layout, on a copy in the session
$(METAL_PNR)/reports/overflow.rpt: $(METAL_PNR)/final.odb $(call content_stamp,flow/overflow.tcl)
	$(call measure_overflow,$(METAL_PNR)/final.odb,$@,metal_overflow)

# the spare groups after the change, for the integration notes
$(METAL_PNR)/reports/spare_table.rst: $(METAL_PNR)/final.odb $(call content_stamp,metal/spare_table.py)
	$(PYTHON) metal/spare_table.py --def $(METAL_PNR)/final.def --used $(METAL_PNR)/reports/used_spares.txt --output $@

# the layers whose shapes the change altered, against the start
$(METAL_PNR)/reports/layers.txt: $(METAL_PNR)/final.odb $(call content_stamp,metal/layers.py)
	$(PYTHON) metal/layers.py --start $(METAL_START).def --final $(METAL_PNR)/final.def --output $@ > /dev/null

metal-patch: $(METAL_PNR)/2_route.odb
metal-finish: $(METAL_PNR)/final.odb
metal-layout: $(METAL_PNR)/final.gds $(METAL_PNR)/final.png $(METAL_PNR)/spares.png $(METAL_PNR)/reports/overflow.rpt \
  $(METAL_PNR)/reports/spare_table.rst $(METAL_PNR)/reports/layers.txt

# hand-off views and the project's checks on the changed layout
$(METAL_VIEWS)/stamp: $(METAL_PNR)/final.gds $(call content_stamp,flow/views.tcl) $(call content_stamp,eco/views.tcl)
	$(call make_views,$(METAL_PNR),$(METAL_VIEWS),eco/views.tcl)

metal-views: $(METAL_VIEWS)/stamp

metal-views-check: $(METAL_VIEWS)/stamp
	@$(call views_check,$(METAL_VIEWS),$(METAL_CHECKS)/views,$(METAL_VIEWS)/readback.txt,$(METAL_PNR))

# the spare flops that the change left unused keep their clocks tied, so no
# chain or clock gate holds them
metal-checks: metal-finish
	$(MAKE) --no-print-directory checks PNR_DIR=$(METAL_PNR) CHECKS_DIR=$(METAL_CHECKS) DESIGN=$(METAL_DESIGN) \
	  SPARE_FLOPS="$$(tr "\n" " " < $(METAL_PNR)/reports/unused_spare_flops.txt)"

# the testbench of release 1.2 must fail on each broken copy of its RTL that
# tests/cases/make_bad_rtl.py makes
METAL_BAD_RTL = $(METAL_CHECKS)/bad_rtl
METAL_BAD_CASES = flag_cleared_early flag_clear_wins flag_read_in_reset group_missing_adder revision_swapped

.PHONY: metal-bench-selftest
metal-bench-selftest: $(CELL_MODELS) $(SOURCES_1.2)/applied
	rm -rf $(METAL_BAD_RTL)
	$(PYTHON) tests/cases/make_bad_rtl.py --source $(SOURCES_1.2)/rtl --out $(METAL_BAD_RTL) $(METAL_BAD_CASES)
	for case in $(METAL_BAD_CASES); do \
	  $(PYTHON) -c "import json; d = json.load(open('$(METAL_DESIGN)')); \
	    d['files'] = [f.replace('$(SOURCES_1.2)/rtl/', '$(METAL_BAD_RTL)/$$case/') for f in d['files']]; \
	    json.dump(d, open('$(METAL_BAD_RTL)/$$case.json', 'w'))" && \
	  if scripts/bench.sh $(CELL_MODELS) $(METAL_BAD_RTL)/$$case.bench $(METAL_BAD_RTL)/$$case.json \
	      > $(METAL_BAD_RTL)/$$case.log 2>&1; then \
	    echo "the testbench passed the broken RTL $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -c '^FAIL' $(METAL_BAD_RTL)/$$case.log) runs fail"; \
	done
	echo "the testbench failed on every broken RTL as it should"

# power of release 1.2 by unit and kind, the baseline of release 1.3
.PHONY: metal-power-breakdown
metal-power-breakdown: metal-finish
	$(MAKE) --no-print-directory power-breakdown PNR_DIR=$(METAL_PNR) CHECKS_DIR=$(METAL_CHECKS) DESIGN=$(METAL_DESIGN)
