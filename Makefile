FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 12
PYTHON := python3
OPENROAD := openroad -exit -no_init -threads $(NUM_CORES)
export TMPDIR := /tmp

.PHONY: all ci
all: slice-place

# slice
SLICE_BUILD := build/slice
SLICE_STAGE := $(PYTHON) flow/common/stage.py --build $(SLICE_BUILD)
SLICE_RTL := rtl/fidx_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_COMMON := flow/fidx_slice/settings.tcl flow/common/load.tcl constraints/fidx_slice.sdc \
                $(SLICE_BUILD)/orfs_vars.tcl
# The platform sets DONT_USE_CELLS itself, so the list must come from the command
# line. SLVT is kept out of synthesis and left to timing repair, to hold its share.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(CURDIR)/flow/fidx_slice/config.mk \
              WORK_HOME=$(CURDIR)/$(SLICE_BUILD)/orfs NUM_CORES=$(NUM_CORES) \
              "DONT_USE_CELLS=$(SLICE_DONT_USE)"
SLICE_RESULTS := $(SLICE_BUILD)/orfs/results/asap7/fidx_slice

.PHONY: slice-synth slice-floorplan slice-macros slice-pins slice-taps slice-pdn \
        slice-global-place slice-scan slice-resize slice-detail-place slice-place

slice-synth:
	$(SLICE_STAGE) --name 1_synth \
	  --inputs $(SLICE_RTL) flow/fidx_slice/config.mk \
	  --outputs $(SLICE_BUILD)/1_synth.v $(SLICE_BUILD)/orfs_vars.tcl \
	  -- $(MAKE) --no-print-directory slice-orfs-synth "SLICE_DONT_USE=$(SLICE_DONT_USE)"
	$(SLICE_STAGE) --name 1_synth_report \
	  --inputs flow/fidx_slice/synth_report.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_synth.v \
	  --outputs $(SLICE_BUILD)/reports/1_synth.timing.rpt \
	  -- $(OPENROAD) flow/fidx_slice/synth_report.tcl

.PHONY: slice-orfs-synth
# Under make -j the goals clean_synth, synth and vars would run at once and
# two Yosys runs would share one folder, so ORFS gets a single job. The vars
# goal appends to its Tcl file, so the old one goes first.
slice-orfs-synth:
	rm -f $(SLICE_BUILD)/orfs/objects/asap7/fidx_slice/base/vars.*
	$(SLICE_ORFS) -j1 FLOW_VARIANT=base clean_synth synth vars
	cp $(SLICE_RESULTS)/base/1_2_yosys.v $(SLICE_BUILD)/1_synth.v
	cp $(SLICE_BUILD)/orfs/objects/asap7/fidx_slice/base/vars.tcl $(SLICE_BUILD)/orfs_vars.tcl

slice-floorplan: slice-synth
	$(SLICE_STAGE) --name 2_1_floorplan \
	  --inputs flow/fidx_slice/floorplan.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/1_synth.v \
	  --outputs $(SLICE_BUILD)/2_1_floorplan.odb \
	  -- $(OPENROAD) flow/fidx_slice/floorplan.tcl

slice-macros: slice-floorplan
	$(SLICE_STAGE) --name 2_2_macros \
	  --inputs flow/fidx_slice/macros.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_1_floorplan.odb \
	  --outputs $(SLICE_BUILD)/2_2_macros.odb \
	  -- $(OPENROAD) flow/fidx_slice/macros.tcl

slice-pins: slice-macros
	$(SLICE_STAGE) --name 2_3_pins \
	  --inputs flow/fidx_slice/pins.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_2_macros.odb \
	  --outputs $(SLICE_BUILD)/2_3_pins.odb \
	  -- $(OPENROAD) flow/fidx_slice/pins.tcl

slice-taps: slice-pins
	$(SLICE_STAGE) --name 2_4_taps \
	  --inputs flow/fidx_slice/taps.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_3_pins.odb \
	  --outputs $(SLICE_BUILD)/2_4_taps.odb \
	  -- $(OPENROAD) flow/fidx_slice/taps.tcl

