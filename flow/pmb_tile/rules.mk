.PHONY: tile-synth tile-floorplan tile-gpl tile-place tile-cts tile-route tile-final tile-abstract \
	tile-timing tile-image tile-check tile-vt tile-early tile-clean

TILE_WORK := build/pmb_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/pmb_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_CPUS ?= 0-7

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. Synthesis also leaves SLVT out, so that only the
# repair steps place SLVT cells, and only on paths that need them.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) *_ASAP7_75t_SL

TILE_ORFS = env TMPDIR=/tmp taskset -c $(TILE_CPUS) $(MAKE) --no-print-directory \
	-f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/pmb_tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS)

# STAMPS
# A stage reruns when the content of its inputs changes, never on dates alone,
# since a fresh checkout makes every file new. Each key hashes the stage's own
# files, and the key of the stage before it.
tile_hash = $(shell cat $(1) | sha1sum | cut -c1-12)

TILE_RTL := rtl/pmb_pkg.sv rtl/pmb_clock_gate.sv $(sort $(wildcard rtl/pmb_tile*.sv))
TILE_SETTINGS := $(shell echo '$(TILE_DONT_USE) $(TILE_SYNTH_DONT_USE)' | sha1sum | cut -c1-12)
TILE_SYNTH_KEY := $(call tile_hash,$(TILE_RTL) constraints/pmb_tile.func.sdc flow/pmb_tile/config.mk)-$(TILE_SETTINGS)
TILE_FLOORPLAN_KEY := $(call tile_hash,flow/pmb_tile/pins.tcl flow/pmb_tile/pdn.tcl flow/common/scan_swap.tcl)-$(TILE_SYNTH_KEY)
TILE_GPL_KEY := $(call tile_hash,flow/common/scan_stitch.tcl flow/pmb_tile/port_buffers.tcl)-$(TILE_FLOORPLAN_KEY)
TILE_PLACE_KEY := $(TILE_GPL_KEY)
TILE_CTS_KEY := $(call tile_hash,flow/common/pre_cts.tcl flow/common/post_cts.tcl)-$(TILE_PLACE_KEY)
TILE_ROUTE_KEY := $(TILE_CTS_KEY)
TILE_FINAL_KEY := $(TILE_ROUTE_KEY)

# Running a stage drops the stamps of every later stage.
define tile_stamp
	mkdir -p $(TILE_STAMPS)
	for stage in $(2); do rm -f $(TILE_STAMPS)/$$stage.*; done
	touch $(TILE_STAMPS)/$(1)
endef

tile-synth: $(TILE_STAMPS)/synth.$(TILE_SYNTH_KEY)
$(TILE_STAMPS)/synth.$(TILE_SYNTH_KEY):
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' clean_synth
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth
	-python3 scripts/vt_mix.py --report $(TILE_WORK)/reports/synth_vt.txt $(TILE_RESULTS)/1_2_yosys.v
	$(call tile_stamp,synth.$(TILE_SYNTH_KEY),synth floorplan gpl place cts route final)

tile-floorplan: $(TILE_STAMPS)/floorplan.$(TILE_FLOORPLAN_KEY)
$(TILE_STAMPS)/floorplan.$(TILE_FLOORPLAN_KEY): $(TILE_STAMPS)/synth.$(TILE_SYNTH_KEY)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-floorplan
	$(call tile_stamp,floorplan.$(TILE_FLOORPLAN_KEY),floorplan gpl place cts route final)

tile-gpl: $(TILE_STAMPS)/gpl.$(TILE_GPL_KEY)
$(TILE_STAMPS)/gpl.$(TILE_GPL_KEY): $(TILE_STAMPS)/floorplan.$(TILE_FLOORPLAN_KEY)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(call tile_stamp,gpl.$(TILE_GPL_KEY),gpl place cts route final)

tile-place: $(TILE_STAMPS)/place.$(TILE_PLACE_KEY)
$(TILE_STAMPS)/place.$(TILE_PLACE_KEY): $(TILE_STAMPS)/gpl.$(TILE_GPL_KEY)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	-python3 scripts/vt_mix.py --report $(TILE_WORK)/reports/place_vt.txt $(TILE_RESULTS)/3_place.odb
	$(call tile_stamp,place.$(TILE_PLACE_KEY),place cts route final)

tile-cts: $(TILE_STAMPS)/cts.$(TILE_CTS_KEY)
$(TILE_STAMPS)/cts.$(TILE_CTS_KEY): $(TILE_STAMPS)/place.$(TILE_PLACE_KEY)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-cts
	$(call tile_stamp,cts.$(TILE_CTS_KEY),cts route final)

tile-route: $(TILE_STAMPS)/route.$(TILE_ROUTE_KEY)
$(TILE_STAMPS)/route.$(TILE_ROUTE_KEY): $(TILE_STAMPS)/cts.$(TILE_CTS_KEY)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-route
	$(call tile_stamp,route.$(TILE_ROUTE_KEY),route final)

