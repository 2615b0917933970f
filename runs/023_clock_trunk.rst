023 A trunk for the top's clock tree
====================================

Run 021 left the top's flow on the slew-limited tile views at global
routing with hold at -93.2 ps and slow edges at two tiles' clock pins, from
a tree whose shape it did not choose. Run 023 gives the tree a structure
of its own: a buffer for each of the three groups of register sinks round
the tile array, a buffer beside each tile's clock pin, and a trunk above
those eleven sinks balanced by hand. It was judged at the tree stage and
at global routing on run 021's placement (the same commit's placement, on
the limited views), in a work folder of its own, with ``THREADS=4`` for
the tree stage and ``THREADS=6`` for global routing (CPUs 0 to 5, beside
the release run). No detailed route was started.

Diagnosis
---------

``scripts/clock_arrivals.tcl`` (committed with this run) reads a stage's
database and gives the flops' clock arrivals by group, the tiles' clock
pins and the clock pins over 150 ps of slew. On run 021's tree stage
(placement parasitics, clock wires as M5)::

    GROUP all             3528  SS 630.8 664.2 868.8  FF 314.8 330.9 477.2
    GROUP gated/all       3495  SS 625.2 654.6 713.4  FF 306.9 320.8 353.2
    GROUP lockup_latches    16  SS 378.6 448.3 694.5  FF 201.3 237.9 402.3
    u_tile_4/core_clk           SS 382.9  slew 262.4
    CLKSLEW pins over 150 ps: 24

and on its global route::

    GROUP all             3528  SS 756.4 797.0 1084.7  FF 393.7 416.0 623.3
    GROUP gated/all       3495  SS 807.5 841.8 986.3  FF 412.0 425.5 538.2
    GROUP lockup_latches    16  SS 438.8 500.4 739.7  FF 218.1 259.5 431.3
    u_tile_4/core_clk           SS 546.7  slew 558.3
    u_tile_5/core_clk           SS 530.2  slew 511.9
    CLKSLEW pins over 150 ps: 70

(min, median, max). The
register sinks of ``core_clk`` stand in three places: the hub west of the
tile array (1,839 sinks with the clock gates), the strip north of the array
below the SRAM row (1,133) and the output block at its south-east corner
(578). The tree builder put them on one H-tree over a region of 288 by
214 um, whose branch points fell over the tile array, where the tree is
kept out (run 016); they stood at the array's edges, and leaves were hung
on them from far away. At run 021's tree stage, of two neighbouring hub
flops on one scan path (``u_sched.pending[5][0]`` and ``[5][1]``, 139 ps
apart at FF), the second one's leaf ``clkbuf_leaf_20_core_clk_regs`` at
(72.4, 100.2) um was driven from ``clkbuf_5_25_0_core_clk_regs`` at
(208.2, 192.8) um through a repair buffer, with 76 ps in the leaf's own
wire. The tiles' clock pins went on the tree builder's macro tree together
with the 22 clock gates, clustered in fours over up to 168 um: the leaf of
``u_tile_4`` and ``u_tile_5`` stood at (321.7, 192.8) um on the array's
north edge and drove pins on the tiles' south edges, inside the channel
between the rows, round the tiles. The lockup latches' clock ran up to
363 um on one wire between two buffers (604 ps of slew at global routing).

Change
------

- ``flow/buxton_pmb/clock_trunk.tcl`` (from ``pre_cts.tcl``, before the
  tree builder): each register sink of ``core_clk`` joins a group by its
  place against the tile array's box (west of it; north of it; south of
  it; one east of it or in its channels joins the nearer of north and
  south), and each group gets a BUFx12 at the sink nearest its middle.
  The tree builder then builds one tree below each group buffer. It fails
  on a sink of ``core_clk`` that is not a flop, a clock gate or a tile, or
  on other than eight tiles.
- ``post_cts.tcl``, tile clock pins: a BUFx12 just outside each tile
  beside its clock pin, on the wire from its leaf.
