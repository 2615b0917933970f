026 Full run at b92f222, 0df058d, then 12df379 (work folder lost)
=================================================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 TILE_CPUS=0-7 TOP_CPUS=0-7``
in a clean clone of commit b92f222 with an empty HOME, started on
2026-12-29 at 02:27 UTC. Its work folder began as a copy of run 025's
(taken at 02:27, round 2 routed), so that a stage runs again only where
its stamped inputs differ from run 025's. The commit differs from run
025's 2e22ecd in two ways that reach the flow:

- acfc944: the tile's timing views carry each input pin's setup and hold
  figure timed again with the SDC's derates, as a table over the clock's
  and the pin's slew (``flow/common/view_constraints.tcl``). On run 025's
  round-1 files the top's timing of the lockup latch into
  ``u_tile_7/scan_in[1]`` goes from +9.0 ps on the old view to -27.8 ps,
  against -28.7 ps flat (``025_full_run.rst``), so that the flow now sees
  and repairs that path.
- b92f222: round 3's swap session reads each ``find_timing_paths``
  result before the next call (run 025's round 3 aborted on a freed path).

The tile's views were written again (the tile's layout stayed run 025's,
its stamps unchanged), and the top starts again from global placement,
since its placement reads the views. Every invocation and stop is logged
beside the clone. At about 13 hours for a whole top run (run 025), the run
outlasts a working session; later invocations go on from its stamps.

First invocation: the global-route stage stops in the clock balance
-------------------------------------------------------------------

The tile's views were written again and the top's placement, tree and
global route ran (placement HPWL 1,014,629 um against 924,374 um in run
025, global-route wirelength 1,286,606 um against 1,186,322 um, both
clean after 20 and 19 extra rounds). After the tree stage's repair setup was
-31.6 ps (its last worst endpoint ``u_tile_4/scan_in[0]``) and hold
+17.7 ps on the placement estimate.
The stage stopped at 03:54 UTC with ``GRT-0116`` in the clock balance
(``grt_balance.tcl``). On the router's parasitics ``u_const_0``'s clock
pin came out at 1,031.6 ps against a target of 840.0 ps, where the tree
stage had it at 788.1 ps. A session on a copy of the run (the stage again,
with each incremental route traced and every SRAM tap net reported)
found:

- The wire from ``clkbuf_sram_tap_4`` (190.3, 237.9 um) to
  ``clkbuf_sram_4`` (84.6, 298.4 um) is 50.9 fF and reaches 551.4 ps of
  slew at SS. Its route guides run as a staircase of 44 M4 and 39 M5
  pieces, with 44 um of M2 and 70 um of M3 guides. ``u_node_bank_3``'s
  tap wire (196 um apart, 36.2 fF) runs on 5 M4 and 4 M5 pieces with
  207.0 ps of slew.
- The balance moved that tap and ``u_const_2``'s (-39.6 to +9.0 ps);
  ``u_const_0`` went to 684.8 ps (-155.2 ps), which the chains that come
  later in the same step were to correct. Each trial route passed, and
  the next incremental route, in which nothing had changed (no clock gate
  moved), stopped with GRT-0116.

Commit 0df058d lets the balance's incremental routes finish with
congestion and write their reports, while the repair's incremental routes
stay strict, so the stage still stops on any overflow that is left. The
clone moved to 0df058d at 04:50 UTC and the stage started again from the
tree's database. There the chain in front of ``clkbuf_sram_tap_4`` (one
BUFx4f adds 17.8 ps, two 40.5 ps) brought ``u_const_0`` to -61.0 ps from
the ungated mean (-60.0 wanted).

Second invocation: the repair's first incremental route stops
-------------------------------------------------------------

With 0df058d the balance's routes finished with congestion (GRT-0115, five
times) and the chain was placed, but the repair's first strict
incremental route, after ``repair_design`` (284 slew violations, 491
buffers), stopped with GRT-0116 at 05:25 UTC. The incremental router
reroutes only what changed and did not clear the overflow that the
balance left; no congestion report was written by those routes. Commit
12df379 ends the balance with a strict incremental route that changes
nothing, and if that one fails, routes the whole design again with the
stage's own arguments (as the stage's first route, which came out clean)
and reports every SRAM clock pin on that route, so that a tap moved on
one route and judged on another shows. The clone moved to 12df379 at
05:38 UTC.

Third invocation: the whole route again, then the work folder lost
------------------------------------------------------------------

At 06:19 UTC the balance's closing strict incremental route had failed
(``FLW-0766``) and the stage was routing the whole design again with its
own arguments. The run's work folder did not survive the end of that
working session, so the outcome of that route, of the SRAM pin report and
of the repair after it is not known. Run 027 starts again from a clean
checkout with the same flow.
