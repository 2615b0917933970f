# Buxton-PMB

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation (width 5,
x^5, 8 full and 60 partial rounds) over the BN254 scalar field. Leaves and
configuration arrive on a 256-bit AXI4-Stream, and every internal node leaves
on a second one with its level, position and tree number. All field products
run through a word-serial Montgomery multiplier built as a chain of eight
identical hardened tiles (`pmb_tile`), scheduled by eight permutation contexts
in the top (`buxton_pmb`) with 11 SRAM macros. The block is hardened on ASAP7
at 1.0 GHz with OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed top, run 019](runs/buxton_pmb_final.png)

**Status: release 1.0 is commit 002a67b (run 022). Its `make signoff`
from a clean checkout passed as one run, and `signoff run --release` gives
SIGNOFF PASS on both levels there. One miss is known since: three pins
over their slew limit behind the tiles' `rst_n`, which the flat check of
a later commit finds on that layout (see Open), so closure is not
complete.** Run 022 is `make signoff THREADS=8 SIGNOFF_THREADS=12` from a
clean checkout of 002a67b (`runs/022_release_run.rst`). Its final layout
is run 019's (the same DEF, netlist and SPEF but for the SPEF's date line),
and so are its figures:

- `make signoff`'s second invocation in that clone (flow stages up to date
  by their content stamps, views, sign-off and own checks run again)
  printed `signoff: every step passed`: `signoff run
  signoff/pmb_tile.toml --record` SIGNOFF PASS (27 checks passed), `signoff
  run signoff/buxton_pmb.toml --record` SIGNOFF PASS (29 checks passed,
  setup +5.143 ps, hold +4.218 ps), and every own check passed, flat
  timing among them (SS setup +4.9 ps, FF hold +1.9 ps). Its first
  invocation had lost the top's routing check to the out-of-memory killer
  while a second top sign-off run stood beside it.
- `signoff run signoff/pmb_tile.toml --release` and `signoff run
  signoff/buxton_pmb.toml --release` (`make release`'s two commands, run
  by hand at 002a67b on the same files): SIGNOFF PASS on both, 28 and 30
  checks passed.
- The layout carries three pins over their slew limit behind the tiles'
  `rst_n` (up to 450.3 ps against 320 ps), which neither sign-off nor that
  commit's checks see; the present `make flat-timing` (commit 7bc2760)
  fails on them on run 022's own files (see Open).
- Run 024, the full run at 56dc978 that was to remove them, stopped in the
  post-route stage's round 1 on a global-route error (GRT-0703) after a
  clean detailed route (`runs/024_full_run.rst`): the setup repair's
  buffer removal on a routed database. Run 025 goes on from its detailed
  route without buffer removal (cb35c6e), with the rounds' detailed
  route made a whole one (9d2f290) after the incremental one stopped on
  DRT-1231, and with round 2's insert stage mended (2e22ecd) after it
  stopped on EST-0104 (`runs/025_full_run.rst`). It was stopped after
  round 1 (its routed database the same bytes in two invocations) and has
  not reached sign-off. Round 1's layout, finished
  alone in a copy, has no `rst_n` pin over its slew limit in flat timing
  (four other pins at 320.4 to 324.5 ps against 320), flat hold passes at
  both corners (+2.1 ps at FF), and setup misses by 41.6 ps at SS on SRAM
  write data into `u_node_bank_3`, whose clock pin came out 104.7 ps
  early, and by 28.7 ps on one scan path into `u_tile_7`. Round 2 routed
  clean; round 3 aborted in its first session on a freed timing path
  (mended in b92f222). A probe that ran round 3 with b92f222's session and
  the rest of `make signoff` at 2e22ecd gave SIGNOFF PASS on the tile and
  SIGNOFF FAIL on the top on one item, setup -1.5 ps on SRAM write data
  into `u_node_bank_3` (28 other checks passed: DRC, LVS, IR drop 1.84%,
  hold +8.5 ps among them); flat timing passed at FF and failed at SS on
  the lockup path into `u_tile_7` (-19.3 ps) and one slew pin inside
  `u_tile_4` (343.0 ps against 320). Every other own check passed.
