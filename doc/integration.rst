Buxton-PMB integration
======================

``buxton_pmb`` is a hard block on ASAP7 that builds arity-4 Poseidon Merkle
trees over the BN254 scalar field at 1.0 GHz. It has one clock
(``core_clk``), one asynchronous reset (``rst_n``), a 256-bit AXI4-Stream in
(``s_axis_*``) and out (``m_axis_*``), and eight scan chains. Inside are
eight hardened ``pmb_tile`` instances and 11 SRAM macros
(``fakeram7_256x256`` and ``fakeram7_64x256``). The chip places 32 copies.
These notes give what the chip needs to place, feed, clock, time and test a
copy. What the streams carry is specified in ``interface.rst``.

Both levels give SIGNOFF PASS in run 019 (``make signoff`` at commit
7d710b6, in the work folder that holds run 017's routed top after the
post-route stage's rounds 1 and 2 of runs 018 and 018b, with round 3 run
again): the tile with run 017's layout, the top with setup +5.1 ps at SS,
hold +4.2 ps at FF, every port register within 50 ps of the mean, and
slew, capacitance, clock slew, IR drop, DRC and LVS within their limits.
Run 022, ``make signoff`` from a clean checkout of commit 002a67b, gave
a final layout identical to run 019's (the same DEF, netlist and SPEF but
for the SPEF's date line) and the same sign-off figures, and both levels
pass ``signoff run --release`` at that commit (tile 28 checks, top 30);
so every figure below that names run 019 is also the figure of commit
002a67b from a clean checkout. Release 1.0 is commit 002a67b: a second
invocation of ``make signoff`` in run 022's clone passed every step, the
top's ``--record`` sign-off run included (``runs/022_release_run.rst``).
One miss is known since, in the open items: three slew violations behind
the tiles' ``rst_n``. In run 019 flat timing, one of the project's own checks, missed
setup by 1.7 ps at SS on one scan-input path into ``u_tile_5``; since
commit 002a67b the functional constraints give the ``scan_in`` ports the
shift period (see Scan), and on run 019's files flat timing then passes at
both corners (run 020). ``runs/019_port_reference.rst`` and
``runs/020_scan_in_ports.rst`` give the runs. Where a section below names
run 010, 011 or 012, its figure is from that run's layout, with the output
stream on the south edge, and has not been measured again on a later one.
The open items are listed at the end. Every timing and power figure of the
top rests on the SRAMs' typical-only models, so it is an estimate.

Runs behind the figures
-----------------------

=====  =====  ===============================================  ==================
Run    Level  What                                             Commit
=====  =====  ===============================================  ==================
006    tile   rebuilt from synthesis, whole sign-off run,      f445485
              SIGNOFF PASS
010    top    to GDS with the top's views (``make              80248f0
              top-views``), whole sign-off run
011    top    rebuilt with the new supply grid to GDS,         229ca13 to 185180b
              sign-off limited to slack, electrical, clocks,
              ir and routing
012    top    run 010's routed database after the post-route   185180b
              repair, whole sign-off run (``--record``)
017    both   rebuilt from an empty work folder to GDS, views  902d2e1
              written and read back; tile: whole sign-off
              run, SIGNOFF PASS; top: every check but drc and
              levels
018    top    run 017's routed database after round 1 of the   c321fe5
              post-route stage with added cells, whole
              sign-off run (``--record``), views written and
              read back; tile: sign-off and release runs
019    both   run 018b's round-2 database after round 3 run    7d710b6
              again, ``make signoff``: views written and read
              back, SIGNOFF PASS at both levels, own checks
022    both   ``make signoff`` from a clean checkout: the      002a67b
              same final layout as run 019, views written and
              read back, release commands SIGNOFF PASS at
              both levels
=====  =====  ===============================================  ==================

Runs 010 to 012 had the output stream on the south edge below the hub
(x 49.6 to 168.3 um, M5). The pin map below is the present one, which the
floorplan of run 013 is the first to carry, so no routed run has timed it yet.

Outline
-------

