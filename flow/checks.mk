.PHONY: fourstate scan-shift-tile

# OWN CHECKS
# Scratch files go to a new folder under /tmp, whose name each check prints.
fourstate:
	python3 scripts/fourstate.py

TILE_SCAN_CHAINS := $(shell sed -n 's/^export PMB_SCAN_CHAINS = //p' flow/pmb_tile/config.mk)

# rst_n is held high during the shift, because a reset would open the
# tile's clock gate and hide a gate that scan_en fails to open.
scan-shift-tile:
	python3 scripts/scan_shift.py $(TILE_RESULTS)/6_final.v $(TILE_SCAN_CHAINS) --tie rst_n=1

# FLAT TIMING
# Both levels' netlists are linked as one design, and every tile copy gets
# the tile's SPEF under its instance path. Sign-off's own exports are taken
# where they exist, else the flow's final results. Each corner has a session
# of its own. FLAT_TOP_SPEF= on the command line times the top without wires,
# which always fails.
FLAT_THREADS := 2
FLAT_SDC := constraints/buxton_pmb.func.sdc
FLAT_TILE_NETLIST ?= $(firstword $(wildcard build/signoff/tile_full/layout/final.v) $(TILE_RESULTS)/6_final.v)
FLAT_TOP_NETLIST ?= $(firstword $(wildcard build/signoff/top_full/layout/final.v) $(TOP_RESULTS)/6_final.v)
flat_tile_spef = $(firstword $(wildcard build/signoff/tile_full/parasitics/$(1).spef) $(TILE_RESULTS)/6_final.spef)
flat_top_spef = $(if $(filter undefined,$(origin FLAT_TOP_SPEF)),$(firstword $(wildcard build/signoff/top_full/parasitics/$(1).spef) $(TOP_RESULTS)/6_final.spef),$(FLAT_TOP_SPEF))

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