- Run 026 (b92f222, then 0df058d and 12df379) built the top again from
  placement on the re-timed tile views of acfc944, which show the flow the
  lockup path; its first two invocations stopped in the global-route
  stage on GRT-0116, and its work folder was lost during the third,
  before that stage ended (`runs/026_full_run.rst`). Run 027 is `make
  signoff` from a clean checkout of a45f146 (the flow of 12df379): on
  the same first route as run 026, the global-route stage's whole second
  route (12df379) came out clean, with every SRAM clock pin 42.4 to
  91.5 ps before the flops' mean (60 ps wanted), and its repair left
  setup -65.3 ps on `u_tile_4/scan_in[0]` alone and hold +5.8 ps; its `make
  signoff` ended at 00:05 UTC, 6 h 45 min after it started: the tile
  gives SIGNOFF PASS (26 checks), the top SIGNOFF FAIL on the electrical
  check alone (7 of 13 items; 27 checks passed, slack 36 of 36 items),
  the floorplan check of e4fbc07, run alone on the final top
  database, passed (utilization 53.6%, 54,594 routed signal nets none
  above M7), but it let channels up to 12.048 um pass: that layout's plain
  channels are 11.964 to 12.036 um, nine of them over 12 um, and the
  present check fails on them (see the target table), and flat
  timing fails on slew (18 pins at SS up to 345.6 ps, 2 at FF, against
  320 ps) with setup +5.2 ps at SS and hold +13.5 ps at FF
  (`runs/027_full_run.rst`). It was not analysed further.

Run 019 is `make signoff` at commit 7d710b6 on the work folder that
holds run 017's routed top and the post-route stage's rounds 1 (run 018)
and 2 (run 018b) on it, with round 3 run again at that commit:

- `signoff run signoff/pmb_tile.toml`: SIGNOFF PASS (27 checks passed, 7
  not applicable), setup +9.857 ps, hold +11.068 ps; the tile's layout is
  run 017's.
