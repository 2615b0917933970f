# Buxton-PMB

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation (width 5,
x^5, 8 full and 60 partial rounds) over the BN254 scalar field. Leaves and
configuration arrive on a 256-bit AXI4-Stream, and every internal node leaves
on a second one with its level, position and tree number. All field products
run through a word-serial Montgomery multiplier built as a chain of eight
identical hardened tiles (`pmb_tile`), scheduled by eight permutation contexts
in the top (`buxton_pmb`) with 11 SRAM macros. The block is hardened on ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top, run 012](runs/buxton_pmb_final.png)

**Status: not signed off.** The tile `pmb_tile` signs off: in run 017,
rebuilt from an empty work folder with the flow of commit 902d2e1 (its tile
flow unchanged since f9b8b1d), `signoff run signoff/pmb_tile.toml` gave
SIGNOFF PASS (28 checks passed, 6 not applicable) and `signoff run
--release` gave SIGNOFF PASS, with the same figures as run 006. The top
`buxton_pmb` is not signed off, and run 017 has no sign-off run of the
top yet.

Its last whole sign-off run, on run 012's layout (commit 185180b), ended
SIGNOFF OPEN with 23 checks passing and setup, hold, slew, port-register
skew, IR drop and DRC open; that layout had the output stream on the south
edge. Since then the output stream is on the east edge (run 013), the
global route has no overflow (run 014), the SRAM clock taps, clock gates
and chains are chosen on the router's parasitics (run 015), and the tree is
built beside the tile array with repair on the hook's own route (run 016):
at global routing the top misses setup by 39.0 ps, on the scan inputs into
the tiles, and hold by 42.5 ps, against 696.4 ps and 62.8 ps in run 015.
Run 017 reproduced run 016's global route and repair to the hundredth of a
picosecond. `signoff/pending` lists every open item with its figure.

**RTL freeze** is declared at commit d327090. The block outline at freeze is
449.085 x 300.845 um (135,105 um2), given in `doc/plan.rst` and held as
numbers in `flow/buxton_pmb/config.mk`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit. Two have
been made, both for a failing check: 80030d2 (forms that Icarus compiles,
proved unchanged, and `m_axis_tuser` zero while no beat is offered) and
08d9de9 (a scheduler assertion that now excludes conversions).

## Targets

Figures name the run that made them. Those of the top rest on the SRAMs'
typical-only models, so they are estimates.

