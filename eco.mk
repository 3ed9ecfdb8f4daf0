# rev b: the hold and transition ECO, on copies of the routed rev a databases
REVB_SLICE := build/slice_revb
REVB_TOP := build/top_revb
# The slice's Rev B sessions run on ten threads: they start once the Rev A
# slice is done, beside its four-process sign-off only.
REVB_SLICE_CORES := 10
REVB_SLICE_OPENROAD := openroad -exit -no_init -threads $(REVB_SLICE_CORES)
REVB_SLICE_STAGE := $(PYTHON) flow/common/stage.py --build $(REVB_SLICE)
REVB_TOP_STAGE := $(PYTHON) flow/common/stage.py --build $(REVB_TOP)
REVB_CORNERS := ss tt ff
REVB_COMMON := eco/common.tcl flow/common/load.tcl flow/common/finish.tcl
REVB_FROZEN_CLOCK := eco/frozen_clock.tcl eco/window_drc.tcl
REVB_TOP_CLEARANCE := eco/fidx_clock_clearance.tcl
REVB_SLICE_SETTINGS := eco/fidx_slice_settings.tcl flow/fidx_slice/settings.tcl flow/fidx_slice/settings_finish.tcl \
                       build/slice/orfs_vars.tcl
REVB_TOP_SETTINGS := eco/fidx_settings.tcl flow/fidx/settings.tcl flow/fidx/settings_finish.tcl flow/fidx/corners.tcl \
                     build/top/orfs_vars.tcl
REVB_SLICE_VIEWS := $(REVB_SLICE)/views/fidx_slice.lef $(foreach corner,$(REVB_CORNERS),$(REVB_SLICE)/views/fidx_slice_$(corner).lib)

.PHONY: eco slice-revb slice-revb-gds slice-revb-views top-revb top-revb-gds signoff-revb

eco: slice-revb-views top-revb-gds

# slice
# The first session repairs and routes, the second repairs again on the
# extraction and routes every signal net again, and the third repairs the
# transition left on that routing and routes only the nets that it changed.
# The fourth lists threshold voltage swaps on the extracted wires, which
# apply_swaps.tcl makes in a session without resizer or router, and the last
# writes the final views.
slice-revb:
	$(REVB_SLICE_STAGE) --name 0_reva \
	  --inputs build/slice/6_final.odb build/slice/6_final.spef \
	  --outputs $(REVB_SLICE)/reva.odb $(REVB_SLICE)/reva.spef \
	  -- $(SHELL) -c 'cp build/slice/6_final.odb $(REVB_SLICE)/reva.odb && cp build/slice/6_final.spef $(REVB_SLICE)/reva.spef'
	$(REVB_SLICE_STAGE) --name 6_1_eco \
	  --inputs eco/fidx_slice.tcl eco/fidx_slice_revb.sdc constraints/fidx_slice.sdc $(REVB_SLICE_SETTINGS) $(REVB_COMMON) \
	    $(REVB_FROZEN_CLOCK) $(REVB_SLICE)/reva.odb $(REVB_SLICE)/reva.spef \
	  --outputs $(REVB_SLICE)/6_1_eco.odb $(REVB_SLICE)/6_1_eco.spef $(REVB_SLICE)/reports/reva.instances \
	    $(REVB_SLICE)/reports/reva.slew.rpt \
	  -- $(REVB_SLICE_OPENROAD) eco/fidx_slice.tcl
	$(REVB_SLICE_STAGE) --name 6_1_local \
	  --inputs eco/fidx_slice_local.tcl eco/local.tcl eco/fidx_slice_revb.sdc constraints/fidx_slice.sdc \
	    $(REVB_SLICE_SETTINGS) $(REVB_COMMON) $(REVB_FROZEN_CLOCK) $(REVB_SLICE)/6_1_eco.odb $(REVB_SLICE)/6_1_eco.spef \
	    $(REVB_SLICE)/reports/reva.slew.rpt \
	  --outputs $(REVB_SLICE)/6_1_local.odb $(REVB_SLICE)/6_1_local.spef \
	  -- $(REVB_SLICE_OPENROAD) eco/fidx_slice_local.tcl
	$(REVB_SLICE_STAGE) --name 6_1_slew \
	  --inputs eco/fidx_slice_slew.tcl eco/local.tcl eco/fidx_slice_revb.sdc constraints/fidx_slice.sdc \
	    $(REVB_SLICE_SETTINGS) $(REVB_COMMON) $(REVB_FROZEN_CLOCK) $(REVB_SLICE)/6_1_local.odb $(REVB_SLICE)/6_1_local.spef \
	    $(REVB_SLICE)/reports/reva.slew.rpt \
	  --outputs $(REVB_SLICE)/6_1_slew.odb $(REVB_SLICE)/6_1_slew.spef \
	  -- $(REVB_SLICE_OPENROAD) eco/fidx_slice_slew.tcl
	$(REVB_SLICE_STAGE) --name 6_2_swaps \
	  --inputs eco/fidx_slice_swaps.tcl flow/common/apply_swaps.tcl eco/fidx_slice_revb.sdc constraints/fidx_slice.sdc \
	    $(REVB_SLICE_SETTINGS) $(REVB_COMMON) $(REVB_SLICE)/6_1_slew.odb $(REVB_SLICE)/6_1_slew.spef \
	  --outputs $(REVB_SLICE)/6_2_swaps.odb $(REVB_SLICE)/reports/6_2_swaps.txt \
	  -- $(SHELL) -c '$(REVB_SLICE_OPENROAD) eco/fidx_slice_swaps.tcl && \
	       APPLY_FROM=$(REVB_SLICE)/6_1_slew.odb APPLY_SWAPS=$(REVB_SLICE)/reports/6_2_swaps.txt \
	       APPLY_TO=$(REVB_SLICE)/6_2_swaps.odb $(REVB_SLICE_OPENROAD) flow/common/apply_swaps.tcl'
	$(REVB_SLICE_STAGE) --name 6_final \
	  --inputs eco/fidx_slice_final.tcl eco/fidx_slice_revb.sdc constraints/fidx_slice.sdc $(REVB_SLICE_SETTINGS) \
	    $(REVB_COMMON) $(REVB_SLICE)/6_2_swaps.odb $(REVB_SLICE)/reports/reva.instances \
	  --outputs $(REVB_SLICE)/6_final.odb $(REVB_SLICE)/6_final.def $(REVB_SLICE)/6_final.v \
	    $(REVB_SLICE)/6_final.spef $(REVB_SLICE)/reports/6_final.eco \
	  -- $(REVB_SLICE_OPENROAD) eco/fidx_slice_final.tcl

