Physical flow
=============

Both levels are built with OpenROAD-flow-scripts from the project root. The
flow files of a level live in ``flow/<level>/``, and hooks that both levels
use live in ``flow/common/``. Every build goes under ``build/<level>``, with a
database saved after each stage.

Multiplier tile
---------------

``pmb_tile`` is hardened once and placed eight times in a 4 x 2 array. Its
flow is ``flow/pmb_tile/config.mk`` and its make targets are in
``flow/pmb_tile/rules.mk``.

==================  ==========================================================
Target              Result
==================  ==========================================================
``tile-synth``      ``1_2_yosys.v`` and ``1_synth.odb``, with a Vt report
``tile-floorplan``  outline, pins, scan flops, taps and power grid
``tile-gpl``        global placement with the scan chains stitched (CI)
``tile-place``      detailed placement, ``3_place.odb``
``tile-cts``        clock tree and the repair after it
``tile-route``      global and detailed routing
``tile-final``      ``6_final.odb``, ``6_final.gds`` and the final reports
``tile-abstract``   LEF and Liberty at the slow and fast corners, for the top
``tile-check``      floorplan and scan check on the placed tile
``tile-vt``         Vt mix of the placed tile
``tile-early``      ``signoff run --early`` on the placed tile
==================  ==========================================================

A stage reruns when the content of its inputs changes: the RTL, the SDC, the
config, its own hooks and the make settings are hashed into the name of a
stamp file under ``build/pmb_tile/stamps``. File dates alone never start a
stage, because every checkout lays the files down anew. Flow runs are pinned
to the cores in ``TILE_CPUS`` (0-7) and use ``THREADS`` (8) threads.

Floorplan
~~~~~~~~~

The core is sized from the synthesized netlist after the scan swap, at the
planned starting utilization of 60%.

=====================================  ================
Item                                   Value
=====================================  ================
cells after synthesis                  22,051
flops                                  1,553
cell area after synthesis              2,527.5 um2
scan swap (1,553 x 0.0729 um2)         +113.2 um2
cell area with scan                    2,640.7 um2
core at 60%                            4,401 um2
core chosen (246 rows x 1,230 sites)   66.42 x 66.42 um
starting utilization                   59.9%
core margin (4 rows, 20 sites)         1.08 um
die                                    68.58 x 68.58 um
=====================================  ================

With the multiplier rows held over their own columns, the synthesized area is
2,682.8 um2, which starts the same core at 63.4%. The outline stays as it is
until the RTL is frozen, and the placed tile is held to at most 68%.

The core is square. The tile has no macro and its data pins take only two
edges, and a square keeps the longest wire inside the tile short. The die is
a whole number of rows (254) and sites (1,270), so the top can place the
tiles on its own row grid, and four tiles with three 12 um channels span
310.3 um. The margin leaves room to route from the edge pins into the rows.

``scripts/check_floorplan.py`` holds the placed tile to this plan: core and
die as configured, an aspect ratio between 0.9 and 1.1, utilization (cells and
taps over the core) between 55% and 68%, pins on their sides, layers up to M6,
every flop an SDFH, and both chains complete and balanced. In CI it runs after
``tile-gpl``, on ``3_3_place_gp`` (``make tile-check TILE_STAGE=3_3_place_gp``).

Pin plan
~~~~~~~~

=============================  ======  =====  ===============================
Ports                          Edge    Layer  Order
=============================  ======  =====  ===============================
``scan_in``, ``up_*``          west    M4     south to north, below
``scan_out``, ``dn_*``         east    M4     same heights as the west edge
``core_clk``                   south   M5     middle of the edge
``rst_n``, ``scan_en``         south   M5     2.4 um west and east of the clock
=============================  ======  =====  ===============================

From south to north each data edge carries ``scan_in[0]``, ``valid``,
``first``, the B, N and T words from bit 0 to bit 31, ``a_valid``, the A word
and ``scan_in[1]`` (``scan_out`` on the east edge). That is 133 pins at a
pitch of 0.48 um (ten M4 tracks), centred on the 68.58 um edge.

Each ``dn_*`` bit sits at exactly the height of its ``up_*`` bit, so every
tile-to-tile wire runs straight across the channel. The top row of the array
is mirrored about the y axis, which swaps the edges and keeps the heights.

``flow/pmb_tile/pins.tcl`` finds the ports by name, stops on a port that has
no place in the plan, and fixes every pin with ``place_pin``. The pin placer
of the flow then has nothing left to move.