- `signoff run signoff/buxton_pmb.toml --record`: SIGNOFF PASS (29 checks
  passed, 5 not applicable, drc on 279 of the die's 1,395 windows): setup
  +5.1 ps at SS, hold +4.2 ps at FF, every port-register skew within 50 ps
  (49.1 ps at SS), clock slew 23.4 ps against 60, slew and capacitance met,
  IR drop 1.53% (VDD) and 1.84% (VSS) against 2.0%, DRC and LVS clean.
- The project's own checks: Vt mix, floorplan, reserved M7 tracks, product
  latency, scan shift of both levels and the four-state reset check pass;
  flat timing failed by 1.7 ps at SS on one path, `scan_in[5]` into
  `u_tile_5`, so `make signoff` ended with one failed step.
- The 12 read-backs of `make handoff` pass on run 019's views.
- Run 020 timed run 019's files again with the constraints of commit
  002a67b, which give the `scan_in` ports the shift period in the
  functional mode (no flop selects its scan input there; `make
  flat-timing` proves that each port reaches only such SI pins): flat
  timing passes at SS (setup +4.9 ps, hold +12.5 ps) and FF (hold
  +1.9 ps), and sign-off's slack, exceptions, constrained and sdc checks
  pass with run 019's setup and hold figures
  (`runs/020_scan_in_ports.rst`).
- Run 021 found, timed flat, three pins over their slew limit in run 019's
  layout, the first buffers behind `rst_n` in `u_tile_1` to `u_tile_3`
  (up to 450.3 ps against 320 ps), which the tiles' limitless views hid
  from the flow and from sign-off (see Open; `runs/021_tile_pin_slew.rst`).
  With the check of commit f93b3d0, flat timing fails on run 019's files.

- Run 023 gave the top's clock tree a trunk of its own (commit 56dc978):
  a buffer for each of the three groups of register sinks round the tile
  array, a buffer beside each tile's clock pin, and the eleven sinks above
  them balanced by hand. On run 021's placement, on the slew-limited
  views, hold at global routing went from -93.2 ps to +18.4 ps with 5,000
  fewer clock and hold cells, setup met on every endpoint but one path
  that only the flow times at one cycle, and every flop is clocked within
  97 ps at SS (64 ps at FF) where run 021's tree spread them over 328 ps
  (230 ps)
  (`runs/023_clock_trunk.rst`). Its cost is about 150 ps more clock
  latency. It was not routed in detail.

Release 1.0 is the commit whose whole `make signoff` from a clean checkout
produced the figures below, with `signoff run --release` on both levels
from it: commit 002a67b, run 022. The next candidate has the slew-limited
views of c8a7584, the flat slew check of f93b3d0 and the clock trunk of
56dc978: run 024 reached a routed database with no violations there and
stopped in round 1 of the post-route stage, and run 025 carries it on
(above).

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
| Setup at SS 0.63 V 100 C, 1.0 GHz | WNS >= 0 | +9.9 ps routed | +5.1 ps routed; flat timing +4.9 ps (run 020, commit 002a67b's SDC; -1.7 ps in run 019) | sign-off in run 019 (`make signoff`, commit 7d710b6) |
| Hold at SS and FF | >= 0 | +11.1 ps (FF) | +4.2 ps (FF, both modes), +12.3 ps (SS) | sign-off in run 019 |
| Product rate | 1 every 8 cycles | 8 cycles | | tile bench `workload` |
| Compression rate, sustained | <= 9,500 cycles | | 8,204 cycles | top bench `workload`, sign-off in run 019 |
| Product latency, store read to write-back | <= 72 cycles | | 60 cycles | `make latency` in run 019 |
| Vt mix, RVT / SLVT | >= 35% / <= 35% | 76.8% / 0.3% | top's own cells 82.9% / 4.8% of 52,191; block 78.1% / 1.2% of 252,127 cells | `scripts/vt_mix.py` in run 019 |
| Static IR drop | 1.0% tile, 2.0% top | 0.50% | 1.53% VDD (at `u_tile_7`), 1.84% VSS (at `u_sched.u_work_0`) | sign-off in run 019 |
| Utilization at start | 60% tile, 52% top | 59.9% | 52.9% | runs 001, 010 |
| Plain channels between tiles | at most 12 um | | missed by 0.036 um: 11.964 to 12.036 um, the widest between `u_tile_3` and the core's east edge, nine of 12 over 12 um (`signoff/pending`); the mended placement gives 11.964 to 12.000 um in its floorplan | present floorplan check on run 027's final top database; CI's top floorplan |
| Cells | about 24,000 a tile, 18,000 top in the specification, the top corrected to about 42,000 in `doc/plan.rst` (the lock's 36,000 cells are the synthesis ceiling of sign-off's design check) | 23,762 | 42,444 | synthesis, sign-off in run 019 |

The top's own logic is over its estimate: the node store's presence bits, the
output FIFO with its input register and the add unit's two 260-bit candidates
take most of it (see `doc/units.rst` and `doc/sched.rst`). Every figure of
the table comes from run 019 (`make signoff` at commit 7d710b6 in the work
folder, 12 threads) unless the row names another run; the tile's layout is
run 017's, the top's is run 017's route after the three rounds of the
post-route stage. Run 022, `make signoff` from a clean checkout of
002a67b, came out with the same layout and gave the same figures (its
release commands pass on both levels, and its second invocation passed
every step, see Status). The sustained power of the top is 198.3 mW at TT on the
bench's `workload` run (sign-off in run 019, an estimate), 179.1 mW of it
in the tiles and SRAMs.

## Closed and open

Closed: the specification and review table, the reference model, the RTL of
both levels at full size and its freeze, the benches (all runs pass,
resets from random and all-ones starts among them; the top's catch 26 of 30
mutants and 19 of 20 in control logic and cover 100% of lines in
run 019's sign-off run), the four-state reset check on both
levels' RTL, the tile's flow to GDS and its sign-off, the scan chains of
both levels and their shift check, `scan_en` timed in shift mode, the
top's floorplan with the input stream on the west edge and the output
stream on the east edge, its power grid and static IR drop, reserved M7
tracks, placement, clock tree, global and detailed routing, the post-route
stage with added cells and its three rounds, setup and hold of the top in
both modes at every corner, port-register skew, slew and capacitance, clock
slew, DRC, LVS, the top's GDS, the hand-off views with their read-back
(`make handoff`), the integration notes (`doc/integration.rst`), the top's
size estimate (`doc/plan.rst`), and CI.

Open, each with its figure in `signoff/pending` or the run records:


- Flat timing (`make flat-timing`, both final netlists flat with
  sign-off's SPEFs): the release run's files pass with its commit's
  check (run 022: SS setup +4.9 ps and hold +12.5 ps, FF hold +1.9 ps),
  but the check of commit f93b3d0, which also looks at slew and
  capacitance, fails on the same layout (run 019's) with the three
  `rst_n` pins below; the row stays pending until a layout passes it.
- Slew at the tiles' `rst_n` pins. Up to commit 002a67b the tile's timing
  views carry no `max_transition` (write_timing_model writes none, and
  OpenSTA applies a library's default limit to output pins only), so
  neither the top's repair nor sign-off's electrical check bounds the slew
  at a tile's pins. On run 019's files, timed flat, the first buffer behind
  `rst_n` sees 349.6, 432.2 and 450.3 ps at SS in `u_tile_1`, `u_tile_2`
  and `u_tile_3` against its 320 ps limit: one BUFx16f drives the tiles'
  `rst_n` through up to 142.5 ps of wire. The release run at 002a67b,
  whose placement and tree came out as run 017's (the same DEF), is
  expected to carry the same three, and its commit's flat check does not
  look at slew. Commit c8a7584 writes the
  cells' limit on every input pin of the views (the block's hand-off view
  too), and flat timing now checks slew and capacitance. The top's flow on
  those views (run 021, to global routing) has no `rst_n` pin over the
  limit, but came out with a different tree and hold at -93.2 ps at
  global routing against run 017's -42.5 ps; with the clock trunk of
  commit 56dc978 on the same placement (run 023) hold there is +18.4 ps.
  Run 024 is the first full run with both; round 1's layout of its
  continuation, run 025, finished alone in a copy, has no `rst_n` pin over
  the limit in flat timing (`runs/025_full_run.rst`).
- A weakness of the timing views, which only flat timing measures, up to
  commit 2e22ecd (run 025's commit): the tile's view gives its input pins
  scalar setup and hold figures timed with no OCV derate and a sharp edge,
  while the top drives them with up to 140.6 ps of slew at SS
  (`u_tile_5/scan_in[0]`, run 019) and applies no derate to a view's
  checks. On run 025's round-1 layout at SS the top's timing on that view
  gives the lockup latch `g_scan[7].u_lockup_mid` into
  `u_tile_7/scan_in[1]` +9.0 ps, and flat timing -28.7 ps. Commit acfc944
  adds `flow/common/view_constraints.tcl`, which writes each input
  figure again with the SDC's derates, as a table over the clock's and the
  pin's slew; on the same files the top's timing on that view gives the
  same path -27.8 ps, and FF hold from `u_tile_4` into `u_tile_5/up_n[9]`
  +34.8 ps against +44.2 ps on the old view and +30.2 ps flat (probes in
  `runs/025_full_run.rst`). No flow run has used those views yet. The
  views' clock-to-output arcs are still written at a sharp clock edge, and
  the block's own view keeps the model's scalar figures (the top's SDC
  holds path exceptions, which the re-timing refuses).
- Closure after release 1.0: the release's layout (run 019's, remade by
  run 022) carries the three `rst_n` slew violations above, so the block
  is not closed against the present checks. Run 024 at 56dc978 stopped in
  round 1 of the post-route stage with `GRT-0703` in the setup repair
  (`runs/024_full_run.rst`): removing a buffer merges two routes that the
  incremental global router read from the database's guides. Without
  buffer removal (cb35c6e) the round repairs setup to +5.3 ps and hold to
  +8.1 ps on the flow's view; its incremental detailed route then stopped
  on `DRT-1231` at a pin whose shape crosses a routing window's edge, and
  the rounds now route every signal net again from its guides (9d2f290).
  Run 025 carries on from run 024's detailed route with both, and with
  round 2's insert stage mended after it stopped on `EST-0104` (2e22ecd;
  `runs/025_full_run.rst`). A whole run takes about 13 hours here (each
  round's detailed route about 2 h 20 min), far longer than a working
  session; making the flow fit a session means repairing before the
  detailed route what the post-route rounds now add, so that their two
  detailed routes go.
- The clock tree. Up to commit 002a67b the tree builder put the register
  sinks round the tile array on one H-tree whose branch points fell over
  the array, where the tree is kept out, so that hub leaves were fed from
  the array's far edge and two neighbouring hub flops were clocked 139 ps
  apart at FF (run 021). Commit 56dc978 gives the tree a trunk of its own
  (run 023: every flop within 97 ps at SS on the router's parasitics, hold
  +18.4 ps at global routing); it has been judged on a routed layout only
  in round 1 of run 025, whose SRAM clock pin of `u_node_bank_3` came out
  104.7 ps before its target (the other ten within 32 ps), which gave
  that round's 41.6 ps setup miss on the SRAM's write data. The trunk is balanced by hand at the
  slow corner; its pads add about 150 ps of clock latency at SS, set by
  the hub's group.
- The grid's two defects that the post-route stage mends (the VSS rail on
  the tiles' south halo edge, fed only between the tiles, and M9 via
  enclosures outside their straps at the tiles' halos) stay in the grid
  scripts; fixing them there changes the floorplan and needs a whole new
  top run.
- DRC ran on 279 of the die's 1,395 windows, the share that sign-off
  draws. A second draw on the release's files (`signoff run
  signoff/buxton_pmb.toml --only drc --seed 2 -j 4` at 002a67b in run
  022's clone, 96 min) passed too, 279 windows with no judged marker
  (`runs/022_release_run.rst`); how far the two draws overlap was not
  determined, and the die has not been checked whole.
- The flow reads the functional SDC with `scan_en` free (`PMB_SCAN_FREE`),
  where two multicycles give ten cycles to the paths from `scan_en` and to
  every SI pin, so that repair does not time shift paths at 1 GHz. Up to
  commit 117bd19 they carried their reasons but no proof. `make
  flat-timing` now checks their premise on the flat final netlists: every
  SE pin of a scan flop or clock gate is at 0 under the functional mode's
  case analysis ("scan selects"), so no SI pin carries captured data there,
  and the shift mode, the only one in which they carry data, runs at the
  ten cycles' 10 ns. `make scan-cone-faults` shows the check failing on an
  SE pin driven by a functional input and on a free `scan_en`. On run
  022's final netlists, in a session that ran this check alone (no
  parasitics), 19,475 SE pins (19,445 scan flops, 30 clock gates) were at
  0; the check has not yet run inside a whole `make flat-timing`.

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
`.ci/run` calls it. It took 16.0 minutes on a clean clone of commit
e4fbc07, with an empty HOME and 7 threads on 7 cores beside a flow run on
the other eight, and every step passed.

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
