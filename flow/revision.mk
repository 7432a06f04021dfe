# revision bits set by V1 alone: the route reaches both ties of each pair, and
# the finish stage opens the partner and takes its V1 out. Tracked only where
# the setting is given, so that earlier releases keep their stage inputs
REVISION_SCRIPTS = flow/revision_ties.tcl flow/revision_vias.tcl

ifneq ($(REVISION_VIAS),)
export REVISION_VIAS
$(eval $(call track_settings,revision,REVISION_VIAS))
$(PNR_DIR)/8_route.odb $(PNR_DIR)/final.odb: $(PNR_STAMPS)/revision.settings \
  $(foreach script,$(REVISION_SCRIPTS),$(call content_stamp,$(script)))
endif

# a copy of a release's routed layout with one bit at the other level, made
# by moving its V1 onto the partner and the bit net with it. Against the
# release, the copy's masks may differ on V1 alone, and its GDS must still
# match its database
REVISION_FLIP_BIT ?= 0
REVISION_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

# the copy of database 1 in folder 2, with the settings 3
revision_flip = mkdir -p $(2)/logs && \
  FLIP_INPUT_DB=$(1)/final.odb FLIP_OUTPUT_DIR=$(2) FLIP_BIT=$(REVISION_FLIP_BIT) \
  REVISION_TIES=required $(3) $(PNR_RUN) -log $(2)/logs/flip.log flow/revision_flip.tcl > /dev/null || \
  { tail -5 $(2)/logs/flip.log; exit 1; }

# the masks of the copy in folder 2 against the release's in folder 1, V1 alone
# changed
revision_xor = $(PYTHON_EXE) metal/mask_xor.py --tech $(REVISION_TECH) --before $(1)/final.gds \
    --after $(2)/final.gds --output $(2)/mask_xor.txt --boxes $(2)/mask_xor.boxes > /dev/null && \
  cat $(2)/mask_xor.txt && \
  if grep -qx "masks changed: 1 (V1)" $(2)/mask_xor.txt; then echo "REVISION XOR PASS: V1 alone changed"; \
  else echo "FAIL the copy differs from the release on $$(sed -n 's/^masks changed: //p' $(2)/mask_xor.txt)"; false; fi

# targets of release $(1), whose routed layout is in folder $(2), its folders
# in $(3) and its sign-off configuration is $(4)
define revision_release
$(3)/revision_copy/final.def: $(2)/final.odb flow/revision_flip.tcl $(REVISION_SCRIPTS)
	$$(call revision_flip,$(2),$(3)/revision_copy)

$(3)/revision_copy/final.gds: $(3)/revision_copy/final.def scripts/def2gds.py
	$$(call merge_gds,$(3)/revision_copy)

.PHONY: revision-copy-$(1) revision-selftest-$(1) revision-copy-selftest-$(1) revision-vias-selftest-$(1)
revision-copy-$(1): $(3)/revision_copy/final.gds $(2)/final.gds metal/mask_xor.py
	grep "^revision bit" $(3)/revision_copy/logs/flip.log
	$$(call revision_xor,$(2),$(3)/revision_copy)
	signoff run $(4) -j $$(THREADS) --only lvs -D layout=$(3)/revision_copy/final \
	  --out $(3)/revision_copy/signoff

revision-selftest-$(1): revision-copy-selftest-$(1) revision-vias-selftest-$(1)

# a copy whose change also cut the M2 off the tie that it left must be
# refused for its second mask
revision-copy-selftest-$(1): $(2)/final.odb $(2)/final.gds
	rm -rf $(3)/revision_copy/bad
	$$(call revision_flip,$(2),$(3)/revision_copy/bad,FLIP_SPOIL=tests/cases/spoiled_revision_vias.tcl \
	  REVISION_SPOIL_BITS=$$(REVISION_FLIP_BIT))
	$$(call merge_gds,$(3)/revision_copy/bad)
	$$(call expect_failure,$$(call revision_xor,$(2),$(3)/revision_copy/bad),$(3)/revision_copy/bad/xor.log,"FAIL the copy differs from the release on 2 .V1 M2.")
	echo "the mask comparison refused the copy with its M2 cut as it should"

# the revision check of the routed layout, with the M2 over one open partner
# taken away, must be refused
revision-vias-selftest-$(1): $(2)/final.odb
	mkdir -p $(3)/revision_copy/bad_check
	$$(call expect_failure,SPARE_DB=$$< SPARE_TABLE=$(3)/revision_copy/bad_check/spares.rst \
	  SPARE_SPOIL=tests/cases/spoiled_revision_vias.tcl REVISION_SPOIL_BITS=3 REVISION_TIES=required REVISION_VIAS=1 \
	  $$(PNR_RUN) flow/spare_check.tcl,$(3)/revision_copy/bad_check/spares.log,"has no metal over a via site on revision_3_tie")
	echo "the revision check refused the bit net without metal over its partner as it should"
endef

$(eval $(call revision_release,1.4,$(R14_PNR),$(R14_DIR),signoff/tiznit_nlc_1_4.toml))
$(eval $(call revision_release,2.0,$(R20_PNR),$(R20_DIR),signoff/tiznit_nlc_2_0.toml))
