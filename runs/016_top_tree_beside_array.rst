016 Top: tree beside the tile array, repair on the taps' route
==============================================================

Run 014's placement (its ``3_place.odb``, unchanged since commit 512acd2)
was taken through the tree stage and global routing with commit 9645be9.
The tree is built with a placement blockage over the tile array, channels
included (``pre_cts.tcl``), and the global-route hook (``grt_post.tcl``)
chooses the SRAM clock taps, moves the clock gates and adds chains as in
run 015b, then repairs slew, setup and hold on the same route
(``grt_repair.tcl``). The tree stage ran with 6 threads and global routing
with 8.

The tree stage is the probe of run 015 (same placement, same blockage). Its
``4_cts.odb`` was built again from commit 9645be9 in a clean work folder
with 6 threads and came out byte for byte the same, so the probe's database
was used.

Repair in the hook's session
----------------------------

Run 015 repaired in a second session, which routed the design again and
undid the SRAM taps (``[ERROR EST-0104] inconsistent parasitics state`` had
stopped repair in the hook's session). On the tile's database, a placement
estimate followed by the router's estimate clears that state without a new
route, and ``repair_design`` then runs. ``grt_repair.tcl`` does this after
the hook and repairs on the hook's route.

==========================  ============  ============  ============
Router's parasitics          before        after setup   end of the
                             repair        repair        stage
==========================  ============  ============  ============
setup WNS, slow             -252.8 ps     -39.0 ps      -39.0 ps
setup failing endpoints     n/a           5             7
hold WNS, fast              -72.3 ps      -97.5 ps      -42.5 ps
hold failing endpoints      n/a           690           42
slew violations             293           9             2
==========================  ============  ============  ============

``repair_design`` inserted 443 buffers (5 minutes), setup repair took
2.5 minutes, and the hold repair, bounded to 800 iterations, took
21 minutes and inserted 85 buffers (``[WARNING RSZ-0064]``; it stalled at
-49.1 ps on ``u_mul_tail.product[242]``, a tile-to-top path). Its result
was -20.3 ps; the second slew and setup repair that follows took hold back
to -42.5 ps. The whole hook took 36 minutes against about two and a half
hours in run 015. The route is clean (1,216,659 um, no overflow).

The setup misses left are the paths from the scan inputs into the tiles'
``scan_in[0]`` (-39.0 ps at ``u_tile_3``), which the flow times at 1 GHz
because the tile's timing view has no condition on its scan enable.

The tree on the router's parasitics
-----------------------------------

The hook moved four SRAM taps and brought every SRAM to within 49 ps of
its target. Its clock-gate moves left the output FIFO's two gates about
100 ps late: the tap nearest the mean was estimated at +97.6 ps, and the
gates stood at -116 and -123 ps before. The stage report gives::

    flop_clock_mean_slow_ps 836.9 (7021 flops)
    port_register_clock_slow_ps mean 850.5, 753.7 to 891.6, 832 registers
    network latency  390.9 (lockup latch) to 1023.0 ps (u_sched.pending[5][23])

The latest leaves are in the hub's south-west corner. With the blockage
over the whole array, the tree builder moved every branch point of levels
0 to 4 to the array's north edge (y 191 to 193 um), since the sinks'
bounding box centres on the array. The ungated flops form two groups, the
hub with the north gap (about 2,900) and the output block in the south-east
corner (576). A leaf in the hub's south-west corner is then fed from the
north edge down the channel between tile columns 2 and 3, west along the
south strip and north into the hub, about 450 um::

    clkbuf_leaf_1_core_clk_regs (93.7, 53.2)  <- wire20654 (213, 38)
      <- clkbuf_5_16_0 (344, 20) <- wire20653 (363, 101)
      <- clkbuf_4_8_0 (363, 191) <- ... <- clkbuf_1_1_0 (280, 191)

Those leaves are 180 ps after the mean on the placement estimate and
about 300 ps after it on the router's parasitics, where the leaves' wires
grow by 125 to 180 ps against 84 ps for the average flop.

Probe: the tree kept out of each tile row
-----------------------------------------

With one blockage over each tile row instead of the whole array, the
horizontal channel between the rows stays open to the tree builder (a probe
in a separate work folder, 6 threads, not in the flow). On the placement
estimate the tree is far tighter, but on the router's parasitics it is not,
and setup and hold before the hook are worse:

===============================  ===============  ===============
Scan flops' clock, SS             array blocked    rows blocked
                                  (this run)       (probe)
===============================  ===============  ===============
placement estimate, min to max   614.2 to 855.9   574.9 to 694.0
router's parasitics, min to max  647.7 to 982.6   634.1 to 942.5
router's parasitics, p5 to p95   n/a              643.4 to 864.6
SRAM clocks (router's), before   717.0 to 813.4   563.3 to 884.5
the hook
setup / hold before the hook     -273.3 / -88.0   -343.4 / -140.6
===============================  ===============  ===============

In the probe, ``clknet_2_1_0_core_clk_regs`` again gains 100.9 ps of wire
delay from the estimate to the router's parasitics, as in run 014. Neither
blockage gives a tree whose spread on the router's parasitics is near its
spread on the estimate.

Detailed routing
----------------

Detailed routing of the global-route stage's database started with
8 threads. The router's violation counts were 22,818 after its first
iteration, 3,809 after the second and 3,087 after the third, at a peak of
about 29 GB. The machine's session ended during the fourth iteration and the
work folder was not kept, so run 016 has no routed database. Run 017
builds both levels again from a clean work folder with the same flow.
