.PHONY: fourstate scan-shift-tile scan-shift-top scan-shift-top-faults

# OWN CHECKS
# Scratch files go to a new folder under /tmp, whose name each check prints.
fourstate:
	python3 scripts/fourstate.py

TILE_SCAN_CHAINS := $(shell sed -n 's/^export PMB_SCAN_CHAINS = //p' flow/pmb_tile/config.mk)

# rst_n is held high during the shift, because a reset would open the
# tile's clock gate and hide a gate that scan_en fails to open.
scan-shift-tile:
	python3 scripts/scan_shift.py $(TILE_RESULTS)/6_final.v $(TILE_SCAN_CHAINS) --tie rst_n=1

# The eight tiles are simulated as the tile's own netlist, so each chain
# shifts through both chains of its tile. Either netlist can be given on the
# command line, for example one written from the top's placed database.
TOP_SCAN_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_SCAN_TILE ?= $(TILE_RESULTS)/6_final.v
TOP_SCAN_CHAINS := $(shell sed -n 's/^set chain_count //p' flow/buxton_pmb/scan_stitch.tcl)
TOP_SCAN_EXCLUDE := $(subst $$$$,$$,$(shell sed -n 's/^export PMB_SCAN_EXCLUDE = //p' flow/buxton_pmb/config.mk))
scan_shift_top = python3 scripts/scan_shift.py $(1) $(TOP_SCAN_CHAINS) --block $(TOP_SCAN_TILE) --tie rst_n=1 \
                 $(foreach pattern,$(TOP_SCAN_EXCLUDE),--exclude '$(pattern)')

scan-shift-top:
	$(call scan_shift_top,$(TOP_SCAN_NETLIST))

