# targets of a release laid out anew from rtl/: $(1) is the release, $(2) the
# prefix of its variables (DIR, SYN, PNR, VIEWS, CHECKS, MAKE, CHECK_SETTINGS)
define layout_release
.PHONY: synth-$(1) equiv-$(1) place-$(1) check-floorplan-$(1) layout-$(1) views-$(1) views-check-$(1) \
  checks-$(1) power-breakdown-$(1) overflow-$(1) clock-picture-$(1)
synth-$(1):
	$$($(2)_MAKE) synth
equiv-$(1):
	$$($(2)_MAKE) equiv
place-$(1):
	$$($(2)_MAKE) place
check-floorplan-$(1):
	$$($(2)_MAKE) check-floorplan
layout-$(1):
	$$($(2)_MAKE) layout
views-$(1):
	$$($(2)_MAKE) views
views-check-$(1):
	$$($(2)_MAKE) views-check
checks-$(1):
	$$($(2)_MAKE) $$($(2)_CHECK_SETTINGS) checks
power-breakdown-$(1):
	$$($(2)_MAKE) $$($(2)_CHECK_SETTINGS) power-breakdown
overflow-$(1):
	$$($(2)_MAKE) overflow
clock-picture-$(1):
	$$($(2)_MAKE) clock-picture
endef

# the spare table and check of a routed layout with spare clock buffers on
# leaves, and its picture: $(1) is the release, $(2) its layout folder and $(3)
# the settings of the check
define spare_release
.PHONY: spares-$(1)
spares-$(1): $(2)/reports/spares_final.rst $(2)/spares.png

$(2)/reports/spares_final.rst: $(2)/final.odb flow/spare_check.tcl flow/spares.tcl flow/revision_ties.tcl
	mkdir -p $(2)/logs
	SPARE_DB=$$< SPARE_TABLE=$$@.new $(3) $$(PNR_RUN) -log $(2)/logs/spare_check.log flow/spare_check.tcl
	mv -f $$@.new $$@

$(2)/spares.png: PNR_LOGS = $(2)/logs
$(2)/spares.png: $(2)/final.odb flow/spares_picture.tcl
	$$(call draw_spares,$(2)/final.def,,,$$@,$(2)/spares_close.png,spares_picture)
endef
