Buxton-PMB plan
===============

Buxton-PMB builds arity-4 Merkle trees with the Poseidon permutation over the
BN254 scalar field. Leaves and configuration arrive on a 256-bit AXI4-Stream,
and every internal node leaves on a second one with its index. All field
arithmetic runs through one word-serial Montgomery multiplier, a chain of eight
identical hardened tiles (``pmb_tile``), and one modular add/subtract unit. The
block is hardened on ASAP7 at 1.0 GHz with OpenROAD-flow-scripts and the
project's own Tcl hooks. What is seen at the ports is specified in
``interface.rst``.

Names
-----

=====================================  ===============================================
Item                                   Name
=====================================  ===============================================
top level                              ``buxton_pmb`` (``design.json``, ``signoff/buxton_pmb.toml``)
hardened partition, 8 instances        ``pmb_tile`` (``u_tile_0`` to ``u_tile_7``,
                                       ``designs/pmb_tile.json``, ``signoff/pmb_tile.toml``)
clock                                  ``core_clk``
reset                                  ``rst_n``, active low
modes                                  ``func`` (1.000 ns, ``scan_en`` = 0),
                                       ``shift`` (10.0 ns, ``scan_en`` = 1)
supplies                               ``VDD``, ``VSS``
=====================================  ===============================================

Arithmetic
----------

- r is 254 bits wide and values at the ports are canonical. Inside, values are
  kept in Montgomery form with R = 2^256, W = 32 and s = 8 words.
- Because 4r < R, operands in [0, 2r) give products in [0, 2r) with no final
  subtraction. The add/subtract unit keeps its results in [0, 2r) too. A value
  is made canonical only on its way to the output and the node banks.
- The word width W was set at the trial synthesis. At 32 bits the tile came to
  22,051 cells (run 001), near the estimate of 24,000. A wider word of up to
  36 bits keeps eight tiles and only adds area, and 28 to 31 bits need nine or
  ten tiles with a shorter tile latency (DR-2). W stays 32.
- The quotient digit is q = (t0 + a_i*b0) * n' mod 2^32 with
  n' = -r^-1 mod 2^32 = 0xefffffff.
- A leaf or a loaded constant enters only as the A operand of its conversion
  product with B = R^2 mod r. For any 256-bit A and B below r the product is
  below 2r and congruent to A*R, so no separate reduction is needed.
- A node leaves Montgomery form through a product with B = 1, followed by one
  conditional subtraction of r.

Permutation program
-------------------

