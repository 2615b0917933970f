export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all lint bench signoff early ci clean

all: tile-place

include flow/pmb_tile/rules.mk
include flow/buxton_pmb/rules.mk

clean:
	rm -rf build/pmb_tile build/buxton_pmb build/signoff
