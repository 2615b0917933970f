export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
THREADS ?= 8
# The sign-off command's jobs; the flow's results repeat only at a fixed
# THREADS, while sign-off's do not depend on this count.
SIGNOFF_THREADS ?= $(THREADS)

.PHONY: all lint model latency ci ci-function ci-flow ci-early handoff signoff release clean

all: tile-place

include flow/pmb_tile/rules.mk
include flow/buxton_pmb/rules.mk
include flow/checks.mk

# FUNCTION
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module buxton_pmb rtl/lint.vlt $(RTL_FILES) tb/models/*.sv

model:
	python3 -m model selftest

latency:
	mkdir -p build/latency_tb
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
	  --top-module pmb_latency_tb --Mdir build/latency_tb/obj -o bench \
	  $(RTL_FILES) tb/models/*.sv tb/pmb_latency_tb.sv > build/latency_tb/build.log
	build/latency_tb/obj/bench

# CONTINUOUS INTEGRATION
# Each signoff run gets a folder of its own, since a run empties its folder.
SIGNOFF_OUT := build/signoff

ci: ci-function ci-flow ci-early
	@echo "ci: all steps passed"

ci-function: model
	signoff lock
	signoff run signoff/pmb_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_function
	signoff run signoff/buxton_pmb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function

ci-flow: tile-place tile-check m7-faults scan-cone-faults view-constraint-faults
	python3 scripts/vt_mix.py $(TILE_RESULTS)/3_place.odb

# CI synthesizes the top and builds its floorplan on the placed tile's views,
# so it never routes the tile. The top's floorplan check and its fault cases
# run on that floorplan.
ci-early: tile-place tile-abstract
	$(MAKE) --no-print-directory top-synth PMB_TILE_VIEWS_SOURCE=3_place
	$(MAKE) --no-print-directory top-floorplan PMB_TILE_VIEWS_SOURCE=3_place
	$(MAKE) --no-print-directory floorplan-faults
	signoff run signoff/pmb_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_early
	signoff run signoff/buxton_pmb.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

# HAND-OFF VIEWS
# GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of each level, from
# its final database, gathered under build/handoff and read back there.
HANDOFF := build/handoff
HANDOFF_CPUS ?= 0-3
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
comma := ,
HANDOFF_TOP_MIX := the top's own cells, then the block with its eight tiles

# ASAP7 has one RC rule set, so the slow and the fast SPEF are one extraction.
define handoff_level
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_slow.spef
	cp $(2)/6_final.spef $(HANDOFF)/$(1)/$(1)_fast.spef
	cp constraints/$(1).func.sdc constraints/$(1).shift.sdc $(HANDOFF)/$(1)/
	cp $(3)/$(1)_slow.lib $(3)/$(1)_fast.lib $(HANDOFF)/$(1)/
endef

# A read-back passes only on its last line, since a Tcl error in sta can
# still end with exit status 0.
define handoff_readback
{ env HANDOFF_DIR=$(HANDOFF) $(3) taskset -c $(HANDOFF_CPUS) $(2) -no_init -no_splash -exit \
    scripts/handoff_readback.tcl > $(HANDOFF)/readback/$(1).log 2>&1; \
  tail -1 $(HANDOFF)/readback/$(1).log | grep -q '^READBACK PASS' \
    || { grep 'READBACK FAIL' $(HANDOFF)/readback/$(1).log || tail -20 $(HANDOFF)/readback/$(1).log; exit 1; }; }
endef

define handoff_manifest
printf '%-20s %s\n' \
  $(1).lef "abstract: pins, obstructions and supply pins on $(2)$(3)" \
  $(1)_slow.lib "timing model at SS, functional mode, no driving cells on the inputs" \
  $(1)_fast.lib "timing model at FF, functional mode, no driving cells on the inputs" \
  $(1).gds "layout$(4)" \
  $(1).v "final netlist" \
  $(1)_slow.spef "parasitics for the slow corner" \
  $(1)_fast.spef "parasitics for the fast corner, the same extraction as the slow one" \
  $(1).func.sdc "functional mode at 1 ns with scan_en held low, sources /opt/signoff/sdc.tcl" \
  $(1).shift.sdc "scan shift mode at 10 ns with scan_en free, sources /opt/signoff/sdc.tcl" \
  vt_mix.txt "threshold-voltage mix of the logic cells: $(5)" \
  > $(HANDOFF)/$(1)/MANIFEST
endef

handoff: tile-final top-final
	$(MAKE) tile-abstract TILE_ABSTRACT_SOURCE=6_final
	$(MAKE) top-views
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/pmb_tile $(HANDOFF)/buxton_pmb $(HANDOFF)/readback

# TILE
# write_abstract_lef obstructs only the bounding box of the block's shapes, so
# every routing layer is obstructed again over the whole die, with each pin
# shape cut out.
	$(call handoff_level,pmb_tile,$(TILE_RESULTS),$(TILE_VIEWS))
	python3 scripts/lef_obstruct_die.py $(HANDOFF_TECH_LEF) $(TILE_VIEWS)/pmb_tile.lef $(HANDOFF)/pmb_tile/pmb_tile.lef \
	  M1 M2 M3 M4 M5 M6
	python3 scripts/vt_mix.py $(TILE_RESULTS)/6_final.odb > $(HANDOFF)/pmb_tile/vt_mix.txt \
	  || { cat $(HANDOFF)/pmb_tile/vt_mix.txt; exit 1; }

# TOP
# The same over the top's die, M8 and M9 included. The M7 obstruction is then
# cut open at every reserved track, so that the chip's links can use them.
	$(call handoff_level,buxton_pmb,$(TOP_RESULTS),$(TOP_VIEWS))
	python3 scripts/lef_obstruct_die.py $(HANDOFF_TECH_LEF) $(TOP_VIEWS)/buxton_pmb.lef $(HANDOFF)/buxton_pmb/buxton_pmb.lef \
	  M1 M2 M3 M4 M5 M6 M7 M8 M9
	python3 scripts/free_m7_tracks.py $(HANDOFF_TECH_LEF) $(HANDOFF)/buxton_pmb/buxton_pmb.lef $(HANDOFF)/buxton_pmb/buxton_pmb.lef
	{ python3 scripts/vt_mix.py $(TOP_RESULTS)/6_final.odb && echo && \
	  python3 scripts/vt_mix.py $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb@8; } \
	  > $(HANDOFF)/buxton_pmb/vt_mix.txt || { cat $(HANDOFF)/buxton_pmb/vt_mix.txt; exit 1; }

# READ-BACK
	$(call handoff_readback,pmb_tile_layout,openroad,HANDOFF_STEP=layout HANDOFF_LEVEL=pmb_tile HANDOFF_SUPPLY_LAYER=M6 \
	  HANDOFF_OBS_LAYERS="M1 M2 M3 M4 M5 M6")
	$(call handoff_readback,buxton_pmb_layout,openroad,HANDOFF_STEP=layout HANDOFF_LEVEL=buxton_pmb \
	  HANDOFF_SUPPLY_LAYER=M9 HANDOFF_M7_RESERVED=1 HANDOFF_OBS_LAYERS="M1 M2 M3 M4 M5 M6 M7 M8 M9")
	for level in pmb_tile buxton_pmb; do \
	  $(call handoff_readback,$${level}_liberty,sta,HANDOFF_STEP=liberty HANDOFF_LEVEL=$$level); \
	  for corner in slow fast; do \
	    for mode in func shift; do \
	      $(call handoff_readback,$${level}_$${corner}_$$mode,sta,HANDOFF_STEP=timing HANDOFF_LEVEL=$$level \
	        HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode); \
	    done; \
	  done; \
	done

# MANIFEST
	$(call handoff_manifest,pmb_tile,M6,,,the tile)
	$(call handoff_manifest,buxton_pmb,M9,$(comma) M7 open on the reserved tracks,$(comma) tiles merged$(comma) SRAM cells empty,$(HANDOFF_TOP_MIX))
	for level in pmb_tile buxton_pmb; do \
	  test "$$(ls $(HANDOFF)/$$level | grep -vx MANIFEST)" = "$$(cut -d' ' -f1 $(HANDOFF)/$$level/MANIFEST | sort)" \
	    || { echo "handoff: $(HANDOFF)/$$level and its MANIFEST differ"; exit 1; }; \
	  test -z "$$(find $(HANDOFF)/$$level -empty)" || { echo "handoff: empty files in $(HANDOFF)/$$level"; exit 1; }; \
	done

# SIGN-OFF
# Every level from its sources to GDS, the sign-off command on each, then the
# project's own checks. The tile goes first, because the top's levels check
# reads the tile's run. Every step runs even when one before it fails, so
# that one run gives every verdict; the target fails if any step failed, and
# names those steps.
SIGNOFF_STEPS = \
  "signoff run signoff/pmb_tile.toml --record -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/pmb_tile" \
  "signoff run signoff/buxton_pmb.toml --record -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/buxton_pmb" \
  "python3 scripts/vt_mix.py $(TILE_RESULTS)/6_final.odb" \
  "python3 scripts/vt_mix.py $(TOP_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.odb@8" \
  "python3 scripts/check_floorplan.py flow/pmb_tile/config.mk $(TILE_RESULTS)/6_final.odb" \
  "python3 scripts/check_floorplan.py flow/buxton_pmb/config.mk $(TOP_RESULTS)/6_final.odb" \
  "scripts/check_m7_tracks $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def" \
  "$(MAKE) latency" \
  "$(MAKE) scan-shift-tile" \
  "$(MAKE) scan-shift-top" \
  "$(MAKE) fourstate" \
  "$(MAKE) flat-timing"

signoff: handoff
	@failed=; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  eval "$$step" || failed="$$failed$$step; "; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed steps: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# RELEASE
# The sign-off command's release bars on both levels, on the files that
# make signoff left; both run even when the first fails.
.PHONY: release
release:
	@status=0; \
	signoff run signoff/pmb_tile.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/tile_release || status=1; \
	signoff run signoff/buxton_pmb.toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/top_release || status=1; \
	exit $$status

clean:
	rm -rf build/pmb_tile build/buxton_pmb build/signoff build/latency_tb
