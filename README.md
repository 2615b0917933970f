# Buxton-PMB

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation (width 5,
x^5, 8 full and 60 partial rounds) over the BN254 scalar field. Leaves and
configuration arrive on a 256-bit AXI4-Stream, and every internal node leaves
on a second one with its level, position and tree number. All field products
run through a word-serial Montgomery multiplier built as a chain of eight
identical hardened tiles (`pmb_tile`), scheduled by eight permutation contexts
in the top (`buxton_pmb`) with 11 SRAM macros. The block is hardened on ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top, run 018](runs/buxton_pmb_final.png)

**Status: not signed off.** The tile `pmb_tile` signs off: `signoff run
signoff/pmb_tile.toml` and `signoff run --release` both gave SIGNOFF PASS
at commit c321fe5 (28 checks passed, 6 not applicable), with the figures
of run 006 (setup +9.857 ps, hold +11.068 ps); its layout is run 017's.
The top `buxton_pmb` is not signed off. Its best layout is run 018: run
017's routed database taken through the post-route stage with added cells
(commit 5bbe900, flow of commit c321fe5; round 1 of that stage). The
top's whole sign-off run on it (`signoff run signoff/buxton_pmb.toml
--record`, every check, drc on 279 of the die's 1,395 windows) ended
SIGNOFF FAIL with 24 checks passed. Two are open:

- slack: setup -14.5 ps at SS on 6 endpoints (`u_sched.grant_context[0]`
  to `u_sched.pending[5][11]`), hold -8.3 ps at FF on 11 endpoints in both
  modes (scan inputs in the hub, `u_mul_head.up_n[21]` to `up_n[22]/SI`);
  TT meets both.
- clocks: one port register 53.55 ps after the mean at SS against 50 (the
  scan-out register of chain 7, `u_stream_out.gen_entry[1].stored[2]`); TT
  and FF meet, and clock slew meets (23.4 ps worst at TT against 60).

Four more failed only because `signoff/pending` still listed them: slew and
capacitance, IR drop (VDD 1.53%, VSS 1.84% against 2.0%), DRC (no judged
violation) and the record (its figures are now in `runs/signoff.csv`);
those rows are gone. Rounds 2 and 3 of the post-route stage
(`PMB_ECO_ROUNDS=3`, commit 08c1d0c) repair the two open items on round
1's extracted wires. On the same database they gave run 018b, whose
sign-off run of checks slack, clocks, electrical and ir only met setup in
every mode and corner (+3.7 ps at SS), every port-register skew and clock
slew, slew, capacitance and IR, and left hold -1.7 ps at FF on 3 endpoints
(the input port `s_axis_tdata[106]` to `u_stream_in.const_data[106]`).
Drc, lvs and the other checks have not run on run 018b, so the stage
still ends after round 1 by default. Release 1.0 has not been cut: no
whole `make signoff` from a clean checkout has passed, and the top is not
signed off.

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
| Setup at SS 0.63 V 100 C, 1.0 GHz | WNS >= 0 | +9.9 ps routed | -14.5 ps routed at SS (6 endpoints), met at TT and FF and in shift mode; run 018b (rounds 2 and 3, checks slack, clocks, electrical, ir only): +3.7 ps | sign-off, tile run 017, top runs 018 and 018b |
| Hold at SS and FF | >= 0 | +11.1 ps (FF) | -8.3 ps routed at FF (11 endpoints, both modes), met at SS and TT; run 018b: -1.7 ps at FF (3 endpoints) | sign-off, tile run 017, top runs 018 and 018b |
| Product rate | 1 every 8 cycles | 8 cycles | | tile bench `workload` |
| Compression rate, sustained | <= 9,500 cycles | | 8,204 cycles | top bench `workload`, sign-off run 018 |
| Product latency, store read to write-back | <= 72 cycles | | 60 cycles | `make latency` |
| Vt mix, RVT / SLVT | >= 35% / <= 35% | 76.8% / 0.3% | top's own cells 82.9% / 4.8% of 52,027; block 78.1% / 1.2% of 251,963 cells | `scripts/vt_mix.py` in `make handoff`, run 018 |
| Static IR drop | 1.0% tile, 2.0% top | 0.50% | 1.53% VDD (at `u_tile_7`), 1.84% VSS (at `u_sched.u_work_0`); run 017: 2.60% VSS | sign-off, tile run 017, top run 018 |
| Utilization at start | 60% tile, 52% top | 59.9% | 52.9% | runs 001, 010 |
| Cells | about 24,000 a tile, 18,000 top in the specification, the top corrected to about 42,000 in `doc/plan.rst` (the lock's 36,000 cells are the synthesis ceiling of sign-off's design check) | 23,762 | 42,444 | synthesis, sign-off runs 017 (tile) and 018 (top) |

The top's own logic is over its estimate: the node store's presence bits, the
output FIFO with its input register and the add unit's two 260-bit candidates
take most of it (see `doc/units.rst` and `doc/sched.rst`). The top's
routed figures come from its whole sign-off run on the final databases of
run 018 (flow of commit c321fe5, `PMB_ECO_ROUNDS=1`; the sign-off
configuration of ddee7df), the tile's from its sign-off run at c321fe5 on
run 017's layout.

## Closed and open

Closed: the specification and review table, the reference model, the RTL of
both levels at full size and its freeze, the benches (all runs pass,
resets from random and all-ones starts among them; the top's catch 26 of 30
mutants and 19 of 20 in control logic and cover 100% of lines in
run 018's sign-off run), the four-state reset check on both
levels' RTL, the tile's flow to GDS and its sign-off, the scan chains of
both levels and their shift check, `scan_en` timed in shift mode, the
top's floorplan with the input stream on the west edge and the output
stream on the east edge, its power grid and static IR drop, reserved M7
tracks, placement, clock tree, global and detailed routing, slew and
capacitance, clock slew, DRC, LVS, the post-route stage with added cells,
the top's GDS, the hand-off views with their read-back (`make handoff`),
the integration notes (`doc/integration.rst`), the top's size estimate
(`doc/plan.rst`), and CI.

Open, each with its figure in `signoff/pending` or the run records:

- Setup and hold of the top. Run 018 misses setup by 14.5 ps at SS on 6
  endpoints and hold by 8.3 ps at FF on 11 (scan inputs in the hub). Round
  1 of the post-route stage repaired both on its own view (setup met, hold
  +8.3 ps) with the nets that it changed estimated from their placement;
  after routing they came out 16.6 ps (hold) and up to 20 ps (setup) worse.
  Rounds 2 and 3 (`make ... PMB_ECO_ROUNDS=3`) repair them again on round
  1's extracted wires with 15 and 20 ps margins: run 018b meets setup and
  misses hold by 1.7 ps at FF on one input-port path, which the flow's view
  put at +9.8 ps, since the flow's SDC keeps the port-budget reference
  chosen when the tree was built. Run 018b has had only the timing, clock,
  electrical and IR checks.
- Port-register skew. 53.55 ps at SS against 50 in run 018 on one
  register, the scan-out register of chain 7 behind the output FIFO's clock
  gate, which round 1 did not count as a port register; round 3 swaps its
  leaf buffer to LVT, and run 018b meets the skew at every corner.
- The clock tree. With the tree kept out of the tile array, every branch
  point of its first five levels lies on the array's north edge and the
  hub's south-west leaves are fed round the array; two leaves 10 um apart
  in the hub differ by 121 ps at FF (run 018's diagnosis), which is where
  the hold misses are. The next step, an own trunk from the clock pin with
  a branch to the hub and one along the south strip, is described in run
  016's record.
- The grid's two defects that the post-route stage mends (the VSS rail on
  the tiles' south halo edge, fed only between the tiles, and M9 via
  enclosures outside their straps at the tiles' halos) stay in the grid
  scripts; fixing them there changes the floorplan and needs a whole new
  top run.
- Flat timing (`make flat-timing`, both final netlists flat). Run 018
  fails at SS on the top's own setup path that sign-off also misses
  (-14.5 ps) and by 1.5 ps on one scan-input path into `u_tile_5`, and at
  FF on the top's hold path that sign-off misses (-8.3 ps); every path
  inside the tiles and between tiles meets. Run 017's 4.0 ps miss inside
  `u_tile_4`, whose clock pin then had 280 ps of slew, is gone.
- Release 1.0 has not been cut: no whole `make signoff` from a clean
  checkout has passed, and the top is not signed off.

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
It took about 27 minutes on a clean clone of commit c321fe5, with an empty
HOME and 6 threads while the top's flow ran beside it.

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
The post-route stage ends after its first round by default;
`PMB_ECO_ROUNDS=3` on make's command line adds rounds 2 and 3 (see
`doc/flow.rst`), which no sign-off run has judged yet.
Other targets: `make tile-final` (the tile to GDS), `make top-cts`,
`make top-grt`, `make top-final`, `make lint`.
