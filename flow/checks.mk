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
