028 Slew repair on run 027's layout
===================================

Run 027's top failed sign-off on its electrical check alone, and flat
timing on the same pins. This run carries run 027's layout on through a
slew repair after the post-route stage's third round: ``make signoff
THREADS=8 SIGNOFF_THREADS=12 TILE_CPUS=0-7 TOP_CPUS=0-7`` in run 027's
clone and work folder, moved to the commit named at each invocation. Every
stage up to round 3 was up to date by its content stamps; the M9 patch ran
again (its database is now kept as ``5_6_m9.odb``), then the slew repair,
the final stage, the views, both sign-off runs and the own checks. The
layout keeps run 027's floorplan, made before ``macro_place.tcl`` bounded
the tile channels (``signoff/pending``, row ``floorplan_channels``).

Run 027's slew pins
-------------------

Read in a session of its own on run 027's sign-off files (``final.odb``,
``SS.spef``, the functional SDC), the 18 pins over the 320 ps limit at SS
lie on three nets:

- ``net25161``: ``wire25170`` (BUFx16f, a buffer of round 2's design
  repair) at (251, 120) um drives ``_63868_/B`` and ``_72650_/B`` at
  (108, 145) um through 34.5 fF of wire: 345.6 ps at SS, 341.4 ps at TT and
  340.4 ps at FF, so the wire's resistance sets it, not the corner.
- ``_12779_``: ``_41101_`` (AO21x1) at (57, 66) um drives ``_41102_/C`` at
  (59, 145) um through 19.4 fF of wire: 325.6 ps at SS.
- ``net20075``: ``place20084`` (BUFx10) drives the SE pins of 84 scan flops
  (79.5 to 101.1 fF in all): 15 of them at 320.4 to 322.2 ps at SS.

Round 3's own report (``5_6_eco.rpt``) counted the same 18 before and after
its swaps: the flow saw them, but round 3 only swaps thresholds. Round 2's
design repair had judged its new buffers on their placement estimate
(13 violations before it, 2 after, on round 1's extraction).

First try (a3be258, 02:00 UTC)
------------------------------

The slew session stopped at ``repair_design`` with EST-0104: the placement
estimate and the SPEF had been read before the fillers were removed.
21b4217 reads them after ``remove_fillers`` and the start of the
incremental route.

Second try (21b4217, 02:03 UTC)
-------------------------------

On round 3's extraction the flow's view had 18 slew violations, setup
-1.6 ps on one endpoint and hold +14.9 ps at the fast corner. The design
repair (20% slew margin) found 89 nets over its target, inserted 103
buffers in 85 nets and resized 5 cells; after it: 0 slew violations, setup
-1.6 ps, hold +3.5 ps on the flow's view. 108 cells were added, resized or
moved (legalisation moved none further than 13 um) and 202 nets routed
globally again. The detailed route of those nets alone, with every other
wire kept, stopped in its third pass on DRT-1231 (pin
``u_sched.g_context[4].level_q[1]$_DFF_P_/D`` without an access point), a
net that the repair had not touched, as in run 025. The session then
removed every signal wire and routed the whole design again: 23,390
violations after the first pass, 396 after the fifth, and 394 from the
sixth to the 64th, when the router ended (1 h 5 min, 31.9 GB at its peak).
Of the 394, 282 are metal spacing, 54 shorts and 58 end-of-line or cut
rules, 244 of them against VDD or VSS on M2 and M3. The session stopped
on them (FLW-0813) and wrote no database. Every whole route of rounds 1 and
2 (``eco_route.tcl``, a session of its own on a database written by the
session before) had ended clean; 7ff4714 splits the slew repair the same
way, so that the whole route runs in a fresh session on the written
database.

Third try (7ff4714, 03:57 UTC)
------------------------------

The clone was moved to main's head of the time (7ff4714) by mistake, and
that head also carried 2731ca5's tile placement: at 03:57 UTC the
invocation rebuilt the floorplan and the first two placement steps
(``3_1_place_gp_skip_io``, ``3_2_place_iop``) before it was stopped in
global placement, with ``3_3_place_gp.odb`` and every later database as
run 027 had left them. The slew repair's two sessions were then put on
a45f146's flow as f8e7091 (branch ``layout-028``); at that commit
``make top-floorplan`` rebuilt the floorplan, whose tile places are the
same as those in run 027's ``3_3_place_gp.odb``, the stage stamps were
rewritten from their inputs, and the later databases were touched in
stage order so that ``make`` takes them as up to date. The
``3_1_place_gp_skip_io.odb`` and ``3_2_place_iop.odb`` in the work folder
are therefore not the ones that run 027's placement came from; no later
stage reads them.

``make signoff`` at f8e7091 started at 04:07 UTC and ran the slew repair
first. Its placing session (79 s) gave the same figures as the second
try's: 18 slew violations before, 0 after, 103 buffers in 85 nets and 5
resized cells, setup -1.6 ps on one endpoint and hold +3.5 ps on the
flow's view, 108 cells changed, 202 nets routed globally. The whole
detailed route in its own session took 1 h 8 min (28.5 GB at its peak):
22,996 violations after the first pass, then 3,703, 2,629, 133, 2 and 0,
with 1,168,238 um of wire and 669,847 vias, and 0 antenna violations. It
ended at 05:25 UTC.

Its sign-off run read setup -1.6 ps at SS on one input-port path,
``s_axis_tdata[10]`` to ``u_stream_in.const_data[10]`` (1 of 18,039
endpoints; every other item passed until the run was stopped at 05:48 UTC
after the LVS, clocks and constraint checks), where round 3 had made the
capture register's clock driver faster on round 2's wires.

Fourth try (cd33a11, then eb0d7d7, 05:50 UTC)
---------------------------------------------

cd33a11 runs round 3's chooser (``eco.tcl``, ``PMB_ECO_ROUND=3``) again on
the slew repair's route (``eco_final_swap.tcl``) and makes its swaps in the
final stage's hook. Its view gave the worst setup path +0.5 ps, so it
chose no setup swap (5 other cells); that invocation was stopped in the
final stage. eb0d7d7 takes every setup path under 5 ps: 7 setup swaps in
one pass and 5 others, setup +10.0 ps and hold +5.4 ps on the chooser's
view (``5_8_eco.rpt``), 12 swaps made in the final stage. ``make signoff``
ended at 06:53 UTC with one failed step:

- ``signoff run signoff/pmb_tile.toml --record``: SIGNOFF PASS (26 checks
  passed).
- ``signoff run signoff/buxton_pmb.toml --record``: SIGNOFF PASS (28
  checks passed): setup +7.9 ps at SS (``s_axis_tdata[4]`` to
  ``u_stream_in.const_data[4]``), hold +5.4 ps at FF in both modes,
  electrical 13 of 13 items, port-register skew 39.1 ps at SS, IR drop
  1.53% (VDD) and 1.85% (VSS), 198.6 mW at TT on ``workload``, DRC on
  sign-off's windows and LVS clean, mutants 26 of 30 (19 of 20 in control
  logic).
- Own checks: the floorplan check of f8e7091 (which lets channels up to
  12.048 um pass) 0 failed, reserved M7 tracks, latency, scan shift of both
  levels and the four-state reset check pass.
- ``make flat-timing``: SS setup +10.3 ps, fails on one pin over its slew
  limit inside a tile, ``u_tile_4/hold4071/A`` at 339.1 ps against
  320 ps; FF hold +5.4 ps, no pin over its limit (PASS). 19,475 SE pins
  held at 0 at both corners.
