032 Full run at 137e5c1
=======================

``make signoff THREADS=8 SIGNOFF_THREADS=12 TILE_CPUS=0-7 TOP_CPUS=0-7``
in a clone of 137e5c1, the first layout with the tile's port buffers at
their pins (``030_port_buffers.rst``) and the partial blockage at the array
gap's mouth (``031_gap_mouth.rst``), on the floorplan that keeps every tile
channel at most 12 um. The work folder was seeded with run 029's top
folder (synthesis and floorplan, up to date by their content stamps) and
run 030's tile folder; the tile's stages from global placement on ran again
at 8 threads, since the hook's message numbers changed after the trial.

An invocation at 00a415e (15:17 UTC) was stopped at 15:27 UTC in the tile's
detailed route, to change a comment in ``mouth_blockage.tcl`` whose figure
was wrong; the run was started again at 137e5c1 at 15:27 UTC.

The invocation at 137e5c1 placed the top (HPWL 864,581 um after detailed
placement, within 0.1% of run 031's trial B) and built the tree; it was
stopped at 16:15 UTC at the start of the global-route stage, since trial
B's global-route stage had ended with hold -70.1 ps from a clock trunk
net routed on M2 to M4 (``031_gap_mouth.rst``). The run went on at
478e5df, which routes clock nets on M5 to M7, from the global-route stage.

Global route (478e5df)
----------------------

The flow's first global route ended with no overflow after 10 of its
extra rounds (1,081,958 um of wire). The hook's balance read a mean
register clock arrival of 940.1 ps on the route and moved SRAM taps as
before; its repair began at setup -115.1 ps and hold -10.5 ps, inserted
976 hold buffers and ended at setup -83.7 ps at SS, on
``u_tile_4/scan_in[0]`` alone (the flow's one-cycle timing of the scan_in
ports; sign-off's modes give it the shift period), hold +16.4 ps, one slew
violation. Run 027's stage ended at -65.3 ps on the same endpoint and
+5.8 ps. The stage took about 23 minutes; detailed routing started at
16:39 UTC.

The tile of this run, signed off alone before the top went on
(``signoff run signoff/pmb_tile.toml -j 4`` into a folder of its own):
SIGNOFF PASS, 27 checks, setup +17.6 ps and hold +12.4 ps, the same
figures as run 030's trial.

Detailed route and round 1
--------------------------

The flow's detailed route took 1 h 3 min (peak 28.1 GB) and ended with 0
violations (988,810 um). Round 1 of the post-route stage, on its
extraction: setup -100.3 ps at SS (116 endpoints), hold -17.0 ps at FF (7
endpoints), no slew violation; its threshold swaps (562 cells) took setup
to -20.7 ps; the insert stage added 67 rail jumpers, repaired design,
setup and hold (163 cells added, resized or moved) and ended on the flow's
view at setup +11.6 ps and hold +8.0 ps. Every signal net was routed again
from its guides (0 violations, 0 antenna violations), ending at 18:44 UTC.

Round 2, on that route's extraction: setup +2.6 ps, hold -20.5 ps (2
endpoints), no slew violation; no swap; its insert stage ended on the
flow's view at setup +16.1 ps and hold +16.2 ps. Its whole route ended at
19:53 UTC with 0 violations and 0 antenna violations
(``5_5_eco_routed.odb``). The invocation was stopped after it, at the end
of the session; the next ``make signoff`` in the work folder goes on from
round 3.