slice-revb-gds: slice-revb
	$(REVB_SLICE_STAGE) --name 6_final_gds \
	  --inputs eco/fidx_slice_gds.tcl $(REVB_SLICE_SETTINGS) $(REVB_SLICE)/6_final.def \
	  --outputs $(REVB_SLICE)/6_final.gds \
	  -- tclsh eco/fidx_slice_gds.tcl

# views for the top, one corner to a session
slice-revb-views: slice-revb-gds
	$(REVB_SLICE_STAGE) --name views \
	  --inputs eco/fidx_slice_views.tcl eco/fidx_slice_revb.sdc constraints/fidx_slice.sdc $(REVB_SLICE_SETTINGS) \
	    $(REVB_COMMON) $(REVB_SLICE)/6_final.odb $(REVB_SLICE)/6_final.spef \
	  --outputs $(REVB_SLICE_VIEWS) \
	  -- $(SHELL) -c 'for corner in $(REVB_CORNERS); do \
	       VIEW_CORNER=$$corner $(REVB_SLICE_OPENROAD) eco/fidx_slice_views.tcl || exit 1; done'

# top, on the slice's rev b views, in the same sessions as the slice
top-revb: slice-revb-views
	$(REVB_TOP_STAGE) --name 0_reva \
	  --inputs build/top/6_final.odb build/top/6_final.spef \
	  --outputs $(REVB_TOP)/reva.odb $(REVB_TOP)/reva.spef \
	  -- $(SHELL) -c 'cp build/top/6_final.odb $(REVB_TOP)/reva.odb && cp build/top/6_final.spef $(REVB_TOP)/reva.spef'
	$(REVB_TOP_STAGE) --name 6_1_eco \
	  --inputs eco/fidx.tcl eco/local.tcl eco/fidx_revb.sdc constraints/fidx.sdc $(REVB_TOP_SETTINGS) $(REVB_COMMON) \
	    $(REVB_FROZEN_CLOCK) $(REVB_TOP_CLEARANCE) $(REVB_SLICE_VIEWS) $(REVB_TOP)/reva.odb $(REVB_TOP)/reva.spef \
	  --outputs $(REVB_TOP)/6_1_eco.odb $(REVB_TOP)/6_1_eco.spef $(REVB_TOP)/reports/reva.instances \
	    $(REVB_TOP)/reports/reva.slew.rpt \
	  -- $(TOP_OPENROAD) eco/fidx.tcl
	$(REVB_TOP_STAGE) --name 6_1_local \
	  --inputs eco/fidx_local.tcl eco/crossings.tcl eco/fidx_revb.sdc constraints/fidx.sdc \
	    $(REVB_TOP_SETTINGS) $(REVB_COMMON) $(REVB_FROZEN_CLOCK) $(REVB_TOP_CLEARANCE) $(REVB_SLICE_VIEWS) \
	    $(REVB_TOP)/6_1_eco.odb $(REVB_TOP)/6_1_eco.spef $(REVB_TOP)/reports/reva.slew.rpt \
	  --outputs $(REVB_TOP)/6_1_local.odb $(REVB_TOP)/6_1_local.spef \
	  -- $(TOP_OPENROAD) eco/fidx_local.tcl
	$(REVB_TOP_STAGE) --name 6_1_hold \
	  --inputs eco/fidx_hold.tcl eco/crossings.tcl eco/m7_runs.tcl eco/local.tcl eco/fidx_revb.sdc constraints/fidx.sdc \
	    $(REVB_TOP_SETTINGS) $(REVB_COMMON) $(REVB_FROZEN_CLOCK) $(REVB_TOP_CLEARANCE) $(REVB_SLICE_VIEWS) \
	    $(REVB_TOP)/6_1_local.odb $(REVB_TOP)/6_1_local.spef $(REVB_TOP)/reports/reva.slew.rpt \
	  --outputs $(REVB_TOP)/6_1_hold.odb $(REVB_TOP)/6_1_hold.spef \
	  -- $(TOP_OPENROAD) eco/fidx_hold.tcl
	$(REVB_TOP_STAGE) --name 6_2_swaps \
	  --inputs eco/fidx_swaps.tcl flow/common/apply_swaps.tcl eco/fidx_revb.sdc constraints/fidx.sdc \
	    $(REVB_TOP_SETTINGS) $(REVB_COMMON) $(REVB_SLICE_VIEWS) $(REVB_TOP)/6_1_hold.odb $(REVB_TOP)/6_1_hold.spef \
	  --outputs $(REVB_TOP)/6_2_swaps.odb $(REVB_TOP)/reports/6_2_swaps.txt \
	  -- $(SHELL) -c '$(TOP_OPENROAD) eco/fidx_swaps.tcl && \
	       APPLY_FROM=$(REVB_TOP)/6_1_hold.odb APPLY_SWAPS=$(REVB_TOP)/reports/6_2_swaps.txt \
	       APPLY_TO=$(REVB_TOP)/6_2_swaps.odb $(TOP_OPENROAD) flow/common/apply_swaps.tcl'
	$(REVB_TOP_STAGE) --name 6_final \
	  --inputs eco/fidx_final.tcl eco/fidx_revb.sdc constraints/fidx.sdc $(REVB_TOP_SETTINGS) \
	    $(REVB_COMMON) $(REVB_SLICE_VIEWS) $(REVB_TOP)/6_2_swaps.odb $(REVB_TOP)/reports/reva.instances \
	  --outputs $(REVB_TOP)/6_final.odb $(REVB_TOP)/6_final.def $(REVB_TOP)/6_final.v \
	    $(REVB_TOP)/6_final.spef $(REVB_TOP)/reports/6_final.eco \
	  -- $(TOP_OPENROAD) eco/fidx_final.tcl