- ``post_cts.tcl``, trunk balance: the tree builder's delay buffers above
  the eleven sinks (three group buffers, eight tile buffers) are taken out,
  and each sink is padded with BUFx12 beside it to the latest sink, where a
  group's latency is the mean clock arrival of its flops and a tile's the
  arrival at its pin plus the tile's clock latency from its slow view
  (``max_clock_tree_path``, 264.5 ps). It fails on a view without that
  value, on other than eleven sinks, and on a sink that twelve pads leave
  short.
- ``post_cts.tcl``, lockup latches: repeaters every 80 um or less on the
  wire between the two buffers of each latch's clock.

Three variants were run at the tree stage:

====================================  ==========  =========  =========  =========
Tree stage, SS unless named           Run 021     Variant 1  Variant 2  Variant 3
====================================  ==========  =========  =========  =========
tile buffers placed                   none        before     after      after
                                                  the tree   the tree   the tree
trunk balance                         tree        tree       tree       by hand
                                      builder     builder    builder
delay buffers left above the sinks    41          54         59         0 (33
                                                                        taken out,
                                                                        66 pads)
mean arrival, ungated flops           681.1 ps    810.8 ps   796.0 ps   833.6 ps
tile clock pins                       348.1 to    488.2 to   547.9 to   549.7 to
                                      377.9 ps    611.6 ps   695.2 ps   572.9 ps
setup endpoints before repair         472         513        743        602
setup after repair                    +0.39 ps    -40.34 ps  not run    -8.12 ps
                                                             to end
hold after repair                     -64.49 ps   +19.79 ps  not run    +19.78 ps
                                      (RSZ-0064)             to end
hold buffers                          374         2,141                 2,074
====================================  ==========  =========  =========  =========

In variant 1 the tree builder reported each tile buffer's net as having one
sink and skipped it, and the tile pins spread over 123 ps; in variant 2,
with the tiles on ``core_clk``, over 147 ps, so variant 2 was stopped in
its repair. Variant 3 is the change above. The one setup endpoint left in
variants 1 and 3 is ``scan_in[4]`` to ``u_tile_4/scan_in[0]``, a 120.8 ps
wire with 364.9 ps of slew at the pin, which the flow times at one cycle
(its sign-off modes give it ten) and global routing repairs.

Clock arrivals of variant 3 at the tree stage::

    GROUP gated/north   256  SS 834.2 837.2 842.0  FF 395.1 396.7 399.6
    GROUP gated/south   568  SS 790.9 807.1 811.4  FF 365.5 372.2 375.3
    GROUP gated/west   2671  SS 808.4 829.1 849.9  FF 387.8 399.2 416.1
    GROUP north        1132  SS 833.2 845.4 861.3  FF 413.8 418.9 431.7
    GROUP south         576  SS 843.3 845.2 847.7  FF 399.2 400.6 402.0
    GROUP west         1820  SS 813.1 834.5 853.6  FF 406.0 414.5 425.3
    GROUP lockup_latches 16  SS 624.7 706.8 839.9  FF 294.3 340.6 414.0
    u_tile_0..7/core_clk     SS 553.6 to 577.1, slew 21.5 to 22.2
    CLKSLEW pins over 150 ps: 6 (worst clkbuf_0_u_node_store.child_clk/A, 241.4 ps)

Every flop of the top is clocked between 790.9 and 861.3 ps at SS and
between 365.5 and 431.7 ps at FF, against 625.2 to 868.8 ps and 306.9 to
477.2 ps in run 021. The lockup latches, which pass data on the falling
edge, are clocked from the tiles' nets in both runs. The price is latency: the
ungated flops' mean arrival rose from 681.1 to 833.6 ps at SS, set by the
west group, whose tree under its buffer (the gated ``u_sched.u_addsub``
tree of 1,303 sinks among it) takes about 440 ps; every other sink was
padded to it.

Global routing
--------------