| Target | Limit | Tile | Top | Run |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 1.0 GHz | WNS >= 0 | +9.9 ps routed | -24.2 ps routed (56 endpoints) after the post-route repair, -123.8 ps before it; run 011: -125.8 ps (29 endpoints) | tile: sign-off, run 006; top: sign-off, runs 012, 010 and 011 |
| Hold at SS and FF | >= 0 | +11.1 ps (FF) | -27.8 ps routed (FF, 311 endpoints); run 011: -1.2 ps (1 endpoint) | tile: sign-off, run 006; top: sign-off, runs 012 and 011 |
| Product rate | 1 every 8 cycles | 8 cycles | | tile bench `workload` |
| Compression rate, sustained | <= 9,500 cycles | | 8,204 cycles | top bench `workload`, sign-off run 012 |
| Product latency, store read to write-back | <= 72 cycles | | 60 cycles | `make latency` |
| Vt mix, RVT / SLVT | >= 35% / <= 35% | 76.8% / 0.3% | block 78.0% / 1.5% | `scripts/vt_mix.py`: final tile, run 006; block = final top of run 012 plus 8 final tiles, 251,776 cells |
| Static IR drop | 1.0% tile, 2.0% top | 0.50% | 1.59% VDD, 2.007% VSS (run 011's grid); 4.65% / 3.31% with run 010's | sign-off: tile run 006, top runs 011 (ir only) and 012 |
| Utilization at start | 60% tile, 52% top | 59.9% | 52.9% | runs 001, 010 |
| Cells | about 24,000 a tile, 18,000 top in the specification, the top corrected to about 42,000 in `doc/plan.rst` (the lock's 36,000 cells are the synthesis ceiling of sign-off's design check) | 23,762 | 41,948 | synthesis |

The top's own logic is over its estimate: the node store's presence bits, the
output FIFO with its input register and the add unit's two 260-bit candidates
take most of it (see `doc/units.rst` and `doc/sched.rst`). The top's
routed figures come from its sign-off run on the final database of run 012.

## Closed and open

Closed: the specification and review table, the reference model, the RTL of
both levels at full size and its freeze, the benches (all runs pass,
resets from random and all-ones starts among them; the top's catch 26 of 30
mutants and cover 99.7% of lines), the four-state reset check on both
levels' RTL, the tile's flow to GDS and its sign-off, the scan chains of
both levels and their shift check, `scan_en` timed in shift mode, the
top's floorplan with the input stream on the west edge and the output
stream on the east edge, its power grid, reserved M7 tracks, placement,
clock tree, global and detailed routing, the post-route repair stage, the
top's GDS, the hand-off views with their read-back (`make handoff`), the
integration notes (`doc/integration.rst`), the top's size estimate
(`doc/plan.rst`), and CI.

Open, each with its figure in `signoff/pending` or the run records:

- The top is not signed off. On run 012's layout it misses setup by
  24.2 ps and hold by 27.8 ps, 208 pins are over the slew limit, and the
  port registers spread by 92 ps against 50 at SS. Run 011's layout misses
  setup by 125.8 ps, from late SRAM clock taps that run 013 corrects.
- The top's clock tree is balanced, and its SRAM taps chosen, on clock
  wires estimated as M5. M1 to M6 are closed over the tiles and M7 runs
  north-south only, so tree nets whose pins lie east and west of a tile
  are routed round it; the tree builder puts its branch points in the
  channels between tiles. On the router's parasitics run 014's tree
  spreads by over 300 ps; run 015's setup misses by 313.4 ps before
  repair, 74.9 ps after setup repair and 696.4 ps after hold repair and
  the last incremental route. A probe with M8 opened to routing (outside
  the requirements) routed in a tenth of the time and missed setup by
  101.1 ps on the same tree; a tree built beside the tile array halved the
  worst clock-wire error but still missed by 273.3 ps. The east-west
  crossing of the tile array, for the clock and the data, is what the
  floorplan and the tree must change; SRAM taps must be chosen in the
  session that repairs.
- Run 013's global routing left 620 overflows, at the output unit's block
  (1,237 hold buffers between the gated FIFO entries and the port
  registers, which sit on different branches of the tree) and at the hub's
  north-west corner. Run 014's wider block routes globally with no
  overflow, but the skew behind those hold buffers is still there.
- The static drop is 2.007% on VSS against 2.0% with run 011's grid, worst
  at the working-store SRAM in the south-west corner. The M8 straps are
  1.92 um wide from run 013 on; no routed run has measured it.
- The DRC deck finds 149 M8 feature-length, 10 M8 spacing and 42 V8
  enclosure faults on run 011's layout, where an M8 mesh strap ends inside
  an M9 strap at tile 7's halo and where a moved M7 landing leaves its M8
  patch 8 nm away (fixed in the grid scripts from commit 512acd2 on; no
  drc run on a layout with the fix yet).
- Flat timing of run 011's routed top at FF misses hold by 7.3 ps on
  `s_axis_tvalid` (tile-to-tile paths pass, +49.9 ps); run 010's 74 lane
  inputs into tile 7 came from a late branch of its tree.
- Release 1.0 has not been cut, since neither a whole `make signoff` from a
  clean checkout nor the top's sign-off has passed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top bench, tile bench, latency bench, simulation models of the SRAM and ICG cells |
| `model/` | reference model (Python, standard library), `python3 -m model selftest` |
| `tests/` | generators and the generated cases in `tests/cases/` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hooks by level, common hooks, own checks (`checks.mk`) |
| `signoff/` | sign-off configurations, locked limits, open items (`signoff/pending`) |
| `scripts/` | own checks (Vt mix, floorplan, scan shift, reserved M7 tracks, flat timing, four-state reset) |
| `doc/` | plan, interface, review, units, floorplan, flow, verification and integration notes |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |

## Tools

The build needs the machine's installed tools: `signoff` (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog (own checks only), KLayout,
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`.

## Test command

    make ci

`make ci` runs the model's self-test, `signoff lock`, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the tile's flow through
placement with its floorplan, scan and Vt checks, the reserved-M7 check on
its two fault cases (`make m7-faults`), the top's pin-side check on its two cases (`make floorplan-faults`), the tile's abstract and the
top's synthesis, and `signoff run --early` on both levels. `.ci/run` calls it.
It took about 23 minutes on a clean clone of commit 902d2e1, with an empty
HOME and 7 threads while the top's flow ran beside it.

`make signoff` rebuilds both levels to GDS (the top on the routed tile's
views, which it writes first), writes the hand-off views
(`make handoff`), runs the sign-off command on the tile and then on the top,
and the project's own checks: Vt mix per level and for the assembled block,
floorplan and scan targets, reserved M7 tracks, product latency
(`make latency`), scan shift of both levels (`make scan-shift-tile`,
`make scan-shift-top`), the four-state reset simulation (`make fourstate`)
and flat timing (`make flat-timing`). Every step runs even when one before
it fails, and the target fails at the end, naming the failed steps. It
takes hours and runs outside CI.
Other targets: `make tile-final` (the tile to GDS), `make top-cts`,
`make top-grt`, `make top-final`, `make lint`.
