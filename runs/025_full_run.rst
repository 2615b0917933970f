025 Full run at cb35c6e, 9d2f290, then 2e22ecd
==============================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 TILE_CPUS=0-7 TOP_CPUS=0-7``
in a clean clone of commit cb35c6e with an empty HOME, whose work folder
is run 024's (moved, not copied). Commit cb35c6e differs from run 024's
56dc978 in the flow only in ``eco_insert.tcl`` (no buffer removal in the
post-route setup repair, ``024_full_run.rst``); every other input of the
stages is byte for byte the same, the functional SDC included. Before the
start each stamp's hashes were compared with the clone's files: only the
post-route stage's stamp (``eco.sha``) differs, on ``eco_insert.tcl``.
So ``make`` takes run 024's stages up to the detailed route as current
and starts the post-route stage from run 024's ``5_3_fillcell.odb``.
Every invocation and stop is logged beside the clone.

First invocation (15:40 UTC on 2026-12-28)
------------------------------------------

Round 1 of the post-route stage, in the stage's reports (SS setup on the
extracted wires, FF hold):

==============================  =========  =========  ========  ==========
Point                           Setup WNS  Setup TNS  Hold WNS  Slew pins
==============================  =========  =========  ========  ==========
routed (before the swaps)       -109.4     -4,174.6   -1.6      14
after 652 threshold swaps       -40.5      -238.7     -1.6      14
after slew repair (4 buffers)   -9.2       -18.9      -2.2      0
after setup repair              +5.3       0          -2.2      0
after hold repair (26 buffers)  +5.3       0          +8.1      0
==============================  =========  =========  ========  ==========

Its insert stage repeated the diagnosis run of ``024_full_run.rst`` line
for line (the same report): 38 cells and 81 nets for the incremental
detailed route, 67 rail jumpers, no clock edit.

Round 1's incremental detailed route (81 nets, every other wire kept)
stopped 23 minutes into its first pass, at 50% of the die and 376
violations, with ``[ERROR DRT-1231] Pin u_mul_tail.product\[236\]$_DFF_P_/SE
does not have access point`` (``eco_route.tcl`` line 35); ``make signoff``
exited 2 at 16:17 UTC.

