# Buxton-PMB

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation (width 5,
x^5, 8 full and 60 partial rounds) over the BN254 scalar field. Leaves and
configuration arrive on a 256-bit AXI4-Stream, and every internal node leaves
on a second one with its level, position and tree number. All field products
run through a word-serial Montgomery multiplier built as a chain of eight
identical hardened tiles (`pmb_tile`), scheduled by eight permutation contexts
in the top (`buxton_pmb`) with 11 SRAM macros. The block is hardened on ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![placed top](runs/buxton_pmb_place.png)

**Status: not signed off.** The tile `pmb_tile` signs off: `signoff run
signoff/pmb_tile.toml` gave SIGNOFF PASS (28 checks passed, 6 not applicable)
on commit 19eaecc. The top `buxton_pmb` has its RTL and bench, and its layout
reached global routing with no overflow (run 004), but it misses setup there
and is not yet routed in detail or signed off, so the block as a whole is not
signed off. RTL freeze has not been declared. Open items stand in
`signoff/pending`.

## Targets

Figures name the run that made them. Those of the top rest on the SRAMs'
typical-only models and on the tile's abstract, so they are estimates.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | WNS >= 0 | +17.9 ps routed | +1.7 ps placed, -11.1 ps after the tree, -275 ps at global route before repair | tile: signoff at 19eaecc; top: run 004 |
| Hold at SS and FF | >= 0 | +3.7 ps (FF) | +2.4 ps after the tree | tile: signoff at 19eaecc; top: run 004 |
| Product rate | 1 every 8 cycles | 8 cycles | | tile bench `workload` |
| Compression rate, sustained | <= 9,500 cycles | | 8,204 cycles | top bench `workload` at 86ee426 |
| Product latency, store read to write-back | <= 72 cycles | | 60 cycles | `make latency` |
| Vt mix, RVT / SLVT | >= 35% / <= 35% | 76.7% / 0.3% | block 77.8% / 1.6% | `scripts/vt_mix.py`: final tile; block = top after its clock tree plus 8 final tiles |
| Static IR drop | 1.0% tile, 2.0% top | 0.50% | not run | tile: signoff at 19eaecc |
| Utilization at start | 60% tile, 52% top | 59.9% | 53.0% | runs 001, 004 |
| Cells | about 24,000 a tile, 18,000 top | 23,762 | 39,822 | synthesis |

The top's own logic is over its estimate: the node store's presence bits, the
output FIFO and the add unit's two 260-bit candidates take most of it (see
`doc/units.rst` and `doc/sched.rst`).

## Closed and open

Closed: the specification and review table, the reference model, the RTL of
both levels at full size, the benches (all runs pass; the top's catch 26 of 30
mutants and cover 99.7% of lines), the tile's flow to GDS and its sign-off,
the top's floorplan, power grid, reserved M7 tracks, placement and clock tree,
and CI.

Open, each with its figure in `signoff/pending` or the run records:

- The top misses setup at global routing (-275 ps before repair, run 004) on
  the constant-store write data and the output entries. It has not been
  routed in detail, so it has no GDS, views or sign-off run yet. The output
  unit was changed after that run so that `m_axis_tready` goes into one flop.
- The top's eight scan chains through the tiles, with lockup latches, are not
  stitched.
- Flat timing has been run only on the top after its clock tree, with wires
  estimated from placement.
- The four-state reset check fails on the top RTL, because Icarus 13.0 cannot
  compile it. The tile RTL and the elaborated top pass.
- The top's own logic is over its size estimate (39,822 cells against about
  18,000).
- RTL freeze is not declared, so the block outline has not joined the limits.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top bench, tile bench, latency bench, simulation models of the SRAM and ICG cells |
| `model/` | reference model (Python, standard library), `python3 -m model selftest` |
| `tests/` | generators and the generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, common hooks |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `scripts/` | own checks (Vt mix, floorplan and scan targets, reserved M7 tracks) |
| `doc/` | plan, interface, review, flow and verification notes |
| `runs/` | run table, run records, layout pictures |

## Tools

The build needs the machine's installed tools: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
OpenROAD, Verilator, Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

`make ci` runs the model's self-test, `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile's flow through
placement with its floorplan, scan and Vt checks, the tile's abstract and the
top's synthesis, and `signoff run --early` on both levels. `.ci/run` calls it.
It took 14 minutes on a clean clone of commit da7dc6b, with the tile's flow on
8 cores.

`make signoff` rebuilds both levels to GDS, writes the hand-off views
(`make handoff`), runs the sign-off command on the tile and then on the top,
and the project's own checks: Vt mix per level and for the assembled block,
floorplan and scan targets, reserved M7 tracks, product latency
(`make latency`), scan shift (`make scan-shift-tile`), the four-state reset
simulation (`make fourstate`) and flat timing (`make flat-timing`). It takes
hours and runs outside CI. Other targets: `make tile-final` (the tile to GDS),
`make top-place`, `make lint`.
