# Buxton-PMB

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation (width 5,
x^5, 8 full and 60 partial rounds) over the BN254 scalar field. Leaves and
configuration arrive on a 256-bit AXI4-Stream, and every internal node leaves
on a second one with its level, position and tree number. All field products
run through a word-serial Montgomery multiplier built as a chain of eight
identical hardened tiles (`pmb_tile`), scheduled by eight permutation contexts
in the top (`buxton_pmb`) with 11 SRAM macros. The block is hardened on ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top, run 017](runs/buxton_pmb_final.png)

**Status: not signed off.** The tile `pmb_tile` signs off: in run 017,
rebuilt from an empty work folder with the flow of commit 902d2e1 (its tile
flow unchanged since f9b8b1d), `signoff run signoff/pmb_tile.toml` gave
SIGNOFF PASS (28 checks passed, 6 not applicable) and `signoff run
--release` gave SIGNOFF PASS, with the same figures as run 006. The top
`buxton_pmb` is not signed off. Run 017's routed top (commit 902d2e1) is
the first to meet setup at sign-off, +3.3 ps at SS, after a detailed route
with no violation and the post-route threshold swaps. It misses hold by
33.7 ps at FF (34 functional and 38 shift endpoints, scan inputs of the
hub's flops among them), 33 pins are over the slew limit at SS (worst
390.7 ps at a lockup latch's clock buffer), the port registers spread
52.97 ps about their mean against 50 (2 of 838), one register clock pin
has 151.5 ps of slew at TT against 60, and the static drop on VSS is
2.60% against 2.0% (VDD 1.53%). The sign-off run that gave these figures
was `signoff run signoff/buxton_pmb.toml --only` every check but drc and
levels, on run 017's final databases; it also failed crossings on the
reset in shift mode, which commit ddee7df lists (a crossings run then
passed, 6 of 6), and record, since `runs/signoff.csv` still holds run
012's figures. A drc run of its own on run 017's GDS (279 of the die's 1,395 windows, as the command draws them) found 38 M9 feature-length faults, at x 437.69 um, y 100 to 106 um near the east edge, and none of the M8 and V8 faults of run 011. The `make signoff` of run 017
built both levels, wrote and read back every hand-off view and passed
the tile's sign-off; it was stopped at the top's sign-off step, which
ran separately as above, so release 1.0 has not been cut.

The top's last whole sign-off run, on run 012's layout (commit 185180b), ended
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
| Setup at SS 0.63 V 100 C, 1.0 GHz | WNS >= 0 | +9.9 ps routed | +3.3 ps routed (every mode and corner met); run 012: -24.2 ps | sign-off, run 017 (both levels) |
| Hold at SS and FF | >= 0 | +11.1 ps (FF) | -33.7 ps routed at FF (34 functional and 38 shift endpoints), -14.2 ps at TT (4), met at SS | sign-off, run 017 (both levels) |
| Product rate | 1 every 8 cycles | 8 cycles | | tile bench `workload` |
| Compression rate, sustained | <= 9,500 cycles | | 8,204 cycles | top bench `workload`, sign-off run 017 |
| Product latency, store read to write-back | <= 72 cycles | | 60 cycles | `make latency` |
| Vt mix, RVT / SLVT | >= 35% / <= 35% | 76.8% / 0.3% | top's own cells 82.9% / 4.8%; block 78.1% / 1.2% of 251,917 cells | `scripts/vt_mix.py` in `make handoff`, run 017 |
| Static IR drop | 1.0% tile, 2.0% top | 0.50% | 1.53% VDD, 2.60% VSS (at `clkbuf_leaf_7_core_clk`, south strip) | sign-off, run 017 (both levels) |
| Utilization at start | 60% tile, 52% top | 59.9% | 52.9% | runs 001, 010 |
| Cells | about 24,000 a tile, 18,000 top in the specification, the top corrected to about 42,000 in `doc/plan.rst` (the lock's 36,000 cells are the synthesis ceiling of sign-off's design check) | 23,762 | 42,444 | synthesis, sign-off run 017 |

The top's own logic is over its estimate: the node store's presence bits, the
output FIFO with its input register and the add unit's two 260-bit candidates
take most of it (see `doc/units.rst` and `doc/sched.rst`). The top's
routed figures come from its sign-off run on the final databases of run 017
(commit 902d2e1; sign-off configuration of ddee7df).

## Closed and open

Closed: the specification and review table, the reference model, the RTL of
both levels at full size and its freeze, the benches (all runs pass,
resets from random and all-ones starts among them; the top's catch 26 of 30
mutants and 19 of 20 in control logic and cover 100% of lines in
run 017's sign-off run), the four-state reset check on both
levels' RTL, the tile's flow to GDS and its sign-off, the scan chains of
both levels and their shift check, `scan_en` timed in shift mode, the
top's floorplan with the input stream on the west edge and the output
stream on the east edge, its power grid, reserved M7 tracks, placement,
clock tree, global and detailed routing, the post-route repair stage, the
top's GDS, the hand-off views with their read-back (`make handoff`), the
integration notes (`doc/integration.rst`), the top's size estimate
(`doc/plan.rst`), and CI.

Open, each with its figure in `signoff/pending` or the run records:

- Hold. Run 017 misses hold by 33.7 ps at FF on 34 functional and 38 shift
  endpoints. The global-route hook's hold repair, bounded to 800
  iterations, stalled at -49.1 ps on a tile-to-top path and left -42.5 ps;
  the post-route stage swaps thresholds only, so it repairs no hold. A
  post-route stage that inserts hold buffers and routes them incrementally
  (about 30 GB here) is written down in run 016's record and not built.
- Slew and clock slew. 33 pins over 320 ps at SS (worst 390.7 ps at
  `clkbuf_lockup_5/A`), and 151.5 ps at TT on `u_mul_head.up_n[2]`'s clock
  pin against 60.
- Port-register skew. 52.97 ps at SS against 50 (2 of 838 registers, the
  earliest `u_stream_in.const_data[4]`).
- Static drop on VSS. 2.60% against 2.0% at a clock leaf buffer in the
  south strip (VDD 1.53%).
- The clock tree. With the tree kept out of the tile array, every branch
  point of its first five levels lies on the array's north edge and the
  hub's south-west leaves are fed round the array, about 300 ps late on the
  router's parasitics before the hook moves taps and gates (run 016). The
  next step, an own trunk from the clock pin with a branch to the hub and
  one along the south strip, is described in run 016's record.
- DRC. Run 017's GDS has 38 M9 feature-length faults (M9.L.1, under
  40 nm) at x 437.69 um, y 100 to 106 um, in the 279 windows that the
  command checks; the M8 and V8 faults of run 011 are gone with the grid
  fixes of commit 512acd2. Not analysed yet.
- Flat timing (`make flat-timing`, both final netlists flat). Run 017
  misses setup by 42.4 ps and hold by 41.7 ps at SS and hold by 34.7 ps at
  FF on port paths that sign-off meets (the flat port budgets likely differ,
  not checked), and by 4.0 ps (setup, SS) and 1.2 ps (hold, FF) on a few
  paths inside `u_tile_4`; tile-to-tile paths meet. Scan shift of both
  final netlists passes.
- Release 1.0 has not been cut: no whole `make signoff` has passed, and
  the top is not signed off.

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
