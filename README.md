# Buxton-PMB

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation (width 5,
x^5, 8 full and 60 partial rounds) over the BN254 scalar field. Leaves and
configuration arrive on a 256-bit AXI4-Stream, and every internal node leaves
on a second one with its level, position and tree number. All field products
run through a word-serial Montgomery multiplier built as a chain of eight
identical hardened tiles (`pmb_tile`), scheduled by eight permutation contexts
in the top (`buxton_pmb`) with 11 SRAM macros. The block is hardened on ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top, run 028 (commit eb0d7d7)](runs/buxton_pmb_final.png)

**Status: release 1.0 is commit 002a67b (run 022). The present layout is
run 028's, made at commit eb0d7d7 (branch `layout-028`): run 027's
placement and routing with a slew repair and a last round of threshold
swaps after the post-route stage. Its `make signoff` gives SIGNOFF PASS on both levels (the top: setup +7.9 ps at SS, hold +5.4 ps at FF), and flat timing fails on one slew pin inside `u_tile_4`. It misses one target
of the requirements: nine of its 12 plain tile channels are over 12 um
(up to 12.036 um). main places the tiles within 12 um since 2731ca5; run
029's placement from it overflowed at its first global route, and since
137e5c1 a partial placement blockage keeps that corner for wiring (run 031)
and the tile's port buffers stand at their pins (run 030, the cause of
flat timing's slew pin); since 478e5df clock nets are routed on M5 to
M7. Run 032, `make signoff` at 478e5df, is the layout that was to replace
run 028's; it did not finish. `make signoff` from a clean checkout of
484f760 fails the top's sign-off on port-register clock skew at every
corner (up to 61.8 ps at SS against 50 ps; row
`buxton_pmb:clocks:port_skew/*` in `signoff/pending`). Since f084ffb the
global-route stage pads the trunk group whose port registers are early,
and the post-route stage delays early port registers at both corners. Run
034 routed that flow's layout (b8264d2's post-route scripts): sign-off's
`clocks` check passes on it before the post-route rounds (39.0 ps at SS,
38.7 ps at TT, 37.6 ps at FF), after round 1 (39.8, 39.4 and 38.3 ps) and
after round 3 (38.0, 38.1 and 37.3 ps). Its `make signoff` had reached the
slew repair's route when these figures were committed (commit 6e530a9's
record); no layout from it is signed off, so closure is not complete and
no new release is made.**

- Release 1.0, commit 002a67b (run 022, `runs/022_release_run.rst`):
  `make signoff` from a clean checkout passed as one run and `signoff run
  --release` gave SIGNOFF PASS on both levels. Its layout (run 019's)
  carries three pins over their slew limit behind the tiles' `rst_n` (up
  to 450.3 ps against 320 ps), which the flat check of f93b3d0 found
  later (`runs/021_tile_pin_slew.rst`).
- Run 027 (`runs/027_full_run.rst`): `make signoff` from a clean checkout
  of a45f146 ran whole in 6 h 45 min with 8 threads: tile SIGNOFF PASS,
  top SIGNOFF FAIL on its electrical check alone, 18 pins over the 320 ps
  slew limit at SS (up to 345.6 ps) on nets of round 2's buffers, a weak
  driver and an 84-load scan-enable net.
