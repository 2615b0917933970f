TOP_WORK = build/buxton_pmb
TOP_RESULTS = $(TOP_WORK)/results/asap7/buxton_pmb/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/buxton_pmb/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = flow/buxton_pmb/config.mk

PMB_TILE_VIEWS ?= build/pmb_tile/views
TOP_TILE_VIEWS = $(PMB_TILE_VIEWS)/pmb_tile.lef $(PMB_TILE_VIEWS)/pmb_tile_slow.lib $(PMB_TILE_VIEWS)/pmb_tile_fast.lib

# The GDS merge takes the tile's GDS. The SRAMs are the kit's abstracts and
# have no layout, so their cells stay empty.
PMB_TILE_GDS ?= build/pmb_tile/results/asap7/pmb_tile/base/6_final.gds
ifeq ($(PMB_TILE_GDS),$(TILE_RESULTS)/6_final.gds)
$(PMB_TILE_GDS): tile-final ;
endif

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS, so both go on
# the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_CPUS ?= 7-14
TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           PMB_TILE_VIEWS=$(PMB_TILE_VIEWS) NUM_CORES=$(THREADS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' MAKE_TRACKS=flow/buxton_pmb/tracks.tcl

# STAGE INPUTS
# Each stage hashes its own hooks, so an edit to a late hook reruns only
# that stage and the ones after it.
# Synthesis and the floorplan read the tile as ports and an outline (its
# LEF); its timing (the Liberty views) enters at placement, so a new tile
# run with the same outline reruns the top from placement.
TOP_SYNTH_INPUTS = $(TOP_CONFIG) constraints/buxton_pmb.func.sdc \
                   $(filter-out rtl/pmb_tile%.sv,$(sort $(wildcard rtl/*.sv))) $(PMB_TILE_VIEWS)/pmb_tile.lef
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha flow/common/scan_swap.tcl \
                       $(addprefix flow/buxton_pmb/,geometry.tcl macro_place.tcl pins.tcl tracks.tcl pdn.tcl pdn_m7.tcl)
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha flow/buxton_pmb/place_repair.tcl flow/buxton_pmb/scan_stitch.tcl \
                   flow/buxton_pmb/output_place.tcl flow/buxton_pmb/output_release.tcl flow/buxton_pmb/mouth_blockage.tcl \
                   $(TOP_TILE_VIEWS)
TOP_CTS_INPUTS = $(TOP_STAMPS)/place.sha flow/buxton_pmb/pre_cts.tcl flow/buxton_pmb/clock_trunk.tcl flow/buxton_pmb/post_cts.tcl \
                 flow/common/pre_cts.tcl flow/common/post_cts.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/cts.sha $(addprefix flow/buxton_pmb/,grt_layers.tcl grt_post.tcl grt_balance.tcl grt_repair.tcl)
TOP_ECO_INPUTS = $(TOP_STAMPS)/route.sha $(addprefix flow/buxton_pmb/,eco.tcl eco_apply.tcl eco_common.tcl \
                 eco_insert.tcl eco_route.tcl m9_patch.tcl rail_jumpers.tcl)
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco.sha flow/buxton_pmb/final_rc.tcl $(PMB_TILE_GDS)

# A stamp holds the hashes of its inputs and the settings given on the
# command line, and is rewritten only when they change, so a stage reruns on
# new content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOP_DONT_USE)$(if $(STAMP_SETTINGS), $(STAMP_SETTINGS))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_STAMPS)/synth.sha: $(TOP_SYNTH_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/floorplan.sha: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/place.sha: $(TOP_PLACE_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/cts.sha: $(TOP_CTS_INPUTS) FORCE
	$(top_stamp)

# The global-route stage's settings are part of its stamp.
TOP_GRT_SETTINGS = PRE_GLOBAL_ROUTE_TCL=flow/buxton_pmb/grt_layers.tcl \
                   POST_GLOBAL_ROUTE_TCL=flow/buxton_pmb/grt_post.tcl SKIP_INCREMENTAL_REPAIR=1
$(TOP_STAMPS)/route.sha: private STAMP_SETTINGS = $(TOP_GRT_SETTINGS)
$(TOP_STAMPS)/route.sha: $(TOP_ROUTE_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/eco.sha: $(TOP_ECO_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/final.sha: $(TOP_FINAL_INPUTS) FORCE
	$(top_stamp)

# The top is built on the routed tile's views (PMB_TILE_VIEWS_SOURCE), which
# the tile's rules write from its final database, one session per corner. The
# views folder records the stage that they came from, so the placed tile's
# views that CI writes are never taken for the routed tile's, nor views
# written by other scripts for the current ones. Views in
# another folder (PMB_TILE_VIEWS) are taken as they are.
PMB_TILE_VIEWS_SOURCE ?= 6_final
ifeq ($(PMB_TILE_VIEWS),$(TILE_VIEWS))
.PHONY: tile-views
tile-views: $(if $(filter 6_final,$(PMB_TILE_VIEWS_SOURCE)),tile-final,tile-place)
	@if [ "$$(cat $(TILE_VIEWS)/SOURCE 2>/dev/null)" != '$(call tile_view_key,$(PMB_TILE_VIEWS_SOURCE))' ] || \
	    [ $(TILE_RESULTS)/$(PMB_TILE_VIEWS_SOURCE).odb -nt $(TILE_VIEWS)/SOURCE ]; then \
	  $(MAKE) --no-print-directory tile-abstract TILE_ABSTRACT_SOURCE=$(PMB_TILE_VIEWS_SOURCE); fi
$(TOP_TILE_VIEWS): tile-views ;
else
$(TOP_TILE_VIEWS):
	@echo "missing tile view $@: build the pmb_tile abstract first, or set PMB_TILE_VIEWS" >&2
	@exit 1
endif

# STAGES
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha
	$(TOP_FLOW) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha $(TOP_RESULTS)/1_synth.odb
	$(TOP_FLOW) do-floorplan
	touch $@

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_STAMPS)/place.sha $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts
	touch $@

# The layer capacities of global routing are set for this stage alone
# (grt_layers.tcl), so that placement keeps the platform's. The stage stops
# on any overflow that is left, since detailed routing starts only from a
# clean global route. Since run 014 the route is clean. On the router's
# parasitics, its hook (grt_post.tcl) moves SRAM clock taps, clock gates and
# chains (grt_balance.tcl), then repairs slew, setup and hold on the same
# route (grt_repair.tcl).
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/route.sha $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW) $(TOP_GRT_SETTINGS) do-5_1_grt
	touch $@

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell
	touch $@

# The post-route repair reads the detailed route's result (5_3_fillcell)
# and writes 5_route, so it never runs twice on one database. The threshold
# swaps take two sessions, since extraction drops the patches of the wires
# that it reads (eco.tcl chooses, eco_apply.tcl makes them). Two more add
# cells where a swap cannot mend a miss: eco_insert.tcl places them and
# routes their nets globally, eco_route.tcl routes them in detail.
$(TOP_RESULTS)/5_4_eco_swap.odb: $(TOP_STAMPS)/eco.sha $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_FLOW) do-5_route do-5_route.sdc
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply run
	touch $@

$(TOP_RESULTS)/5_4_eco_placed.odb: $(TOP_RESULTS)/5_4_eco_swap.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco_insert.tcl RUN_LOG_NAME_STEM=5_4_eco_insert run
	touch $@

$(TOP_RESULTS)/5_4_eco_routed.odb: $(TOP_RESULTS)/5_4_eco_placed.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route run
	touch $@

# Round 2 (PMB_ECO_ROUND=2, eco_common.tcl) runs the same four sessions on
# round 1's routed database, with round 1's extracted wires and wider
# margins.
TOP_ECO_ROUND2 = env PMB_ECO_ROUND=2 $(TOP_FLOW)
$(TOP_RESULTS)/5_5_eco_swap.odb: $(TOP_RESULTS)/5_4_eco_routed.odb
	$(TOP_ECO_ROUND2) RUN_SCRIPT=flow/buxton_pmb/eco.tcl RUN_LOG_NAME_STEM=5_5_eco run
	$(TOP_ECO_ROUND2) RUN_SCRIPT=flow/buxton_pmb/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply run
	touch $@

$(TOP_RESULTS)/5_5_eco_placed.odb: $(TOP_RESULTS)/5_5_eco_swap.odb
	$(TOP_ECO_ROUND2) RUN_SCRIPT=flow/buxton_pmb/eco_insert.tcl RUN_LOG_NAME_STEM=5_5_eco_insert run
	touch $@

$(TOP_RESULTS)/5_5_eco_routed.odb: $(TOP_RESULTS)/5_5_eco_placed.odb
	$(TOP_ECO_ROUND2) RUN_SCRIPT=flow/buxton_pmb/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route run
	touch $@

# Round 3 (PMB_ECO_ROUND=3) swaps thresholds only, on round 2's routed
# database, so it needs no router.
TOP_ECO_ROUND3 = env PMB_ECO_ROUND=3 $(TOP_FLOW)
$(TOP_RESULTS)/5_6_eco_swap.odb: $(TOP_RESULTS)/5_5_eco_routed.odb
	$(TOP_ECO_ROUND3) RUN_SCRIPT=flow/buxton_pmb/eco.tcl RUN_LOG_NAME_STEM=5_6_eco run
	$(TOP_ECO_ROUND3) RUN_SCRIPT=flow/buxton_pmb/eco_apply.tcl RUN_LOG_NAME_STEM=5_6_eco_apply run
	touch $@

# Last, the M9 enclosures that the grid leaves outside their straps get
# patches (m9_patch.tcl), on the database of the last round. By default
# all three rounds run; PMB_ECO_ROUNDS=1 ends the stage after round 1, whose
# layout run 018's sign-off run judged (setup -14.5 ps, hold -8.3 ps). The
# round count has a stamp of its own, so that changing it rebuilds the
# patched database and nothing before the last round.
PMB_ECO_ROUNDS ?= 3
ifeq ($(filter 1 3,$(PMB_ECO_ROUNDS)),)
$(error PMB_ECO_ROUNDS is $(PMB_ECO_ROUNDS), not 1 or 3)
endif
TOP_ECO_LAST = $(TOP_RESULTS)/$(if $(filter 3,$(PMB_ECO_ROUNDS)),5_6_eco_swap.odb,5_4_eco_routed.odb)
$(TOP_STAMPS)/eco_rounds.sha: FORCE
	@mkdir -p $(@D)
	@echo 'PMB_ECO_ROUNDS=$(PMB_ECO_ROUNDS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# After three rounds, the M9 patch's database is kept as 5_6_m9, the slew
# repair on round 3's extraction places its cells (eco_slew.tcl) and
# eco_slew_route.tcl routes the design in detail and writes 5_route; the
# two have a stamp of their own, so that an edit to them reruns nothing
# before them. After
# round 1 alone, the M9 patch writes 5_route.
ifeq ($(PMB_ECO_ROUNDS),3)
$(TOP_STAMPS)/slew.sha: $(TOP_STAMPS)/eco.sha flow/buxton_pmb/eco_slew.tcl flow/buxton_pmb/eco_slew_route.tcl FORCE
	$(top_stamp)

$(TOP_RESULTS)/5_6_m9.odb: $(TOP_STAMPS)/eco_rounds.sha $(TOP_ECO_LAST)
	env PMB_ECO_ROUND=$(PMB_ECO_ROUNDS) $(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/m9_patch.tcl \
	  RUN_LOG_NAME_STEM=5_route_m9_patch run
	mv $(TOP_RESULTS)/5_route.odb $@

$(TOP_RESULTS)/5_7_eco_placed.odb: $(TOP_STAMPS)/slew.sha $(TOP_RESULTS)/5_6_m9.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco_slew.tcl RUN_LOG_NAME_STEM=5_7_eco_slew run
	touch $@

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_7_eco_placed.odb
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco_slew_route.tcl RUN_LOG_NAME_STEM=5_7_eco_slew_route run
	touch $@
else
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/eco_rounds.sha $(TOP_ECO_LAST)
	env PMB_ECO_ROUND=$(PMB_ECO_ROUNDS) $(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/m9_patch.tcl \
	  RUN_LOG_NAME_STEM=5_route_m9_patch run
	touch $@
endif

# After three rounds, round 3's chooser runs again on the slew repair's
# route (eco_final_swap.tcl) and the final stage's hook makes its swaps.
ifeq ($(PMB_ECO_ROUNDS),3)
TOP_FINAL_SWAPS = $(TOP_RESULTS)/5_8_eco_swaps.tcl
$(TOP_STAMPS)/final.sha: $(TOP_FINAL_SWAPS)
$(TOP_STAMPS)/final_swap.sha: $(TOP_STAMPS)/slew.sha $(addprefix flow/buxton_pmb/,eco_final_swap.tcl eco.tcl eco_common.tcl) FORCE
	$(top_stamp)

$(TOP_FINAL_SWAPS): $(TOP_STAMPS)/final_swap.sha $(TOP_RESULTS)/5_route.odb
	env PMB_ECO_ROUND=3 $(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/eco_final_swap.tcl RUN_LOG_NAME_STEM=5_8_eco run
	test -f $@
endif

$(TOP_RESULTS)/6_final.odb: $(TOP_STAMPS)/final.sha $(TOP_RESULTS)/5_route.odb
	$(if $(TOP_FINAL_SWAPS),env PMB_FINAL_SWAPS=$(TOP_FINAL_SWAPS)) $(TOP_FLOW) ADDITIONAL_GDS=$(PMB_TILE_GDS) GDS_ALLOW_EMPTY='fakeram7_.*' do-finish do-gds
	test -s $(TOP_RESULTS)/6_final.gds
	touch $@

# STAGE REPORTS
# Timing in the functional mode at both corners: placement parasitics up to
# the tree, global-route parasitics after global routing, and the extracted
# SPEF, read for each corner, on the final database.
$(TOP_REPORTS)/%_timing.rpt: $(TOP_RESULTS)/%.odb flow/buxton_pmb/report_stage.tcl
	env PMB_STAGE=$* $(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/report_stage.tcl RUN_LOG_NAME_STEM=$*_report run
	test -s $@

# VIEWS
# One session for each corner: with both loaded, the fast view would get the
# slow clock-to-output.
TOP_VIEWS = $(TOP_WORK)/views

$(TOP_VIEWS)/buxton_pmb_fast.lib: $(TOP_RESULTS)/6_final.odb flow/buxton_pmb/views.tcl
	mkdir -p $(TOP_VIEWS)
	for corner in slow fast; do \
	  env PMB_VIEWS=$(TOP_VIEWS) $(TOP_FLOW) CORNERS=$$corner RUN_SCRIPT=flow/buxton_pmb/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner run > $(TOP_VIEWS)/views_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	cp $(addprefix $(TOP_RESULTS)/6_final.,v spef sdc) $(TOP_VIEWS)/
	test -s $(TOP_VIEWS)/buxton_pmb.lef

# PICTURE AND CHECKS
runs/buxton_pmb_place.png: $(TOP_RESULTS)/3_place.odb flow/buxton_pmb/image.tcl
	env PMB_DB=$(TOP_RESULTS)/3_place.odb PMB_IMAGE=$(TOP_WORK)/place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit flow/buxton_pmb/image.tcl > $(TOP_WORK)/image.log 2>&1
	convert $(TOP_WORK)/place.png -colors 32 $@

runs/buxton_pmb_final.png: $(TOP_RESULTS)/6_final.odb flow/buxton_pmb/image.tcl
	env PMB_DB=$(TOP_RESULTS)/6_final.odb PMB_IMAGE=$(TOP_WORK)/final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit flow/buxton_pmb/image.tcl > $(TOP_WORK)/image.log 2>&1
	convert $(TOP_WORK)/final.png -colors 32 $@

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-final top-views \
	top-image top-m7 top-early FORCE
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_REPORTS)/3_place_timing.rpt
top-cts: $(TOP_REPORTS)/4_cts_timing.rpt
top-grt: $(TOP_REPORTS)/5_1_grt_timing.rpt
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_REPORTS)/6_final_timing.rpt
	scripts/check_m7_tracks $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def
top-views: $(TOP_VIEWS)/buxton_pmb_fast.lib
top-image: runs/buxton_pmb_place.png runs/buxton_pmb_final.png

# The M7 check reads the latest stage that exists, or the one in TOP_STAGE.
TOP_STAGE ?= $(basename $(notdir $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,3_place.odb 4_cts.odb 5_route.odb 6_final.odb)))))
top-m7:
	scripts/check_m7_tracks $(TOP_RESULTS)/$(TOP_STAGE).odb

top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/buxton_pmb.toml --early $(TOP_RESULTS)/1_2_yosys.v
FORCE:
