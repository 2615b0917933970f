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

Trial B through the global-route stage
--------------------------------------

Trial B ran on through the project's global-route hook (clock balance and
repair) and ended at 15:41 UTC with setup -43.4 ps at SS and hold
-70.1 ps at FF (240 endpoints), against run 027's -65.3 ps and +5.8 ps.
The hold repair began at -168.3 ps (run 027: -19.1 ps) and ended on RSZ-0064 with ``u_tile_7/dn_t[29]`` into
``u_mul_tail.product[253]`` worst. The top's registers came 166.5 ps later than
at the tree stage (mean clock arrival 888.2 ps there, 1,054.7 ps at the
route; run 027: 850.6 and 900.0 ps). Read on the stage's database with the router's parasitics, the trunk net
from ``max_length20936`` (in the channel between the tile rows, at x 159,
y 120 um) to ``clkbuf_trunk_west`` (x 97, y 167 um), 44.7 fF, had its
guides on M2 to M4 (run 027's equivalent net: on M5 and M6), and
``clkbuf_trunk_west`` took 185.9 ps at FF with its input wire (run 027's
trunk: 45.2 ps through the pad buffer before it).

The tree stage estimates clock wires on M5. Trial B's tree-stage database
was routed again in sessions of its own (``pin_access``, ``global_route``
with the stage's settings, estimate on the route, no repair):

=====================================  ==============  ==============  ==============
Clock nets' layers                     M2 to M7        M4 to M7        M5 to M7
=====================================  ==============  ==============  ==============
overflow                               0               0               0
wire                                   1,077,775 um    1,077,775 um    1,117,747 um
mean register clock arrival (SS)       1,052.1 ps      1,052.1 ps      957.0 ps
``clkbuf_trunk_west/A`` arrival        454.3 ps        454.3 ps        368.7 ps
``u_tile_7/core_clk`` arrival          657.8 ps        657.8 ps        643.4 ps
setup, before any repair               -231.3 ps       -231.3 ps       -395.0 ps
hold, before any repair                -151.9 ps       -151.9 ps       -82.1 ps
=====================================  ==============  ==============  ==============

A range of M4 to M7 gave the same route as none. With M5 to M7 the
registers' clock is 95 ps earlier and hold is 70 ps better; setup before
any repair read worse, on paths that were not read here, before the
hook's balance of the SRAM taps and clock gates. 478e5df routes clock nets
on M5 to M7 (``grt_layers.tcl``).

The full run (``032_full_run.rst``) places the top again on the new tile's
views; its placement came within 0.1% of B's HPWL (864,581 um), so its
global-route stage is the test of both settings there.