slice-pdn: slice-taps
	$(SLICE_STAGE) --name 2_5_pdn \
	  --inputs flow/fidx_slice/pdn.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_4_taps.odb \
	  --outputs $(SLICE_BUILD)/2_5_pdn.odb \
	  -- $(OPENROAD) flow/fidx_slice/pdn.tcl

slice-global-place: slice-pdn
	$(SLICE_STAGE) --name 3_1_global_place \
	  --inputs flow/fidx_slice/global_place.tcl $(SLICE_COMMON) $(SLICE_BUILD)/2_5_pdn.odb \
	  --outputs $(SLICE_BUILD)/3_1_global_place.odb \
	  -- $(OPENROAD) flow/fidx_slice/global_place.tcl

slice-scan: slice-global-place
	$(SLICE_STAGE) --name 3_2_scan \
	  --inputs flow/fidx_slice/scan.tcl flow/common/scan.tcl $(SLICE_COMMON) $(SLICE_BUILD)/3_1_global_place.odb \
	  --outputs $(SLICE_BUILD)/3_2_scan.odb $(SLICE_BUILD)/scan_chains.txt \
	  -- $(OPENROAD) flow/fidx_slice/scan.tcl

slice-resize: slice-scan
	$(SLICE_STAGE) --name 3_3_resize \
	  --inputs flow/fidx_slice/resize.tcl $(SLICE_COMMON) $(SLICE_BUILD)/3_2_scan.odb \
	  --outputs $(SLICE_BUILD)/3_3_resize.odb \
	  -- $(OPENROAD) flow/fidx_slice/resize.tcl

slice-detail-place: slice-resize
	$(SLICE_STAGE) --name 3_4_detail_place \
	  --inputs flow/fidx_slice/detail_place.tcl $(SLICE_COMMON) $(SLICE_BUILD)/3_3_resize.odb \
	  --outputs $(SLICE_BUILD)/3_4_detail_place.odb \
	  -- $(OPENROAD) flow/fidx_slice/detail_place.tcl

slice-place: slice-detail-place
	$(SLICE_STAGE) --name 3_place \
	  --inputs flow/common/picture.sh flow/common/picture.tcl flow/common/picture.py \
	    $(SLICE_BUILD)/3_4_detail_place.odb \
	  --outputs $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/3_place.png \
	  -- $(SHELL) -c "cp $(SLICE_BUILD)/3_4_detail_place.odb $(SLICE_BUILD)/3_place.odb && \
	    $(SHELL) flow/common/picture.sh $(SLICE_BUILD)/3_place.odb $(SLICE_BUILD)/3_place"

# clock tree, routing and hand-off
# The stages after placement also read settings_finish.tcl, which the placement
# stages don't, so that their settings change without placing the slice again.
SLICE_FINISH := flow/fidx_slice/settings_finish.tcl flow/common/finish.tcl $(SLICE_COMMON)
SLICE_CORNERS := ss tt ff
SLICE_CLOCK_REPORT = $(SHELL) -c 'for corner in $(SLICE_CORNERS); do \
  CLOCK_DB=$(SLICE_BUILD)/$(1).odb CLOCK_CORNER=$$corner $(2) $(OPENROAD) flow/common/clock_report.tcl || exit 1; done'

.PHONY: slice-cts slice-global-route slice-route slice-eco slice-eco-timing slice-final slice-gds slice-views slice-signoff

slice-cts: slice-place
	$(SLICE_STAGE) --name 4_cts \
	  --inputs flow/fidx_slice/cts.tcl $(SLICE_FINISH) $(SLICE_BUILD)/3_place.odb \
	  --outputs $(SLICE_BUILD)/4_cts.odb \
	  -- $(OPENROAD) flow/fidx_slice/cts.tcl
	$(SLICE_STAGE) --name 4_cts_clock \
	  --inputs flow/common/clock_report.tcl $(SLICE_FINISH) $(SLICE_BUILD)/4_cts.odb \
	  --outputs $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/reports/4_cts.clock_$(corner).rpt) \
	  -- $(call SLICE_CLOCK_REPORT,4_cts)