The flop had not moved: it is on none of the round's 38 changed cells, 81
nets or 652 swaps, nor beside one. Pin access run again on the round's
database gives its SE pin the access point that the flow's detailed route
stored (x 104.733 um) and no pin without one (``#stdCellPinNoAp = 0``).
The router raises DRT-1231 when a pin's shape lies in its routing window
but none of the pin's access points does; the SE pin's M2 shape runs from
x 103.729 to 104.747 um. If the first pass's windows are 7 gcells of
0.57 um from the origin (the log gives the gcell grid, not the windows),
an edge falls at 103.74 um, between the two. The flow's detailed route of
the same placement had routed this pin with every net unrouted; the
failure came only in the mode that keeps the other wires.

Commit 9d2f290 routes every signal net again from its guides in the
post-route rounds (the guides of all nets are in the database: 576,047
against the flow's 575,969), as the flow's detailed route does, and checks
antennas after it. The cost is about the same: the incremental route's
first passes already covered the whole die (2 h 15 min in run 022; the
flow's whole route took 2 h 31 min in run 024).

Second invocation (16:37 UTC, commit 9d2f290)
---------------------------------------------

The clone was moved to 9d2f290, which changes ``eco_route.tcl`` and a
document only; the post-route stage starts again from
``5_3_fillcell.odb``.

Round 1's swaps and insert repeated the first invocation's reports. Its
detailed route removed the wires of 52,238 signal nets and routed them
again from their guides: 22,149 violations after the first pass (the
flow's route had 21,956), 3,844 after the second, 0 at the end, 2 h 14 min
in the router at a peak of 29.0 GB, 8,374 s for the session, and no
antenna violation. On its extracted wires (round 2's first report) setup
is -41.6 ps at SS on 23 endpoints, all SRAM write data into
``u_node_store.u_node_bank_3`` (worst ``wd_in[231]``), hold -1.4 ps at FF
on 6 endpoints of ``u_stream_in.const_data`` and 4 pins are over their
slew limit. The round's own view had +5.3 ps and +8.1 ps on the old
wires: the new route moved those paths. The stage report of the same
layout puts ``u_node_bank_3``'s clock pin 104.7 ps before its target
(618.6 ps against 723.3 ps), where the other ten SRAMs are within 32 ps,
which is where the write-data misses come from. At global routing the
stage had moved that SRAM's clock tap, the only one moved, from 56.5 ps
after its target to 6.5 ps before it on the router's parasitics
(``FLW-0763`` in ``5_1_grt.log``, run 024's stage); the router's clock
delays came out about 113 ps above the extracted ones on the registers'
mean (896.7 against 783.3 ps), and the moved tap lost more than the mean.

Round 2 swapped 50 cells (setup still -41.6 ps), then its insert stage
stopped: after two clock drivers of late port registers went to a faster
threshold (``replace_cell``), the slew repair refused with ``[ERROR
EST-0104] inconsistent parasitics state`` (``eco_insert.tcl`` line 364);
``make signoff`` exited 2 at 19:10. The script already made the placement
estimate again and read the SPEF again after its other edits outside the
repair commands; commit 2e22ecd does the same after these swaps. Run on
round 2's swap database with that commit, the stage went through: setup
repair from -41.6 ps on 40 endpoints to +15.6 ps (31 cells resized, one
buffer), hold repair to +9.7 ps at FF (one buffer; RSZ-0064 left some
endpoints inside the 20 ps margin), setup +6.4 ps after it, 3 slew pins
left, 462 cells and 933 nets for the detailed route.

Round 1's layout timed on its own
---------------------------------

A copy of the clone and work folder (``run025r1``) finished round 1's
layout alone (``make top-final PMB_ECO_ROUNDS=1``, 6 threads) and ran
``make flat-timing`` on it, beside round 2. This layout is not the run's
result; it shows where round 1 leaves the block. The stage report on the
extracted SPEF: setup -41.6 ps at SS (23 endpoints), hold -1.4 ps at FF
(6), hold +35.3 ps at SS, 249,842 cells. Flat timing (both levels' final
netlists flat, the flow's SPEFs):

::

    PASS scan-in fan-out              8 scan_in ports reach 8 endpoints, each the SI pin of a scan flop with SE held at 0
    PASS scan selects                 19475 SE pins (19445 scan flops, 30 clock gates), each held at 0
    FAIL slew and capacitance         4 pins over their slew limit, 0 over their capacitance limit, such as _39858_/C 324.5 against 320.0, ...
    FAIL setup all                    WNS -41.6 ps, TNS -310.9 ps, worst u_node_store.pending_valid$_SDFFE_PP0P_/QN -> u_node_store.u_node_bank_3.u_macro/wd_in[231]
    FAIL setup tile start or end      WNS -28.7 ps, ... worst g_scan[7].u_lockup_mid.q$_DLATCH_N_/Q -> u_tile_7/a_stage[1][0]$_DFF_P_/SI
    PASS hold all                     WNS 42.7 ps (SS)
    flat timing slow: FAIL (3)
    PASS slew and capacitance         0 pins over their slew limit (FF)
    PASS hold all                     WNS 2.1 ps, TNS 0.0 ps, worst s_axis_tdata[193] -> u_stream_in.const_data[193]$_DFFE_PP_/D
    flat timing fast: PASS

No ``rst_n`` pin of a tile is over its limit any more: the four slew pins
are top cells at 320.4 to 324.5 ps, which round 2's repair sees (3 left on
its view). The setup miss into ``u_tile_7``'s scan chain is a path from a
lockup latch to a flop's SI pin inside the tile, which the flat check
times at one cycle; it is open until a layout of the whole stage is timed.

Third invocation (19:21 UTC, commit 2e22ecd)
--------------------------------------------

The clone was moved to 2e22ecd. Since the post-route stage's stamp covers
``eco_insert.tcl``, the whole stage starts again from
``5_3_fillcell.odb``; round 1's code path is unchanged by the commit, so
its route is expected to come out as in the second invocation.

It did: round 1's swaps and insert gave the same reports, its detailed
route the same violation counts pass by pass (22,149, 3,844, 3,025, ...,
0) and no antenna violation in 8,573 s, and ``5_4_eco_routed.odb``
(21:53 UTC) has the same SHA-256 as the second invocation's. The run was
stopped with SIGTERM at 21:54 in round 2's first session, so that the
session ends between runs; round 2's older files (the second invocation's
and the insert trial's) were removed, and the next invocation starts
round 2 from its swaps. Left to run: round 2 (about 2 h 40 min), round 3
and the final stage (about 20 min), the hand-off, both sign-off runs and
the own checks (about 2 h 15 min).

Picture of round 1's layout, finished alone (``flow/buxton_pmb/image.tcl``
on that copy's ``6_final.odb``, reduced to 32 colours as ``make
top-image`` does): ``025_round1_final.png``.

Fourth invocation (22:15 UTC on 2026-12-28)
-------------------------------------------

``make signoff`` in the same clone, unchanged at 2e22ecd, started round 2
from its swaps. Its insert stage swapped the clock drivers of two late port
registers, repaired setup (40 endpoints) and hold (433 endpoints, 1 hold
buffer) and gave 462 cells added, resized or moved; its whole detailed
route started at 22:24 UTC. It routed with 0 violations in 9,528 s (the
counts 22,111, 3,857, 2,887, 120, 5, 1, 1, 0), and the insert stage's own
report read setup +6.4 ps at SS and hold +9.7 ps at FF on the flow's
view before it.

Round 3's swap session then aborted after 3 minutes (01:06 UTC, make
exit 2): an assertion in the timer's vertex table
(``std::vector::operator[]``, ``__n < this->size()``) inside
``sta::Properties::getProperty(sta::Path*, ...)``, just after
``FLW-0779 3998 tile input pins held at 10 ps of setup``. Round 3 is the
first to run that code (added in 7d710b6, after run 019's round 3). Its
setup loop called ``find_timing_paths`` twice, once for the failing
endpoints and once for the tile input pins, and only then read the
first call's paths. The timer owns the paths of one call and deletes
them at the next (OpenSTA's ``Search::findPathEnds`` starts by deleting
the previous call's path groups), so the first call's paths were read
after they had been freed. Commit b92f222 reads each call's pins before
the next call; rounds 1 and 2 make a single call and choose the same
cells with it. Since the post-route stage's stamp covers ``eco.tcl``, a
``make signoff`` at b92f222 starts the post-route stage again from round
1, two whole detailed routes (about 5 h) before round 3.

Probe: round 3 with the mended session
--------------------------------------

To learn what round 3 and sign-off make of round 2's layout, the same
clone ran ``make signoff`` with b92f222's ``eco.tcl`` in its working tree
(THREADS=7, SIGNOFF_THREADS=7, CPUs 8 to 14, beside run 026). This is a
probe, not a run of one commit. A first try held the post-route stamp
with ``make -o``; round 3 ran (02:31 UTC), but the hand-off's sub-make,
which does not inherit ``-o``, stamped the stage again and began round 1,
and was stopped by hand at 02:51. Round 1's swap database and its reports
were restored from a copy of the folder taken at 02:27, ``eco.tcl`` and
the stamp went back to 2e22ecd, the overwritten ``5_route.odb`` was
removed, and round 3's database (made by b92f222's session) was kept;
``make signoff`` then went on from the M9 patches (02:53 UTC).

Round 3's session on round 2's extracted layout (``5_6_eco.rpt``):

==========================  =========  =========  ========  ==========
Point (flow's view)         Setup WNS  Setup TNS  Hold WNS  Slew pins
==========================  =========  =========  ========  ==========
before round 3              -19.2      -30.4      +8.5      0
after round 3 (16 swaps)    -1.5       -1.5       +8.5      0
==========================  =========  =========  ========  ==========

Its reference pin for the port budgets is
``u_sched.u_addsub.b_q[68]$_DFF_P_/CLK``; three port registers' clock
drivers went to the next faster variant (up to +46.3 ps from the mean,
``u_stream_out.gen_entry[1].stored[2]``). The one setup miss left is
``u_node_store.u_node_bank_3.u_macro/wd_in[231]`` (-1.5 ps), write data
into the SRAM whose clock pin round 1 found 104.7 ps early.

The rest of ``make signoff`` (M9 patches, final stage, hand-off, both
sign-off runs with 7 jobs, own checks) ended at 05:13 UTC with two failed
steps:

- ``signoff run signoff/pmb_tile.toml``: SIGNOFF PASS (27 checks passed),
  on the tile's run 025 layout.
- ``signoff run signoff/buxton_pmb.toml``: SIGNOFF FAIL, 28 checks passed
  and ``slack`` failed: setup at SS in the functional mode -1.483 ps,
  ``u_node_store.pending_valid`` to
  ``u_node_store.u_node_bank_3.u_macro/wd_in[231]``, 1 of 18,039
  endpoints, the figure that round 3 left on the flow's view. Hold +8.5 ps
  at FF, +44.7 ps at SS; DRC (3 of 3), LVS, routing, IR drop (1.84%),
  clocks, electrical and every other check passed. Paths through the
  SRAMs are estimates (typical-only models).
- Own checks: Vt mix, floorplan, reserved M7 tracks, latency, scan shift
  of both levels and the four-state check passed. ``make flat-timing``
  passed at FF (hold +8.5 ps, no slew pin over its limit) and failed at
  SS on three items: setup -19.3 ps on ``g_scan[7].u_lockup_mid`` to
  ``u_tile_7/a_stage[1][0]/SI`` (the path of the views probe below,
  -28.7 ps on round 1's layout), and one pin over its slew limit,
  ``u_tile_4/hold4071/A`` at 343.0 ps against 320 ps, a hold buffer inside
  the tile behind one of its input pins; hold at SS +44.5 ps.

So on round 3's layout the top misses sign-off by one SRAM write-data
endpoint, and flat timing by the lockup path into ``u_tile_7``, which the
tile's view of 2e22ecd hides from the flow, and by one slew pin inside a
tile. Run 026 carries the re-timed views (acfc944) and b92f222.

Probe: the tile's input figures against flat timing
----------------------------------------------------

Round 1's flat miss into ``u_tile_7`` was traced on the copy of round 1's
layout (``sta`` sessions beside the run, not part of it). The path runs
from the lockup latch ``g_scan[7].u_lockup_mid`` (opened by the falling
edge, 1238.3 ps at SS) through three top buffers to ``u_tile_7/scan_in[1]``
(1498.5 ps, 63.7 ps of slew), then inside the tile through seven BUFx2,
six of them hold buffers, to ``a_stage[1][0]/SI``:

==========================================  ===========  ==================
Timing of the same files at SS              Slack        scan_in[1] setup
==========================================  ===========  ==================
Flat (``make flat-timing``'s reading)       -28.7 ps     (inside the tile)
Top on the tile's view of 2e22ecd           +9.0 ps      -34.6 ps (fall)
Top on the re-timed view (next commit)      -27.8 ps     table, -1.2 ps at
                                                         63.7 ps, 21 ps clock
==========================================  ===========  ==================

The tile alone, with its SDC, an input delay of 0 at ``scan_in[1]`` and no
clock uncertainty, gives back the view's -34.6 ps only with the derates at
1 and a sharp edge; with the SDC's derates (5% on 193.6 ps of data and
246.3 ps of clock inside the tile) it is -12.6 ps, and at 63.7 ps of
input slew +9.6 ps. ``write_timing_model`` writes the checks without the
derates, and the top applies its derates to a view's delay arcs only. At
FF, hold from ``u_tile_4`` into ``u_tile_5/up_n[9]`` is +44.2 ps on the old
view, +34.8 ps on the re-timed one and +30.2 ps flat. The re-timing ran on
the copy's routed tile at SS, TT and FF (540 figures each, every model
figure given back within 0.5 ps) and on its placed tile at SS.