Port budgets
~~~~~~~~~~~~

Every tile input goes straight into a flop and every output comes straight
from one, and the neighbour tile is one channel (at most 12 um) away. A
tile-to-tile path is thus a clock-to-output, the port buffers, a short wire
inside each tile, the channel wire and a setup time.

40% of the period is left outside the tile on each side, in both modes.

==========  =========  ==========  ===============================================
Mode        Input max  Output max  Inside the tile, after 30 ps of uncertainty
==========  =========  ==========  ===============================================
func        400 ps     400 ps      570 ps from pin to flop, and from flop to pin
shift       4,000 ps   4,000 ps    5,970 ps
==========  =========  ==========  ===============================================

The two sides of a link may thus use 1,140 ps inside the tiles, more than the
period, so the budgets alone do not close a link. The top times each link
through the tile views. The routed tile needs far less than its budget. An
output leaves its pin 290 ps after the mean clock arrival (clock to QN, the
inverter after QN and the port buffer), and an input reaches its flop 180 ps
after the pin, hold buffers included. With 40 ps of setup and the channel
wire, a link takes about 510 ps of the 970 ps, which leaves the top over
400 ps for the skew between neighbouring tiles.

Both reset and ``scan_en`` are synchronous inputs at the tile and get the
same budget.

For hold, outputs have a minimum delay of 0 ps and inputs of -20 ps. The
negative input minimum lets the top skew the clocks of two neighbouring tiles
by up to 20 ps. It costs a hold buffer or two on each input, where the setup
margin is wide. Every port is driven by a BUFx2 (RVT) and loaded with 5 fF.
These budgets stand in ``signoff/pmb_tile.toml`` as ``[[timing.port]]``
entries and in the SDC of each mode.

Power grid
~~~~~~~~~~

The grid in ``flow/pmb_tile/pdn.tcl`` has M1 and M2 rails on every row,
VDD and VSS straps on M5 (0.12 um wide, 5.4 um pitch) and on M6 (0.288 um,
5.4 um pitch), and vias M2 to M5 and M5 to M6 at every crossing. The M6 straps
are the tile's supply pins, and the top lands its M7 straps on them. M7 and
above belong to the top.

The tile may drop 1.0% of the supply (7 mV at 0.7 V). A VDD and VSS pair
every 5.4 um takes 0.31 um of M5 (6%) and 0.67 um of M6 (12%), and leaves the
rest to signals. On the routed tile, with the 11.4 mW that signoff
measures on the bench's workload, the worst static drop is 0.41% (2.9 mV), so
the grid keeps more than half of its budget. Signoff feeds the grid at its M6
pins, as the top will.

Settings by stage
~~~~~~~~~~~~~~~~~

===========  ==============================================  ================================================
Stage        Setting                                         Reason
===========  ==============================================  ================================================
synthesis    ``CORNER = WC``                                 ABC maps against the slow corner
synthesis    ``ASAP7_USE_VT = RVT LVT SLVT``                 RVT first, so flops, ties and the tree are RVT
synthesis    SLVT in ``DONT_USE_CELLS`` for synthesis only   SLVT appears only where repair needs it
synthesis    ``DFFHQx4`` in ``DONT_USE_CELLS``               it has no scan twin, so flops map to DFFHQN
synthesis    ``ADDER_MAP_FILE`` empty, ``-noabc``,           the stock adder map and ABC script give slower
             ``ABC_AREA = 1``                                trees on ASAP7 at this size
synthesis    ``SYNTH_HIERARCHICAL = 0``                      flat synthesis drops the zero addend rows of
                                                             the A times B tree (20,904 cells against 24,880)
all          ``CORNERS = slow fast``                         repair sees setup at SS and hold at FF
floorplan    ``DIE_AREA``, ``CORE_AREA``                     fixed outline, see above
floorplan    ``FOOTPRINT_TCL = pins.tcl``                    pins fixed by the pin plan
floorplan    ``POST_FLOORPLAN_TCL = scan_swap.tcl``          every DFFHQN becomes the SDFH of its drive and Vt
floorplan    ``MAX_ROUTING_LAYER = M6``                      M7 and up belong to the top
placement    ``PLACE_DENSITY = 0.66``                        just above the lowest density the placer accepts
placement    ``POST_GLOBAL_PLACE_SKIP_IO_TCL``               stitches two chains by location
placement    ``POST_GLOBAL_PLACE_TCL = port_buffers.tcl``    each port's buffer moved next to its pin, since
                                                             the views' output arcs end at the buffer and
                                                             leave out the wire behind it (run 030)