================  ==================================================
Item              Value
================  ==================================================
die               449.085 x 300.845 um (135,105 um2)
core              (2.16, 2.16) to (446.904, 298.62) um
signal layers     M2 to M7, M7 only on the free tracks
supply pins       M9
supply mesh       M8 and M9, with M7 holding only via landings
================  ==================================================

The reserved M7 tracks and the bump plan count from the block's origin. The
width is not a whole number of 0.192 um track groups, so a copy turned MY or
R180 puts the reserved tracks off the chip's pattern. R0 and MX keep it.

Pins
----

``flow/buxton_pmb/pins.tcl`` fixes every signal pin, 577 in all. Buses run
from bit 0 upwards, south to north on the west and east edges. A pin on the
west or east edge is 0.24 um deep and as wide as a wire of its layer, and a
pin on the south edge is 0.024 x 0.24 um on M5. Places are pin centres.
Run 013's floorplan database has the end pins of every group where the table
puts them.

=====================  =====  ======  =======================  ================================
Ports                  Edge   Layer   Place (um)               Order and pitch
=====================  =====  ======  =======================  ================================
``s_axis_*``           west   M4      y 193.308 to 298.668     ``tvalid``, ``tready``,
                                                               ``tlast``, ``tuser``, ``tdata``,
                                                               0.396 um
``m_axis_*``           east   M4, M6  y 2.748 to 40.38         ``tdata``, ``tuser``, ``tlast``,
                                                               ``tvalid``, ``tready``, 0.130 um
                                                               with the layers in turn
``core_clk``           south  M5      x 224.556                middle of the edge
``rst_n``              south  M5      x 222.156
``scan_en``            south  M5      x 226.956
``scan_in[7:0]``       south  M5      x 172.524 to 214.524     6 um apart, bit 7 nearest the
                                                               clock
``scan_out[7:0]``      south  M5      x 234.54 to 276.54       6 um apart, bit 0 nearest the
                                                               clock
=====================  =====  ======  =======================  ================================

The output pins alternate M4 (even positions, from ``m_axis_tdata[0]``) and
M6 (odd positions), 0.26 um apart on each layer. ``m_axis_tdata[255]`` is the
last data pin at y 35.856, ``m_axis_tuser[0]`` follows at 35.964, and
``m_axis_tlast``, ``m_axis_tvalid`` and ``m_axis_tready`` close the group at
40.14 (M4), 40.272 (M6) and 40.38 (M4). The input stream lies above the
working-store column, beside the input unit. The output stream lies beside
the south strip, next to the output unit's registers, which the flow places
in rows at the east end of the strip. No pin is on the north edge or on M7.

Supply
------

The VDD and VSS pins are vertical M9 straps, 1.6 um wide over the core
height (y 2.151 to 298.629 um), with a VDD and VSS pair every 5.376 um and
VSS 2.688 um east of VDD. Each strap is centred on a free M7 track, at die
x + 0.080 + k x 0.192 um. Run 013's floorplan has 82 VDD and 83 VSS straps.

Below the pins the block carries its own grid:

=====  ===========================  =========  =========  ===================================
Layer  Use                          Width      Pitch      Joined to
=====  ===========================  =========  =========  ===================================
M9     supply pins                  1.6 um     5.376 um   M8, M6 straps, tile M6 pins
M8     mesh, and straps between     1.92 um    10.8 um    M9, cut arrays at 0.114 um
       the tile's pin pairs
M7     via landings only            one track             M6 to M9 stacks, one cut column
M6     straps over cells            0.288 um   5.4 um     M9, M5
M5     straps over cells            0.12 um    5.4 um     M6, SRAM M4 pins
=====  ===========================  =========  =========  ===================================

Pitches are for one VDD and VSS pair. The M6 to M9 stacks use a cut pitch
of 0.1 um on every cut layer. The M8 straps are 1.92 um wide from run 013 on.
Run 011, which gives the drop figures below, had 1.6 um.

The block expects to be fed on its M9 straps from bumps, one array for
each rail. The drop figures hold only for this plan, with ideal
supplies at the pads, and ``flow/buxton_pmb/bump_sources.tcl`` lists the
source points that sign-off uses from it.