# Each copy of the top's netlist carries one fault, and the check must fail
# on it with the message given after the copy's name. In no_lockup the latch
# after chain 3's tile becomes a buffer, which only the trace can see, since
# a zero-delay flush shifts correctly without it. In moved_si the first SI
# pin of the netlist is moved to scan_en.
scan-shift-top-faults:
	@scratch=$$(mktemp -d /tmp/scan_shift_faults.XXXXXX); echo "scan-shift-top-faults: copies and logs in $$scratch"; \
	perl -0pe 's/DLLx\w+ (\\g_scan\[3\]\.u_lockup_out\S*)\s*\(\.CLK\([^)]*\),\s*\.D\(([^)]*)\),\s*\.Q\(([^)]*)\)\);/BUFx2_ASAP7_75t_R $$1 (.A($$2), .Y($$3));/' \
	  $(TOP_SCAN_NETLIST) > $$scratch/no_lockup.v; \
	sed '0,/\.SI([^)]*)/s//.SI(scan_en)/' $(TOP_SCAN_NETLIST) > $$scratch/moved_si.v; \
	status=0; \
	for fault in "no_lockup:no lockup latch after" "moved_si:starts at input scan_en"; do \
	  copy=$${fault%%:*}; message=$${fault#*:}; \
	  if cmp -s $(TOP_SCAN_NETLIST) $$scratch/$$copy.v; then \
	    echo "FAIL $$copy: the fault could not be put in"; status=1; \
	  elif $(call scan_shift_top,$$scratch/$$copy.v) > $$scratch/$$copy.log 2>&1; then \
	    echo "FAIL $$copy: the check passed"; status=1; \
	  elif grep "^FAIL.*$$message" $$scratch/$$copy.log; then \
	    echo "PASS $$copy: the check failed on the fault"; \
	  else \
	    echo "FAIL $$copy: the check failed without naming the fault"; status=1; \
	  fi; \
	done; \
	exit $$status

# FLAT TIMING
# Both levels' netlists are linked as one design, and every tile copy gets
# the tile's SPEF under its instance path. Sign-off's own exports are taken
# where they exist, else the flow's final results. Each corner has a session
# of its own. FLAT_TOP_SPEF= on the command line times the top without wires,
# which always fails.
FLAT_THREADS := 2
FLAT_SDC := constraints/buxton_pmb.func.sdc
# Sign-off's files are those of the folders that make signoff writes, taken
# only when they are newer than the level's final database.
flat_fresh = $(if $(shell [ -f $(1) ] && [ $(1) -nt $(2) ] && echo yes),$(1),$(3))
FLAT_TILE_NETLIST ?= $(call flat_fresh,$(SIGNOFF_OUT)/pmb_tile/layout/final.v,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.v)
FLAT_TOP_NETLIST ?= $(call flat_fresh,$(SIGNOFF_OUT)/buxton_pmb/layout/final.v,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.v)
flat_tile_spef = $(call flat_fresh,$(SIGNOFF_OUT)/pmb_tile/parasitics/$(1).spef,$(TILE_RESULTS)/6_final.odb,$(TILE_RESULTS)/6_final.spef)
flat_top_spef = $(if $(filter undefined,$(origin FLAT_TOP_SPEF)),$(call flat_fresh,$(SIGNOFF_OUT)/buxton_pmb/parasitics/$(1).spef,$(TOP_RESULTS)/6_final.odb,$(TOP_RESULTS)/6_final.spef),$(FLAT_TOP_SPEF))

define flat_session
env -u PMB_SCAN_FREE FLAT_CORNER=$(1) FLAT_SDC=$(FLAT_SDC) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF='$(call flat_top_spef,$(2))' \
  FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(call flat_tile_spef,$(2)) \
  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $$scratch/$(1).log 2>&1; \
status=$$(($$status + $$?)); grep -v '^Warning' $$scratch/$(1).log
endef

.PHONY: flat-timing
flat-timing:
	@scratch=$$(mktemp -d /tmp/flat_timing.XXXXXX); echo "flat-timing: logs in $$scratch"; status=0; \
	$(call flat_session,slow,SS); \
	$(call flat_session,fast,FF); \
	exit $$status

# M7 RESERVATION
# The two cases differ only in one M7 patch, which reaches a reserved track
# in the bad one, so the check must pass the first and fail the second.
M7_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
.PHONY: m7-faults
m7-faults:
	@scratch=$$(mktemp -d /tmp/m7_faults.XXXXXX); echo "m7-faults: logs in $$scratch"; \
	scripts/check_m7_tracks tests/cases/m7_patch_clean.def $(M7_TECH_LEF) > $$scratch/clean.log 2>&1; clean=$$?; \
	scripts/check_m7_tracks tests/cases/m7_patch_bad.def $(M7_TECH_LEF) > $$scratch/bad.log 2>&1; bad=$$?; \
	grep -h 'M7 TRACKS' $$scratch/clean.log $$scratch/bad.log; \
	if [ $$clean -eq 0 ] && [ $$bad -ne 0 ] && grep -q 'wire_patch link' $$scratch/bad.log; then \
	  echo "m7-faults: PASS, the clean case passes and the patch on a reserved track fails"; \
	else echo "m7-faults: FAIL, clean case exit $$clean, bad case exit $$bad"; exit 1; fi

# SCAN-IN FAN-OUT AND SCAN SELECTS
# The checks that make flat-timing makes on the scan_in ports and on the SE
# pins, on three small netlists: both must pass the clean one with scan_en
# held at 0; the fan-out check must fail the bad one (scan_in also reaches a
# plain flop's D pin); the select check must fail the one whose second scan
# flop takes SE from a functional input; both must fail the clean one with
# scan_en left free.
SCAN_CONE = env FLOW_HOME=$(FLOW_HOME) sta -no_splash -exit scripts/scan_cone_case.tcl
.PHONY: scan-cone-faults
scan-cone-faults:
	@scratch=$$(mktemp -d /tmp/scan_cone_faults.XXXXXX); echo "scan-cone-faults: logs in $$scratch"; \
	SCAN_CONE_NETLIST=tests/cases/scan_cone_clean.v SCAN_CONE_HOLD=1 $(SCAN_CONE) > $$scratch/clean.log 2>&1; clean=$$?; \
	SCAN_CONE_NETLIST=tests/cases/scan_cone_bad.v SCAN_CONE_HOLD=1 $(SCAN_CONE) > $$scratch/bad.log 2>&1; bad=$$?; \
	SCAN_CONE_NETLIST=tests/cases/scan_select_bad.v SCAN_CONE_HOLD=1 $(SCAN_CONE) > $$scratch/select.log 2>&1; select=$$?; \
	SCAN_CONE_NETLIST=tests/cases/scan_cone_clean.v SCAN_CONE_HOLD=0 $(SCAN_CONE) > $$scratch/free.log 2>&1; free=$$?; \
	grep -h 'scan-in fan-out\|scan selects' $$scratch/clean.log $$scratch/bad.log $$scratch/select.log $$scratch/free.log; \
	if [ $$clean -eq 0 ] && [ $$bad -ne 0 ] && [ $$select -ne 0 ] && [ $$free -ne 0 ] \
	    && grep -q '^PASS scan selects' $$scratch/clean.log && grep -q '^PASS scan-in fan-out' $$scratch/clean.log \
	    && grep -q '^FAIL scan-in fan-out.*u_plain/D' $$scratch/bad.log \
	    && grep -q '^PASS scan-in fan-out' $$scratch/select.log && grep -q "^FAIL scan selects.*u_func/SE is at 'X'" $$scratch/select.log \
	    && grep -q "^FAIL scan-in fan-out.*SE pin is at 'X'" $$scratch/free.log && grep -q '^FAIL scan selects.*u_flop/SE' $$scratch/free.log; then \
	  echo "scan-cone-faults: PASS, the clean case passes both checks, the plain flop, the functional SE and the free scan_en fail"; \
	else echo "scan-cone-faults: FAIL, exits clean $$clean, bad $$bad, select $$select, free $$free"; exit 1; fi

# VIEW CONSTRAINTS
# pmb_view_constraints (flow/common/view_constraints.tcl) on the placed
# tile: the clean case must pass; an SDC with a multicycle path must fail on
# its exception check, and a view with one setup figure changed must fail on
# the re-timing that should give it back.
VIEW_CASE = env FLOW_HOME=$(FLOW_HOME) TILE_DB=$(TILE_RESULTS)/3_place.odb TILE_CORNER=slow \
  taskset -c $(TILE_CPUS) openroad -no_splash -threads $(THREADS) -exit tests/cases/view_constraints_case.tcl
.PHONY: view-constraint-faults
view-constraint-faults: tile-place
	@scratch=$$(mktemp -d /tmp/view_constraint_faults.XXXXXX); echo "view-constraint-faults: logs in $$scratch"; \
	for case in clean exception tamper; do mkdir -p $$scratch/$$case; done; \
	{ cat constraints/pmb_tile.func.sdc; echo 'set_multicycle_path -setup 2 -to [get_pins -hierarchical */SI]'; } > $$scratch/exception.sdc; \
	CASE=clean CASE_SDC=constraints/pmb_tile.func.sdc CASE_DIR=$$scratch/clean $(VIEW_CASE) > $$scratch/clean.log 2>&1; clean=$$?; \
	CASE=exception CASE_SDC=$$scratch/exception.sdc CASE_DIR=$$scratch/exception $(VIEW_CASE) > $$scratch/exception.log 2>&1; exception=$$?; \
	CASE=tamper CASE_SDC=constraints/pmb_tile.func.sdc CASE_DIR=$$scratch/tamper $(VIEW_CASE) > $$scratch/tamper.log 2>&1; tamper=$$?; \
	grep -h 'pmb_view_constraints' $$scratch/clean.log $$scratch/exception.log $$scratch/tamper.log; \
	if [ $$clean -eq 0 ] && [ $$exception -ne 0 ] && [ $$tamper -ne 0 ] \
	    && grep -q '^pmb_view_constraints: [0-9]* setup and hold figures' $$scratch/clean.log \
	    && grep -q 'holds set_multicycle_path' $$scratch/exception.log \
	    && grep -q 'is [-0-9.]* ps here and 999.0 ps in the view' $$scratch/tamper.log; then \
	  echo "view-constraint-faults: PASS, the clean case passes, the multicycle and the changed figure fail"; \
	else echo "view-constraint-faults: FAIL, exits clean $$clean, exception $$exception, tamper $$tamper"; exit 1; fi

# TOP FLOORPLAN
# tests/floorplan_faults.py writes, from the top's floorplan database and
# config, the clean case and one case for each target of the top's floorplan
# check (pins, tile channels, orientations, SRAM edges, keep-outs,
# utilization, aspect ratio, wire layers, halo and layer settings). The
# clean case must pass, and every other case must fail with its own FAIL
# line. A missing database, a case that cannot be built or an unparsed
# case line fails the target.
FLOORPLAN_FAULTS_DB ?= $(TOP_RESULTS)/2_floorplan.odb
.PHONY: floorplan-faults
floorplan-faults:
	@test -f $(FLOORPLAN_FAULTS_DB) || { echo "floorplan-faults: FAIL, no top floorplan database $(FLOORPLAN_FAULTS_DB)"; exit 1; }
	@scratch=$$(mktemp -d /tmp/floorplan_faults.XXXXXX); echo "floorplan-faults: cases and logs in $$scratch"; \
	openroad -python -no_splash tests/floorplan_faults.py $(FLOORPLAN_FAULTS_DB) $(TOP_CONFIG) $$scratch \
	  > $$scratch/cases.log 2>&1 || { cat $$scratch/cases.log; echo "floorplan-faults: FAIL, the cases could not be built"; exit 1; }; \
	status=0; count=0; \
	while IFS="$$(printf '\t')" read -r name db config expected what; do \
	  count=$$((count + 1)); \
	  if [ -z "$$what" ]; then echo "FAIL case line $$count not parsed"; status=1; continue; fi; \
	  python3 scripts/check_floorplan.py $$config $$db > $$scratch/$$name.log 2>&1; code=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    if [ $$code -eq 0 ] && grep -q '^check_floorplan: 0 failed' $$scratch/$$name.log; then echo "PASS $$name: $$what passes"; \
	    else grep -h '^FAIL' $$scratch/$$name.log; echo "FAIL $$name: $$what, exit $$code"; status=1; fi; \
	  elif [ $$code -ne 0 ] && grep -Eq "^FAIL $$expected" $$scratch/$$name.log; then \
	    echo "PASS $$name: $$what fails: $$(grep -Eh "^FAIL $$expected" $$scratch/$$name.log | head -1 | cut -c1-160)"; \
	  else grep -h '^FAIL' $$scratch/$$name.log; echo "FAIL $$name: $$what, exit $$code, no FAIL line matching '$$expected'"; status=1; fi; \
	done < $$scratch/cases.txt; \
	if [ $$status -eq 0 ] && [ $$count -eq 16 ]; then \
	  echo "floorplan-faults: PASS, the clean case passes and each of the $$((count - 1)) faults fails on its target"; \
	else echo "floorplan-faults: FAIL, $$count cases read (16 expected)"; exit 1; fi