slice-global-route: slice-cts
	$(SLICE_STAGE) --name 5_1_global_route \
	  --inputs flow/fidx_slice/global_route.tcl $(SLICE_FINISH) $(SLICE_BUILD)/4_cts.odb \
	  --outputs $(SLICE_BUILD)/5_1_global_route.odb \
	  -- $(OPENROAD) flow/fidx_slice/global_route.tcl

slice-route: slice-global-route
	$(SLICE_STAGE) --name 5_route \
	  --inputs flow/fidx_slice/route.tcl $(SLICE_FINISH) $(SLICE_BUILD)/5_1_global_route.odb \
	  --outputs $(SLICE_BUILD)/5_route.odb $(SLICE_BUILD)/5_route.spef \
	  -- $(OPENROAD) flow/fidx_slice/route.tcl

slice-eco: slice-route
	$(SLICE_STAGE) --name 5_2_eco \
	  --inputs flow/fidx_slice/eco.tcl $(SLICE_FINISH) $(SLICE_BUILD)/5_route.odb $(SLICE_BUILD)/5_route.spef \
	  --outputs $(SLICE_BUILD)/5_2_eco.odb \
	  -- $(OPENROAD) flow/fidx_slice/eco.tcl

slice-eco-timing: slice-eco
	$(SLICE_STAGE) --name 5_3_eco \
	  --inputs flow/fidx_slice/eco_timing.tcl flow/common/apply_swaps.tcl $(SLICE_FINISH) \
	    $(SLICE_BUILD)/5_2_eco.odb $(SLICE_BUILD)/5_2_eco.spef \
	  --outputs $(SLICE_BUILD)/5_3_eco.odb $(SLICE_BUILD)/5_3_eco.spef $(SLICE_BUILD)/reports/5_3_eco.swaps \
	  -- $(SHELL) -c '$(OPENROAD) flow/fidx_slice/eco_timing.tcl && \
	       APPLY_FROM=$(SLICE_BUILD)/5_2_eco.odb APPLY_SWAPS=$(SLICE_BUILD)/reports/5_3_eco.swaps \
	       APPLY_TO=$(SLICE_BUILD)/5_3_eco.odb $(OPENROAD) flow/common/apply_swaps.tcl'

slice-final: slice-eco-timing
	$(SLICE_STAGE) --name 6_final \
	  --inputs flow/fidx_slice/final.tcl $(SLICE_FINISH) $(SLICE_BUILD)/5_3_eco.odb \
	  --outputs $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.def $(SLICE_BUILD)/6_final.v \
	    $(SLICE_BUILD)/6_final.spef \
	  -- $(OPENROAD) flow/fidx_slice/final.tcl
	$(SLICE_STAGE) --name 6_final_clock \
	  --inputs flow/common/clock_report.tcl $(SLICE_FINISH) $(SLICE_BUILD)/6_final.odb $(SLICE_BUILD)/6_final.spef \
	  --outputs $(foreach corner,$(SLICE_CORNERS),$(SLICE_BUILD)/reports/6_final.clock_$(corner).rpt) \
	  -- $(call SLICE_CLOCK_REPORT,6_final,CLOCK_SPEF=$(SLICE_BUILD)/6_final.spef)

slice-gds: slice-final
	$(SLICE_STAGE) --name 6_final_gds \
	  --inputs flow/fidx_slice/gds.tcl flow/fidx_slice/settings.tcl flow/fidx_slice/settings_finish.tcl \
	    $(SLICE_BUILD)/orfs_vars.tcl $(SLICE_BUILD)/6_final.def \
	  --outputs $(SLICE_BUILD)/6_final.gds \
	  -- tclsh flow/fidx_slice/gds.tcl
	$(SLICE_STAGE) --name 6_final_picture \
	  --inputs flow/common/gds_picture.py $(SLICE_BUILD)/6_final.gds \
	  --outputs $(SLICE_BUILD)/6_final.png \
	  -- env PICTURE_GDS=$(SLICE_BUILD)/6_final.gds PICTURE_PNG=$(SLICE_BUILD)/6_final.png \
	    klayout -zz -r flow/common/gds_picture.py