==============  =======================  ======================  =========
Rail            Bump centres (um)        Count                   Pad
==============  =======================  ======================  =========
VDD             x 27.16 to 427.16,       9 x 6 = 54, 50 um       16 um
                y 27.16 to 277.16        pitch
VSS             x 52.16 to 402.16,       8 x 5 = 40, 50 um       16 um
                y 52.16 to 252.16        pitch
==============  =======================  ======================  =========

Every pad covers three M9 straps of its rail, which gives the 162 VDD and
120 VSS source points in ``signoff/buxton_pmb.toml``. The bump arrays start
25 um and 50 um inside the core origin, so they move with the block. M8 and
M9 over the block belong to its grid, and its LEF obstructs them.

Static drop
~~~~~~~~~~~

The block may drop 3% of the supply from the bumps to a cell. The top's grid
takes 2.0% of it, from the bumps to the top's cells and the tiles' M6 pins,
and each tile 1.0%, from its pins to its cells. The drop is static, at the
power that sign-off computes on the same run.

=====================  ======  =======================================  ============================
Part                   Budget  Drop                                     Run
=====================  ======  =======================================  ============================
top, run 019           2.0%    1.53% VDD (at ``u_tile_7``), 1.84% VSS   019, whole sign-off run
                               (at ``u_sched.u_work_0``), with the
                               post-route stage's rail jumpers
top, grid of run 011   2.0%    1.59% VDD (at ``u_tile_7``), 2.007% VSS  011, sign-off ``ir`` check
                               (at ``u_sched.u_work_0``, south-west
                               corner)
top, grid of run 010   2.0%    4.65% VDD (at ``u_tile_1``), 3.31% VSS   012, whole sign-off run
tile                   1.0%    0.50%                                    019, whole sign-off run
=====================  ======  =======================================  ============================

The VSS figure of run 011 is over its budget by 0.007%; run 017's was 2.60%
in the south strip, from a VSS rail on the tiles' south halo edge that the
grid fed only between the tiles, which the jumpers of runs 018 and 019 join to the next
VSS rail. These figures are estimates, since the SRAMs' power rests on
their typical-only models.

Reserved M7 tracks
------------------

The chip's NoC links cross the block on M7, which runs north to south. One
M7 track in three stays empty of every shape of the block over the whole
die: signal and clock wires, pins, power vias and fill. M7 tracks are 0.064 um
apart from die x + 0.016 um, and the reserved ones are at die x + 0.016 +
k x 0.192 um, 2,339 of them (k from 0 to 2,338).

A NoC link may use any reserved track over the whole height of the block,
as a minimum-width wire (0.032 um) centred on the track. A band of 0.096 um
is kept free around each one, the wire and its minimum spacing (0.032 um) on
both sides. The link can't change layer inside the outline, because M6 and
M8 are obstructed there.

- ``flow/buxton_pmb/tracks.tcl`` keeps only the two free tracks of each group
  of three in the block's M7 track grid, so the router and the pin placer
  never reach a reserved one.
- ``flow/buxton_pmb/pdn_m7.tcl`` moves every M7 via landing of the supply
  grid to the nearest free track, by at most 64 nm.
- ``scripts/check_m7_tracks`` fails on any M7 shape on a reserved track. It
  passed on the final layouts of run 011 (39 M7 patches) and run 012 (21).
- ``write_abstract_lef`` covers M7 whole. ``scripts/free_m7_tracks.py`` cuts
  that obstruction into strips between the bands, and gives each strip
  ``DESIGNRULEWIDTH`` of one wire (0.032 um), so that the chip's router keeps
  only the minimum spacing to it and not the wide-metal spacing of a broad
  shape. The hand-off read-back fails when a strip reaches a reserved track.

Clock
-----

``core_clk`` enters on M5 in the middle of the south edge. It runs at
1.0 GHz in functional mode and at 10 ns in shift mode. The top's register
tree is balanced to the tiles' own clock latency (226.5 to 292.7 ps at SS in
the tile's slow view, run 006). The SRAM clock pins and the 16 lockup latches
hang on the tree through buffers of their own.