- Run 028 (`runs/028_slew_repair.rst`): `make signoff THREADS=8
  SIGNOFF_THREADS=12` in run 027's clone and work folder, moved to the
  `layout-028` branch, which adds to a45f146's flow a slew repair after
  round 3 (`eco_slew.tcl`, `eco_slew_route.tcl`: 103 buffers in 85 nets,
  then every signal net routed again from its guides, 0 violations) and
  round 3's swaps again on that route (`eco_final_swap.tcl`, 12 cells).
  Every earlier stage was up to date by its content stamps. The branch
  is merged into main without its content, since main's tile placement
  differs; its flow files equal main's but for `macro_place.tcl`.
  Its `make signoff` ended at 06:53 UTC: `signoff run
  signoff/pmb_tile.toml --record` SIGNOFF PASS (26 checks passed),
  `signoff run signoff/buxton_pmb.toml --record` SIGNOFF PASS (28 checks
  passed: setup +7.9 ps at SS, hold +5.4 ps at FF in both modes, electrical
  13 of 13 items, port-register skew 39.1 ps at SS, IR drop 1.53% VDD and
  1.85% VSS, DRC on sign-off's windows and LVS clean), and every own check
  passed but `make flat-timing`: SS setup +10.3 ps and FF hold +5.4 ps,
  with one pin over its slew limit at SS inside a tile,
  `u_tile_4/hold4071/A` at 339.1 ps against 320 ps (FF passes). The
  floorplan check there is f8e7091's, which still let channels up to
  12.048 um pass. Figures rest on the SRAMs' typical-only models and are
  estimates.
- Run 029 (`runs/029_channel_placement.rst`): `make signoff` from a clean
  clone of 2731ca5, whose placement keeps every tile channel at 11.964 to
  12.000 um, overflowed at the flow's first global route (839, GRT-0116)
  at the tile array's north-west corner, at 7 and at 8 threads.
- Run 030 (`runs/030_port_buffers.rst`): the cause of flat timing's slew
  pin, and a trial tile run with every port buffer next to its pin (tile
  SIGNOFF PASS, setup +17.6 ps, hold +12.4 ps, 4 threads).
- Run 031 (`runs/031_gap_mouth.rst`): two placement trials with a partial
  blockage at the array gap's mouth, judged at the first global route on
  run 029's floorplan; the one committed routed with no overflow left.
- Run 032 (`runs/032_full_run.rst`): `make signoff THREADS=8` in a clone
  of 137e5c1, moved to 478e5df before its global-route stage: tile SIGNOFF
  PASS (setup +17.6 ps, hold +12.4 ps); the top's first global route had
  no overflow, the global-route stage ended at setup -83.7 ps on
  `u_tile_4/scan_in[0]` alone and hold +16.4 ps, detailed routing ended
  with 0 violations, and rounds 1 and 2 of the post-route stage ended with
  their whole routes clean; it was stopped before round 3, with no top
  sign-off yet.
- Run 033 (`runs/033_port_skew.rst`): 484f760's flow up to the
  global-route stage at 8 threads. On the router's parasitics the input
  stream's port registers stood 65 ps after the output unit's at SS
  (7 ps apart at the tree stage); with f084ffb's global-route hook the
  south group took two pad buffers and the port registers ended the stage
  at -19.2 to +28.3 ps about their mean (484f760: -22.5 to +35.4 ps), with
  hold -5.1 ps at FF on a scan input left to the post-route rounds.
- Run 034 (`runs/034_routed_port_skew.rst`): run 033's global route with
  f084ffb's hook, routed in detail at 14 threads (0 violations, 1 h 40
  min); `signoff run --only clocks` on that routed database passes, port
  registers 39.0 ps (SS), 38.7 ps (TT) and 37.6 ps (FF) from their mean, 0
  of 839 over 50 ps. Post-route round 1 (b8264d2) read them at -28.5 to
  +39.6 ps about its SS mean, added no delay buffer and ended at setup
  +10.3 ps and hold +8.2 ps on the flow's view; on its routed database
  the same check passes at 39.8 ps (SS), 39.4 ps (TT) and 38.3 ps (FF).
  Round 2 swapped 19 clock drivers of late port registers and ended at
  setup +0.9 ps and hold +17.6 ps on the flow's view; after its route,
  round 3's swaps left setup at -18.3 ps at SS on 13 `wd_in` pins of the
  SRAM `u_node_store.u_node_bank_3.u_macro` (flow's view, an estimate).
  The slew repair's route, the final stage and sign-off had not run.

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
| Setup at SS 0.63 V 100 C, 1.0 GHz | WNS >= 0 | +9.9 ps routed | +7.9 ps routed; flat timing +10.3 ps | sign-off and `make flat-timing` in run 028 (`make signoff`, commit eb0d7d7) |
| Hold at SS and FF | >= 0 | +11.1 ps (FF) | +5.4 ps (FF, both modes), +29.7 ps (SS); flat +5.4 ps (FF) | sign-off in run 028 |
| Product rate | 1 every 8 cycles | 8 cycles | | tile bench `workload` |
| Compression rate, sustained | <= 9,500 cycles | | 8,204 cycles | top bench `workload`, sign-off in run 028 |
| Product latency, store read to write-back | <= 72 cycles | | 60 cycles | `make latency` in run 019 |
| Vt mix, RVT / SLVT | >= 35% / <= 35% | 76.8% / 0.3% | top's own cells 82.9% / 4.8% of 52,191; block 78.1% / 1.2% of 252,127 cells | `scripts/vt_mix.py` in run 019 |
| Static IR drop | 1.0% tile, 2.0% top | 0.50% | 1.53% VDD (at `u_tile_7`), 1.85% VSS (at `u_sched.u_work_0`) | sign-off in run 028 |
| Utilization at start | 60% tile, 52% top | 59.9% | 52.9% | runs 001, 010 |
| Plain channels between tiles | at most 12 um | | missed by 0.036 um: 11.964 to 12.036 um, the widest between `u_tile_3` and the core's east edge, nine of 12 over 12 um (`signoff/pending`); main's placement gives 11.964 to 12.000 um in its floorplan, not yet routed | floorplan check of 2731ca5 on run 027's final top database (run 028 keeps its placement); CI's top floorplan |
| Cells | about 24,000 a tile, 18,000 top in the specification, the top corrected to about 42,000 in `doc/plan.rst` (the lock's 36,000 cells are the synthesis ceiling of sign-off's design check) | 23,762 | 42,444 | synthesis, sign-off in run 019 |

The top's own logic is over its estimate: the node store's presence bits, the
output FIFO with its input register and the add unit's two 260-bit candidates
take most of it (see `doc/units.rst` and `doc/sched.rst`). Rows that name
run 028 come from its `make signoff` at eb0d7d7 (the tile's layout is run
027's, the top's run 027's route after the three post-route rounds, the
slew repair and the last swaps); the other rows come from run 019 (`make
signoff` at commit 7d710b6) unless they name another run. The sustained
power of the top is 198.6 mW at TT on the bench's `workload` run (sign-off
in run 028, an estimate).

