004 Top to routing
==================

The second run of ``buxton_pmb``, from synthesis towards GDS at 1.0 GHz, on
the views of the routed tile (``tile-abstract`` from ``6_final``, with its
SPEF and its clock tree). The slow view gives the tile's clock pin an
insertion delay of 226 to 292 ps, against the 0 to 4,030 ps of the placed
tile's view that stopped run 002 at the tree. The flow now has stages for
the tree, global and detailed routing and the final database (``top-cts``,
``top-grt``, ``top-route``, ``top-final``) and a target for the top's own
views (``top-views``).

Gap below the north strip
-------------------------

Before this run the placed database of run 002 was routed globally, without a
tree. After 15 rounds of congestion repair it still overflowed, and almost
all of it lay within 50 um of the hub's north-east corner::

    congestion-5.rpt   1,461 gcells, overflow 2,377, 1,007 of it at x 100-125, y 200-225 um
    congestion-10.rpt    706 gcells, overflow 1,437,   738 of it at x 100-125, y 200-225 um

The tiles block M2 to M6, so every horizontal wire between the hub and the
node banks or the third constant-store macro must pass the gap between the
array and the north strip. That gap was widened from 12 to 24 um, which moves
the array down by 12 um and leaves 38.76 um for the south strip. In this
run the congestion left that corner (overflow 1,147 after five rounds,
spread in small patches) and fell to 45 after ten.

SRAM clock pins
---------------

The first tree took the eleven SRAM clock pins off ``core_clk`` and joined
each to the nearest register leaf net, as planned. The node banks lie far
from any register leaf, and the slow corner then clocked
``u_node_bank_3`` at 968 ps against 491 ps for the earliest flop. Hold repair
strung buffers on each write input, and the same inputs then missed setup::

    hold21163 ... hold21170 (BUFx2)  eight hold buffers in series on one input
    u_node_store.u_node_bank_3.u_macro/wd_in[132]  1782.15  1879.48  -97.33 (VIOLATED)

The leaf search also took any buffer that drove flops, including those below
a clock gate, which could have clocked an SRAM from a gated branch. It now
walks up through buffers to the clock port and takes only ungated leaves.

Each SRAM clock pin then got a buffer of its own beside the pin
(``clkbuf_sram_*``), first driven from the net right above the nearest
register leaf. That took the flow's worst hold slack after the tree to
+9.8 ps, but with 7,138 hold buffers, and global routing then found the
setup slack at -340 ps (below). With placement parasitics and the clock on
M5, the SRAMs were clocked at 617 to 727 ps at the slow corner against a
register mean of 603 ps. An SRAM clocked after the flops that feed it needs
that lag plus the fakeram's 50 ps of hold on every input, which is about
five BUFx2 on each of some 2,900 inputs.

The buffer now hangs from the net three stages above the nearest register
leaf, so that the SRAM is clocked two stages before the flops around it.
At the tree this gave:

==================================  =============  =============
Figure (flow, after repair)         Below leaf     Three stages up
==================================  =============  =============
worst setup slack, flow             -39.2 ps       -11.1 ps
failing setup endpoints, flow       262            1
worst hold slack, flow              +9.8 ps        +2.4 ps
hold buffers                        7,138          1,701
SRAM clock, slow, mean              671 ps         617 ps
register tree, slow, mean           603 ps         642 ps
==================================  =============  =============

The flow's figures leave ``scan_en`` free. In the functional mode, with the
clock wires on M5, the tree reads -11.1 ps of setup on 22 endpoints (TNS
-108.7 ps, the worst ``u_sched.u_const_1.u_macro/wd_in[190]``) and +2.4 ps
of hold at the fast corner.

A trial moved the 26 clock gates from the tiles' tree onto the
register tree, three stages above the nearest leaf. Their flops then came
52 ps after the ungated ones on average, and the tree ended at -95.2 ps of
setup on 508 endpoints. The gates stay where the tree builder puts them.

Tile latency
------------

The tree builder balances the register tree to the tiles. It puts a chain of
delay buffers (``delaybuf_*_core_clk``) above ``core_clk_regs``, so that a
register is clocked when a tile's own flops are, at the tile's clock pin
plus its internal delay. With the clock on M5 the tiles' clock pins see 302
to 339 ps at the slow corner, and the registers 595 to 758 ps. The clock
gates sit on the tiles' tree, and their flops see 496 to 595 ps.

Global route
------------