The latency below is the mean clock arrival at the top's own registers, from
the ``core_clk`` pin, on extracted parasitics, from run 019's sign-off run
(commit 7d710b6).

===========================================  ========  ========  ========  =========
Figure                                       SS        TT        FF        Run
===========================================  ========  ========  ========  =========
mean clock arrival at the top's registers    681 ps    508 ps    404 ps    019
port register furthest from that mean        49.1 ps   39.4 ps   37.3 ps   019
scan flop furthest from that mean (shift)    151.4 ps  143.6 ps  138.2 ps  019
tile's own clock latency                     280 ps    195 ps    146 ps    019
===========================================  ========  ========  ========  =========

Port budgets count from that mean arrival, so the chip should clock the
registers at the other end of each stream at about the same time, or take
the block's latency into its own budget. The port registers lie within the
50 ps that sign-off allows at every corner in run 019: the furthest at SS,
``u_node_store.presence[67]``, is clocked 49.1 ps before the mean. In run
018 the last flop of scan chain 7 (``u_stream_out.gen_entry[1].stored[2]``,
which drives ``scan_out[7]``) was 53.6 ps after it; round 3 of the
post-route stage moved its leaf buffer to LVT.

Port timing
-----------

Timing is checked at SS (0.63 V, 100 C) with maximum RC for setup and at SS
and FF with minimum RC for hold, with 5% OCV on cells and nets, 10% on the
SRAMs, and 30 ps (setup) and 8 ps (hold) of clock uncertainty. Every input
is driven by a ``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF. The
budget is the part of the cycle outside the block.

===================================================  =====  =========  =====  ==========
Ports                                                Dir    Max, func  Min    Max, shift
===================================================  =====  =========  =====  ==========
``s_axis_tdata``, ``s_axis_tvalid``,                 in     450 ps     0      450 ps
``s_axis_tlast``, ``s_axis_tuser``,
``m_axis_tready``
``m_axis_tdata``, ``m_axis_tvalid``,                 out    400 ps     0      400 ps
``m_axis_tlast``, ``m_axis_tuser``,
``s_axis_tready``
``scan_en``, ``scan_in`` (see Scan)                  in     400 ps     0      4,000 ps
``scan_out``                                         out    400 ps     0      4,000 ps
``rst_n``, pin to the first synchronizer flop        in     400 ps     none   4,000 ps
===================================================  =====  =========  =====  ==========

Inside the block an input has 520 ps from its pin to the register's setup,
and an output 570 ps from the register's clock to its pin, after the
uncertainty. ``rst_n`` is bounded as a plain delay and has no hold check,
because the synchronizer resolves it.

Every stream port meets a register of the input unit (``pmb_stream_in``) or
the output unit (``pmb_stream_out``) within a gate or a select.

=========================================  ===========================================================
Port                                       Register
=========================================  ===========================================================
``s_axis_tdata[255:0]``                    input register of the input unit, loaded through an
                                           enable (``u_stream_in.const_data[*]`` in the netlist)
``s_axis_tlast``, ``s_axis_tuser[1:0]``    the same input register (``in_last``, ``in_first``,
                                           ``in_config``)
``s_axis_tvalid``                          enable of the input register (with ``s_axis_tready``),
                                           ``in_valid`` and the next state of the ready flop
``s_axis_tready``                          straight from the ready flop ``u_stream_in.s_axis_tready``
``s_axis_tuser[7:2]``                      unread
``m_axis_tready``                          the ready flop ``u_stream_out.ready_q`` and nothing else
``m_axis_tdata``, ``m_axis_tuser[29:0]``   output register ``u_stream_out.out_entry`` or skid register
                                           ``u_stream_out.skid_entry``, selected by ``ready_q``
``m_axis_tvalid``                          ``out_valid`` or ``skid_valid``, selected by ``ready_q``
``m_axis_tlast``, ``m_axis_tuser[31:30]``  tied to 1 and 0
``scan_in[k]``                             SI of the first flop of chain 0 of ``u_tile_k``
``scan_out[k]``                            QN of the last top flop of chain k
``rst_n``                                  ``u_reset_sync.stage_1``, no asynchronous clear
=========================================  ===========================================================