tile-final: $(TILE_STAMPS)/final.$(TILE_FINAL_KEY)
$(TILE_STAMPS)/final.$(TILE_FINAL_KEY): $(TILE_STAMPS)/route.$(TILE_ROUTE_KEY)
	$(TILE_ORFS) DONT_USE_CELLS='$(TILE_DONT_USE)' do-finish do-gds
	-python3 scripts/vt_mix.py --report $(TILE_WORK)/reports/final_vt.txt $(TILE_RESULTS)/6_final.odb
	$(call tile_stamp,final.$(TILE_FINAL_KEY),final)

# VIEWS FOR THE TOP
# One openroad session per corner: with both loaded, the fast view would get
# the slow clock-to-output. The source is the placed tile until it is routed.
TILE_ABSTRACT_SOURCE ?= 3_place
TILE_VIEWS := $(TILE_WORK)/views
TILE_CLOCK_BUILT = $(if $(filter 2_% 3_%,$(TILE_ABSTRACT_SOURCE)),0,1)
# The views folder's SOURCE names the stage that the views came from and a
# hash of the scripts and SDC that wrote them, so that new content in any
# of them writes the views again.
TILE_VIEW_SCRIPTS = flow/pmb_tile/abstract.tcl flow/pmb_tile/corner_libs.tcl flow/common/view_slew_limit.tcl flow/common/view_constraints.tcl \
                    constraints/pmb_tile.func.sdc
tile_view_key = $(1) $(firstword $(shell cat $(TILE_VIEW_SCRIPTS) | sha256sum))

tile-abstract: tile-place
	mkdir -p $(TILE_VIEWS)
	rm -f $(TILE_VIEWS)/SOURCE
	for corner in slow typical fast; do \
	  env TILE_DB=$(TILE_RESULTS)/$(TILE_ABSTRACT_SOURCE).odb TILE_SDC=constraints/pmb_tile.func.sdc \
	    TILE_CORNER=$$corner TILE_CLOCK_BUILT=$(TILE_CLOCK_BUILT) TILE_VIEWS=$(TILE_VIEWS) \
	    taskset -c $(TILE_CPUS) openroad -no_splash -threads $(THREADS) -exit flow/pmb_tile/abstract.tcl \
	    > $(TILE_VIEWS)/abstract_$$corner.log 2>&1 || { tail -20 $(TILE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	echo '$(call tile_view_key,$(TILE_ABSTRACT_SOURCE))' > $(TILE_VIEWS)/SOURCE

# TIMING AND PICTURE
# Timing of one stage's database in the functional mode at both corners, and
# a picture of the placed tile for the run records.
TILE_STAGE ?= 3_place
TILE_IMAGE ?= runs/pmb_tile_place.png

tile-timing:
	mkdir -p $(TILE_WORK)/timing
	for corner in slow typical fast; do \
	  env TILE_DB=$(TILE_RESULTS)/$(TILE_STAGE).odb TILE_SDC=constraints/pmb_tile.func.sdc TILE_CORNER=$$corner \
	    TILE_CLOCK_BUILT=$(if $(filter 2_% 3_%,$(TILE_STAGE)),0,1) \
	    TILE_REPORT=$(TILE_WORK)/timing/$(TILE_STAGE)_func_$$corner.rpt \
	    taskset -c $(TILE_CPUS) openroad -no_splash -threads $(THREADS) -exit flow/pmb_tile/timing.tcl \
	    > $(TILE_WORK)/timing/$(TILE_STAGE)_func_$$corner.log 2>&1 || exit 1; \
	  head -7 $(TILE_WORK)/timing/$(TILE_STAGE)_func_$$corner.rpt; \
	done

tile-image: tile-place
	mkdir -p $(TILE_WORK)/image
	env TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_IMAGE=$(TILE_WORK)/image/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -threads 1 -exit flow/pmb_tile/image.tcl > $(TILE_WORK)/image/image.log 2>&1
	convert $(TILE_WORK)/image/3_place.png -colors 32 $(TILE_IMAGE)

# CHECKS
# These read the stage named in TILE_STAGE and fail when it is missing. CI
# runs tile-check on 3_3_place_gp after tile-gpl.
tile-check:
	python3 scripts/check_floorplan.py flow/pmb_tile/config.mk $(TILE_RESULTS)/$(TILE_STAGE).odb

tile-vt:
	python3 scripts/vt_mix.py $(TILE_RESULTS)/$(TILE_STAGE).odb

tile-early:
	signoff run signoff/pmb_tile.toml --early $(TILE_RESULTS)/$(TILE_STAGE).odb --out build/signoff/pmb_tile.early

tile-clean:
	rm -rf $(TILE_WORK)
