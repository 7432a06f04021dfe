# release 1.1: the error polarity bit as a functional ECO on the routed
# database of release 1.0, which the stages of flow/stages.mk build
ECO_DIR = build/eco
ECO_SOURCES = $(SOURCES_1.1)
ECO_DESIGN = releases/1.1.json
ECO_SYN = $(ECO_DIR)/syn
ECO_PNR = $(ECO_DIR)/pnr
ECO_VIEWS = $(ECO_DIR)/views
ECO_CHECKS = $(ECO_DIR)/checks
ECO_START = $(PNR_DIR)/final

.PHONY: eco-sources eco-synth eco-patch eco-repair eco-finish eco-layout eco-views eco-views-check \
  eco-checks eco-bench eco-equiv

eco-sources: $(ECO_SOURCES)/applied

# synthesis of release 1.1, with the settings of release 1.0
# the synthesis target of the Makefile makes it, called again with the ECO's design
ifneq ($(SYN_DIR),$(ECO_SYN))
$(ECO_SYN)/tiznit_nlc.v: $(ECO_SOURCES)/applied FORCE
	$(MAKE) --no-print-directory synth DESIGN=$(ECO_DESIGN) SYN_DIR=$(ECO_SYN)
endif

eco-synth: $(ECO_SYN)/tiznit_nlc.v

eco-equiv: eco-synth
	$(MAKE) --no-print-directory equiv DESIGN=$(ECO_DESIGN) SYN_DIR=$(ECO_SYN)

eco-bench: eco-sources $(CELL_MODELS)
	scripts/bench.sh $(CELL_MODELS) $(ECO_DIR)/bench $(ECO_DESIGN)

# settings of the ECO stages
# the worst paths of the start keep their slack within this guard, in ps, which
# covers the paths that the sign-off ranks worst although the flow's extraction
# ranks them up to 1 ps apart
export ECO_SETUP_GUARD = 1.5
# spare groups within 20 um of every logic cell, about 1% of the cells, in the
# flavour of least leakage
export SPARE_REACH = 20
export SPARE_SHARE = 1
export SPARE_VT = R
SPARE_SETTINGS = SPARE_REACH SPARE_SHARE SPARE_VT

export ECO_ROUTE_ITERATIONS = $(ROUTE_ITERATIONS)
export ECO_HOLD_MARGIN
ECO_STAGE_SETTINGS = NUM_CORES ECO_ROUTE_ITERATIONS ECO_HOLD_MARGIN ECO_SETUP_GUARD MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  ROUTE_ADJUSTMENTS FILL_CELLS $(SPARE_SETTINGS)
$(eval $(call track_settings,eco_stages,$(ECO_STAGE_SETTINGS)))

ECO_PNR_RUN = mkdir -p $(ECO_PNR)/logs $(ECO_PNR)/reports && \
  RESULTS_DIR=$(ECO_PNR) $(3) $(PNR) $(PNR_OPTIONS) -log $(ECO_PNR)/logs/$(1).log $(2)

ECO_SCRIPTS = eco/cones.py eco/patch.tcl eco/spares.tcl eco/allowances.tcl eco/repair.tcl eco/finish.tcl \
  eco/views.tcl scripts/netlist.py
$(foreach input,$(ECO_SCRIPTS),$(eval $(call track_content,$(input))))
$(eval $(call track_content,$(ECO_SYN)/tiznit_nlc.v))

# the changed cones, found by comparing the two syntheses on the routed netlist
$(ECO_PNR)/patch_commands.tcl: $(ECO_START).odb $(call content_stamp,$(ECO_SYN)/tiznit_nlc.v) \
    $(call content_stamp,eco/cones.py) $(call content_stamp,scripts/netlist.py)
	mkdir -p $(ECO_PNR)/reports
	$(PYTHON) eco/cones.py --new $(ECO_SYN)/tiznit_nlc.v --layout $(ECO_START).v \
	  --platform $(PLATFORM_DIR) --macros $(MACRO_NAMES) --inserted 'scan_out*' \
	  --commands $@.new --report $(ECO_PNR)/reports/cones.rpt > /dev/null
	if cmp -s $@.new $@; then rm $@.new; else mv -f $@.new $@; fi

# the patch stage edits, places and routes in one session, so that the router
# follows every edit, and saves the placed database on the way
$(ECO_PNR)/2_route.odb: $(ECO_PNR)/patch_commands.tcl $(call content_stamp,eco/patch.tcl) \
    $(call content_stamp,flow/chain_report.tcl) \
    $(call content_stamp,eco/spares.tcl) $(PNR_STAMPS)/eco_stages.settings
	$(call ECO_PNR_RUN,1_patch,eco/patch.tcl,ECO_START_DB=$(ECO_START).odb \
	  ECO_START_SPEF=$(PNR_DIR)/9_eco.spef ECO_START_CHAINS=$(PNR_DIR)/reports/scan_chains.rpt \
	  ECO_COMMANDS=$<)