# Views for the top, one corner to a session. SLICE_VIEW_STAGE=4_cts gives an
# early set from the clock tree, with estimated wires.
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_TARGET := $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),slice-gds,slice-cts)
SLICE_VIEW_SPEF := $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),VIEW_SPEF=$(SLICE_BUILD)/6_final.spef)
SLICE_VIEWS := $(SLICE_BUILD)/views
slice-views: $(SLICE_VIEW_TARGET)
	$(SLICE_STAGE) --name views \
	  --inputs flow/fidx_slice/views.tcl $(SLICE_FINISH) $(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb \
	  --outputs $(SLICE_VIEWS)/fidx_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/fidx_slice_$(corner).lib) \
	  -- $(SHELL) -c 'for corner in $(SLICE_CORNERS); do \
	       VIEW_DB=$(SLICE_BUILD)/$(SLICE_VIEW_STAGE).odb VIEW_CORNER=$$corner $(SLICE_VIEW_SPEF) \
	         $(OPENROAD) flow/fidx_slice/views.tcl || exit 1; done'
	echo "$(SLICE_VIEW_STAGE).odb $(if $(SLICE_VIEW_SPEF),with 6_final.spef,with estimated wires)" > $(SLICE_VIEWS)/SOURCE

slice-signoff: slice-views
	signoff run signoff/fidx_slice.toml --out build/signoff/fidx_slice > $(SLICE_BUILD)/signoff_full.log 2>&1

# synthesis size at the accepted queue depths; only the count uses the override
SLICE_DEPTHS := 6 8 16
SLICE_REPORTS := $(SLICE_BUILD)/orfs/reports/asap7/fidx_slice
.PHONY: slice-synth-counts
slice-synth-counts:
	for depth in $(SLICE_DEPTHS); do \
	  $(SLICE_ORFS) FLOW_VARIANT=depth$$depth "VERILOG_TOP_PARAMS=QUEUE_DEPTH $$depth" synth || exit 1; \
	done
	$(PYTHON) flow/common/synth_counts.py \
	  $(foreach depth,$(SLICE_DEPTHS),$(depth)=$(SLICE_REPORTS)/depth$(depth)/synth_stat.txt) \
	  | tee $(SLICE_BUILD)/reports/synth_counts.txt

# checks
# The flow check reads the database of the CI flow, the target check the legal
# placement, since global placement still lets cells overlap the keep-outs.
SLICE_CHECK := FLOW_SETTINGS=flow/fidx_slice/settings.tcl
.PHONY: slice-check-flow slice-check-targets slice-check-faults slice-early
slice-check-flow: slice-scan
	for mode in func shift flow; do \
	  $(SLICE_CHECK) CHECK_DB=$(SLICE_BUILD)/3_2_scan.odb CHECK_MODE=$$mode \
	    $(OPENROAD) flow/common/check_flow.tcl || exit 1; \
	done

slice-check-targets: slice-place
	$(SLICE_CHECK) CHECK_DB=$(SLICE_BUILD)/3_place.odb $(OPENROAD) flow/fidx_slice/check_targets.tcl

slice-check-faults: slice-place
	$(SHELL) flow/common/plant_faults.sh flow/fidx_slice/settings.tcl constraints/fidx_slice.sdc \
	  flow/fidx_slice/check_targets.tcl $(SLICE_BUILD)/3_2_scan.odb $(SLICE_BUILD)/3_place.odb

slice-early: slice-place
	signoff run signoff/fidx_slice.toml --early $(SLICE_BUILD)/3_place.odb

ci: slice-check-flow slice-check-targets

# The top level's own targets stand in flow/fidx/rules.mk, kept with the top's flow.
-include flow/fidx/rules.mk

# the project's own sign-off scripts and make signoff
include checks.mk

# hand-off views of both levels and revisions
include views.mk

# rev b
include eco.mk

# continuous integration
include ci.mk
