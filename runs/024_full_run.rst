024 Full run at 56dc978 (in progress)
=====================================

``make signoff THREADS=8 SIGNOFF_THREADS=12 TILE_CPUS=0-7 TOP_CPUS=0-7``
from a clean clone of commit 56dc978, in a folder of its own with an empty
work folder and an empty HOME, started on 2026-12-28 at 05:16 UTC beside
the release run at 002a67b (run 022, CPUs 7 to 14). The commit has the
tiles' slew-limited views (c8a7584), flat timing's slew and capacitance
check (f93b3d0) and the clock trunk of run 023. Like run 022 it goes on
from its stages' content stamps: each later invocation is the same command
in the same clone, and every invocation and stop is logged beside it.
Nothing in the clone is changed between invocations.

First invocation (05:16 UTC to the end of the session)
------------------------------------------------------

The tile's databases came out with run 022's hashes through global
routing (``3_place``, ``4_cts`` and ``5_1_grt`` checked). The run was
paused with SIGSTOP from 06:14 to 07:47 while run 022's sign-off and
release commands ran, and went on from there in the top's placement.
In the tree stage its trunk balance logged run 023's figures (33 delay
buffers taken out, latest sink 828.1 ps, ``u_tile_7`` padded from 576.6
to 819.0 ps), so its placement is run 021's, on which run 023 was judged.
It was in the tree stage when the session ended; the stage starts again
from the placement in the next invocation.