Global routing of the tree with the SRAMs one stage below the leaf nets
needed 28 rounds and 19 minutes to clear its overflow, which ended at 0 on
every layer (M2 22.5% used, M7 4.3%, 1,215,954 um of wire). The overflow left
after 15 rounds lay over the first constant-store macros (x 92 to 125 um,
y 217 and 290 um), where M6 is the only horizontal layer. Slew repair then
added 614 buffers on 320 nets in 7 minutes, and setup repair started at::

    0* | ... | -339.685 | -12798.9 | -117517.4 | 1211 | u_sched.u_const_2.u_macro/wd_in[182]

It stood at -248 ps after 222 rounds, on the output entries
(``u_stream_out.out_entry[*]``); it was stopped there and the flow went back to
the tree as above.

With the SRAMs clocked three stages up and 5,400 fewer hold buffers, global
routing needed no congestion round at all and took 4 minutes, with no
overflow (M2 21.8% used, M7 4.0%). Slew repair added 194 buffers on 111
nets. Setup repair, however, started further off than the tree had shown::

    0* | ... | -275.074 | -12082.7 | -146867.2 | 2536 | u_sched.u_const_2.u_macro/wd_in[9..]
    1973* | 94 | 742 | 69 | 3 | 34 | +0.0% | -86.801 | -9307.6 | -22230.5 | 2536 | u_stream_out.out_entry[280]

The second line is the state after some 2,000 rounds. After 3,100 rounds
repair stood at -82.2 ps on 553 endpoints and was still running, so this
run has no saved global-route database yet. The loss of about
260 ps between the tree (placement parasitics, clock on M5) and global
route sits on the constant-store write data and the output entries, which
are the longest wires of the hub. Which part of it is the routed clock and
which the detours of the data wires has not been separated yet.

Figures
-------

Functional mode, slow corner for setup and fast for hold. Placement and tree
use placement parasitics (clock wires on M5 after the tree).

==========================  ==========  ==========  ==========  ==========  ==========
Figure                      Placement   First tree  Final tree  Route,      Route,
                                                                first tree  final tree
==========================  ==========  ==========  ==========  ==========  ==========
setup WNS                   +1.7 ps     -39.2 ps    -11.1 ps    -339.7 ps   -275.1 ps
setup TNS                   0           n/a         -108.7 ps   -117.5 ns   -146.9 ns
failing setup endpoints     0           262         22          1,211       2,536
hold WNS, fast              -44.0 ps    +9.8 ps     +2.4 ps     n/a         n/a
overflow                    0.10        n/a         n/a         0           0
cell area                   6,215 um2   n/a         6,911 um2   n/a         n/a
utilization                 53.0%       n/a         53.5%       n/a         n/a
==========================  ==========  ==========  ==========  ==========  ==========

The placement's hold figure is before repair and with an ideal clock, and
the first tree's figures are the flow's own (``scan_en`` free). The
global-route figures are the flow's at the start of its setup repair, with
``scan_en`` free, and the TNS there is over endpoints.

``scripts/check_m7_tracks`` passed on the tree's database::

    M7 TRACKS PASS: no shape on a reserved M7 track in build/buxton_pmb/results/asap7/buxton_pmb/base/4_cts.odb

``runs/buxton_pmb_place.png`` shows this run's placement, with the array
12 um lower than in run 002.

Not checked
-----------

Detailed routing, the final database and its GDS, the M7 check on it, the
top's views and sign-off were not reached in this run, so ``top-route``,
``top-final``, ``top-views`` and the M8 and M9 resistance of
``final_rc.tcl`` have not run yet. The flow's stages
from the tree on were run through ``build/buxton_pmb/stage.sh`` with a copy
of the routed tile's views (``build/buxton_pmb/tile_views``), because the
tile's own views were due to be rewritten from its placed database.

End of the run
--------------

The setup repair at global routing ended short of closure, and the run stopped
during the hold repair that follows, before it wrote ``5_1_grt.odb``::

    final | 105 | 1097 | 94 | 9 | 42 | +0.0% | -73.878 | -8791.4 | -18803.7 | 552 | u_stream_out.out_entry[279]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 2189 endpoints with hold violations.
        0 | 0 | 0 | 0 | +0.0% | -92.453 | -48911.617 | u_sched.u_work_3.u_macro/wd_in[182]

=========================  ============  =============
Global route               Setup WNS     Failing
=========================  ============  =============
before repair              -275.1 ps     2,536
after repair               -73.9 ps      552
=========================  ============  =============

The worst setup endpoints are the output entries, reached from
``m_axis_tready`` through the enable of the whole output register file. The
output unit has since been changed so that ``m_axis_tready`` goes into one
flop, behind a skid register (commit d4a1158), which takes that path out. The
hold misses gather at the working-store and constant-store write data, where
the SRAMs are clocked after their flops. The next run starts from synthesis
with the new output unit and looks at the SRAM clock arrival before the hold
repair.
