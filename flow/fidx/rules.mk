TOP_BUILD := build/top
TOP_CORES := 8
TOP_OPENROAD := openroad -exit -no_init -threads $(TOP_CORES)
TOP_STAGE := $(PYTHON) flow/common/stage.py --build $(TOP_BUILD)

# slice views
# The top is built on views of the routed slice, an abstract that blocks M1 to
# M6 over the whole outline and Liberty views on the slice's extracted wires.
# Views of the slice's clock tree database let the top start an hour earlier,
# but their clock-to-output was longer than the routed slice's, and the top
# balanced to them missed hold by 32 ps at SS on the final views (run
# top_closure).
TOP_VIEWS := $(TOP_BUILD)/abstract
TOP_VIEWS_WRITTEN := $(TOP_VIEWS)/fidx_slice.lef $(addprefix $(TOP_VIEWS)/fidx_slice_,ss.lib tt.lib ff.lib)
TOP_LIB_DIR := $(TOP_VIEWS)
TOP_VIEW_FILES := $(TOP_VIEWS_WRITTEN)
TOP_RTL := rtl/fidx_pkg.sv $(filter-out %/fidx_ram_1p_256x64.sv %/fidx_ram_2p_128x64.sv,$(sort $(wildcard rtl/lib/*.sv))) \
           $(sort $(wildcard rtl/top/*.sv)) rtl/fidx.sv
TOP_COMMON := flow/fidx/settings.tcl flow/common/load.tcl constraints/fidx.sdc $(TOP_BUILD)/orfs_vars.tcl $(TOP_VIEW_FILES)
# the platform sets DONT_USE_CELLS itself, so the list must come from the command line
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(CURDIR)/flow/fidx/config.mk \
            WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs NUM_CORES=$(TOP_CORES) \
            TOP_SLICE_LEF=$(CURDIR)/$(TOP_VIEWS)/fidx_slice.lef TOP_SLICE_LIB_DIR=$(CURDIR)/$(TOP_LIB_DIR) \
            "DONT_USE_CELLS=$(TOP_DONT_USE)"
TOP_RESULTS := $(TOP_BUILD)/orfs/results/asap7/fidx/base

TOP_SLICE_DB := build/slice/6_final.odb
TOP_SLICE_SPEF := build/slice/6_final.spef
TOP_SLICE_TARGET ?= slice-final
TOP_VIEWS_TARGET ?= top-views

.PHONY: top-views top-synth top-floorplan top-macros top-pins top-taps top-pdn \
        top-global-place top-scan top-resize top-detail-place top-place

top-views: $(TOP_SLICE_TARGET)
	$(TOP_STAGE) --name 0_slice_views \
	  --inputs flow/fidx/slice_views.tcl constraints/fidx_slice.sdc build/slice/orfs_vars.tcl $(TOP_SLICE_DB) $(TOP_SLICE_SPEF) \
	  --outputs $(TOP_VIEWS_WRITTEN) \
	  -- $(SHELL) -c 'for corner in ss tt ff; do \
	       SLICE_VIEW_DB=$(TOP_SLICE_DB) $(if $(TOP_SLICE_SPEF),SLICE_VIEW_SPEF=$(TOP_SLICE_SPEF)) SLICE_VIEW_CORNER=$$corner \
	         $(TOP_OPENROAD) flow/fidx/slice_views.tcl || exit 1; done'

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
# Under make -j the goals clean_synth, synth and vars would run at once and
# two Yosys runs would share one folder, so ORFS gets a single job. The vars
# goal appends to its Tcl file, so the old one goes first.
top-orfs-synth:
	rm -f $(TOP_BUILD)/orfs/objects/asap7/fidx/base/vars.*
	$(TOP_ORFS) -j1 FLOW_VARIANT=base clean_synth synth vars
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

# clock tree, routing and hand-off
# The stages after placement also read settings_finish.tcl, so that their
# settings change without placing the top again.
TOP_FINISH := flow/fidx/settings_finish.tcl flow/fidx/corners.tcl flow/common/finish.tcl $(TOP_COMMON)
TOP_CORNERS := ss tt ff
TOP_CLOCK_REPORT = $(SHELL) -c 'for corner in $(TOP_CORNERS); do \
  CLOCK_DB=$(TOP_BUILD)/$(1).odb CLOCK_CORNER=$$corner $(2) $(TOP_OPENROAD) flow/fidx/clock_report.tcl || exit 1; done'

.PHONY: top-cts top-global-route top-route top-eco-timing top-eco-hold top-eco-hold-clock top-final top-gds top-flat-timing top-signoff

top-cts: top-place
	$(TOP_STAGE) --name 4_cts \
	  --inputs flow/fidx/cts.tcl $(TOP_FINISH) $(TOP_BUILD)/3_place.odb \
	  --outputs $(TOP_BUILD)/4_cts.odb \
	  -- $(TOP_OPENROAD) flow/fidx/cts.tcl
	$(TOP_STAGE) --name 4_cts_clock \
	  --inputs flow/fidx/clock_report.tcl $(TOP_FINISH) $(TOP_BUILD)/4_cts.odb \
	  --outputs $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/4_cts.clock_$(corner).rpt) \
	  -- $(call TOP_CLOCK_REPORT,4_cts)

top-global-route: top-cts
	$(TOP_STAGE) --name 5_1_global_route \
	  --inputs flow/fidx/global_route.tcl flow/fidx/route_view.tcl $(TOP_FINISH) $(TOP_BUILD)/4_cts.odb \
	  --outputs $(TOP_BUILD)/5_1_global_route.odb \
	  -- $(TOP_OPENROAD) flow/fidx/global_route.tcl

top-route: top-global-route
	$(TOP_STAGE) --name 5_route \
	  --inputs flow/fidx/route.tcl $(TOP_FINISH) $(TOP_BUILD)/5_1_global_route.odb \
	  --outputs $(TOP_BUILD)/5_route.odb \
	  -- $(TOP_OPENROAD) flow/fidx/route.tcl

top-eco-timing: top-route
	$(TOP_STAGE) --name 5_2_eco \
	  --inputs flow/fidx/eco_timing.tcl flow/common/apply_swaps.tcl $(TOP_FINISH) $(TOP_BUILD)/5_route.odb \
	  --outputs $(TOP_BUILD)/5_2_eco.odb $(TOP_BUILD)/5_route.spef $(TOP_BUILD)/reports/5_2_eco.swaps \
	  -- $(SHELL) -c '$(TOP_OPENROAD) flow/fidx/eco_timing.tcl && \
	       APPLY_FROM=$(TOP_BUILD)/5_route.odb APPLY_SWAPS=$(TOP_BUILD)/reports/5_2_eco.swaps \
	       APPLY_TO=$(TOP_BUILD)/5_2_eco.odb $(TOP_OPENROAD) flow/common/apply_swaps.tcl'

top-eco-hold: top-eco-timing
	$(TOP_STAGE) --name 5_3_hold \
	  --inputs flow/fidx/eco_hold.tcl eco/common.tcl eco/local.tcl eco/crossings.tcl $(TOP_FINISH) $(TOP_BUILD)/5_2_eco.odb $(TOP_BUILD)/5_route.spef \
	  --outputs $(TOP_BUILD)/5_3_hold.odb $(TOP_BUILD)/5_3_hold.spef \
	  -- $(TOP_OPENROAD) flow/fidx/eco_hold.tcl

# a second hold repair on the hold stage's own extraction, so that the clock
# nets that the hold stage moved or buffered are read as routed
top-eco-hold-clock: top-eco-hold
	$(TOP_STAGE) --name 5_4_hold \
	  --inputs flow/fidx/eco_hold_clock.tcl eco/common.tcl eco/local.tcl $(TOP_FINISH) $(TOP_BUILD)/5_3_hold.odb $(TOP_BUILD)/5_3_hold.spef \
	  --outputs $(TOP_BUILD)/5_4_hold.odb $(TOP_BUILD)/5_4_hold.spef \
	  -- $(TOP_OPENROAD) flow/fidx/eco_hold_clock.tcl

top-final: top-eco-hold-clock
	$(TOP_STAGE) --name 6_final \
	  --inputs flow/fidx/final.tcl $(TOP_FINISH) $(TOP_BUILD)/5_4_hold.odb \
	  --outputs $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef \
	  -- $(TOP_OPENROAD) flow/fidx/final.tcl
	$(TOP_STAGE) --name 6_final_clock \
	  --inputs flow/fidx/clock_report.tcl $(TOP_FINISH) $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef \
	  --outputs $(foreach corner,$(TOP_CORNERS),$(TOP_BUILD)/reports/6_final.clock_$(corner).rpt) \
	  -- $(call TOP_CLOCK_REPORT,6_final,CLOCK_SPEF=$(TOP_BUILD)/6_final.spef)

top-gds: top-final slice-gds
	$(TOP_STAGE) --name 6_final_gds \
	  --inputs flow/fidx/gds.tcl flow/fidx/settings.tcl flow/fidx/settings_finish.tcl \
	    $(TOP_BUILD)/orfs_vars.tcl $(TOP_BUILD)/6_final.def build/slice/6_final.gds \
	  --outputs $(TOP_BUILD)/6_final.gds \
	  -- tclsh flow/fidx/gds.tcl
	$(TOP_STAGE) --name 6_final_picture \
	  --inputs flow/common/gds_picture.py $(TOP_BUILD)/6_final.gds \
	  --outputs $(TOP_BUILD)/6_final.png \
	  -- env PICTURE_GDS=$(TOP_BUILD)/6_final.gds PICTURE_PNG=$(TOP_BUILD)/6_final.png \
	    PICTURE_LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp klayout -zz -r flow/common/gds_picture.py

# flat timing of both levels, one corner and mode to a session
TOP_FLAT_SESSIONS := ss:func ss:shift tt:func tt:shift ff:func ff:shift
top-flat-timing: top-final slice-final
	$(TOP_STAGE) --name flat_timing \
	  --inputs flow/fidx/flat_timing.tcl flow/fidx/settings.tcl constraints/fidx.sdc $(TOP_BUILD)/orfs_vars.tcl \
	    $(TOP_BUILD)/6_final.v $(TOP_BUILD)/6_final.spef build/slice/6_final.v build/slice/6_final.spef \
	  --outputs $(foreach session,$(TOP_FLAT_SESSIONS),$(TOP_BUILD)/reports/flat_$(subst :,_,$(session)).rpt) \
	  -- $(SHELL) -c 'status=0; for session in $(TOP_FLAT_SESSIONS); do \
	       FLAT_CORNER=$${session%:*} FLAT_MODE=$${session#*:} sta -no_init -exit flow/fidx/flat_timing.tcl || status=1; \
	     done; exit $$status'

top-signoff: top-gds
	signoff run signoff/fidx.toml --out build/signoff/fidx > $(TOP_BUILD)/signoff_full.log 2>&1
