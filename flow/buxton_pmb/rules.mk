TOP_WORK = build/buxton_pmb
TOP_RESULTS = $(TOP_WORK)/results/asap7/buxton_pmb/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/buxton_pmb/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_CONFIG = flow/buxton_pmb/config.mk

PMB_TILE_VIEWS ?= build/pmb_tile/views
TOP_TILE_VIEWS = $(PMB_TILE_VIEWS)/pmb_tile.lef $(PMB_TILE_VIEWS)/pmb_tile_slow.lib $(PMB_TILE_VIEWS)/pmb_tile_fast.lib

# The platform overwrites DONT_USE_CELLS and MAKE_TRACKS, so both go on
# the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_CPUS ?= 7-14
TOP_FLOW = taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
           PMB_TILE_VIEWS=$(PMB_TILE_VIEWS) NUM_CORES=$(THREADS) \
           DONT_USE_CELLS='$(TOP_DONT_USE)' MAKE_TRACKS=flow/buxton_pmb/tracks.tcl

# STAGE INPUTS
TOP_SYNTH_INPUTS = $(TOP_CONFIG) constraints/buxton_pmb.func.sdc \
                   $(filter-out rtl/pmb_tile%.sv,$(sort $(wildcard rtl/*.sv))) $(TOP_TILE_VIEWS)
TOP_FLOORPLAN_INPUTS = $(TOP_STAMPS)/synth.sha $(sort $(wildcard flow/buxton_pmb/*.tcl))
TOP_PLACE_INPUTS = $(TOP_STAMPS)/floorplan.sha

# A stamp holds the hashes of its inputs and the settings given on the
# command line, and is rewritten only when they change, so a stage reruns on
# new content and never on a new date alone.
define top_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(TOP_DONT_USE)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_STAMPS)/synth.sha: $(TOP_SYNTH_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/floorplan.sha: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(top_stamp)

$(TOP_STAMPS)/place.sha: $(TOP_PLACE_INPUTS) FORCE
	$(top_stamp)

$(TOP_TILE_VIEWS):
	@echo "missing tile view $@: build the pmb_tile abstract first, or set PMB_TILE_VIEWS" >&2
	@exit 1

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

$(TOP_REPORTS)/3_place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/buxton_pmb/report_place.tcl
	$(TOP_FLOW) RUN_SCRIPT=flow/buxton_pmb/report_place.tcl RUN_LOG_NAME_STEM=3_place_report run
	test -s $@

# PICTURE AND CHECKS
runs/buxton_pmb_place.png: $(TOP_RESULTS)/3_place.odb flow/buxton_pmb/image.tcl
	env PMB_DB=$(TOP_RESULTS)/3_place.odb PMB_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 1 -exit flow/buxton_pmb/image.tcl > $(TOP_WORK)/image.log 2>&1
	test -s $@

.PHONY: top-synth top-floorplan top-gpl top-place top-image top-m7 top-early FORCE
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gpl: $(TOP_RESULTS)/3_3_place_gp.odb
top-place: $(TOP_REPORTS)/3_place_timing.rpt
top-image: runs/buxton_pmb_place.png

top-m7: $(TOP_RESULTS)/3_place.odb
	scripts/check_m7_tracks $(TOP_RESULTS)/3_place.odb

top-early: $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/buxton_pmb.toml --early $(TOP_RESULTS)/1_2_yosys.v
FORCE:
