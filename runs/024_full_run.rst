024 Full run at 56dc978
=======================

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

Third invocation: the post-route stage stops on a global-route error
---------------------------------------------------------------------

The run was started again at 08:51 UTC on 2026-12-28. The tree stage and
global routing repeated run 023's figures (at global routing setup
-32.6 ps on the flow-only ``scan_in[4]`` path, hold +18.4 ps). The
detailed route took 2 h 31 min at a peak of 30.1 GB and ended with 0
violations at 12:49. Round 1 of the post-route stage swapped 652 cells to
another threshold, added 67 rail jumpers, made no clock edit, inserted 4
buffers for slew and then stopped in its setup repair (5 endpoints, WNS
-9.2 ps, worst at ``u_node_store.u_node_bank_3.u_macro/wd_in[212]``) with
``[ERROR GRT-0703] No segment was found in the routing that connects to the
pin position`` (``eco_insert.tcl`` line 371, ``repair_timing -setup``).
``make signoff`` exited 2 at 12:56. The cause has not been found: the
repair estimates wires from the global route of the routed database, and
one of the pins that it moved or buffered has no global-route segment at
its place. The routed database (``5_route.odb``) and the round's swap
database were kept in the run's folder for the diagnosis.

Diagnosis (2026-12-28, 15:30 to 15:40 UTC)
------------------------------------------

The insert stage had run unchanged in runs 018 and 022. The error comes
from the incremental global router: ``global_route -start_incremental`` on
a routed database takes each net's route from the guides stored in the
database, and when the resizer removes a buffer the router merges the
routes of the buffer's two nets at the buffer's pin. A route read from
guides need not have a segment that ends at that pin, and the merge then
stops with GRT-0703. The repair's move sequence in the log starts with
``UnbufferMove``, and the error came at its first move.

The stage was run again on the kept swap database (``5_4_eco_swap.odb``)
with one change, ``-skip_buffer_removal`` on ``repair_timing -setup``: the
setup repair went from -9.2 ps to +5.3 ps in 13 iterations (9 cells
resized, 2 up and 7 to a faster threshold, one pin swap), hold repair
added 26 buffers (hold +8.1 ps at FF on the flow's view), slew was met,
and 38 cells and 81 nets went to the detailed router; the stage took
226 s. Commit cb35c6e makes that change in ``eco_insert.tcl``. A removed
buffer would have needed both of its nets routed again anyway, so the
setup repair on a routed database loses little by it. Run 025 goes on
from this run's detailed route with that commit.
