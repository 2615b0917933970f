007 Top tree with scan chains
=============================

The top was rebuilt from synthesis with the new output unit (``m_axis_tready``
into one flop), the tile of run 006 and the eight scan chains through the
tiles (commit f445485). Placement met setup at -9.4 ps on two endpoints. The
tree stage then failed twice, and this run ends at the tree.

First tree
----------

The tree stage stopped in its last legalization::

    [INFO RSZ-0032] Inserted 10436 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

Before repair, hold missed by up to 279 ps on 3,036 endpoints and setup by
631 ps. A run of the same stage without repair showed three causes:

- The first stitch ordered the top's flops by place alone, and a chain
  stepped between flops under clock gates and ungated flops at every turn.
  The gated flops were clocked up to 213 ps earlier at the fast corner, so
  some 950 shift paths needed that much hold repair each.
- The lockup latches sat on the register tree, which clocked them at up to
  914 ps at the slow corner, against 334 to 408 ps at the tiles' clock pins.
  The path from ``g_scan[2].u_lockup_mid`` into ``u_tile_2/scan_in[1]`` then
  missed setup by 342 ps in the flow, which times the shift paths at 1 GHz.
- The SRAMs were clocked at 640 to 805 ps, after most of the flops that
  write them, and the constant store's write data missed hold by 176 ps.

The stitch now orders the flops by clock domain first (27 domains, the 2,133
ungated flops ahead), the latches join their tile's clock net after the tree,
and each SRAM joins the register tree at the level measured to clock it 60 ps
before the mean register arrival.

Second tree
-----------

With those changes the tree no longer missed setup at the tiles' scan pins,
but setup repair started at -597 ps and stood there after 80 rounds::

    60* | ... | -597.336 | -9690.9 | -105741.3 | 1315 | u_stream_out.u_skid_gate.u_icg/ENA

The tree builder puts every clock gate on the branch that feeds the tiles,
near the root, and balances the gated flops through the gate's own subtree.
The gates were clocked at 284 to 625 ps at the slow corner, the ungated flops
at 682 ps on average, so an enable launched by a register must arrive several
hundred ps before the register's own next edge, and the gate's setup is
122 ps. The worst enables came from far away: ``node_valid`` across the hub
into the output FIFO's gates (-576 ps), ``s_axis_tvalid`` with its 450 ps
input budget into the input register's gate (-209 ps), and ``ready_q`` into
the output and skid registers' gates (-292 ps). Moving each gate to the level
of the register tree that would clock its flops at the register mean loaded
the upper nets of the tree with long wires and delayed every branch below
them (setup -719 ps), so that change was dropped.

The RTL was changed instead (commit after this run): the output unit
registers each beat from the hub before its FIFO, so the FIFO's gates take
local enables, and the output, skid and input registers and the node store's
parked node load through enables. The top bench passes unchanged.

=============================  ==========  ==========  ==========
Figure (tree, before repair)   First tree  No repair,  Second tree
                                           new clocks
=============================  ==========  ==========  ==========
setup WNS, slow                -630.9 ps   -575.8 ps   -597.3 ps
setup endpoints failing        858         n/a         1,315
hold WNS, fast                 -279.0 ps   -149.5 ps   n/a
hold endpoints failing         3,036       n/a         n/a
lockup latch clock, slow       665-914 ps  333-680 ps  382-619 ps
SRAM clock, slow               640-805 ps  601-733 ps  626-783 ps
=============================  ==========  ==========  ==========

The middle column is the first placement with the new SRAM and latch clocks
but the old stitch order. Not reached: the tree's database, routing, and
every later stage.
