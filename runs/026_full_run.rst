026 Full run at b92f222 (in progress)
=====================================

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
