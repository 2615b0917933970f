002 Top trial run
=================

The first run of ``buxton_pmb`` from synthesis through detailed placement, at
1.0 GHz, with the tiles as black boxes timed by the placed tile's views
(``tile-abstract`` from ``3_place``). It fixed the floorplan, the pin plan,
the power grid with its M7 landings and the flow's constraint on
``scan_en``. The tile views come from an unrouted tile and the SRAM views
are typical only, so every figure here is an estimate.

Synthesis and outline
---------------------

The top synthesizes to 39,822 cells, with 7,024 flops and 26 clock gates.
Counting the top's cells (4,944 um2 in the LEF), the SRAMs and the tile
outlines at 52% gives a core of 443.99 x 295.92 um. The scan swap then turns
7,022 flops into SDFH; the two flops of the reset synchronizer stay plain.

M7 tracks
---------

``scripts/check_m7_tracks`` failed on the first floorplan::

    on a reserved M7 track: track_grid x 1936 (1936 0) (1936 0)
    track_grid: 2408
    M7 TRACKS FAIL: 2408 shapes on reserved tracks in .../2_floorplan.odb

The platform's ``config.mk`` sets ``MAKE_TRACKS`` with ``=``, so the project's setting
in the design's config never took effect, and the full M7 grid stayed. The
setting now goes on make's command line, as ``DONT_USE_CELLS`` does. Single
shapes were also written into copies of the floorplan: an M7 wire on a reserved
track and an M7 strap there each failed the check, and an M7 wire on a free
track passed::

    on a reserved M7 track: wire probe_reserved (192000 99984) (192032 120016)
    M7 TRACKS FAIL: 1 shapes on reserved tracks in .../reserved_wire.odb
    on a reserved M7 track: special_wire VDD (230400 150000) (230432 160000)
    M7 TRACKS FAIL: 1 shapes on reserved tracks in .../reserved_strap.odb

The floorplan and the placed database now pass.

Power grid
----------

With the M8 straps in the same grid as the M6 straps, pdngen stopped::

    [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (461.3220, 51.8010) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

It takes the parallel M6 and M8 straps for channels. The M8 mesh is now a
grid of its own. pdngen's first via stacks from M6 to M9 used the wide power
rule (``M7_M6widePWR1p152``) and covered five M7 tracks at each crossing;
one column of plain cuts, with each M9 strap centred on a free track, keeps
the landing on one track. ``pdn_m7.tcl`` moved 200 landings (100 columns)
where a halo or a tile edge had cut a crossing short.

Placement
---------

The first placement left ``scan_en`` free at 1 GHz, as the flow reads the
functional SDC, and the pin placer had packed the 267 input pins into the
lowest 13 um of their region. Timed by the flow, every failing endpoint was
an SE pin behind the 400 ps input budget of ``scan_en``::

    u_node_store.presence[330]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  869.97  932.38  -62.41 (VIOLATED)

In the functional mode (``scan_en`` held at 0) the same database missed by
38.6 ps on ten endpoints. ``scan_en`` got ten cycles of setup in the flow
only, since it changes only around shifting at 10 ns, placed every pin by
the pin plan, and let a setup repair with placement parasitics run before
detailed placement. That repair took the flow's worst slack from -32.8 ps to
+7.7 ps with three Vt swaps and one buffer.

Timed in the functional mode with ``scan_en`` held at 0, 5% derates, 10% on
the SRAMs, placement parasitics and an ideal clock:

==============================  ===============  ==============
Figure                          First placement  Final
==============================  ===============  ==============
setup WNS, slow                 -38.6 ps         +6.7 ps
setup TNS, slow                 -77.8 ps         0
failing endpoints, slow         10               0
hold WNS, fast (not repaired)   +4.8 ps          +1.0 ps
placed cells                    56,439           56,421
cell area, with taps            6,201 um2        6,247 um2
utilization                     53.0%            53.0%
==============================  ===============  ==============

Global placement took 16 minutes of the 20-minute run, in 3,215 iterations,
mostly in its routability loop. It ended at an overflow of 0.098 and a
weighted congestion of 1.25.

Worst paths
-----------

====================================  ==================================  ========  ======
Start                                 End                                 Slack     Stages
====================================  ==================================  ========  ======
``m_axis_tready`` (input, 450 ps)     ``u_stream_out.out_entry[156]``     +6.7 ps   8
``u_node_store.written_slot_q[0]``    ``u_node_store.ready_count[0]``     +19.6 ps  17
SRAM ``rd_out``                       ``u_mul_head.b_shift[240]``         +124 ps   n/a
``u_sched`` registers                 constant-store ``wd_in``            +125 ps   n/a
registers                             ``m_axis_tdata[14]`` (400 ps)       +82 ps    n/a
====================================  ==================================  ========  ======

The worst path runs from ``m_axis_tready`` through a NOR and a select of
fan-out 56 into the output entries, and its first 116 ps are the wire from
the east edge to the output unit, which sits next to the hub. The interface
plan has ``m_axis_tready`` go straight into a flop. The worst register path
spreads ``written_slot_q[0]`` over 51 loads before a chain of eleven gates.

Hold, before the tree and its repair, is tightest at the SRAMs' write enables
(+1.0 ps against a 58 ps requirement at the fast corner).

Not checked
-----------

The top's scan chains are not stitched (the SI pins have no driver yet),
and routing, the drop analysis and the Vt mix were not run. A first clock
tree ran: the SRAM clock pins left the tree and joined register leaves as
planned, but the tile's slow view gives its clock pin a maximum clock tree
path of 4,030 ps (minimum 0), and the repair after the tree then saw::

    -3606.118 |  -411232.5 | -1497043.1 |   5763 | u_tile_4/scan_in[0]

That run was stopped. The tree waits for views of the routed tile. ``signoff run --early`` passed with SIGNOFF PARTIAL on the netlist and
on the placed database, but only with a typical tile view scaled from the
slow one, which the tile's views do not include yet.
