VIEWS_BUILD := build/views
VIEWS_STAGE := $(PYTHON) flow/common/stage.py --build $(VIEWS_BUILD)
VIEWS_OPENROAD := openroad -exit -no_init -threads 4
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_REVISIONS := reva revb

# database folders, constraints and builds of each revision
# Rev B databases are the ECO stage's copies of the routed Rev A ones, built by
# the ECO's own targets, so views-revb only needs them in place.
VIEWS_SLICE_DB_reva ?= build/slice
VIEWS_TOP_DB_reva ?= build/top
VIEWS_SLICE_SDC_reva ?= constraints/fidx_slice.sdc
VIEWS_TOP_SDC_reva ?= constraints/fidx.sdc
VIEWS_BUILDS_reva ?= slice-gds top-gds

VIEWS_SLICE_DB_revb ?= build/slice_revb
VIEWS_TOP_DB_revb ?= build/top_revb
VIEWS_SLICE_SDC_revb ?= eco/fidx_slice_revb.sdc
VIEWS_TOP_SDC_revb ?= eco/fidx_revb.sdc
VIEWS_BUILDS_revb ?=

# scripts of each level
VIEWS_SLICE_SETTINGS := flow/fidx_slice/settings.tcl
VIEWS_SLICE_SCRIPT := flow/fidx_slice/views.tcl
VIEWS_SLICE_READS := $(VIEWS_SLICE_SETTINGS) flow/fidx_slice/settings_finish.tcl \
  flow/common/load.tcl flow/common/finish.tcl constraints/fidx_slice.sdc $(SLICE_BUILD)/orfs_vars.tcl
VIEWS_TOP_SETTINGS := flow/fidx/settings.tcl
VIEWS_TOP_SCRIPT := flow/fidx/views.tcl
VIEWS_TOP_READS := $(VIEWS_TOP_SETTINGS) flow/fidx/settings_finish.tcl flow/fidx/corners.tcl \
  flow/common/load.tcl flow/common/finish.tcl constraints/fidx.sdc $(TOP_BUILD)/orfs_vars.tcl

.PHONY: views $(foreach revision,$(VIEWS_REVISIONS),views-$(revision) views-slice-$(revision) views-top-$(revision))

# one revision at a time, to keep to four threads
views:
	$(MAKE) --no-print-directory views-reva
	$(MAKE) --no-print-directory views-revb

# $(1) level, $(2) design, $(3) variable tag of the level, $(4) revision
# The top's sessions also read the slice's views of the same revision, named
# by VIEWS_TOP_LIB_$(4).
define level_views
VIEWS_$(3)_DIR_$(4) := $(VIEWS_BUILD)/$(1)/$(4)
VIEWS_$(3)_SPEF_$(4) := $$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(1)/$(4)/$(2)_$$(corner).spef)
VIEWS_$(3)_ENV_$(4) := VIEW_DB=$(VIEWS_$(3)_DB_$(4))/6_final.odb VIEW_DIR=$(VIEWS_BUILD)/$(1)/$(4) \
  VIEW_SDC=$(VIEWS_$(3)_SDC_$(4)) $(if $(VIEWS_$(3)_LIB_$(4)),VIEW_SLICE_LIB=$(VIEWS_$(3)_LIB_$(4)))

