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
