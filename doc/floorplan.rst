Top-level floorplan
===================

The top of Buxton-PMB is a macro block: eight hardened ``pmb_tile``
instances, seven ``fakeram7_256x256`` and four ``fakeram7_64x256`` macros
fill about 48% of the core, and the top's own cells fill under 4%. The
macros are placed by the data flow. The scheduler, the multiplier head and tail and
the add/subtract unit form a hub on the west side. The working store lies
against the hub on the west edge, the constant store above it on the north
edge, and the tile array to its east with the chain head ``u_tile_0`` and
tail ``u_tile_7`` facing it. The node banks, which see the least traffic,
sit above the tile array. The output path runs east through the strip below
the array.

::

   north  [CS0][CS1][CS2] [NB0][NB1][NB2][NB3]
          hub              T7 <- T6 <- T5 <- T4
   west   WS3..WS0  hub    T0 -> T1 -> T2 -> T3   east channel
   south  output path, clock, reset, scan ->           m_axis

The figures below hold for the routed tile (run 004), whose outline is the
same as the placed tile's.

Outline
-------

The core was sized from 52% utilization, counting the top's cells, the SRAMs
and the tile outlines, with width 1.5 times height (``CORE_UTILIZATION``,
``CORE_ASPECT_RATIO``). At RTL freeze (d327090) the floorplan gave a core of
444.744 x 296.46 um (8,236 sites by 1,098 rows) and a die of 449.085 x
300.845 um, which ``config.mk`` now holds as ``CORE_AREA`` and
``DIE_AREA``. The table is the sizing estimate of the plan; the flow's
own figures above differ from it by 0.4% in core area.

==================================  ===============
Item                                Area
==================================  ===============
8 tiles, 68.58 x 68.58 um           37,626 um2
7 x 256x256 SRAM, 33.25 x 84 um     19,551 um2
4 x 64x256 SRAM, 33.25 x 46.8 um    6,224 um2
top cells after synthesis           4,951 um2
total                               68,352 um2
core at 52%                         131,385 um2
core, width x height                443.99 x 295.92 um
core margin                         2.16 um (8 rows)
die                                 448.35 x 300.35 um
==================================  ===============

The core margin leaves room for the pins and is a whole number of rows and
sites.

Tile array
----------

The tiles form a 4 x 2 array. The chain runs east along the bottom row (T0
to T3, R0) and west along the top row (T4 to T7, mirrored about the y axis),
so that the head and the tail both face the hub and every tile-to-tile link
crosses one channel. The mirror swaps a tile's west and east pins and keeps
their heights, which the tile's pin plan makes equal on both edges. The turn
from T3 to T4 runs up the east channel.

==================================  ===============================================
Dimension                           Value
==================================  ===============================================
array width                         4 x 68.58 + 3 x 12 = 310.32 um
array height                        2 x 68.58 + 12 = 149.16 um
channel between tiles               12 um, plain
east channel                        12 um, for the 133 wires of the T3 to T4 turn
gap below the north strip           24 um, for node-bank and constant-store wiring
south strip                         295.92 - 84 - 24 - 149.16 = 38.76 um
array lower left                    (124.704, 41.424) um as placed
==================================  ===============================================

A 12 um channel holds 333 M3, 250 M5 and 125 free M7 tracks, against 133
wires of one link. The south strip is left for the output path (290 bits)
to the east pins. The output unit's 1,144 flops (the two FIFO entries, the
output and skid registers and the ready and state flops) are placed in rows
at the east end of the strip, beside the pins, before the second global
placement, and held there until it ends (``output_place.tcl``). Each bit's
flops lie in the rows beside its pin, and each flop has two free slots after
it for the selects and buffers. The long wire is then the FIFO's write side,
from the input register near the hub to the entries, register to register.
The placer kept the unit beside the hub when it was free (run 008), and a
region around it failed in legalization because repair buffers join no
group (run 009).

