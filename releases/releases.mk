# sources of the earlier releases
# rtl/, model/, tb/ and sim/ hold the newest release. The sources of each
# earlier release are those of the next one with its patch applied to a copy
RELEASE_FOLDERS = rtl model tb sim
SOURCES_1.2 = build/r12/src
SOURCES_1.1 = build/eco/src
SOURCES_1.0 = build/base/src
PATCH_1.2 = $(wildcard releases/1.2.patch)
PATCH_1.1 = releases/1.1.patch
PATCH_1.0 = releases/1.0.patch

# arguments: folder, folder of the next release (empty for the tree), patches
define release_sources
$(1)/inputs.sha256: FORCE $(if $(2),$(2)/applied)
	$$(call stamp,$(3) $$(shell find $(if $(2),$(addprefix $(2)/,$(RELEASE_FOLDERS)),$(RELEASE_FOLDERS)) -type f | sort),)

$(1)/applied: $(1)/inputs.sha256
	rm -rf $(1)/tree && mkdir -p $(1)/tree
	cp -r $(if $(2),$(addprefix $(2)/,$(RELEASE_FOLDERS)),$(RELEASE_FOLDERS)) $(1)/tree/
	for patch in $(3); do patch -p1 -s -d $(1)/tree < $$$$patch || exit 1; done
	for folder in $(RELEASE_FOLDERS); do rm -rf $(1)/$$$$folder; mv $(1)/tree/$$$$folder $(1)/; done
	rm -rf $(1)/tree
	touch $$@
endef

$(eval $(call release_sources,$(SOURCES_1.2),,$(PATCH_1.2)))
$(eval $(call release_sources,$(SOURCES_1.1),$(SOURCES_1.2),$(PATCH_1.1)))
$(eval $(call release_sources,$(SOURCES_1.0),$(SOURCES_1.1),$(PATCH_1.0)))

.PHONY: sources-1.0 sources-1.1 sources-1.2
sources-1.2: $(SOURCES_1.2)/applied
sources-1.1: $(SOURCES_1.1)/applied
sources-1.0: $(SOURCES_1.0)/applied