views-$(1)-$(4): $(VIEWS_BUILDS_$(4))
	$$(VIEWS_STAGE) --name $(1)_$(4)_spef \
	  --inputs flow/common/extract.tcl $$(VIEWS_$(3)_READS) $$(VIEWS_$(3)_DB_$(4))/6_final.odb \
	  --outputs $$(VIEWS_$(3)_SPEF_$(4)) \
	  -- env $$(VIEWS_$(3)_ENV_$(4)) VIEW_SETTINGS=$$(VIEWS_$(3)_SETTINGS) VIEW_CORNERS="$$(VIEWS_CORNERS)" \
	    $$(VIEWS_OPENROAD) flow/common/extract.tcl
	$$(VIEWS_STAGE) --name $(1)_$(4)_timing \
	  --inputs $$(VIEWS_$(3)_SCRIPT) $$(VIEWS_$(3)_READS) $$(VIEWS_$(3)_SDC_$(4)) \
	    $$(VIEWS_$(3)_DB_$(4))/6_final.odb $$(VIEWS_$(3)_SPEF_$(4)) $$(VIEWS_$(3)_LIB_$(4)) \
	  --outputs $$(VIEWS_$(3)_DIR_$(4))/$(2).lef $$(foreach corner,$$(VIEWS_CORNERS),$$(VIEWS_$(3)_DIR_$(4))/$(2)_$$(corner).lib) \
	  -- $$(SHELL) -c 'for corner in $$(VIEWS_CORNERS); do \
	       env $$(VIEWS_$(3)_ENV_$(4)) VIEW_CORNER=$$$$corner VIEW_SPEF=$$(VIEWS_$(3)_DIR_$(4))/$(2)_$$$$corner.spef \
	         $$(VIEWS_OPENROAD) $$(VIEWS_$(3)_SCRIPT) || exit 1; done'
	$$(VIEWS_STAGE) --name $(1)_$(4)_sdc \
	  --inputs flow/common/mode_sdc.tcl $$(VIEWS_$(3)_READS) $$(VIEWS_$(3)_SDC_$(4)) \
	    $$(VIEWS_$(3)_DB_$(4))/6_final.odb $$(VIEWS_$(3)_SPEF_$(4)) $$(VIEWS_$(3)_LIB_$(4)) \
	  --outputs $$(foreach mode,$$(VIEWS_MODES),$$(VIEWS_$(3)_DIR_$(4))/$(2)_$$(mode).sdc) \
	  -- $$(SHELL) -c 'for mode in $$(VIEWS_MODES); do \
	       env $$(VIEWS_$(3)_ENV_$(4)) VIEW_SETTINGS=$$(VIEWS_$(3)_SETTINGS) VIEW_MODE=$$$$mode \
	         $$(VIEWS_OPENROAD) flow/common/mode_sdc.tcl || exit 1; done'
	$$(VIEWS_STAGE) --name $(1)_$(4)_layout \
	  --inputs $$(VIEWS_$(3)_DB_$(4))/6_final.gds $$(VIEWS_$(3)_DB_$(4))/6_final.v \
	  --outputs $$(VIEWS_$(3)_DIR_$(4))/$(2).gds $$(VIEWS_$(3)_DIR_$(4))/$(2).v \
	  -- $$(SHELL) -c 'cp $$(VIEWS_$(3)_DB_$(4))/6_final.gds $$(VIEWS_$(3)_DIR_$(4))/$(2).gds && \
	       cp $$(VIEWS_$(3)_DB_$(4))/6_final.v $$(VIEWS_$(3)_DIR_$(4))/$(2).v'
	printf '%s\n' "database $$(VIEWS_$(3)_DB_$(4))/6_final.odb" "sdc $$(VIEWS_$(3)_SDC_$(4))" \
	  $$(if $$(VIEWS_$(3)_LIB_$(4)),"slice views $$(dir $$(VIEWS_$(3)_LIB_$(4)))") > $$(VIEWS_$(3)_DIR_$(4))/SOURCE
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval VIEWS_TOP_LIB_$(revision) := $(VIEWS_BUILD)/slice/$(revision)/fidx_slice_ss.lib))
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call level_views,slice,fidx_slice,SLICE,$(revision))))
$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call level_views,top,fidx,TOP,$(revision))))
$(foreach revision,$(VIEWS_REVISIONS),$(eval views-top-$(revision): views-slice-$(revision)))
$(foreach revision,$(VIEWS_REVISIONS),$(eval views-$(revision): views-slice-$(revision) views-top-$(revision)))

# layout pictures of the README, from the final databases
PICTURE_SLICE_DB ?= build/slice/6_final.odb
PICTURE_TOP_DB ?= build/top/6_final.odb

.PHONY: layout-pictures
layout-pictures:
	mkdir -p $(VIEWS_BUILD)
	$(SHELL) flow/common/picture.sh $(PICTURE_SLICE_DB) $(VIEWS_BUILD)/slice_layout
	$(SHELL) flow/common/picture.sh $(PICTURE_TOP_DB) $(VIEWS_BUILD)/top_layout $(PICTURE_SLICE_DB)
	cp $(VIEWS_BUILD)/slice_layout.png runs/slice_layout.png
	cp $(VIEWS_BUILD)/top_layout.png runs/top_layout.png