The sparse partial-round form (the layout of circomlib's optimized Poseidon)
needs 690 constants: 100 compressed round constants, the matrices M and P
(25 each) and 60 sparse matrices of 9 entries. Only element 0 of the last
round's matrix product is used, so that round needs 5 products instead of 25.
One compression costs:

=========================================  ========  =========
Part                                       Products  Additions
=========================================  ========  =========
8 full rounds (S-box 15, matrix 25 or 5)   300       184
60 partial rounds (S-box 3, sparse 9)      720       540
4 children in, 1 node out                  5         1
total                                      1,025     725
=========================================  ========  =========

The additions of the full rounds are the 5 initial constants, 5 constants and
20 matrix sums in each of rounds 1 to 7, and 4 sums in round 8. At one product
every 8 cycles the multiplier needs 8,200 cycles per compression, so the
target of 9,500 cycles leaves 14%, and the multiplier must be issued in at
least 87% of its slots.

.. include:: tile.rst

Top units
---------

=====================  ========================================================
Module                 Job
=====================  ========================================================
``pmb_reset_sync``     two-flop synchronizer for both edges of ``rst_n``
``pmb_stream_in``      input skid buffer, packet framing, beat dispatch
``pmb_config``         configuration packets, constants-valid bit, counters,
                       status replies
``pmb_node_store``     four node banks, group slots, ready groups, tree count
``pmb_sched``          eight permutation contexts, working and constant
                       stores, issue of products and additions
``pmb_mul_head``       operand registers and word streams into tile 0
``pmb_mul_tail``       product words out of tile 7
``pmb_addsub``         modular add and canonicalize, pipelined
``pmb_stream_out``     output FIFO with credits, skid buffer
``pmb_clock_gate``     ICG wrapper, test enable on ``scan_en``
``pmb_sram_256x256``   wrapper of ``fakeram7_256x256``
``pmb_sram_64x256``    wrapper of ``fakeram7_64x256``
=====================  ========================================================

Top size
~~~~~~~~

The specification estimated the top's own logic at about 18,000 cells. The
flow synthesizes the top to 41,948 cells (run 011), of which 19 are the SRAMs
and tiles, so the top is now estimated at about 42,000 cells. The locked limit
of 36,000 cells is not an estimate. It is the ceiling that sign-off's design
check applies, and synthesis may reach 1.5 times it.

The flow synthesizes flat, so a combinational cell keeps no unit. The
RTL of run 011 (commit 229ca13) was therefore synthesized once more with its
hierarchy kept, with the same ASAP7 mapping (``dfflibmap`` and ABC's area
script on the SS libraries of the three thresholds) and with the tiles,
SRAMs and clock gate cells as black boxes. That netlist has 47,283 standard
cells. It is larger than the flat one because each module is mapped alone and
no constant crosses a port. The table scales each unit's share of it to the
flow's 41,929 standard cells. The flops are counted in the flow's netlist,
where their names keep the unit, and the reset and scan row includes the 16
lockup latches.

========================  =====  ============  ======
Unit                      Flops  Hierarchical  Scaled
========================  =====  ============  ======
``u_sched.u_addsub``      1,295  14,341        12,700
``u_sched``, the rest     1,322  11,525        10,200
``u_node_store``          1,765  10,744        9,500
``u_stream_out``          1,433  5,754         5,100
``u_stream_in``           302    1,807         1,600
``u_mul_head``            548    1,791         1,600
``u_config``              95     758           700
``u_mul_tail``            258    541           500
reset and scan            21     22            20
total                     7,039  47,283        41,929
========================  =====  ============  ======

Most of the excess lies in 256-bit registers and the selects in front of
them. The add unit registers both operands, both 260-bit candidates and its
result, the scheduler selects each multiplier operand from up to nine 256-bit
sources beside the state of eight contexts, the node store holds 1,024
presence bits and two 256-bit registers, and the output unit holds five beats.

Memories
--------

All memories are single-port fakeram macros with read data one cycle after the
address. Their Liberty is typical only, so their timing carries a 10% derate
and every figure that rests on it is an estimate.

================  ==================  =====  ==================================
Store             Macro               Banks  Use
================  ==================  =====  ==================================
node banks        fakeram7_256x256    4      256 group slots, child k in bank k
working store     fakeram7_64x256     4      8 contexts of 32 entries
constant store    fakeram7_256x256    3      690 constants in Montgomery form
================  ==================  =====  ==================================

Group slots
~~~~~~~~~~~

The group of nodes (l, 4g) to (l, 4g+3) of tree n lives in slot
{n[0], l[2:0], g[3:0]}, child k in node bank k. The slot address follows from
the group, so no tag is stored, and each slot has four presence bits. Leaf k
of a tree is held while presence bit k[1:0] of its slot is still set by the
group 16 places before it. A finished compression of group (l, g) writes node
(l+1, g) into slot {n[0], l+1, g[5:2]}, bank g[1:0], unless it is the root,
which goes only to the output. When the fourth child of a group arrives the
group is ready, and all four bits are cleared together once its last child has
been read.

Ready groups of levels 1 and up wait in a short FIFO and are started before
leaf groups, so a tree is finished depth first and its slots are freed early.
At most two trees are in flight, one for each value of n[0].

Node write-backs cannot stall, so a slot must never be claimed by two groups
of one level at once. Ordering alone does not rule this out: a context that is
starved of multiplier slots or output credits can be overtaken by many later
groups. Two rules close it.

- Every start gets a sequence number. A group is not started while the oldest
  running group began 32 or more starts earlier.
- The multiplier slot, the add/subtract slot and the output credits are granted
  to the oldest waiting context first, so the oldest group always progresses.

A child of group (l, g+16) comes from a group at least 60 starts after the
groups that complete (l, g) at level 1, and further apart above. With the
window of 32, every group that feeds (l, g) has finished before such a group
starts, and (l, g), being ready, is then started ahead of any leaf group. The
node store also carries an assertion that a write never meets a presence bit
that is already set.

Node banks are single-port. A child read has a fixed latency and goes first, a
node write-back waits at most one cycle in a register, and leaf writes take the
cycles that are left, waiting in the input skid buffer.

Scheduler interface
~~~~~~~~~~~~~~~~~~~

``pmb_sched`` owns the working store, the constant store and the add/subtract
unit, and drives the multiplier through ``pmb_mul_head`` and
``pmb_mul_tail``. Its ports:

=========================  ===  ====  ==============================================
Port                       Dir  Bits  Use
=========================  ===  ====  ==============================================
``group_valid``            in   1     a ready group is offered
``group_ready``            out  1     a context takes it in this cycle
``group_tree``             in   8     tree number
``group_level``            in   3     level of the children
``group_index``            in   16    group index g
``group_slot``             in   8     slot of the children
``group_root``             in   1     this compression gives the root
``child_read``             out  1     read one child
``child_bank``             out  2
``child_slot``             out  8
``child_data``             in   256   valid two cycles after ``child_read``
``group_free``             out  1     last child of ``group_free_slot`` read
``group_free_slot``        out  8
``node_valid``             out  1     a compression has finished
``node_value``             out  256   canonical node value
``node_tree``              out  8
``node_level``             out  4     level of the new node, 1 to 8
``node_position``          out  16
``node_root``              out  1
``credit_ok``              in   1     at least two output entries unreserved
``credit_take``            out  1     reserve one output entry
``const_write``            in   1     raw constant from a load
``const_index``            in   10
``const_data``             in   256
``convert_start``          in   1     convert all 690 constants
``convert_done``           out  1     last conversion written back
``idle``                   out  1     no context busy, no conversion
``mul_issue``              out  1     start a product
``mul_a``, ``mul_b``       out  256   operands, valid with ``mul_issue``
``product_valid``          in   1     a product has left the chain
``product``                in   256
=========================  ===  ====  ==============================================

``const_write`` is used only while the scheduler is idle and never stalls. The
output entry for a node beat is reserved before the operation that produces it
is issued, because nothing after issue can stall.

``pmb_mul_head`` takes ``issue``, ``operand_a`` and ``operand_b`` and drives
the ``up_*`` lanes of tile 0. ``pmb_mul_tail`` takes ``dn_valid``,
``dn_first`` and ``dn_t`` of tile 7 and gives ``product_valid`` and
``product``.

Block outline
-------------

The RTL is frozen at commit d327090. The outline below is the one that the
floorplan gave at freeze from 52% starting utilization of the top's cells,
SRAMs and tiles, with the core 1.5 times as wide as it is high and a 2.16 um
margin (8 rows). ``flow/buxton_pmb/config.mk`` holds it as numbers since.

===========  ========================  ==========================
Item         Die                       Core
===========  ========================  ==========================
width        449.085 um                444.744 um (8,236 sites)
height       300.845 um                296.46 um (1,098 rows)
area         135,105 um2 (0.1351 mm2)  131,849 um2
===========  ========================  ==========================

Clocking, reset and scan
------------------------

``core_clk`` is the only functional clock, at 1.0 GHz, and both streams are
synchronous to it. Setup is timed at SS (0.63 V, 100 C) with maximum RC and
hold at SS and FF with minimum RC, with 5% OCV on cells and nets, 10% on the
SRAMs' typical-only timing, and 30 ps (setup) and 8 ps (hold) of uncertainty.
The stream ports have 450 ps of the period outside the block on inputs and
400 ps on outputs, and every other port 40%. The ``shift`` mode runs the same
clock at 10 ns with ``scan_en`` high.

- ``rst_n`` is asynchronous. Both of its edges pass through two flops of
  ``pmb_reset_sync`` on the free-running clock, and the released reset is
  synchronous everywhere after it. Each unit registers it once more, and each
  tile registers it at its own input. The minimum reset length of 8 cycles
  covers the two synchronizer flops, the unit registers, the tile register and
  the tile's own two-cycle minimum.
- Only control state is reset, never datapath registers or SRAM contents.
- Clock gates are ICG cells behind ``pmb_clock_gate``. Their test enable is
  ``scan_en``, and reset is ORed into every enable, because the reset is
  synchronous and needs clock edges. A register whose enable arrives late in
  the cycle (from a port, or from a register across the hub) loads through
  an enable instead, because the tree clocks the gates near its root, some
  400 ps ahead of the registers at SS.
- Scan uses the SDFH flops of the kit, swapped in after synthesis, so every
  chain inverts at each flop. Each tile has two chains. Each top chain k runs
  through both chains of tile k and a share of the top's own flops, with a
  lockup latch after each of the tile's ``scan_out`` pins. The two
  synchronizer flops stay off the chains.

The clock tree of the top is balanced to the tile's clock latency as the
tile's views give it (226 to 292 ps at SS). The SRAM clock pins and the
lockup latches are taken off the clock before the tree is built. Each SRAM
then joins the register tree through a buffer of its own, at the level that
clocks it about 60 ps before the mean arrival of the ungated registers, to
cover the macro's 50 ps input hold, and each lockup latch gets a buffer of
its own beside the driver of its tile's clock net. After the tree only setup
is repaired; hold is repaired after global routing, once the clock nets have
routes, to 20 ps. After detailed routing a last repair swaps cells on
failing setup paths to a faster threshold variant of the same shape, which
leaves every wire in place. ``floorplan.rst`` and ``flow.rst`` give the floorplan,
power grid, pins and settings of each level, and ``sched.rst``, ``units.rst``
and ``tile.rst`` the units.
