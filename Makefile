export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all lint model latency ci ci-function ci-flow ci-early clean

all: tile-place

include flow/pmb_tile/rules.mk
include flow/buxton_pmb/rules.mk

# FUNCTION
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module buxton_pmb $(RTL_FILES) tb/models/*.sv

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
	signoff run signoff/buxton_pmb.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function

ci-flow: tile-place tile-check
	python3 scripts/vt_mix.py $(TILE_RESULTS)/3_place.odb

ci-early: tile-place tile-abstract top-synth
	signoff run signoff/pmb_tile.toml --early $(TILE_RESULTS)/3_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/ci_tile_early
	signoff run signoff/buxton_pmb.toml --early $(TOP_RESULTS)/1_2_yosys.v -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_early

clean:
	rm -rf build/pmb_tile build/buxton_pmb build/signoff build/latency_tb