``make top-grt THREADS=6`` on variant 3's tree (49 min 29 s; run 021
took 1 h 19 min at 8 threads):

=============================  ===============  ===============  ===============
At global routing              Run 017          Run 021          Run 023
                               (limitless       (limited views,  (limited views,
                               views)           stock tree)      trunk)
=============================  ===============  ===============  ===============
hook, setup before repair      -252.77 ps       -679.89 ps       -477.81 ps
hook, hold before repair       -72.31 ps                         -17.47 ps
hook, setup after repair       -39.05 ps        -26.54 ps        -32.62 ps
hook, hold after repair        -20.30 ps        -93.16 ps        +18.36 ps
end of the stage, setup        -39.05 ps        0.00 ps          -33.8 ps (1
                                                                 endpoint; next
                                                                 +0.3 ps)
end of the stage, hold (FF)    -42.53 ps        -93.16 ps        +18.4 ps
end of the stage, slew         2                11               1
overflow                       0                0                0
wire                           1,216,659 um     1,210,921 um     1,186,322 um
cells, of them clock and hold                   67,894, 8,278    62,776, 3,300
cell area                                       7,370 um2        6,990 um2
=============================  ===============  ===============  ===============

The figures are the flow's own (``scan_en`` free, the hook's log, the
stage's report on global-route parasitics; run 021's "hold before repair"
is not in its record). The one setup endpoint is again ``scan_in[4]`` to
``u_tile_4/scan_in[0]``, now through a repair buffer (``wire23385``) with
213.2 ps of slew at the pin: the flow times it at one cycle, where both
sign-off modes give it ten (the functional mode by the proved
``scan_in`` multicycle, the shift mode by its 10 ns period). Every other
endpoint meets setup, the worst by +0.3 ps. The slew violation left is
``clkbuf_sram_3/A`` (373.3 ps), the far buffer of an SRAM clock tap 157 um
from its tap, which the post-route stage splits (``eco_insert.tcl``, long
wires between two clock buffers). Clock arrivals on the router's
parasitics::

    GROUP gated/above_groups  284  SS 915.8 918.7 921.9  FF 413.8 416.6 419.3
    GROUP gated/north         256  SS 916.9 920.1 925.5  FF 443.1 444.8 448.1
    GROUP gated/south         284  SS 947.2 956.9 965.1  FF 435.6 442.8 450.1
    GROUP gated/west         2671  SS 868.1 893.1 912.0  FF 424.4 437.8 454.3
    GROUP north              1132  SS 900.5 916.0 930.6  FF 456.5 463.6 476.1
    GROUP south               576  SS 876.0 879.6 882.5  FF 411.8 414.3 416.5
    GROUP west               1820  SS 871.7 895.2 917.0  FF 442.5 452.2 466.6
    GROUP lockup_latches       16  SS 660.9 737.4 899.7  FF 310.2 366.3 450.9
    u_tile_0..7/core_clk          SS 571.9 to 635.1, slew 22.2 to 23.7
    CLKSLEW pins over 150 ps: 10 (worst clkbuf_sram_3/A, 373.3 ps)

(``above_groups``: one output-FIFO clock gate that the stage's hook moved
to a tap above the south group's buffer.) Every flop of the top is clocked
between 868.1 and 965.1 ps at SS and 411.8 and 476.1 ps at FF, against
756.4 to 1,084.7 and 393.7 to 623.3 ps in run 021.

Verdict
-------

The trunk takes the hold miss out of the flow at its cause: on the same
placement and views, hold at global routing went from -93.2 ps (run 021)
to +18.4 ps, with 5,000 fewer clock and hold cells, setup met on every
endpoint but one that the flow alone times at one cycle, and no tile clock
pin over 24 ps of slew. Its cost is clock latency, about 150 ps more at
SS (the mean of the ungated flops 833.6 ps at the tree stage against
681.1 ps), set by the hub's group, which the integration notes give. The
change is taken into the flow, and the next full run starts from it. The
scripts of the work folder differ from the commit only in comments.