## Closed and open

Closed: the specification and review table, the reference model, the RTL of
both levels at full size and its freeze, the benches (all runs pass,
resets from random and all-ones starts among them; the top's catch 26 of 30
mutants and 19 of 20 in control logic and cover 100% of lines in
run 019's sign-off run), the four-state reset check on both
levels' RTL, the tile's flow to GDS and its sign-off, the scan chains of
both levels and their shift check, `scan_en` timed in shift mode, the
top's floorplan with the input stream on the west edge and the output
stream on the east edge (its tile channels are open, below), its power grid and static IR drop, reserved M7
tracks, placement, clock tree, global and detailed routing, the post-route
stage with added cells, its three rounds and the slew repair after them,
setup and hold of the top in both modes at every corner, slew and capacitance, clock slew, DRC, LVS, the top's GDS, the hand-off views with their read-back
(`make handoff`), the integration notes (`doc/integration.rst`), the top's
size estimate (`doc/plan.rst`), the premise of the two scan multicycles
(`make flat-timing` proves every SE pin at 0 in the functional mode: 19,475
pins in runs 027 and 028), and CI.

Open, each with its figure in `signoff/pending` or the run records:

- Port-register clock skew. Sign-off holds every register on a port path
  within 50 ps of their mean clock arrival at each corner. `make signoff`
  from a clean checkout of 484f760 misses it at SS (61.8 ps,
  `u_stream_out.skid_entry[55]`, 185 of 839 registers over), TT (59.7 ps)
  and FF (56.5 ps, `u_stream_out.out_entry[98]`), the output unit's
  registers early (row `buxton_pmb:clocks:port_skew/*` in
  `signoff/pending`). The trunk balances its groups on the tree stage's
  M5 estimate of the clock wires, and the west group's wires are slower
  on the routed layers (run 033). Since f084ffb the global-route stage
  pads the group whose port registers are early, and the post-route
  stage reads both corners and adds delay buffers in up to five passes.
  Run 034's routed layout from it passes sign-off's `clocks` check before
  the post-route rounds (39.0 ps at SS, 38.7 ps at TT, 37.6 ps at FF)
  and after the three post-route rounds (38.0, 38.1 and 37.3 ps);
  the final layout of that flow has not been signed off, so the row
  stays. Run 028's layout passed this check (39.1 ps at SS).

- Setup at an SRAM's write-data pins in run 034. After the three
  post-route rounds the flow's view of run 034 reads setup -18.3 ps at SS
  on 13 `wd_in` pins of `u_node_store.u_node_bank_3.u_macro`; the slew
  repair's estimate leaves 8 of them. Whether the final layout keeps the
  miss is not known, since the run has not reached sign-off; nothing in
  the flow was changed for it.
- Tile channels. The requirements allow plain channels of at most 12 um.
  Run 027's placement, which run 028 keeps, has nine of its 12 channels
  over that (12.012 um, and 12.036 um between `u_tile_3` and the core's
  east edge; row `floorplan_channels` in `signoff/pending`), and the
  floorplan check of 2731ca5 fails on it. Since 2731ca5 the flow places
  every channel at 11.964 to 12.000 um (CI's floorplan shows it); the
  placement that followed overflowed at the first global route in run 029
  at the tile array's north-west corner, and since 137e5c1 a partial
  placement blockage keeps that corner for wiring during global placement
  (run 031), and since 478e5df the router keeps clock nets on M5 to M7.
  Run 032 is the full run with both.
- Flat timing (`make flat-timing`, both final netlists flat with
  sign-off's SPEFs) fails on run 028's files at SS on one pin inside a
  tile, `u_tile_4/hold4071/A` at 339.1 ps against its 320 ps limit, which
  the top's sign-off does not show; setup +10.3 ps at SS and hold +5.4 ps
  at FF pass. Its driver is `u_tile_3`'s `dn_valid` buffer, which stood
  72 um from its pin, and the tile's view ends its clock-to-output arcs at
  that buffer, so the wire behind the port was left out of the top's
  timing (218.1 ps at the pin there). Since 137e5c1 every port buffer of
  the tile stands next to its pin (run 030); run 032's layout is the first
  with it (row `flat_timing` in `signoff/pending`).
- A weakness of the timing views, which only flat timing measures: the
  views' clock-to-output arcs end at each port's driver, not at the port
  (on the tile a few femtofarads of wire since 137e5c1; on the block's
  own outputs up to 93.0 ps of slew and 36.3 ps of delay on run 028's
  files, `doc/integration.rst`);
  they are written at a sharp clock edge; and the block's own hand-off view keeps the timing model's scalar input figures
  (the top's SDC holds path exceptions, which the re-timing of
  `flow/common/view_constraints.tcl` refuses). The tile's views have carried
  the SDC's derates as tables over the clock's and the pin's slew since
  acfc944 (`runs/025_full_run.rst`).
- Flow-only timing of the `scan_in` ports: the flow times the paths from
  the `scan_in` ports into the tiles' `scan_in` pins at one cycle, while
  sign-off's modes give them the shift period, so every repair chases
  `u_tile_4/scan_in[0]` (-65.3 ps at global route in run 027, -1.6 ps on
  the post-route view in run 028). Changing it changes the flow's SDC and
  both levels' runs.
- The clock tree. The top's trunk (56dc978) is balanced by hand at the
  slow corner and adds about 150 ps of clock latency at SS. The SRAM clock
  taps use the wire between two tap buffers as a delay element (up to
  200 um, unbuffered), whose delay the router decides: in run 027 the
  eleven SRAM clock pins came out 42.4 to 91.5 ps before the flops' mean
  (60 ps wanted).
- The grid's two defects that the post-route stage mends (the VSS rail on
  the tiles' south halo edge, fed only between the tiles, and M9 via
  enclosures outside their straps at the tiles' halos) stay in the grid
  scripts; fixing them there changes the floorplan and needs a whole new
  top run.
- DRC ran on 279 of the die's 1,395 windows, the share that sign-off
  draws; the die has not been checked whole.
- A whole run takes about seven hours here (run 027: 6 h 45 min with 8
  threads; run 028's slew repair adds about 1 h 10 min), most of it in
  the four whole detailed routes (the flow's, one for each of rounds 1 and
  2, and the slew repair's, about 1 h 5 min each).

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
its two fault cases (`make m7-faults`), the scan-in fan-out and scan select
checks of flat timing on their four cases (`make scan-cone-faults`), the
tile views' re-timed input constraints on their three cases (`make
view-constraint-faults`), the tile's abstract, the top's synthesis and
floorplan, the top's floorplan check on that floorplan and on 15 copies of
it with one fault each (`make floorplan-faults`), and `signoff run --early`
on both levels.
`.ci/run` calls it. It took 41.9 minutes on a clean clone of commit
0c19314, with an empty HOME and its default 8 threads on 7 cores beside a
detailed route on the other eight, and every step passed (15.2 minutes on
478e5df). The commits after 0c19314 change the post-route stage's
scripts, which `make ci` does not run, the pending list's text and
documents; `make ci` has not been run on them here.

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
The post-route stage runs three rounds by default (see `doc/flow.rst`);
`PMB_ECO_ROUNDS=1` on make's command line ends it after round 1. Both
sign-off runs of `make signoff` write their figures to `runs/signoff.csv`
(`--record`). In the work folder of run 019, `make signoff` took 1 h 41
min with 12 threads once the flow was up to date. `THREADS` sets the
flow's threads, whose results repeat only at a fixed count, and
`SIGNOFF_THREADS` (by default `THREADS`) the sign-off command's jobs.
`make release` then runs `signoff run --release` on both levels, on the
files that `make signoff` left.
Other targets: `make tile-final` (the tile to GDS), `make top-cts`,
`make top-grt`, `make top-final`, `make lint`.