top-revb-gds: top-revb
	$(REVB_TOP_STAGE) --name 6_final_gds \
	  --inputs eco/fidx_gds.tcl $(REVB_TOP_SETTINGS) $(REVB_TOP)/6_final.def $(REVB_SLICE)/6_final.gds \
	  --outputs $(REVB_TOP)/6_final.gds \
	  -- tclsh eco/fidx_gds.tcl

# Sign-off of both levels, on the databases as they stand. Each run goes on
# after a failure of the other, and only SIGNOFF PASS at both passes.
REVB_DESIGNS := fidx_slice_revb fidx_revb

signoff-revb: eco
	@mkdir -p $(CHECKS_BUILD)
	-signoff run signoff/fidx_slice_revb.toml --out build/signoff/fidx_slice_revb -j $(NUM_CORES) \
	  > $(CHECKS_BUILD)/signoff_fidx_slice_revb.log 2>&1
	-signoff run signoff/fidx_revb.toml --out build/signoff/fidx_revb -j $(NUM_CORES) \
	  > $(CHECKS_BUILD)/signoff_fidx_revb.log 2>&1
	@status=0; \
	for design in $(REVB_DESIGNS); do \
	  verdict=$$(grep -s -o '^SIGNOFF [A-Z]*' $(CHECKS_BUILD)/signoff_$$design.log | tail -1); \
	  echo "$$design: $${verdict:-no verdict, see $(CHECKS_BUILD)/signoff_$$design.log}"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || status=1; \
	done; \
	exit $$status
