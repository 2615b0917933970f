025 Full run at cb35c6e (in progress)
=====================================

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