repair       ``HOLD_SLACK_MARGIN = 15``                      hold inside a tile reads 4 to 6 ps worse when the
                                                             levels are timed flat
clock tree   ``PRE_CTS_TCL = pre_cts.tcl``, BUFx12 tree      clock wires estimated as M5
clock tree   ``SKIP_CTS_REPAIR_TIMING = 1`` with             the SDC is read again once the tree is built, so
             ``POST_CTS_TCL = post_cts.tcl``                 that port delays count from the mean arrival
===========  ==============================================  ================================================

The flow reads the functional SDC with ``PMB_SCAN_FREE`` set, which leaves
``scan_en`` free. Repair then sees both the functional paths and the shift
paths, and fixes hold on the scan connections. Sign-off holds ``scan_en`` at 0
in ``func`` and at 1 in ``shift``. The two multicycles that the flow's reading
adds (ten cycles from ``scan_en`` and to every SI pin) are the shift mode's
period; ``make flat-timing`` checks that the functional mode holds every SE pin
at 0 (see ``doc/verification.rst``).

Scan
~~~~

``flow/common/scan_swap.tcl`` rebuilds each DFFHQN under its own name as the
SDFH of the same drive and Vt, with SE on ``scan_en``. odb swaps masters only
between equal pin lists, so the instance is destroyed and created again. The
tile has no synchronizer, so every flop is swapped.

``flow/common/scan_stitch.tcl`` runs after a first global placement. The flops are
split by height into two bands, chain 0 in the south band and chain 1 in the
north one, which matches the order of ``scan_in`` and ``scan_out`` on the
edges. In each band the chain snakes through 5 um columns from west to east.
The two chains differ by at most one flop (776 and 777). SDFH has only QN, so
every chain inverts at each flop. One clock and no crossing means the tile
needs no lockup latch inside. The top puts one after each of the tile's
``scan_out`` pins.

Views for the top
~~~~~~~~~~~~~~~~~

``tile-abstract`` writes ``pmb_tile.lef`` and ``pmb_tile_slow.lib`` and
``pmb_tile_fast.lib`` into ``build/pmb_tile/views``, one openroad session per
corner. With both corners in one session the fast view would get the slow
clock-to-output. The views are written from the functional SDC without
``set_driving_cell``, since ``write_timing_model`` would count the clock
port's driver into every arc, and with ``scan_en`` free so that the shift
arcs are in the view.

``write_timing_model`` gives each input pin one setup and one hold figure,
timed with no OCV derate and a sharp edge at the pin and at the clock. The
top applies its derates to the view's delay arcs but not to these checks,
and drives the pins with a real slew, so those figures are optimistic: on
run 025's round-1 tile at SS, ``scan_in[1]`` has a setup of -34.6 ps in
such a view, -12.6 ps with the SDC's derates and +9.6 ps at the 63.7 ps of
slew that the top gives it. ``flow/common/view_constraints.tcl`` therefore
times every input pin again, in the same session after the view is
written, with the SDC's derates, an input delay of 0 and no clock
uncertainty, at clock slews of 10 and 60 ps and input slews of 5 to
320 ps, and writes each setup and hold figure as a table over the two
(``pmb_constraint_template``). It stops the session when the SDC holds a
path exception, or when the same timing with the derates at 1 and sharp
edges does not give back every figure that ``write_timing_model`` wrote
(within 0.5 ps), or gives a figure that the view lacks. ``make
view-constraint-faults`` (part of ``make ci``) runs it on the placed tile
and is seen to fail on an SDC with a multicycle path and on a view with one
figure changed. The clock-to-output arcs keep the model's tables over the
output load, written at a sharp clock edge; the block's own view
(``flow/buxton_pmb/views.tcl``) keeps the model's scalar figures, since
the top's SDC holds path exceptions.

The top is built on the routed tile's views
(``PMB_TILE_VIEWS_SOURCE = 6_final``): its rules take the tile to GDS and
write the views from ``6_final.odb`` when they are missing, older than that
database, or from another stage. ``build/pmb_tile/views/SOURCE`` names the
stage that the views came from. CI synthesizes the top and builds its
floorplan on the placed tile's views (``3_place``, with an ideal clock),
since synthesis and the floorplan read only the tile's pins and outline, and
runs the top's floorplan check and its fault cases on that floorplan
(``make floorplan-faults``, see ``floorplan.rst``).