``m_axis_tuser`` also reads 0 while no beat is offered. In run 012 the worst
setup path of the block starts at ``s_axis_tvalid`` and ends at
``u_stream_in.const_data[2]`` (-24.2 ps at SS). In run 011, with the outputs
still on the south edge, the output ports meet their budget by 39.8 ps at SS
(``ready_q`` to ``m_axis_tdata[221]``) and hold by 62.8 ps at FF.

Reset
-----

``rst_n`` is active low and asynchronous to ``core_clk``. Both of its edges
pass two flops of ``u_reset_sync`` on the free-running clock, so the block
acts on it two or three cycles after the first clock edge that sees it low.

The reset's length, the cycles at which the ports go quiet and come back,
what reset clears, and the constants load that must follow it before leaves
are accepted, with the bound on its conversion, are stated once in the
interface description (``doc/interface.rst``, Reset and Constants load).

The two synchronizer flops are off the scan chains. The four-state reset
check passes on both levels' RTL (commit 80030d2).

Scan
----

Each chain k runs from ``scan_in[k]`` through chain 0 of ``u_tile_k``, the
lockup latch ``g_scan[k].u_lockup_mid``, chain 1 of the tile, the latch
``g_scan[k].u_lockup_out`` and a share of the top's own scan flops to
``scan_out[k]``. The latches (``DLLx1``) are transparent while ``core_clk`` is
low, so the next flop takes a tile's last bit half a cycle after the tile
launched it, whatever the skew between the tile's tree and the top's.

=====  ==========  =======  ============  ===========================
Chain  Tile flops  Latches  Top flops     Length
=====  ==========  =======  ============  ===========================
0-7    776 + 777   2        877 or 878    2,430 or 2,431 flops
=====  ==========  =======  ============  ===========================

Every flop is an SDFH, whose QN inverts, so a chain of even length comes out
not inverted and one of odd length inverted. A latch adds no cycle. The
lengths are those of run 012's final netlists, where ``make scan-shift-top``
passed with a 4,926-bit flush.

- Shift runs at 10 ns. The shift mode leaves ``scan_en`` free, so its paths
  to every SE pin, every clock-gate test enable and every tile are timed at
  10 ns, with 4,000 ps of the period outside the block.
- In functional mode ``scan_en`` must be held low. The functional
  constraints set it to 0, so none of its paths is timed at 1 GHz.
- With ``scan_en`` low no flop selects its scan input, so the functional
  constraints give the paths from the ``scan_in`` ports ten cycles for
  setup (the shift period) and keep their hold check on the launch edge
  (commit 002a67b). ``make flat-timing`` shows on the final netlists that
  each ``scan_in[k]`` reaches only the SI pin of a scan flop whose SE is at
  0 in that mode (run 020: 8 ports, 8 endpoints). The chip's functional
  constraints may do the same; timed at 1 GHz instead, these paths rest on
  the tiles' views, whose input constraints carry no input slew.
- A capture at 1 GHz is not covered. ``scan_en`` must settle for a whole
  10 ns cycle before the first functional edge after shifting.
- ``scan_en`` is the test enable of every clock gate, so every gated clock
  runs while it is high. The shift check holds ``rst_n`` high, and shifting
  has been checked only that way.

The shift check has zero delay. The timing of the shift paths comes from
sign-off's shift mode.

Power and threshold mix
-----------------------

=======================================  =========  ===========================
Figure                                   Value      Run
=======================================  =========  ===========================
power, TT, workload activity             198.3 mW   019, whole sign-off run
32 copies at that figure                 6.35 W     019
power, TT, workload activity             199.9 mW   012, whole sign-off run
tile, its own run                        12.0 mW    019
=======================================  =========  ===========================

