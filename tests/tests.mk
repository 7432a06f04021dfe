# release 1.3 against release 1.2: the bank's held select and the revision ties
RELEASE_1_2_COMMIT = d677b81
SELECT_DIR = build/r13/select
SELECT_BENCH = tests/bank_select_tb.sv
SELECT_RUNS = idle_after_grant write_held limit_idle alternate steps reset
SELECT_BAD_CASES = limit_unqualified limit_first_sub_adc select_swapped
SELECT_MEMORY = sim/fakeregfile_128x64.sv
SELECT_PYTHON ?= python3

# a copy of a design description whose sources come from another folder
# arguments: description, folder of the sources, new description
define select_design
	$(SELECT_PYTHON) -c "import json, sys; d = json.load(open('$(1)')); \
	  d['files'] = [f.replace('rtl/', '$(2)/', 1) for f in d['files']]; \
	  json.dump(d, open('$(3)', 'w'), indent=2)"
endef

# runs of the bank select bench in the four-state simulator
# The cell models' rule is read after this file, so the recipes make them.
# arguments: description, output folder
define select_bench
	mkdir -p $(2); \
	read -r -a sources < <($(SELECT_PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"); \
	failed=0; \
	for run in $(SELECT_RUNS); do \
	  if tools/netsim.sh $(2)/$$run.log bank_select_tb $(CELL_MODELS) "$${sources[@]}" $(SELECT_MEMORY) \
	      $(SELECT_BENCH) +test=$$run && [ "$$(grep -v '^\s*$$' $(2)/$$run.log | tail -1)" = "BENCH PASS" ]; then \
	    echo "pass $$run"; \
	  else \
	    echo "FAIL $$run, see $(2)/$$run.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
endef

.PHONY: sources-1.2-check equiv-1.3-1.2 equiv-1.3-1.2-selftest select-bench select-bench-selftest

# the patched copies hold the sources of release 1.2 exactly, and those of 1.1
# and 1.0 as their patches make them from it
sources-1.2-check: sources-1.0
	rm -rf $(SELECT_DIR)/sources
	mkdir -p $(SELECT_DIR)/sources/1.2
	git archive $(RELEASE_1_2_COMMIT) $(RELEASE_FOLDERS) | tar -x -C $(SELECT_DIR)/sources/1.2
	cp -r $(SELECT_DIR)/sources/1.2 $(SELECT_DIR)/sources/1.1
	patch -p1 -s -d $(SELECT_DIR)/sources/1.1 < $(PATCH_1.1)
	cp -r $(SELECT_DIR)/sources/1.1 $(SELECT_DIR)/sources/1.0
	patch -p1 -s -d $(SELECT_DIR)/sources/1.0 < $(PATCH_1.0)
	for pair in 1.2:$(SOURCES_1.2) 1.1:$(SOURCES_1.1) 1.0:$(SOURCES_1.0); do \
	  for folder in $(RELEASE_FOLDERS); do \
	    diff -r $(SELECT_DIR)/sources/$${pair%%:*}/$$folder $${pair#*:}/$$folder || exit 1; \
	  done; \
	  echo "release $${pair%%:*}: $${pair#*:} as built from $(RELEASE_1_2_COMMIT)"; \
	done

# The netlist of release 1.3 against the RTL of release 1.2. Its synthesis
# folder is left out, so that no stage of the 1.3 synthesis guides the proof
# and no rule can make that netlist again from the 1.2 sources.
equiv-1.3-1.2: synth-1.3 sources-1.2
	$(MAKE) --no-print-directory equiv DESIGN=releases/1.2.json SYN_DIR=$(SELECT_DIR)/no_stages \
	  EQ_NETLIST=$(R13_SYN)/tiznit_nlc.v EQ_DIR=$(R13_DIR)/equiv_1.2

# the same proof must find the difference in a netlist whose adders limit
# between grants, which sets the saturation flag while a lane idles
SELECT_BAD_EQUIV = $(SELECT_DIR)/bad_equiv

equiv-1.3-1.2-selftest: sources-1.2
	rm -rf $(SELECT_BAD_EQUIV)
	$(SELECT_PYTHON) tests/cases/make_bad_rtl.py --out $(SELECT_BAD_EQUIV)/rtl limit_unqualified
	$(call select_design,design.json,$(SELECT_BAD_EQUIV)/rtl/limit_unqualified,$(SELECT_BAD_EQUIV)/design.json)
	$(MAKE) --no-print-directory synth DESIGN=$(SELECT_BAD_EQUIV)/design.json SYN_DIR=$(SELECT_BAD_EQUIV)/syn
	if $(MAKE) --no-print-directory equiv DESIGN=releases/1.2.json SYN_DIR=$(SELECT_DIR)/no_stages \
	    EQ_NETLIST=$(SELECT_BAD_EQUIV)/syn/tiznit_nlc.v EQ_DIR=$(SELECT_BAD_EQUIV)/equiv; then \
	  echo "the proof passed a netlist whose adders limit between grants"; exit 1; fi
	$(SELECT_PYTHON) -c "import json, sys; d = json.load(open('$(SELECT_BAD_EQUIV)/equiv/report.json')); \
	  print(d['verdict'] + ': ' + d['why']); sys.exit(d['verdict'] != 'NOT-EQUIVALENT')" || \
	  { echo "the proof ended without finding the difference"; exit 1; }
	echo "the proof found the difference, as it should"

# the bench on release 1.3, and on release 1.2, whose function is the same
select-bench: sources-1.2
	$(MAKE) --no-print-directory $(CELL_MODELS)
	$(call select_bench,design.json,$(SELECT_DIR)/bench)
	$(call select_bench,releases/1.2.json,$(SELECT_DIR)/bench_1.2)

# the bench must fail on each broken copy of the RTL
SELECT_BAD_RTL = $(SELECT_DIR)/bad_rtl

select-bench-selftest:
	$(MAKE) --no-print-directory $(CELL_MODELS)
	rm -rf $(SELECT_BAD_RTL)
	$(SELECT_PYTHON) tests/cases/make_bad_rtl.py --out $(SELECT_BAD_RTL) $(SELECT_BAD_CASES)
	for case in $(SELECT_BAD_CASES); do \
	  $(call select_design,design.json,$(SELECT_BAD_RTL)/$$case,$(SELECT_BAD_RTL)/$$case.json); \
	  if ( $(call select_bench,$(SELECT_BAD_RTL)/$$case.json,$(SELECT_BAD_RTL)/$$case.bench) ) \
	      > $(SELECT_BAD_RTL)/$$case.log 2>&1; then \
	    echo "the bench passed the broken RTL $$case"; exit 1; fi; \
	  echo "$$case: $$(grep -c '^FAIL' $(SELECT_BAD_RTL)/$$case.log) runs fail"; \
	done
	echo "the bench failed on every broken RTL as it should"
