001 Tile trial run
==================

The first run of ``pmb_tile`` through the whole flow, with the tile RTL as it
was first committed. It set the Vt choice of synthesis and the flat netlist,
and showed that the tile meets 1.0 GHz with the planned outline and 60%
starting utilization.

Synthesis
---------

The tile was synthesized four ways and each netlist timed at the slow
corner without wires.

=============================  ======  =========  ===================  ==========
Variant                        Cells   Area um2   RVT / LVT / SLVT %   Slack ps
=============================  ======  =========  ===================  ==========
flat, RVT LVT SLVT             20,904  2,460.1    59.0 / 4.6 / 36.4    +331
hierarchical, RVT LVT SLVT     24,880  2,860.0    41.4 / 7.4 / 51.3    +351
flat, RVT LVT (chosen)         22,051  2,527.5    78.0 / 22.0 / 0      +206
flat, RVT only                 21,885  2,509.0    100 / 0 / 0          +29
=============================  ======  =========  ===================  ==========

With all three Vts, ABC picks SLVT freely, since the flavours have equal area,
and the Vt check fails on that netlist::

    FAIL SLVT 36.4% is over 35%

The hierarchical netlist keeps the zero addend rows of the A times B tree
(``addend_sum`` and ``addend_carry`` are tied to 0 at the instance), so it is
4,000 cells larger. Synthesis runs flat, with SLVT left out of synthesis only.
Repair may still use SLVT where a path needs it.

The chosen netlist has 1,553 flops, all DFFHQN. The scan swap turns them into
SDFH and adds 113 um2, so the floorplan starts at 59.9%.

Placement
---------

The first placement stopped in the chain stitching hook, on a method that
odb's ``dbBox`` does not have::

    Error: global_place_skip_io.tcl, 17 Invalid method. Must be one of: ... xMin yMin xMax yMax ...

The centre of each flop is now taken from its corners. Synthesis to detailed
placement then took 5.5 minutes on 8 threads::

    [INFO FLW-0723] scan stitch: chain 0 has 776 flops
    [INFO FLW-0723] scan stitch: chain 1 has 777 flops
    Design area 2672 um^2 61% utilization.

Timed alone in the functional mode (``scan_en`` held at 0, 5% derates, 30 ps
of setup uncertainty, ideal clock), the placed tile gives::

    corner slow: setup_wns_ps 46.5, setup_tns_ps 0.0, hold_wns_ps -8.5
    corner fast: setup_wns_ps 419.6, setup_tns_ps 0.0, hold_wns_ps -19.4

The hold misses are the inputs against their -20 ps minimum, which the repair
after the tree fixes.

Worst path
----------

Every stage has the same worst path. It starts at ``first_stage[0]``, the
registered ``up_first``, which selects between ``a_in`` and the digit
register for all 32 bits of the multiplier operand. Each bit then gates 32
partial products, so the select fans out to over a thousand gates through a
buffer tree, and six 3:2 levels follow before ``u_ab_multiplier.middle_rows``.
After routing (signoff, slow corner)::

    first_stage[0]$_DFF_P_/QN (SDFHx4_ASAP7_75t_R)    0.3843
    _21199_/Y (INVx11_ASAP7_75t_L)  fanout 41         0.4291
    ...  20 more stages
    u_ab_multiplier.middle_rows[27]$_DFF_P_/D         1.1704
    slack (MET)                                       0.0237

The select and its buffers take about 220 ps of this path, from the clock pin
of ``first_stage[0]`` to the last select buffer. Copies of ``first_stage[0]``,
one for each group of operand bits, would shorten that part.

Clock tree and routing
----------------------

The tree has 189 BUFx12 buffers and 134 dummy loads. Three of the buffers are
delay buffers that hold the free-clock registers level with the gated ones. The ORFS report of the tree
stage shows -103 ps of setup and -347 ps of hold, but that is before the
post-CTS hook reads the SDC again, when the port delays still count from an
ideal clock. After the hook::

    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 541 hold buffers.
    worst slack max 14.48
    worst slack min 10.02

Global routing had no overflow and added 13 hold buffers (554 in all).
Detailed routing ended clean at its sixth iteration (2,245, 135, 22, 2, 2 and
0 violations), with 73,769 um of wire.

Results
-------

=============================  ===================  ===================
Figure                         Placed               Routed
=============================  ===================  ===================
setup WNS, func, slow          +46.5 ps             +23.7 ps
hold WNS, worst corner         -19.4 ps             +5.9 ps
standard-cell area             2,672 um2            2,767 um2
utilization                    60.6%                62.7%
RVT / LVT / SLVT               77.2 / 22.8 / 0%     77.7 / 22.0 / 0.3%
clock skew, port skew          n/a                  28 ps, 17 ps
IR drop                        n/a                  0.41%
=============================  ===================  ===================

``signoff run --early`` on the placed tile and ``--only lock,design,bench``
passed. A whole ``signoff run`` on the routed tile then passed 27 checks and
failed only ``record``, since ``runs/signoff.csv`` had no row for the tile
yet::

    SIGNOFF FAIL pmb_tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The row in ``runs/signoff.csv`` was written later, from run 003. The views
for the top were written from the placed database, with an ideal clock.
