029 Full run at 2731ca5 (tile channels at most 12 um)
=====================================================

``make signoff THREADS=7 SIGNOFF_THREADS=7 TILE_CPUS=8-14 TOP_CPUS=8-14``
in a clean clone of commit 2731ca5, started on 2026-12-30 at 02:25 UTC,
with run 027's tile work folder copied in (the tile's inputs are the same,
so its stages were up to date by their content stamps and did not run).
2731ca5 places the tiles so that every plain channel is at most 12 um.

Floorplan and placement
-----------------------

The floorplan of 2731ca5 passes the floorplan check (channels 11.964 to
12.000 um, in CI's build of that commit); against run 027's the tiles
moved east by 0 to 0.144 um and the upper row down by 0.048 um. Global placement then took another course:
its final HPWL after detailed placement is 957,305 um, against run 027's
1,014,629 um on the old floorplan.

Global route
------------

The global-route stage's first route (the flow's own, before the
project's hook) ended after its 30 extra iterations with 839 overflow
(M5 595, M7 195, M2 to M4 and M6 49; 1,291,789 um of wire) and stopped
on GRT-0116 at 03:23 UTC. The congestion report's last cells lie in one
place: x 120 to 125 um, y 180 to 215 um, between the hub's east edge and
``u_tile_7``'s west halo, from the top of the tile array up to the north
strip, where the node-bank and constant-store wiring of the 24 um gap
above the array turns into the hub. Run 027's first route on the old
floorplan was clean (1,286,606 um). In the window x 119 to 125 um, y 180
to 216 um, the guides of the failed route (``5_1_grt-failed.odb``, read in
a session of its own) cross 1,771 nets, against 1,601 in run 027's
global-route database: 831 unnamed internal nets (658), 329 constant-store
read-data nets (390), and 43 nets of ``u_stream_out.push_entry_q`` (1),
the output unit's input register, whose logic the new placement put at
the array's north-west corner rather than near the east pins.

A second invocation at 03:49 UTC with ``THREADS=8`` (the count of run 027),
from placement on, gave the same placement (HPWL 957,305 um) and the same
overflow (839) and stopped on GRT-0116 at 04:49 UTC. The thread count is
therefore not the cause; the placement that the new floorplan leads to is.
No layout from 2731ca5's placement has been routed. A mend of that corner
(keeping the output unit's input register near the output path, or a
partial placement blockage at the corner) is to be judged at global
route first.

In run 027's work folder, an invocation moved by mistake to a commit with
2731ca5's placement rebuilt the floorplan and the first two placement
steps (03:57 to 04:01 UTC) before it was stopped; see
``028_slew_repair.rst``.