The tiles block M2 to M6, so the array is a wall for horizontal wires
between the hub and everything east of it. The node banks and the third
constant-store macro reach the hub only through the gap below the north
strip, on M2, M4 and M6 there and on M6 over the SRAMs. With a 12 um gap,
global routing of the placed trial still overflowed after 15 rounds, all of
it within 50 um of the hub's north-east corner (run 004). The gap is now
24 um, which doubles its horizontal tracks (about 1,490 on M2, M4 and M6),
and the south strip keeps 38.76 um for the output path. The gap's west mouth,
where that wiring turns south into the hub, carries a partial placement
blockage during global placement (cells on at most 10% of the sites from
20 um west to 45 um east of the array's west edge and from 16 um below the
array's top to the north strip, ``mouth_blockage.tcl``): run 029's
placement, with about 10% more cell area there than run 027's, overflowed
at that corner at its first global route (runs 029 and 031).

SRAM macros
-----------

Every SRAM has its pins on one vertical edge (M4), and only R0 (pins west)
and MY (pins east) are allowed. Each macro abuts a core edge and has a pin
channel of 12 um on its pin side: 10 um for the pins and the hold buffers,
and the 2 um row halo. A 256x256 macro has 263 inputs, and about five hold
buffers on each take some 105 um2, against about 600 um2 of its channel at
60%.

==========================================  ====  ==================  =========
Instances                                   Turn  Lower left (um)     Pins face
==========================================  ====  ==================  =========
``u_sched.u_work_0`` to ``_3``              MY    (2.16, 2.16), then  east
                                                  47.376 apart in y
``u_sched.u_const_0`` to ``_2``             MY    (47.38, 214.08),    east
                                                  then 45.26 in x
``u_node_store.u_node_bank_0`` to ``_3``    R0    (195.12, 214.08),   west
                                                  then 45.26 in x
==========================================  ====  ==================  =========

The working store is a column of four on the west edge, 188.9 um high, so
the hub starts at x = 2.16 + 33.25 + 12 = 47.41 um and is 76.4 um wide up to
the array. The constant store starts above the hub on the north edge, and the
node banks follow it above the array. The seven north macros end at
x = 364.1 um. The north-east corner beyond stays empty.

The working-store macros are 0.576 um apart. Abutted, the lowest
``read_data[0]`` pin of each upper macro lay closer than the M4 spacing to
the obstruction of the macro below, and the router left three violations
there (run 010).

``flow/buxton_pmb/macro_place.tcl`` finds each macro by master and instance
name, computes its place from the core and the masters' sizes
(``geometry.tcl``), and stops if a count differs from the plan. Corners are
put on the 0.048 um grid of the M4 and M5 tracks, and ``place_macro`` moves
the mirrored tiles off that grid (by 0.036 um in the present floorplan) so
that their M5 pins are on track. The tiles are placed from the east, each
from the placed edge of its east neighbour or of the core, and moved east a
grid step at a time until the channel east of it is at most 12 um; the
upper row is placed from the lower row's placed top edge, rounded down. Every
plain channel therefore comes out between 11.952 and 12 um (11.964 to
12.000 um in the present floorplan).

Floorplan check
---------------

``scripts/check_floorplan.py`` holds the top's database and its config to
this plan:

- Die and core as ``DIE_AREA`` and ``CORE_AREA`` give, and the core's width
  over its height between 1.48 and 1.52 (1.5, with the core rounded to whole
  rows and sites).
- Utilization: the top's cells (taps included, fill and decap cells not),
  the SRAMs and the tile outlines over the core, between 51% and 56%. The
  macros alone fill 48.1% of the core (63,401 um2). The band holds the top's
  cells between about three quarters of and twice the 4,951 um2 for which
  the outline was sized at 52%: the floorplan of commit a45f146 fills 52.8%
  (6,157 um2 of cells, with the taps and the scan swap), and the routed top of
  run 019 holds 6,880 um2 of standard cells (``runs/README.rst``), both
  inside it. A core sized at 60% is outside it.
- Tiles: eight ``u_tile_k`` of ``pmb_tile`` in a 4 x 2 array in chain order,
  the lower row R0 and the upper row MY, rows and columns aligned within the
  0.048 um snap of the macro placement. Each of the 12 plain channels (three
  between the tiles of each row, four between the rows, and the east channel
  beside each row) is at most 12 um, the width that the plan gives every
  channel and the most that the requirements allow (half a database unit
  above it for rounding), and at most one 0.048 um snap step narrower.
- SRAMs: four ``u_work_k`` (MY, on the west core edge), three ``u_const_k``
  (MY) and four ``u_node_bank_k`` (R0), the last seven on the north core
  edge, each edge within 0.048 um. Every macro lies inside the core and none
  overlaps another.
- Keep-outs: no placement row within the 2 um halo of a macro, and
  ``MACRO_PLACE_HALO`` (2 2), ``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``
  (2) as planned.
- Layers: ``MAX_ROUTING_LAYER`` M7, ``MIN_ROUTING_LAYER`` M2 or lower, and no
  signal net with a wire above M7.
- Pins: every port of the pin table on its edge and layer, none above M6,
  and ``core_clk``, ``rst_n`` and ``scan_en`` within 10 um of the middle of
  the south edge.

The top's scan chains are stitched after the first global placement and are
not part of this check; ``make scan-shift-top`` shifts them on the final
netlist. ``make signoff`` runs the check on ``6_final.odb``. CI builds the
top's floorplan on the placed tile's views and runs ``make
floorplan-faults`` on it: ``tests/floorplan_faults.py`` writes the floorplan
as built and 15 copies with one fault each (a pin on the wrong edge, 14 um
channels between the tiles or east of the array, one channel of 12.048 um,
a tile and an SRAM turned,
an SRAM 1 um off its edge, a row in a halo, cells added to 60%, a core cut
to 2.1 times as wide as high, an M8 signal wire, and the halo and layer
settings changed), and the target passes only when the first passes and
each copy fails on the line of its target.

Pins
----

``flow/buxton_pmb/pins.tcl`` places every port with ``place_pin`` and stops
on a port that the plan does not name.

=================  =====  ======  ==================  ===============================
Ports              Edge   Layer   Place (um)          Order
=================  =====  ======  ==================  ===============================
``s_axis_*``       west   M4      y 191.6 to 298.1    valid, ready, last, user, data
``m_axis_*``       east   M4/M6   y 2.7 to 40.4       data, user, last, valid, ready
``core_clk``       south  M5      x 224.6             middle of the edge
``rst_n``          south  M5      x 222.2
``scan_en``        south  M5      x 227.0
``scan_in[7:0]``   south  M5      x 172.6 to 214.6    6 um apart, bit 7 nearest
``scan_out[7:0]``  south  M5      x 234.6 to 276.6    6 um apart, bit 0 nearest
=================  =====  ======  ==================  ===============================

Buses run from bit 0 upwards, from south to north on both edges. The input
stream sits above the working-store column, next to the input unit, at about
0.4 um a pin. The output stream leaves the east edge beside the south strip,
at about 0.13 um a pin with M4 and M6 in turn (0.26 um on each layer), next
to the output unit's registers. With the unit beside the hub, 300 um from
these pins, every ``tdata`` bit missed its 400 ps output budget by up to
102 ps after the tree (run 008). M7 carries no pin.

Layers and the M7 reservation
-----------------------------

The top routes M2 to M7. Over a tile only M7 is free, and M7 runs vertically,
so no top bus crosses the array from west to east. The chip's NoC links
cross the block on M7, and one M7 track in three stays empty of every shape
over the whole die: signal and clock wires, pins, power vias and fill.

- M7 tracks are 0.064 um apart from die x + 0.016 um. The reserved ones are
  at die x + 0.016 + k x 0.192 um.
- ``flow/buxton_pmb/tracks.tcl`` replaces the M7 track grid by the other two
  tracks of each group of three, so the router and the pin placer never use
  a reserved track.
- A shape lies on a reserved track when it reaches into the 0.032 um width of
  a wire centred there. A minimum-width shape on a free track keeps the
  minimum spacing (0.032 um) to such a wire.
- ``scripts/check_m7_tracks`` reads a database or a DEF and fails on any M7
  shape on a reserved track, and on a reserved track left in the grid.

Power grid
----------

The supply pins are on M9. M8 and M9 form the top's mesh, M7 holds only via
landings, and the tiles bring their supply pins on M6.

=====  ====================  =========  =========  ==================================
Layer  Use                   Width      Pitch      Joined to
=====  ====================  =========  =========  ==================================
M1     rails, every row      0.018 um   0.54 um    M2
M2     rails, every row      0.018 um   0.54 um    M5
M5     straps over cells     0.12 um    5.4 um     M6, and the SRAMs' M4 pins
M6     straps over cells     0.288 um   5.4 um     M9
M8     mesh                  1.92 um    10.8 um    M9
M8     over the tiles        1.92 um    10.8 um    M9
M9     mesh, supply pins     1.6 um     5.376 um   M8, M6 straps, tile M6 pins
=====  ====================  =========  =========  ==================================

Pitches are for one VDD and VSS pair. The M6 to M9 connection is a stacked
via with a single column of cuts, and its M7 landing is one track wide. Each
M9 strap is centred on a free M7 track: its offset follows from the core
origin in ``pdn.tcl``, and the VDD to VSS step (2.688 um) and the pitch
(5.376 um) are multiples of 0.192 um. Where a macro halo or a tile edge
cuts a crossing short, pdngen centres the column off that track, and
``flow/buxton_pmb/pdn_m7.tcl`` moves it by at most 64 nm to the nearest free
track. The M8 straps lie midway between the M6 pairs, clear of the stacks'
M8 pads, in a grid of their own because pdngen cannot repair the channels of
parallel M6 and M8 straps in one grid. The mesh stops at the tile halos,
so ``pdn_m7.tcl`` draws one more M8 strap in every gap between the tile's
pin pairs, alternating VDD and VSS, with the mesh's via at each crossing of
an M9 strap of its net. pdngen cannot draw them: with M8 straps in the tile
grid it drops the M6 to M9 stacks of one net.

The cut pitch of a stack holds for all its cut layers, and V8 cuts need
0.097 um, so the M6 to M9 stacks use 0.1 um. At 0.078 um (run 010) the DRC
deck found 1,818 V8 spacing faults. The M8 to M9 arrays use 0.114 um.

In run 010 the grid had M9 pairs every 10.752 um and no M8 over the tiles.
A tile's current then spread along its M6 pins to the few M9 straps that
have a bump nearby, and the static drop reached 4.65% on VDD at tile 1.
Analysed on that run's routed database with the grid rebuilt, halving the
M9 pitch and adding the M8 straps over the tiles brought the worst drop to
1.54% on VDD and 1.71% on VSS, still with the 0.078 um cut pitch. Other
variants (wider M9, M8 over the tiles alone, the M9 pitch alone) stayed
between 2.06% and 4.04%. Run 011 with that grid dropped 1.59% on VDD and
2.007% on VSS, worst at the working store in the south-west corner, 45 um
from the nearest VSS bump, where the current reaches the bumps through the
M8 and M9 straps. The M8 straps are therefore 1.92 um wide from run 013 on,
near the deck's 2 um maximum (M9 stays at 1.6 um, because the M9 pairs
leave no room for the 1 um spacing that wider straps need).

