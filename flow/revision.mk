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

# a copy of release 1.4's routed layout with one bit at the other level, made
# by moving its V1 onto the partner and the bit net with it. Against the
# release, the copy's masks may differ on V1 alone, and its GDS must still
# match its database
REVISION_PNR ?= $(R14_PNR)
REVISION_COPY ?= $(R14_DIR)/revision_copy
REVISION_FLIP_BIT ?= 0
REVISION_BAD = $(REVISION_COPY)/bad
REVISION_BAD_CHECK = $(REVISION_COPY)/bad_check
REVISION_CONFIG ?= signoff/tiznit_nlc_1_4.toml
REVISION_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

revision_flip = mkdir -p $(1)/logs && \
  FLIP_INPUT_DB=$(REVISION_PNR)/final.odb FLIP_OUTPUT_DIR=$(1) FLIP_BIT=$(REVISION_FLIP_BIT) \
  REVISION_TIES=required $(2) $(PNR_RUN) -log $(1)/logs/flip.log flow/revision_flip.tcl > /dev/null || \
  { tail -5 $(1)/logs/flip.log; exit 1; }

# the masks of the copy in folder 1 against the release's, V1 alone changed
revision_xor = $(PYTHON_EXE) metal/mask_xor.py --tech $(REVISION_TECH) --before $(REVISION_PNR)/final.gds \
    --after $(1)/final.gds --output $(1)/mask_xor.txt --boxes $(1)/mask_xor.boxes > /dev/null && \
  cat $(1)/mask_xor.txt && \
  if grep -qx "masks changed: 1 (V1)" $(1)/mask_xor.txt; then echo "REVISION XOR PASS: V1 alone changed"; \
  else echo "FAIL the copy differs from the release on $$(sed -n 's/^masks changed: //p' $(1)/mask_xor.txt)"; false; fi

$(REVISION_COPY)/final.def: $(REVISION_PNR)/final.odb flow/revision_flip.tcl $(REVISION_SCRIPTS)
	$(call revision_flip,$(REVISION_COPY))

$(REVISION_COPY)/final.gds: $(REVISION_COPY)/final.def scripts/def2gds.py
	$(call merge_gds,$(REVISION_COPY))

.PHONY: revision-copy-1.4 revision-selftest-1.4 revision-copy-selftest-1.4 revision-vias-selftest-1.4
revision-copy-1.4: $(REVISION_COPY)/final.gds $(REVISION_PNR)/final.gds metal/mask_xor.py
	grep "^revision bit" $(REVISION_COPY)/logs/flip.log
	$(call revision_xor,$(REVISION_COPY))
	signoff run $(REVISION_CONFIG) -j $(THREADS) --only lvs -D layout=$(REVISION_COPY)/final \
	  --out $(REVISION_COPY)/signoff

revision-selftest-1.4: revision-copy-selftest-1.4 revision-vias-selftest-1.4

# a copy whose change also cut the M2 off the tie that it left must be
# refused for its second mask
revision-copy-selftest-1.4: $(REVISION_PNR)/final.odb $(REVISION_PNR)/final.gds
	rm -rf $(REVISION_BAD)
	$(call revision_flip,$(REVISION_BAD),FLIP_SPOIL=tests/cases/spoiled_revision_vias.tcl \
	  REVISION_SPOIL_BITS=$(REVISION_FLIP_BIT))
	$(call merge_gds,$(REVISION_BAD))
	$(call expect_failure,$(call revision_xor,$(REVISION_BAD)),$(REVISION_BAD)/xor.log,"FAIL the copy differs from the release on 2 .V1 M2.")
	echo "the mask comparison refused the copy with its M2 cut as it should"

# the revision check of the routed layout, with the M2 over one open partner
# taken away, must be refused
revision-vias-selftest-1.4: $(REVISION_PNR)/final.odb
	mkdir -p $(REVISION_BAD_CHECK)
	$(call expect_failure,SPARE_DB=$< SPARE_TABLE=$(REVISION_BAD_CHECK)/spares.rst \
	  SPARE_SPOIL=tests/cases/spoiled_revision_vias.tcl REVISION_SPOIL_BITS=3 REVISION_TIES=required REVISION_VIAS=1 \
	  $(PNR_RUN) flow/spare_check.tcl,$(REVISION_BAD_CHECK)/spares.log,"has no metal over a via site on revision_3_tie")
	echo "the revision check refused the bit net without metal over its partner as it should"