Top
---

The top's flow is ``flow/buxton_pmb/config.mk`` with its make targets in
``flow/buxton_pmb/rules.mk``. Its runs are pinned to ``TOP_CPUS`` (7-14)
and use ``THREADS`` (8) threads. Each stage hashes its own inputs into a
stamp under ``build/buxton_pmb/stamps``. Synthesis and the floorplan read
the tile as its LEF, and its timing views enter at placement, so a new tile
run with the same outline reruns the top from placement.

==================  ==========================================================
Target              Result
==================  ==========================================================
``top-synth``       ``1_2_yosys.v`` and ``1_synth.odb``
``top-floorplan``   outline, macros, pins, scan flops, taps and power grid
``top-place``       placement with the top's flops stitched into the chains
``top-cts``         clock tree, SRAM and latch clocks, setup and hold repair
``top-grt``         global route, SRAM clock taps, clock gates and chains
                    moved on its parasitics, then slew, setup and hold
                    repair on the same route
``top-route``       detailed route, fill cells and the post-route stage
                    (threshold swaps, added cells with an incremental
                    detailed route, M9 patches, slew repair)
``top-final``       ``6_final.odb``, ``6_final.gds`` with the tile's GDS, the
                    final timing report and the reserved-M7 check
``top-views``       LEF and Liberty at the slow and fast corners
``top-image``       the placed and routed pictures in ``runs/``
==================  ==========================================================

===========  ==============================================  ================================================
Stage        Setting                                         Reason
===========  ==============================================  ================================================
floorplan    ``DIE_AREA``, ``CORE_AREA``                     outline at RTL freeze, see ``plan.rst``
floorplan    ``MACRO_PLACEMENT_TCL``, ``FOOTPRINT_TCL``      macros and pins by ``floorplan.rst``
floorplan    ``PDN_TCL``, ``POST_PDN_TCL``                   M9 and M8 mesh, M8 over the tiles, M7 landings
                                                             moved off the reserved tracks
placement    ``POST_GLOBAL_PLACE_SKIP_IO_TCL``               the output unit's flops fixed beside the east
                                                             pins, then the top's flops stitched by domain
                                                             and location
placement    ``POST_GLOBAL_PLACE_SKIP_IO_TCL``: cells        the array gap's mouth kept for wiring (run 029
             on at most 10% of the sites at the array's      overflowed there at its first global route;
             north-west corner during global placement       run 031)
placement    ``POST_GLOBAL_PLACE_TCL``                       the output unit's flops released, the mouth's
                                                             partial blockage removed
placement    ``POST_RESIZE_TCL``                             no net over 150 um unbuffered (SRAM read data),
                                                             setup repair
all repair   ``SLEW_MARGIN = 20``, ``CAP_MARGIN = 20``       routed wires left 259 pins over the slew limit
                                                             in run 010
clock tree   ``CTS_CLUSTER_SIZE = 12``,                      leaves of up to 20 flops over 50 um took up to
             ``CTS_CLUSTER_DIAMETER = 25``                   108 ps (run 011)
clock tree   ``PRE_CTS_TCL``: one placement blockage over    the tree builder put branch points in the
             the tile array while the tree is built          channels between tiles, whose nets are routed
                                                             round the tiles (run 015); run 016
clock tree   ``PRE_CTS_TCL``, ``POST_CTS_TCL``               SRAM and latch clocks off the tree, then hung on
                                                             it by buffer pairs, each SRAM's tap chosen by
                                                             timing; setup and hold repair
clock tree   ``HOLD_SLACK_MARGIN = 20``                      detailed routing moved hold by up to 37 ps
                                                             (run 010)
global       ``grt_layers.tcl``                              M5 and M7 derated 15% (run 013 overflowed on
route        (``PRE_GLOBAL_ROUTE_TCL``)                      them); clock nets on M5 to M7, as the tree
                                                             stage estimates them (run 031: a trunk net on
                                                             M2 to M4 cost 165 ps)