The top may drop 2.0% of the supply, and each tile 1.0% more. The block is
fed from bumps on M9, one array for each rail with a pitch of 50 um, the two
arrays offset by 25 um in both directions. Sign-off takes as sources the
points on the rail's M9 straps under each 16 um bump pad, which
``flow/buxton_pmb/bump_sources.tcl`` lists from a database. For the drop
analysis each 256x256 SRAM adds 6 mW and each 64x256 SRAM 2.5 mW, and each
tile its own run's power.

Scan chains
-----------

The top has eight chains, one through each tile. Chain k enters chain 0 of
``u_tile_k`` from ``scan_in[k]``, passes a lockup latch into the tile's
chain 1, leaves the tile through a second lockup latch and then runs through
877 or 878 of the top's own scan flops to ``scan_out[k]``. With 1,553 tile
flops, every chain holds 2,430 or 2,431 flops and two latches.

The tile part and the sixteen latches (``pmb_scan_lockup``, mapped to
``DLLx1``) are in the RTL, so the top's netlist and RTL agree on the tiles'
scan pins. A lockup latch is transparent while ``core_clk`` is low, so the
next flop takes the tile's last bit half a cycle after the tile launched it.
This holds whatever the skew between a tile's internal tree and the top's
flops.

``flow/buxton_pmb/scan_stitch.tcl`` stitches the top's flops after the first
global placement. It orders all of them in one snake through 5 um columns
from west to east, cuts the snake into eight shares that differ by one flop
at most, and puts share k between the second latch of chain k and
``scan_out[k]``. The two reset synchronizer flops stay plain flops and out
of every chain.

What was checked
----------------

The trial (run 002) ran synthesis, floorplan, power grid and placement on
the placed tile's views. ``scripts/check_m7_tracks`` passed on the floorplan
and on the placed database. Run 004 took the routed tile's views through the
clock tree to global routing, with no overflow. Run 010 routed the top in
detail and wrote its GDS. Its router left three M4 spacing violations where
the abutted working-store macros meet (the lowest ``read_data[0]`` pin of
each upper macro against the macro below), and its static drop was 4.65% on
VDD at tile 1's supply pins, over the 2.0% budget. odb's Tcl interface
cannot return a patch's rectangle, so ``check_m7_tracks`` now takes the DEF
written with a routed database and checks every M7 patch from it, after
matching the count of M7 patches in both. It passed on run 010's final
database with 21 M7 patches, and fails on the bad case in ``tests/cases``
(``make m7-faults``, in CI).
