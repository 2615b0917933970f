022 Release run at 002a67b
==========================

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

Second invocation (from 02:18 UTC on 2026-12-28)
------------------------------------------------

The same command in the same clone (logged as "start at 002a67b, status: 0
changes"), beside run 023's work folder (CPUs 0 to 5) and, from 05:16,
run 024 (CPUs 0 to 7).

==========================  =======================  =============================================
Stage                       Ended (UTC)              Compared with run 019's work folder
==========================  =======================  =============================================
round 1, detailed route     03:54                    1 h 36 min from the invocation's start
round 2                     05:38                    the same report as run 019's round 2 but for
                                                     its run time
round 3                     05:42                    the same report but for its run time
final stage, GDS            05:53                    ``6_final.def`` and ``6_final.v`` identical to
                                                     run 019's, ``6_final.spef`` identical but for
                                                     its date line, the final timing report
                                                     identical
``make handoff``            06:05                    every read-back passed
tile sign-off (--record)    06:11
top sign-off (--record)     07:34                    83 min, beside the release commands below
own checks                  07:58                    ``make signoff`` exit 2, naming the top's
                                                     ``--record`` step
==========================  =======================  =============================================

So the release run's layout is run 019's, and it carries run 019's three
``rst_n`` slew violations at the tiles' pins (run 021), which the flat
check of its commit does not look at.

Verdicts
--------

``make signoff``'s steps:

- ``signoff run signoff/pmb_tile.toml --record``: SIGNOFF PASS (27 checks
  passed), setup +9.857 ps, hold +11.068 ps, as run 019.
- ``signoff run signoff/buxton_pmb.toml --record``: SIGNOFF FAIL, 28
  checks passed and ``routing`` in ERROR: one of its OpenROAD processes
  (``routing/tile17``) was killed by the kernel's out-of-memory killer at
  10 GB, while the release command for the top ran beside it on the same
  files (see below) and run 024 held its memory, paused. That is a fault of
  how the runs were placed on the machine, not a finding on the layout:
  the release command's ``routing`` check passed 6 of 6 items on the same
  files. Every other check passed with run 019's figures: setup +5.143 ps,
  hold +4.218 ps, 42,444 synthesized cells, 198.33 mW, cell area 6,880 um2,
  wire 1,102,600 um, exceptions 7 on 20 endpoints, 19 multicycles
  (``runs/signoff.csv``, written by this run).
- The project's own checks: Vt mix of the tile (RVT 76.8%, SLVT 0.3%) and
  of the block (78.1%, 1.2%), both floorplan checks, the reserved M7
  tracks, product latency, scan shift of both levels (8 chains of 2,430 to
  2,431 flops through the tiles' 16 chains and lockup latches) and the
  four-state check pass, and flat timing passes at SS (setup +4.9 ps,
  hold +12.5 ps) and FF (hold +1.9 ps, ``u_tile_5`` to ``u_tile_6``
  lanes), with every ``scan_in`` port proved to reach only SI pins held
  out by ``scan_en``, as run 020 on run 019's files.

``make release``'s two commands, run by hand in the same clone
(``signoff run signoff/pmb_tile.toml --release -j 12 --out
build/signoff/tile_release`` from 06:14 and the same for
``buxton_pmb`` into ``top_release`` from 06:14, beside the top's
``--record`` run; the Makefile runs them one after the other):

- ``pmb_tile``: SIGNOFF PASS, 28 checks passed (exit 0 at 06:33).
- ``buxton_pmb``: SIGNOFF PASS, 30 checks passed (exit 0 at 07:40), with
  the same figures as the ``--record`` run (setup +5.143 ps, hold
  +4.218 ps).

So both levels pass the release bars at 002a67b, and ``make signoff``
from the clean checkout did not pass as one run: its top step lost one
check to memory, which a repeat of that step alone, with nothing beside
it, is to show. The layout is run 019's and carries the three ``rst_n``
slew violations of run 021's probe, which no check of this commit looks
at.


Second invocation: make signoff passes as one run
--------------------------------------------------

``make signoff THREADS=8 SIGNOFF_THREADS=12`` was started again in the
same clone at 08:51 UTC on 2026-12-28, with nothing else of its size beside
it but run 024's tree stage, global route and detailed route on other CPUs.
Every flow stage was up to date by its content stamp, so only the views,
the two sign-off runs and the own checks ran. The clone's one change was
``runs/signoff.csv``, which the first invocation's ``--record`` runs wrote.

==========================  =======================  =============================================
Step                        End (UTC)                Outcome
==========================  =======================  =============================================
``make handoff``            09:01                    every read-back passed
tile sign-off (--record)    09:12                    SIGNOFF PASS, 27 checks passed
top sign-off (--record)     10:33 (81 min)           SIGNOFF PASS, 29 checks passed (``routing``
                                                     6 of 6), setup +5.143 ps, hold +4.218 ps
own checks                  10:53                    every step passed; flat timing SS setup
                                                     +4.9 ps, hold +12.5 ps, FF hold +1.9 ps
==========================  =======================  =============================================

``make signoff`` printed ``signoff: every step passed`` and exited 0 at
10:53. The figures that it wrote to ``runs/signoff.csv`` equal those of the
first invocation. The release commands' verdicts above (SIGNOFF PASS on
both levels, 28 and 30 checks) were made on the same files, since no flow
stage ran again in between; they were not run a second time after this
invocation.

The present flat check (commit 7bc2760, with the slew check of f93b3d0 and
the scan select check) was run on this clone's sign-off files afterwards
(``make flat-timing`` from a clone of 7bc2760 whose ``build`` is this
run's): at SS it passes the scan-in fan-out (8 ports, 8 SI pins), the
scan selects (19,475 SE pins at 0), annotation, clocks, and every setup and
hold group with the figures above, and fails on slew: ``u_tile_3/hold4099/A``
450.3 ps, ``u_tile_2/hold4099/A`` 432.2 ps and ``u_tile_1/hold4099/A``
349.7 ps against 320 ps, as run 021 found.

A second DRC draw
-----------------

Sign-off's drc check draws 279 of the die's 1,395 windows of 10 um. On
2026-12-28 from 16:01 to 17:37 UTC, ``signoff run signoff/buxton_pmb.toml
--only drc --seed 2 -j 4 --out build/signoff/drc_seed2`` ran in this
clone at 002a67b on the same files, beside run 025:

::

    PASS  drc          3 of 3 items passed, 5761 s
            note: the deck ran on 279 of the die's 1395 windows; --seed draws others
            note: 93783 markers lie in 16 rules that stock blocks break too, and are not judged

Which windows the two draws share was not determined: the top cell of
every window file, in both draws, has the same box, so the boxes did not
tell.
