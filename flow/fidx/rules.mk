TOP_BUILD := build/top
TOP_CORES := 4
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_CORES)
TOP_STAGE := $(PYTHON) flow/common/stage.py --build $(TOP_BUILD)
TOP_VIEWS := $(TOP_BUILD)/abstract
TOP_VIEW_FILES := $(TOP_VIEWS)/fidx_slice.lef $(addprefix $(TOP_VIEWS)/fidx_slice_,ss.lib tt.lib ff.lib)
TOP_RTL := rtl/fidx_pkg.sv $(filter-out %/fidx_ram_1p_256x64.sv %/fidx_ram_2p_128x64.sv,$(sort $(wildcard rtl/lib/*.sv))) \
           $(sort $(wildcard rtl/top/*.sv)) rtl/fidx.sv
TOP_COMMON := flow/fidx/settings.tcl flow/common/load.tcl constraints/fidx.sdc $(TOP_BUILD)/orfs_vars.tcl $(TOP_VIEW_FILES)
# the platform sets DONT_USE_CELLS itself, so the list must come from the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/fidx/config.mk \
            WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_CORES) \
            TOP_SLICE_VIEWS=$(CURDIR)/$(TOP_VIEWS) "DONT_USE_CELLS=$(TOP_DONT_USE)"
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/fidx/base

# The slice is a hardened block here, seen through its abstract and timing
# views. Until the top's clock tree is built they come from the placed slice, so
# that both levels are timed with ideal clocks; TOP_SLICE_DB names another
# database and TOP_SLICE_TARGET the target that builds it.
TOP_SLICE_DB ?= build/slice/3_place.odb
TOP_SLICE_TARGET ?= slice-place
TOP_VIEWS_TARGET ?= top-views

.PHONY: top-views top-synth top-floorplan top-macros top-pins top-taps top-pdn \
        top-global-place top-scan top-resize top-detail-place top-place

top-views: $(TOP_SLICE_TARGET)
	$(TOP_STAGE) --name 0_slice_views \
	  --inputs flow/fidx/slice_views.tcl constraints/fidx_slice.sdc build/slice/orfs_vars.tcl $(TOP_SLICE_DB) \
	  --outputs $(TOP_VIEW_FILES) \
	  -- $(SHELL) -c 'for corner in ss tt ff; do \
	       SLICE_VIEW_DB=$(TOP_SLICE_DB) SLICE_VIEW_CORNER=$$corner $(TOP_OPENROAD) flow/fidx/slice_views.tcl || exit 1; done'

top-synth: $(TOP_VIEWS_TARGET)
	$(TOP_STAGE) --name 1_synth \
	  --inputs $(TOP_RTL) flow/fidx/config.mk $(TOP_VIEW_FILES) \
	  --outputs $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/orfs_vars.tcl \
	  -- $(MAKE) --no-print-directory top-orfs-synth
	$(TOP_STAGE) --name 1_synth_report \
	  --inputs flow/fidx/synth_report.tcl $(TOP_COMMON) $(TOP_BUILD)/1_synth.v \
	  --outputs $(TOP_BUILD)/reports/1_synth.timing.rpt $(TOP_BUILD)/reports/1_synth.cells \
	  -- $(TOP_OPENROAD) flow/fidx/synth_report.tcl

.PHONY: top-orfs-synth
top-orfs-synth:
	$(TOP_ORFS) FLOW_VARIANT=base clean_synth synth vars
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/1_synth.v
	cp $(TOP_BUILD)/orfs/objects/asap7/fidx/base/vars.tcl $(TOP_BUILD)/orfs_vars.tcl

top-floorplan: top-synth
	$(TOP_STAGE) --name 2_1_floorplan \
	  --inputs flow/fidx/floorplan.tcl flow/common/scan.tcl $(TOP_COMMON) $(TOP_BUILD)/1_synth.v \
	  --outputs $(TOP_BUILD)/2_1_floorplan.odb \
	  -- $(TOP_OPENROAD) flow/fidx/floorplan.tcl

top-macros: top-floorplan
	$(TOP_STAGE) --name 2_2_macros \
	  --inputs flow/fidx/macros.tcl $(TOP_COMMON) $(TOP_BUILD)/2_1_floorplan.odb \
	  --outputs $(TOP_BUILD)/2_2_macros.odb \
	  -- $(TOP_OPENROAD) flow/fidx/macros.tcl

top-pins: top-macros
	$(TOP_STAGE) --name 2_3_pins \
	  --inputs flow/fidx/pins.tcl $(TOP_COMMON) $(TOP_BUILD)/2_2_macros.odb \
	  --outputs $(TOP_BUILD)/2_3_pins.odb \
	  -- $(TOP_OPENROAD) flow/fidx/pins.tcl

top-taps: top-pins
	$(TOP_STAGE) --name 2_4_taps \
	  --inputs flow/fidx/taps.tcl $(TOP_COMMON) $(TOP_BUILD)/2_3_pins.odb \
	  --outputs $(TOP_BUILD)/2_4_taps.odb \
	  -- $(TOP_OPENROAD) flow/fidx/taps.tcl

top-pdn: top-taps
	$(TOP_STAGE) --name 2_5_pdn \
	  --inputs flow/fidx/pdn.tcl $(TOP_COMMON) $(TOP_BUILD)/2_4_taps.odb \
	  --outputs $(TOP_BUILD)/2_5_pdn.odb \
	  -- $(TOP_OPENROAD) flow/fidx/pdn.tcl

top-global-place: top-pdn
	$(TOP_STAGE) --name 3_1_global_place \
	  --inputs flow/fidx/global_place.tcl $(TOP_COMMON) $(TOP_BUILD)/2_5_pdn.odb \
	  --outputs $(TOP_BUILD)/3_1_global_place.odb \
	  -- $(TOP_OPENROAD) flow/fidx/global_place.tcl

top-scan: top-global-place
	$(TOP_STAGE) --name 3_2_scan \
	  --inputs flow/fidx/scan.tcl flow/fidx/scan_chains.tcl flow/common/scan.tcl $(TOP_COMMON) \
	           $(TOP_BUILD)/3_1_global_place.odb \
	  --outputs $(TOP_BUILD)/3_2_scan.odb $(TOP_BUILD)/scan_chains.txt \
	  -- $(TOP_OPENROAD) flow/fidx/scan.tcl

top-resize: top-scan
	$(TOP_STAGE) --name 3_3_resize \
	  --inputs flow/fidx/resize.tcl $(TOP_COMMON) $(TOP_BUILD)/3_2_scan.odb \
	  --outputs $(TOP_BUILD)/3_3_resize.odb \
	  -- $(TOP_OPENROAD) flow/fidx/resize.tcl

top-detail-place: top-resize
	$(TOP_STAGE) --name 3_4_detail_place \
	  --inputs flow/fidx/detail_place.tcl $(TOP_COMMON) $(TOP_BUILD)/3_3_resize.odb \
	  --outputs $(TOP_BUILD)/3_4_detail_place.odb \
	  -- $(TOP_OPENROAD) flow/fidx/detail_place.tcl

top-place: top-detail-place
	$(TOP_STAGE) --name 3_place \
	  --inputs flow/common/picture.sh flow/common/picture.tcl flow/common/picture.py \
	           $(TOP_BUILD)/3_4_detail_place.odb \
	  --outputs $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place.png \
	  -- $(SHELL) -c "cp $(TOP_BUILD)/3_4_detail_place.odb $(TOP_BUILD)/3_place.odb && \
	    $(SHELL) flow/common/picture.sh $(TOP_BUILD)/3_place.odb $(TOP_BUILD)/3_place"

# checks
.PHONY: top-check-flow
top-check-flow: top-scan
	for mode in flow func shift; do \
	  FLOW_SETTINGS=flow/fidx/settings.tcl CHECK_DB=$(TOP_BUILD)/3_2_scan.odb CHECK_MODE=$$mode \
	    $(TOP_OPENROAD) flow/common/check_flow.tcl || exit 1; \
	done

# estimates from global routing, with no database written
.PHONY: top-route-estimate
top-route-estimate: top-detail-place
	$(TOP_STAGE) --name 3_5_route_estimate \
	  --inputs flow/fidx/route_estimate.tcl $(TOP_COMMON) $(TOP_BUILD)/3_4_detail_place.odb \
	  --outputs $(TOP_BUILD)/reports/3_5_route_estimate.metrics \
	  -- $(TOP_OPENROAD) flow/fidx/route_estimate.tcl