The activity is that of the top bench's ``workload`` run on the final
netlist. It loads the constants and sends two depth-3 trees back to back
with ``m_axis_tready`` always high, and power counts the toggles between
42,551 and 173,815 ns, while eight compressions are in flight (8,204 cycles
a compression). Each tile counts with the power of its own sign-off run, and
each SRAM has an allowance added (6 mW for a 256x256, 2.5 mW for a 64x256,
``signoff/buxton_pmb.limits.toml``). The figure is an estimate, since the
SRAMs have typical views only.

=================================  ========  ========  ========  ===========================
Threshold mix of the logic cells   RVT       LVT       SLVT      Run
=================================  ========  ========  ========  ===========================
limit                              >= 35%              <= 35%
block, top and 8 tiles (252,127)   78.1%     20.7%     1.2%      019, with run 017's tiles
top's own cells (52,191)           82.9%     12.3%     4.8%      019
tile (24,992)                      76.8%     22.9%     0.3%      019
block, top and 8 tiles (251,776)   78.0%     20.5%     1.5%      012, with run 006's tiles
=================================  ========  ========  ========  ===========================

Hand-off views
--------------

``make handoff`` writes both levels' views from their final databases into
``build/handoff/buxton_pmb`` and ``build/handoff/pmb_tile``, reads each one
back, and lists them in a ``MANIFEST``. The chip needs the ``buxton_pmb``
folder. The tile's GDS is merged into the block's, so the tile's folder only
serves a flat analysis.

=========================  ==================================================================
File                       Contents
=========================  ==================================================================
``buxton_pmb.lef``         abstract with pins, obstructions and supply pins on M9, M7 open on
                           the reserved tracks
``buxton_pmb_slow.lib``    timing model at SS, functional constraints with ``scan_en`` free,
                           clock propagated through the routed tree, no driving cells on the
                           inputs; since commit c8a7584 ``max_transition`` 320 ps on every
                           input pin
``buxton_pmb_fast.lib``    the same at FF
``buxton_pmb.gds``         layout with the eight tiles merged
``buxton_pmb.v``           final netlist
``buxton_pmb_slow.spef``   parasitics for the slow corner
``buxton_pmb_fast.spef``   the same extraction, since ASAP7 has one RC rule set
``buxton_pmb.func.sdc``    functional mode at 1 ns with ``scan_en`` held low
``buxton_pmb.shift.sdc``   shift mode at 10 ns with ``scan_en`` free
``vt_mix.txt``             threshold mix of the top's own cells, then of the block with its
                           eight tiles
=========================  ==================================================================

The SRAM cells in the GDS are empty abstracts. The 11 instances refer to
cells named ``fakeram7_256x256`` and ``fakeram7_64x256`` that hold no shapes,
so the chip's GDS merge must supply their layout. Both SDC files source
``/opt/signoff/sdc.tcl``, which places the port delays at the mean clock
arrival, so a chip flow needs that file or the delays written as numbers.

The read-back links the LEF and the netlist in OpenROAD (every port a pin
and every pin a port, supply pins on M9, no M7 obstruction on a reserved
track), reads each Liberty file alone in OpenSTA, and times every corner and
mode with its SPEF and SDC. It fails on any error, an object not found, a
black box or an unannotated driver with loads. The run records give no
complete hand-off set yet. The top's views that a run record names are those
that ``make top-views`` wrote on run 010's database, with the earlier pin
map.

Open items
----------

The top's figures are estimates (SRAM views typical only). They are run
019's ``make signoff`` unless a run is named.

- Flat timing. Timed flat with both netlists and sign-off's SPEFs, run 019
  missed setup by 1.7 ps at SS on one path, ``scan_in[5]`` to
  ``u_tile_5/b_stage[0][60]/SI``, a scan-data path that the functional
  mode timed at 1 GHz. With the constraints of commit 002a67b the same
  files pass (run 020): setup +4.9 ps and hold +12.5 ps at SS, hold
  +1.9 ps at FF (``u_tile_5`` to ``u_tile_6``). A weakness stays in the
  views: the tile's timing view gives its input pins scalar setup and hold
  constraints written with no OCV derate and no input slew, and the top
  drives them with up to 140.6 ps of slew at SS (``u_tile_5/scan_in[0]``,
  through 46 ps of wire); the block's own view, written from the top with
  the tiles' views, carries the same optimism. Only the flat check sees
  it. The tile's views after commit 2e22ecd carry derated tables over the
  clock's and the pin's slew instead (``doc/flow.rst``); the block's own
  view does not.
