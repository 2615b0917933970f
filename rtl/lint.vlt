`verilator_config
// Lint waivers for `make lint`, each with its reason. Read by Verilator
// only; synthesis and sign-off never read this file.

// The tile's scan input is declared in the RTL so that its ports agree with
// the hardened tile's LEF; the flow's scan insertion connects it to the
// chain, so the RTL has no reader for it.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pmb_tile.sv" -match "*'scan_in'*"

// row_column() takes the row as an int for its callers' loop variables; rows
// fit in six bits, so its upper bits are never read.
lint_off -rule UNUSEDSIGNAL -file "*rtl/pmb_tile_multiplier.sv" -match "*'row'*"
