015 Top: clock taps and repair on the router's parasitics
=========================================================

Run 014's tree (its ``4_cts.odb``, commit 512acd2's tree stage, unchanged
since) was taken to global routing with commit 5cd557b: after the route,
a hook (``grt_balance.tcl``) chose the SRAM clock taps again on the
router's parasitics, and a second session (``grt_repair.tcl``) routed the
design again and repaired slew, setup and hold there. Global routing used
8 threads (cores 7 to 14).

Diagnosis of run 014
--------------------

Each clock net of run 014 was timed twice in one session, with clock wires
estimated as M5 on the placement and on the router's parasitics. The wire
delay grew by 1.5 ps on average, but on a few nets by far more, and the
slew at the next buffers carried it down whole branches::

    clknet_2_1_0_core_clk_regs  bounding box 71.6 um, guides 240 um (M4, M5)
                                wire 12.7 -> 102.9 ps; slew at the next
                                buffers 49 -> 310 ps, their delay 55 -> 111 ps
    clknet_5_24_0_core_clk_regs bounding box 161.5 um, guides 231 um
                                wire 60.9 -> 106.6 ps
    leaf buffers under long level-5 nets: input slew 124-190 -> 208-322 ps,
                                delay +14 to +22 ps each

M1 to M6 are closed over the tiles, and M7 runs north-south only, so a
net whose pins lie on two sides of a tile in the east-west direction goes
round it: ``clkbuf_5_24_0_core_clk_regs`` stands in the channel between
tiles 0 and 1 (x 195 um) and drives ten leaf buffers in the hub (x 63 to
107 um) across tile 0. The tree builder places the H-tree's branch points
over the sinks' bounding box, which spans the tile array, and moves them
off the tiles into the channels.

A first attempt at the tree stage
----------------------------------

A buffer every 70 um (``CTS_BUF_DISTANCE``) and SRAM tap wires cut into
segments of at most 70 um with a buffer at each cut were tried at the tree
stage and taken back before global routing:

==========================  ==============  ==============
Tree stage, placement       Run 014         Attempt
estimate
==========================  ==============  ==============
register tree path depth    8 to 9          5 to 6
nets with pins over 100 um  33              20
SRAM clocks against target  -84 to +109 ps  -69 to +203 ps
==========================  ==============  ==============

The buffer distance made the trunk shallower and left the long level-5
nets as they were, and the chains of up to four buffers put three SRAMs
over 60 ps late, since no tap early enough lay within 200 um.

Global route
------------

The route is run 014's (no overflow, 1,207,368 um). On its parasitics the
ungated flops' mean clock arrival is 721.8 ps (616.6 ps on the placement
estimate). The hook tried two other taps for each SRAM more than 25 ps
from its target (661.8 ps), each routed incrementally and timed, and moved
eight of them:

======================  ===========  ===========
SRAM clock against      before       after
target (SS)
======================  ===========  ===========
u_node_bank_0           +106.2 ps    -28.2 ps
u_node_bank_1           -45.4 ps     +2.4 ps
u_node_bank_2           +58.7 ps     +60.4 ps
u_node_bank_3           -98.2 ps     -89.9 ps
u_const_0               -27.5 ps     -40.8 ps
u_const_1               -38.4 ps     -20.9 ps
u_const_2               -44.9 ps     +49.9 ps
u_work_0                -41.6 ps     +15.8 ps
u_work_1                -75.7 ps     -10.6 ps
u_work_2                -78.8 ps     -15.5 ps
u_work_3                -60.8 ps     -2.2 ps
======================  ===========  ===========

A kept tap is routed again when it is restored, and its route can differ:
``u_const_2`` ended 49.9 ps late, although it started 44.9 ps early and
only a candidate that timed closer could replace its tap. The incremental
route of one net depends on the others' congestion.

Repair in a session of its own
------------------------------

In the hook's session, ``repair_design`` stopped with ``[ERROR EST-0104]
inconsistent parasitics state``. The same error came on the tile's
database after one clock buffer's input was moved to another net, with or
without incremental routing and even after a second full global route, so
the repair runs in a fresh session (``grt_repair.tcl``), which routes the
design again (11 minutes) first.

==========================  ============  ============  ============
Router's parasitics          before        after setup   end of the
                             repair        repair        session
==========================  ============  ============  ============
setup WNS, slow             -313.4 ps     -74.9 ps      -696.4 ps
setup failing endpoints     n/a           19            1,289
hold WNS, fast              -135.2 ps     -115.8 ps     -62.8 ps
hold failing endpoints      n/a           1,828         6
slew violations             338           n/a           79
capacitance violations      3             n/a           1
==========================  ============  ============  ============

``repair_design`` inserted 462 buffers on 256 nets and resized 48 cells
(6 minutes). Setup repair went from 784 failing endpoints to 19 (worst
-74.9 ps at ``u_tile_4/scan_in[0]``); it spent most of its passes at
-105 ps on ``u_node_bank_3``'s write data, whose clock is 90 ps before its
target with no later tap within reach. Hold repair ran 2,530 iterations
(about two hours), inserted 467 hold buffers and stopped with
``[WARNING RSZ-0064] Unable to repair all hold checks within margin``,
stuck for over 1,000 iterations on ``u_node_store.presence[0]/SI``, a scan
input (``scan_en`` is free in the flow). The stage report
(``5_1_grt_timing.rpt``, 70,340 cells) then shows setup 696.4 ps short::

    839.0   u_node_store.pending_valid$_SDFFE_PP0P_/CLK
    1230.3  place15757/Y (BUFx10_ASAP7_75t_SL)   fanout 4, 133.0 fF
    2131.7  u_node_store.u_node_bank_3.u_macro/wd_in[148]   slew 2033.6 ps
    1435.3  required (capture clock 501.4 ps), slack -696.4

