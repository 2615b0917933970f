034 Port-register skew on the routed layout
===========================================

Run 034 goes on from run 033's global-route stage with f084ffb's
``grt_balance.tcl`` (``033_port_skew.rst``): the same clone and work folder,
moved to 203850e, then ``make signoff THREADS=14 SIGNOFF_THREADS=14
TILE_CPUS=0-13 TOP_CPUS=0-13`` from 20:32 UTC. Every stage up to global
route was up to date by its content stamps (run at 8 threads); the stages
from detailed routing on run at 14 threads, so a rebuild at the README's
8 threads does not repeat this layout exactly. While the detailed route
ran, the post-route scripts moved to b8264d2 (the reset synchroniser's
first stage joins the port-register lists); the post-route stage had not
started, and it reads its scripts when it starts, so rounds 1 to 3 run
b8264d2's flow. The work folder's stamps for that stage were written again
to the new content.

Detailed route
--------------

The flow's detailed route took 1 h 40 min at 14 threads (15,240
violations after its first pass, peak 31.8 GB) and ended with 0
violations and 0 antenna violations (987,555 um). Run 032's route of
478e5df's global route took 63 minutes at 8 threads.

Sign-off's clock check on the routed layout
-------------------------------------------

``signoff run --only clocks`` on the routed database
(``5_3_fillcell.odb``, before the post-route rounds), with a copy of
``signoff/buxton_pmb.toml`` whose ``odb`` names that database (not
committed; sign-off extracts the wires itself), into a folder of its own,
one job: ``clocks`` passed, 10 of 10 items.

======  ==========  ===========================================  ===========  =========
Mode    Corner      Worst port register                          Skew         Over 50 ps
======  ==========  ===========================================  ===========  =========
func    SS          ``u_stream_out.skid_entry[55]``, early       39.0 ps      0 of 839
func    TT          ``u_stream_out.skid_entry[89]``, early       38.7 ps      0 of 839
func    FF          ``u_stream_out.skid_entry[89]``, early       37.6 ps      0 of 839
======  ==========  ===========================================  ===========  =========

The means were 833.8 ps (SS), 597.7 ps (TT) and 461.2 ps (FF); the shift
mode's items (bound 500 ps) were 39.7 to 44.1 ps, and the clock-pin slew at
TT 51.1 ps against 60 ps. At 484f760 ``make signoff`` had read 61.8, 59.7
and 56.5 ps on its final layout. This is the layout before the post-route
rounds, which add and swap cells on the clock tree, and the final layout
has not been judged; the figures rest on the SRAMs' typical-only models
and are estimates.

Post-route round 1
------------------

On the flow's extraction of the routed layout: setup -96.5 ps at SS (123
endpoints), hold -13.4 ps at FF (9 endpoints). The threshold swaps (594
cells) took setup to -15.1 ps. The insert stage read the 837 port
registers at -28.5 to +39.6 ps about the SS mean (872.8 ps) and -24.5 to
+39.5 ps about the FF mean (421.9 ps), none more than 35 ps before both
means, so it added no delay buffer; it added 67 rail jumpers, repaired
design, setup and hold (32 cells changed) and ended on the flow's view at
setup +10.3 ps and hold +8.2 ps. Its whole route (22:24 to 00:08 UTC)
ended with 0 violations and 0 antenna violations (``5_4_eco_routed.odb``).

The same clock check on that database (two jobs): ``clocks`` passed, 10 of
10 items.

======  ==========  ===========================================  ===========  =========
Mode    Corner      Worst port register                          Skew         Over 50 ps
======  ==========  ===========================================  ===========  =========
func    SS          ``u_stream_out.skid_entry[55]``, early       39.8 ps      0 of 839
func    TT          ``u_stream_out.out_entry[98]``, early        39.4 ps      0 of 839
func    FF          ``u_stream_out.out_entry[98]``, early        38.3 ps      0 of 839
======  ==========  ===========================================  ===========  =========

The means were 835.3 ps (SS), 599.0 ps (TT) and 462.3 ps (FF). Sign-off
reads the output unit's registers about 10 ps earlier against their mean
than the flow's own reading (-29.0 ps at SS in round 2, below), so the
flow's 35 ps threshold for delay buffers did not act on them.

Post-route round 2
------------------

On round 1's extraction: setup -25.0 ps at SS (14 endpoints), hold -1.5 ps
at FF (2 endpoints), 3 slew violations; the swaps took setup to -25.1 ps
(8 endpoints). The insert stage read the port registers at -29.0 to +41.0
ps about the SS mean (874.0 ps) and -24.8 to +40.4 ps about the FF mean
(422.7 ps): no delay buffer; the drivers of late port registers, leaf
buffers of the trunk's west group over the input stream, went to the low
threshold where one exists (19 cells, ``FLW-0789``); repair changed 478
cells and ended on the flow's view at setup +0.9 ps and hold +17.6 ps. Its
whole route (00:16 to 01:52 UTC) ended with 0 violations and 0 antenna
violations (``5_5_eco_routed.odb``).

Post-route round 3
------------------

On round 2's extraction: setup -41.7 ps at SS (84 endpoints), hold
+17.4 ps at FF. The port registers' means were 872.0 ps (SS) and 421.9 ps
(FF); 27 port registers stood more than 35 ps after the FF mean (at most
+35.7 ps; +25 to +28 ps at SS), and their five leaf buffers (four of the
west group's, one of the north group's, the driver of ``scan_out[2]``'s
register) went from the low to the super-low threshold. The report's line
still names the registers "data ports and scan_out", though the list
holds the reset stage too. The setup swaps (498 cells in all) left setup at
-18.3 ps at SS on 13 endpoints, all on ``wd_in`` pins of the SRAM
``u_node_store.u_node_bank_3.u_macro`` (``wd_in[252]`` the worst), hold
+17.4 ps. The M9 patch followed (``5_6_m9.odb``). The slew repair
found no pin over its limit and ended on its placement estimate at setup
-18.3 ps (8 endpoints) and hold +13.0 ps; its whole route started at 01:59
UTC.

The same clock check on ``5_6_m9.odb``, the routed layout after all three
rounds (four jobs): ``clocks`` passed, 10 of 10 items.

======  ==========  ===========================================  ===========  =========
Mode    Corner      Worst port register                          Skew         Over 50 ps
======  ==========  ===========================================  ===========  =========
func    SS          ``u_stream_out.skid_entry[55]``, early       38.0 ps      0 of 839
func    TT          ``u_stream_out.out_entry[98]``, early        38.1 ps      0 of 839
func    FF          ``u_stream_out.out_entry[98]``, early        37.3 ps      0 of 839
======  ==========  ===========================================  ===========  =========

The means were 834.2 ps (SS), 598.1 ps (TT) and 461.6 ps (FF); clock-pin
slew at TT 51.7 ps.

Not done
--------

The slew repair's route, the final stage, the hand-off views and both
sign-off runs had not run when these figures were committed; the session
ended the run in the slew repair's route. The layout's other checks, its
setup at the SRAM above among them, have not been judged by sign-off.
The next ``make signoff`` in the same work folder goes on from the slew
repair. The miss stays in ``signoff/pending`` until a final layout passes.
