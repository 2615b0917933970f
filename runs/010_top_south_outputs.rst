010 Top with the output pins on the south edge
==============================================

The top was rebuilt from its floorplan with the output pins on the south
edge below the hub (commit bacaf39), on the RTL and tile of run 008, and
taken through global and detailed routing.

Tree and global route
---------------------

With the output unit beside its pins, the tree stage met both setup and hold
in the flow::

    [INFO RSZ-0032] Inserted 3510 hold buffers.
    worst slack max 0.7, worst slack min 0.9 (functional mode, report of 4_cts)

Global routing needed its congestion rounds over the first constant-store
macros again (98 gcells over capacity after 10 rounds, 2 after 15) and ended
with no overflow on any layer (M2 16.7% used, M7 5.7%, 1,208,525 um of wire).
With global-route parasitics setup fell from +0.7 ps to -316.5 ps on 1,416
endpoints, as in run 004, and repair brought it back::

    0*    | ... | -316.472 | -15044.7 | -128052.1 | 1416 | u_node_store.presence\[579\]$_DFF_P_/D
    final | ... |  -42.168 |  -7267.2 |    -183.1 |    8 | u_mul_head.b_shift\[26\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2140 hold buffers.

The hold repair ran 45 minutes, mostly on shift paths (worst
``u_sched.g_context[3].sequence_q[5]/SI``, -81.7 ps), which the flow times
at 1 GHz because it leaves ``scan_en`` free. A stale global-route process of
run 008 ran beside this run's placement, tree and global route, and slowed
all three.

==========================  ==========  ==========  ==========
Figure (functional mode)    Placement   Tree        Global
                                                    route
==========================  ==========  ==========  ==========
setup WNS, slow             -114.2 ps   +0.7 ps     -42.2 ps
setup TNS, slow             -192.0 ps   0           -356.4 ps
setup endpoints failing     2           0           26
hold WNS, fast              -54.0 ps    +0.9 ps     +9.2 ps
hold endpoints failing      48          0           0
cells                       57,487      62,630      66,273
cell area                   6,332 um2   6,860 um2   7,301 um2
utilization                 52.9%       53.3%       53.6%
==========================  ==========  ==========  ==========

Placement figures use an ideal clock, the tree's placement parasitics with
the clock wires on M5, the global route's its own parasitics. The remaining
setup misses are the operand registers of the chain head
(``u_mul_head.a_shift``, ``b_shift``) and of the add unit
(``u_sched.u_addsub.a_q``, ``b_q``), fed from the context registers across
the hub, and write data of the node banks and the constant store.

Detailed route
--------------

Detailed routing started from the repaired global route on 8 threads and
converged slowly::

    [INFO DRT-0199]   Number of violations = 24819.    first pass, 17 minutes
    [INFO DRT-0199]   Number of violations = 4466.     second pass, 23 minutes
    [INFO DRT-0199]   Number of violations = 3418.     third pass, 15 minutes

The run was still routing when this record was written, so its final
database, GDS, views, own checks and sign-off run are not part of it. Where
the remaining violations lie has not been read yet.

``runs/buxton_pmb_place.png`` shows this run's placement.
