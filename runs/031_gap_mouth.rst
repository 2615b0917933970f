031 Partial blockage at the array gap's mouth
=============================================

Run 029's placement (2731ca5, tile channels at most 12 um) overflowed at
the flow's first global route (839 after 30 extra rounds, GRT-0116) at the
tile array's north-west corner, where the node banks' and the constant
store's wiring leaves the 24 um gap above the array and turns south into
the hub. Against run 027's placement it had about 10% more cell area there
(read on the tree stage's databases: 27.1% against 24.0% of the gap's
west half, 42.4% against 38.9% of the hub's north-east corner), among it
79 flops of the output unit's input register (6 in run 027).

Two trials judged a partial placement blockage over that corner during
global placement (``flow/buxton_pmb/mouth_blockage.tcl``, removed again by
``output_release.tcl``), each ``make top-grt THREADS=7`` in a clone of
main with run 029's work folder (synthesis and floorplan up to date by
their stamps, so each started at placement), side by side from 14:23 UTC,
on run 027's tile views.

=============================  ================================  ================================
Figure                         A: 25%, x -15 to +35 um,          B: 10%, x -20 to +45 um,
                               y -12 um to the north strip       y -16 um to the north strip
=============================  ================================  ================================
HPWL after detailed placement  1,045,296 um                      865,262 um
cell area, gap's west half     8.1%                              1.5%
cell area, hub's NE corner     11.9%                             2.8%
cell area, hub's middle        35.5%                             49.7%
first global route             overflow cleared after 25 of 30   overflow cleared after 9 extra
                               extra rounds, 1,399,547 um        rounds, 1,077,775 um
=============================  ================================  ================================

Offsets count from the array's west edge and its top edge; the densities
are read on the placed databases (``3_place.odb``) over x 124.7 to 160,
y 190.55 to 214.6 um (gap's west half), x 110 to 124.7, y 178 to 214.6 um
(hub's NE corner) and x 80 to 124.7, y 120 to 178 um (hub's middle). Run
029's first route, for comparison, ended with 839 overflow and
1,291,789 um, run 027's clean with 1,286,606 um.

The placer keeps the blocked corner far emptier than the cap (a share of
the sites is filled with fixed dummies, and the density target pushes the
rest out). B's route needed a third of A's extra rounds and 23% less wire,
so B's setting was committed (137e5c1). Trial A was stopped after its
first route, in the clock balance.

The full run at 137e5c1 places the top again on the new tile's views
(``032_full_run.rst``), so its placement is not B's; its first global
route is the test of the setting there.