- Port-register clock skew. The layout that ``make signoff`` builds from
  a clean checkout of 484f760 misses sign-off's 50 ps bound at every
  corner (61.8 ps at SS, 59.7 ps at TT, 56.5 ps at FF; the output unit's
  registers early), so the port budgets' reference (the mean arrival) is
  off by up to that much for those registers. The flow of f084ffb pads the
  trunk group whose port registers are early at global route and delays
  early port registers after routing at both corners
  (``runs/033_port_skew.rst``). Its routed layout passes sign-off's
  ``clocks`` check before the post-route rounds (39.0 ps at SS, 38.7 ps at
  TT, 37.6 ps at FF) and after the three post-route rounds (38.0, 38.1 and
  37.3 ps, ``runs/034_routed_port_skew.rst``); no final layout
  from it is signed off yet.
- Slew at the tiles' ``rst_n`` pins. Up to commit 002a67b the tiles'
  timing views carry no ``max_transition``, so neither the top's repair
  nor sign-off bounds the slew at a tile's pins; timed flat on run 019's
  files, the first buffer behind ``rst_n`` sees 349.6, 432.2 and 450.3 ps
  at SS in ``u_tile_1``, ``u_tile_2`` and ``u_tile_3``, against its 320 ps
  limit. The block's own Liberty views of that commit have no
  ``max_transition`` on their input pins either; the input buffers behind
  them are held to 320 ps. Commit c8a7584 writes that limit on every input
  pin of both levels' views (run 021).
- Release. Release 1.0 is commit 002a67b (run 022): ``make signoff`` from
  a clean checkout passed as one run in its second invocation, and both
  levels give SIGNOFF PASS with ``signoff run --release`` (tile 28 checks,
  top 30). It carries the ``rst_n`` slew violations above. The next
  candidate, run 024 at 56dc978, stopped in the post-route stage
  (``runs/024_full_run.rst``).
- Static drop, DRC, slew and clock slew meet their limits through the
  post-route stage's rail jumpers, M9 patches and buffers; the grid
  defects that the jumpers and patches mend are still in the grid scripts.
  DRC ran on the 279 of the die's 1,395 windows that sign-off draws.
- Size. The top synthesizes to 42,444 cells (run 019) against the
  specification's estimate of about 18,000; ``doc/plan.rst`` corrects the
  estimate to about 42,000.
- Output arcs of the timing views. ``write_timing_model`` ends each
  clock-to-output arc at the port's driver, not at the port, so the wire
  between them is left out of the view's delay and slew. On the tile this
  hid 72 um of wire behind ``dn_valid`` (``runs/030_port_buffers.rst``);
  since commit 137e5c1 the tile's flow puts every port buffer next to its
  pin (each port's first cell within 3.9 um). The block's own outputs are
  not treated so: on run 028's files at SS with 10 fF on every output, 43
  of the 299 outputs read timed show more than 20 ps of slew between
  driver and port, up to 93.0 ps on ``scan_out[0]`` (27.7 ps at its
  driver, a repair buffer, and 36.3 ps of wire delay), and the worst
  ``m_axis_tdata`` bits 42.8 to 55.0 ps. The block's hand-off Liberty views
  read those outputs low by as much; sign-off's port budgets are timed on
  the layout, where the wire is in.
- Abstract outline. Each hand-off LEF obstructs the whole outline on every
  routing layer of its level (M1 to M9 for the top, M1 to M6 for the tile),
  apart from a ring round each pin shape as wide as the layer's wide-metal
  spacing (0.018 um on M1 to M3, 0.072 um on M4 to M7, 0.04 um on M8 and M9)
  and the reserved M7 bands. The supply pins keep their shapes, and the
  read-back fails on any other open part of the outline. ``make handoff``
  wrote and read back the views of both levels from the final databases of
  runs 017, 018 and 019 (12 read-backs each, all ``READBACK PASS``).
