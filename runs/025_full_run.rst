025 Full run at cb35c6e, then 9d2f290 (in progress)
===================================================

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