$(ECO_PNR)/3_repair.odb: $(ECO_PNR)/2_route.odb $(call content_stamp,eco/repair.tcl) \
    $(PNR_STAMPS)/eco_stages.settings
	$(call ECO_PNR_RUN,3_repair,eco/repair.tcl)

$(ECO_PNR)/final.odb: $(ECO_PNR)/3_repair.odb $(call content_stamp,eco/finish.tcl)
	$(call ECO_PNR_RUN,final,eco/finish.tcl,FINISH_INPUT_DB=$<)

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb $(call content_stamp,scripts/def2gds.py) \
    $(PNR_STAMPS)/gds.settings
	$(call merge_gds,$(ECO_PNR))

$(ECO_PNR)/final.png: $(ECO_PNR)/final.odb $(call content_stamp,flow/picture.tcl)
	$(call draw_picture,$(ECO_PNR)/final.def,$@,eco_picture)

eco-patch: $(ECO_PNR)/2_route.odb
eco-repair: $(ECO_PNR)/3_repair.odb
eco-finish: $(ECO_PNR)/final.odb
eco-layout: $(ECO_PNR)/final.gds $(ECO_PNR)/final.png

# hand-off views and the project's checks on the patched layout
$(ECO_VIEWS)/stamp: $(ECO_PNR)/final.gds $(call content_stamp,flow/views.tcl) $(call content_stamp,eco/views.tcl)
	$(call make_views,$(ECO_PNR),$(ECO_VIEWS),eco/views.tcl)

eco-views: $(ECO_VIEWS)/stamp

eco-views-check: $(ECO_VIEWS)/stamp
	@$(call views_check,$(ECO_VIEWS),$(ECO_CHECKS)/views,$(ECO_VIEWS)/readback.txt,$(ECO_PNR))

# the spare flops have their clocks tied, so no chain or clock gate holds them
ECO_CHECK_SETTINGS = PNR_DIR=$(ECO_PNR) CHECKS_DIR=$(ECO_CHECKS) DESIGN=$(ECO_DESIGN) SPARE_FLOPS='spare_*_flop' \
  BENCH_FILES="$(addprefix $(ECO_SOURCES)/,sim/fakeregfile_128x64.sv model/tiznit_nlc_model.sv tb/tiznit_nlc_tb.sv)"

eco-checks: eco-finish eco-sources
	$(MAKE) --no-print-directory checks $(ECO_CHECK_SETTINGS)

# the report of the spares must refuse a layout whose spares left their
# regions, lost their places or left logic out of reach
.PHONY: eco-spares-selftest
eco-spares-selftest: $(ECO_START).odb
	mkdir -p $(ECO_CHECKS)/spares
	SPARE_DB=$(ECO_START).odb SPARE_WORK=$(ECO_CHECKS)/spares $(PNR_RUN) \
	  tests/cases/spare_report_selftest.tcl > $(ECO_CHECKS)/spares/selftest.log 2>&1
	grep -q "refused: .*lies outside its region" $(ECO_CHECKS)/spares/selftest.log
	grep -q "is unplaced" $(ECO_CHECKS)/spares/selftest.log
	grep -q "from the nearest spare group, over" $(ECO_CHECKS)/spares/selftest.log
	echo "the spare report refused the spoiled spares as it should"

# the testbench of release 1.1 must fail on each broken copy of its RTL that
# tests/cases/make_bad_rtl.py makes
ECO_BAD_RTL = $(ECO_CHECKS)/bad_rtl
ECO_BAD_CASES = no_inversion late_polarity polarity_reset_lost polarity_strobe write_without_awvalid \
  read_without_arvalid status_flags_in_reset grant_polarity_cleared negated_error

.PHONY: eco-bench-selftest
eco-bench-selftest: eco-sources $(CELL_MODELS)
	rm -rf $(ECO_BAD_RTL)
	$(PYTHON) tests/cases/make_bad_rtl.py --source $(ECO_SOURCES)/rtl --out $(ECO_BAD_RTL) $(ECO_BAD_CASES)
	for case in $(ECO_BAD_CASES); do \
	  $(PYTHON) -c "import json, sys; d = json.load(open('$(ECO_DESIGN)')); \
	    d['files'] = [f.replace('$(ECO_SOURCES)/rtl', '$(ECO_BAD_RTL)/$$case') for f in d['files']]; \
	    json.dump(d, open('$(ECO_BAD_RTL)/$$case.json', 'w'))" && \
	  if scripts/bench.sh $(CELL_MODELS) $(ECO_BAD_RTL)/$$case.bench $(ECO_BAD_RTL)/$$case.json \
	      > $(ECO_BAD_RTL)/$$case.log 2>&1; then \
	    echo "the testbench passed the broken RTL $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -c '^FAIL' $(ECO_BAD_RTL)/$$case.log) runs fail"; \
	done
	echo "the testbench failed on every broken RTL as it should"