The write-data net to the four node banks has a 901 ps wire after the
session's last incremental route, and no slew repair followed the hold
repair. The second session's full route also gave the clock nets other
routes than the hook's: the SRAM clocks read 563.6 to 864.5 ps against a
target of 637.1 ps (``u_node_bank_2`` +227.5 ps, ``u_const_0``
+138.2 ps, against +60.4 and -40.8 ps in the hook), and the port
registers 601.4 to 899.7 ps about a mean of 692.3 ps. Choosing taps in one
session and repairing after a new route in another undoes the choice; the
taps must be chosen, or the route kept, in the session that repairs.

Clock gates and chains (commit 8822ad7)
---------------------------------------

Commits 6eab74d and 8822ad7 add to the hook the clock gates, each moved to
a tap that brings its flops to the ungated mean, and chains of buffers in
front of the tap buffer of each SRAM, or the gate, that no tap makes late
enough. The same tree and route (7 threads, cores 0 to 6) gave the same
SRAM taps as above. Of the 24 clock gates, 22 were within 25 ps of the
ungated mean on the router's parasitics (u_addsub's 1,295 flops at
-21.7 ps), so the gates are not where the skew is; the other two moved
from +33.7 and +47.2 ps to -1.3 and -2.6 ps. The chains:

==================  ============  ============  ============
SRAM (tap buffer)   before        wanted        with chain
==================  ============  ============  ============
u_node_bank_0       -86.2 ps      -60.0 ps      +7.3 ps
u_node_bank_3       -149.9 ps     -60.0 ps      -57.3 ps
u_const_0           -100.9 ps     -60.0 ps      -54.0 ps
u_const_1           -86.8 ps      -60.0 ps      -34.1 ps
==================  ============  ============  ============

(offsets from the ungated mean). One BUFx4f in front of u_node_bank_0's tap
buffer timed at 70.1 ps and two at 93.5 ps, so the first chain overshot.
After the second route, before repair, setup missed by 381.4 ps and hold
by 120.0 ps, against 313.4 and 135.2 ps without the gates and chains: the
worst setup path got worse, and was not analysed in this run. The repair
session was stopped in ``repair_design``, since it could not end within
this session; commit 8822ad7's hook therefore has no repaired or routed
result yet.

A probe with M8 open to routing
-------------------------------

The requirements keep the top's routing to M1 to M7 and give M8 and M9 to
power, so this is no candidate for the flow; it measures what the closed
east-west crossing of the tiles costs. Run 014's tree was routed globally
once more with ``set_routing_layers -signal M2-M7 -clock M2-M8`` and M8
derated by half, and timed with no repair:

==========================  ================  ================
Router's parasitics         M2 to M7          M8 open
                            (run 014)         (probe)
==========================  ================  ================
global routing time         10:41             1:04
wire length                 1,207,368 um      1,124,582 um
setup WNS, slow             -303.9 ps         -101.1 ps
hold WNS                    -150.3 ps         -109.2 ps
scan flops' clock           698.3 ps mean     741.9 ps mean,
                                              658.5 to 896.6 ps
==========================  ================  ================

The router put 9.7 mm of 207 signal nets on M8 as well as 320 um of clock
nets, so the probe opens M8 to both. The router's 19 extra rounds in run
014 and much of its setup miss come from traffic that must cross the tile
array east-west in the channels; the fix has to come from the floorplan's
channels and the tree's topology, within M7.

A probe of the tree built beside the tile array
-----------------------------------------------

Run 014's placement was given a new tree with a hard placement blockage
over the tile array's bounding box (x 124 to 434 um, y 41 to 190 um) for
the duration of ``clock_tree_synthesis`` only, so that the tree's buffers
stand outside the array and its channels; the rest of the tree stage was
commit 8822ad7's. This was a probe on a copy of the build and is not in
the flow. Global routing as in the flow, with no hook and no repair:

==========================  ================  ================
Figure                      Run 014's tree    Tree beside the
                                              array (probe)
==========================  ================  ================
register tree path depth    8 to 9            8 to 9
tree stage, placement       +0.4 / +19.5 ps   +0.3 / +19.8 ps
estimate, setup / hold
SRAM clocks against target  -84 to +109 ps    -7 to +25 ps
(placement estimate)
clock wire growth, worst    101 ps            59 ps
net (placement to route)
setup WNS, router's         -303.9 ps         -273.3 ps
parasitics
hold WNS, router's          -150.3 ps         -88.0 ps
parasitics
scan flops' clock, router   698.3 ps mean     757.1 ps mean,
                                              647.7 to 982.6 ps
SRAM clocks, router         563.6 to 868.5    717.0 to 813.4 ps
==========================  ================  ================

Keeping the buffers off the array halves the worst clock-wire error and
the hold miss, and puts the SRAMs within 25 ps on the estimate, but the
tree is 60 ps later, some leaves reach 983 ps, and setup on the router's
parasitics is still far off: the east-west paths across the array stay,
for the clock and for the data.