global       ``grt_balance.tcl``                             on the router's parasitics run 014's tree
route        (``POST_GLOBAL_ROUTE_TCL``), with               spread by over 300 ps, from nets routed round
             ``SKIP_INCREMENTAL_REPAIR = 1``                 the tiles: SRAM taps chosen again on them (run
                                                             015), clock gates moved and chains added (from
                                                             commit 6eab74d); its incremental routes allow
                                                             congestion and, with overflow left at its end,
                                                             the design is routed again and the SRAM clock
                                                             pins reported (run 026: GRT-0116 after a tap
                                                             moved)
global       ``grt_balance.tcl``: pads in front of the       on the router's parasitics the west group's
route        trunk's west or south group buffer until        port registers (input stream) stood 65 ps after
             the two groups' port registers' means lie       the south group's (output unit), where the tree
             within 10 ps                                    stage had them 7 ps apart (run 033)
global       ``grt_repair.tcl``, in the hook's session       a second session's new route gave the clock nets
route        (``grt_post.tcl`` sources it after              other routes and undid the hook's SRAM taps
             ``grt_balance.tcl``)                            (run 015); a placement estimate and then the
                                                             router's estimate clear EST-0104, so repair
                                                             runs on the hook's route (run 016)
global       hold repair bounded to 800 iterations, then     run 015's unbounded hold repair took two hours
route        slew and setup repaired again                   and left 2 ns of slew on a write-data net
post-route   ``eco.tcl``, ``eco_apply.tcl``                  threshold swaps on failing setup paths
post-route   ``eco_insert.tcl``, ``eco_route.tcl``           run 017's routed top missed hold by 33.7 ps,
             (with ``rail_jumpers.tcl``)                     slew on 33 pins, clock slew on one pin, port
                                                             skew on two registers and VSS drop in the south
                                                             strip, none of which a swap can mend (run 018)
post-route   rounds 2 and 3 (``PMB_ECO_ROUND``)              round 1's estimate of the nets that it changed
                                                             missed hold by up to 16.6 ps and setup by 20 ps
                                                             after routing; a scan-out register stayed late
post-route   round 3 reads the SDC again and swaps to        run 018b: hold -1.7 ps at sign-off on an input
             slower variants on hold paths                   port that the flow's tree-stage reference put
                                                             at +9.8 ps
post-route   ``m9_patch.tcl``                                run 017's 38 M9.L.1 faults: M9 via enclosures
                                                             standing 4 to 50 nm outside their strap
post-route   ``eco_slew.tcl``, ``eco_slew_route.tcl``        run 027: 18 pins over the 320 ps slew limit at
                                                             SS, on nets of round 2's buffers, a weak driver
                                                             and an 84-load scan-enable net
post-route   ``eco_final_swap.tcl``, swaps in the final      run 028: setup -1.6 ps at SS on an input-port
             stage's hook                                    path after the slew repair's whole route
===========  ==============================================  ================================================

The post-route stage reads ``5_3_fillcell.odb``, the detailed router's
result, and writes ``5_route.odb``. Its first round takes four sessions:

1. ``eco.tcl`` extracts the routed wires, writes them as a SPEF that the
   third session reads too, and chooses the threshold swaps: each cell on a
   failing setup path goes to the next faster threshold variant with
   exactly the same size and pins, never a clock buffer and never a cell
   whose output has less than 20 ps of hold slack. Extraction re-encodes
   the wires without their patches, so the swaps are only written out here.
2. ``eco_apply.tcl`` makes them on a fresh copy of the routed database
   (``5_4_eco_swap.odb``). No wire changes.
3. ``eco_insert.tcl`` reads that database with the SPEF (the placement
   estimate goes first, so that nets that the repair changes are estimated
   from their placement) and adds cells where a swap cannot mend a miss:
   jumpers from a VSS rail that the grid leaves unfed along the tiles'
   south halo edge to the next VSS rail (``rail_jumpers.tcl``); register
   clock pins moved off nets that also feed leaf buffers onto the nearest
   ungated leaf net; a buffer midway on a clock wire between two buffers
   with more than 250 ps of slew at its end; a buffer beside each tile
   clock pin with more than 100 ps of slew at SS (and one midway when its
   driver is more than 100 um away); a BUFx2 on the clock pin of each port
   register (data ports, ``scan_out`` and the reset synchroniser's first
   stage) more than 35 ps before the port registers' mean arrival at the
   slow or at the fast corner (late arrival at SS, early arrival at FF),
   one more in front of each register still that early after the means
   are read again, for up to five passes; then
   slew and capacitance repair, setup repair with a 5 ps margin and hold
   repair with an 8 ps margin. The cells that were routed stay locked while
   the new ones are legalised, the touched nets are routed globally and
   lose their wires, and the result is ``5_4_eco_placed.odb``.
