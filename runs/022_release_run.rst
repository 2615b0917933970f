022 Release run at 002a67b (in progress)
========================================

``make signoff THREADS=8 SIGNOFF_THREADS=12`` from a clean clone of
commit 002a67b, in a folder of its own with an empty work folder and an
empty HOME, started on 2026-12-27 at 20:56 UTC. A whole run takes longer
than a working session here, so it goes on from its stages' content
stamps: each later invocation is the same command in the same clone, and
every invocation and stop is logged beside it. Nothing in the clone is
changed between invocations.

First invocation (20:56 to 01:40 UTC)
-------------------------------------

==========================  =======================  =============================================
Stage                       Ended (UTC)              Compared with run 017 (same commands, 8 threads)
==========================  =======================  =============================================
tile, synthesis to GDS      21:30                    every stage's database has run 017's hash
tile views                  21:33
top synthesis               21:34                    same database hash
top floorplan               21:36                    same DEF (the database hash differs from the
                                                     floorplan's grid stage on)
top placement               22:02                    same DEF
top tree                    22:26                    same DEF
top global routing          23:32                    the hook's figures equal to 0.01 ps: setup
                                                     -252.77, -39.05 ps, hold -72.31, -97.53,
                                                     -20.30, -42.53 ps
top detailed routing        01:32                    violations after each iteration 22,818,
                                                     3,809, 3,087, 161, 1, 0, as run 017; 2 h 0 min
                                                     (run 017: 2 h 24 min), peak 30.1 GB
round 1, threshold swaps    01:35                    236 cells, setup -69.7 to +3.3 ps, hold
                                                     -33.7 ps at FF, as run 017's post-route stage
round 1, added cells        01:39
==========================  =======================  =============================================

The invocation was stopped with SIGTERM at 01:40, in round 1's
incremental detailed route (``5_4_eco_routed``), so that the session
could end between stages; that stage starts again from
``5_4_eco_placed``. A ``make`` of ``5_4_eco_placed.odb`` in the clone
afterwards did nothing, so no stage before it is out of date.

What is left: round 1's detailed route, round 2, round 3, the final stage,
``make handoff``, the two sign-off runs and the project's own checks, then
``make release``.