4. ``eco_route.tcl`` removes every signal wire and runs the detailed
   router with the flow's settings on the whole design from its guides
   (the touched nets' guides are the incremental global route's), and
   stops on any violation that it leaves or any unrouted net. Fill cells
   go back after it (``5_4_eco_routed.odb``). Routing only the touched nets
   stopped in run 025 on DRT-1231, a pin whose access point lay outside
   the first pass's window; the router's first passes visit the whole die
   in either mode. Round 1's route took 68 minutes with 8 threads in run
   027.

Round 2 (``PMB_ECO_ROUND=2``, set in ``eco_common.tcl``) runs the same
four sessions on round 1's routed database (``5_5_eco_*``), on round 1's
extracted wires and with wider margins (setup 15 ps, hold 20 ps): round 1
estimated the nets that it changed from their placement, and after routing
its hold came out up to 16.6 ps and its setup up to 20 ps worse than that
estimate (run 018). Round 3 (``PMB_ECO_ROUND=3``) only swaps thresholds on
round 2's routed database (``5_6_eco_swap.odb``), so it needs no router.
It first reads the SDC again on the extracted wires, so that
``at_mean_arrival`` chooses the port-budget reference from the routed
layout's arrivals as sign-off does (``5_route.sdc`` keeps the pin chosen
when the tree was built, which put an input-port hold path 11.5 ps apart
from sign-off in run 018b). Then it swaps: the setup paths as in every
round, with 10 ps kept on the paths that end at a tile's pins (flat timing
read one of them 1.7 ps short where the tile's view gave slack); the
buffer that drives the clock of each port register more than 35 ps after
the port registers' mean at either corner (data ports, ``scan_out`` and
the reset synchroniser's first stage); and, on paths
under +5 ps of hold at the fast corner, each data cell to its next slower
threshold variant while the worst setup path through it keeps 40 ps, a
swap that leaves it under 20 ps being taken back (run 019). By default
all three rounds run; ``PMB_ECO_ROUNDS=1`` on make's command line ends
the stage after round 1, the layout that run 018's sign-off run judged.
The round count has a stamp of its own, so that changing it rebuilds only
the last session. Then:

5. ``m9_patch.tcl`` widens each M9 strap over every via enclosure that
   stands outside it (pdngen puts via columns at a strap's edge where a
   tile's halo cuts the crossing short, and ``pdn_m7.tcl`` moves them up to
   64 nm), by at least 48 nm past the edge, so that no M9 edge is shorter
   than 40 nm. M9 carries no signal wire. After round 3 its database is
   kept as ``5_6_m9.odb``; after round 1 alone it is ``5_route.odb``.
6. After round 3, ``eco_slew.tcl`` repairs slew and capacitance on round
   3's extraction (round 2's route; round 3's swaps and the M9 patches move
   no signal pin) with a 20% slew margin, legalises the new and resized
   cells with the rest locked and routes their nets globally
   (``5_7_eco_placed.odb``). ``eco_slew_route.tcl`` then routes every
   signal net again from its guides in a session of its own, as
   ``eco_route.tcl`` does, and writes ``5_route.odb``; it stops on any
   violation or unrouted net. Round 2's buffers are judged on their
   placement estimate and came out up to 8% over the 320 ps limit once
   routed: in run 027 sign-off found 18 pins over it, all of which round
   3's extraction had shown. Routing only the repair's nets stopped on
   DRT-1231 in run 028's first try, and a whole route in the same session
   after it stalled at 394 violations.
7. ``eco_final_swap.tcl`` then runs round 3's chooser (``eco.tcl`` with
   ``PMB_ECO_ROUND=3``) on ``5_route.odb`` under the stem ``5_8_eco``: the
   slew repair's whole route changes the wires a little, and in run 028
   sign-off read setup -1.6 ps at SS on an input-port path whose capture
   register's clock driver round 3 had made faster, where the chooser's
   own view gave +0.5 ps; so here the setup swaps take every path under
   5 ps instead of under 0 ps. The final stage's hook
   (``final_rc.tcl``) makes the chosen swaps before ``6_final.odb`` is
   written; a swap keeps every pin and wire.
