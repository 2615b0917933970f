018 Post-route stage with added cells on run 017's routed top
==============================================================

Run 017's routed top met setup at sign-off and missed hold, slew, clock
slew, port-register skew, static VSS drop and DRC (M9.L.1), none of which
the post-route stage of that run could mend: it swapped thresholds only.
Run 018 adds three sessions to that stage (commit 5bbe900) and takes run
017's database through them, with the same global and detailed route up
to ``5_3_fillcell.odb``.

Diagnosis on run 017's sign-off files
-------------------------------------

Timing was read in OpenROAD on sign-off's final database and SPEFs
(``build/signoff/top017_nodrc``), the IR maps from sign-off's
``ir/VSS.voltage.csv`` and ``ir/VSS.current.csv``, and the layout from
``6_final.odb``:

- Slew. All 24 data pins over 320 ps at FF (33 at SS with the clock pin)
  are loads of one select net, ``net14920``: a BUFx10 driving 80 AO32
  inputs over 67 fF. The worst pin, ``clkbuf_lockup_5/A`` (390.7 ps at SS),
  ends a 369 um clock wire from ``clkbuf_lockup_tap_5`` in the south-east
  to the lockup latch's buffer at (118, 131) um.
- Clock slew at TT. ``u_mul_head.up_n[2]`` hangs on ``net20638``, the
  output of a BUFx16f that drives nine leaf buffers, 80 um from that
  driver; all other register clock pins sit on leaf nets.
- Hold. The worst path, ``u_mul_head.up_n[14]`` to ``up_n[15]/SI`` at FF,
  has 121 ps of skew between two leaves 10 um apart (``clknet_leaf_1`` at
  450.7 ps, ``clknet_leaf_0`` at 571.6 ps) and three hold buffers already.
- Port skew. ``u_stream_in.const_data[4]`` and its neighbour sit on a leaf
  with three loads (one of them a dummy load), 53 ps before the mean.
- VSS drop. The drop in the south strip peaks under the middle of tiles
  0, 1 and 2 (18.2, 17.3 and 11.3 mV) and is 4 mV under tile 3, while VDD
  there drops 4.4 mV at most. IR runs with the resistance of M8, M9 and V8
  cut to a hundredth gave 2.39%, of V6, M7 and V7 2.57%, of M5, V5 and M6
  2.70%: the drop lies below M5. The VSS rail at y 39.42 um, the top rail
  of the row under the tiles' south halo edge, has M2-to-M5 stacks only
  between the tiles (2 in x 120 to 200 um, against 15 on every other rail
  there): pdngen ends the M5 straps at the last rail whose via fits in the
  grid's area (VSS straps end at y 38.903 um). VDD's edge rail is one row
  lower and fed. With 67 M3 jumpers from that rail to the next VSS rail
  at each of that rail's stacks, an IR run on the swapped database gave
  VSS 1.81%, the worst point moving to the working store in the
  south-west corner (``u_sched.u_work_0``, 12.7 mV).
- DRC. The 38 M9.L.1 faults are steps of 4 to 32 nm where the M9
  enclosure of an M8-to-M9 via array stands outside its strap. The
  database holds 144 such enclosures, at the tiles' halo edges: pdngen
  puts the via column at a strap's edge where the halo cuts the crossing
  short, and ``pdn_m7.tcl`` moves columns up to 64 nm onto free M7 tracks
  with their M8-to-M9 vias.
- Tile clock pins. ``u_tile_4/core_clk`` and ``u_tile_5/core_clk`` had 280.8
  and 273.6 ps of slew at SS (the other six tiles 28 to 76 ps): one leaf
  net on the array's north edge feeds both pins on the tiles' south edges,
  up to 149 um away. The tile was closed with a BUFx2 on its clock port.
- Flat timing. With the port-budget reference of the flat run taken among
  the top's registers (commit d6b52ab), run 017's port paths meet in the
  flat run; at SS only the 4.0 ps setup miss inside ``u_tile_4`` stays
  (``first_stage[0]`` to the multiplier rows), whose clock pin is one of
  the two above.

The stage
---------

``eco_insert.tcl`` (commit 5bbe900) reads the swapped database with the
SPEF that ``eco.tcl`` extracts and adds, in order: the 67 rail jumpers;
the two register clock pins on trunk nets moved to the nearest ungated
leaf (``u_mul_head.up_n[2]`` to ``clknet_leaf_1``,
``u_node_store.pending_value[251]`` to ``clknet_leaf_193``); a buffer
midway on the two lockup-latch clock wires with over 250 ps of slew
(369.3 um and 102.3 um); a buffer beside each of the two tile clock pins
over 100 ps (and one midway to ``u_tile_4``'s, 148.9 um from its driver);
a BUFx2 on the clock pin of the 17 port registers more than 40 ps before
the port registers' mean (826 registers, 725.5 ps late arrival at the
slow corner on this view); then ``repair_design`` (5 buffers on 5 nets),
``repair_timing -setup`` (5 cells resized) and ``repair_timing -hold``
(19 hold buffers). On the flow's view:

=======================  ==========  ===============  ==============
Flow's view              before      after the clock  after the
(extracted wires)                    edits and        hold repair
                                     repair_design
=======================  ==========  ===============  ==============
setup WNS, slow          +3.3 ps     0.0 ps (latch)   0.0 ps (latch)
hold WNS, fast           -33.7 ps    -31.5 ps         +8.3 ps
hold failing endpoints   32          36               0
slew violations          39          1                1
=======================  ==========  ===============  ==============

The 0.0 ps setup figure is a lockup latch that borrows time. 48 cells were
added, resized or moved, and 85 nets lost their wires for the detailed
router. The session took 266 s with 8 threads (a trial with 6 threads
gave the same report).

Detailed route and final stage
------------------------------

``eco_route.tcl`` ran the detailed router on the placed database with the
flow's settings and 8 threads: its passes left 829, 310, 277, 3, 1, 1 and
0 violations, the first pass over the whole die took about 50 minutes and
the second about 45, and the session took 6,527 s with a peak of 29.4 GB.
The routed wire is 1,102,430 um with 662,381 vias (run 017: 1,102,533 um).
``m9_patch.tcl`` then patched the 144 enclosures, and the final stage wrote
``6_final.gds`` with the tiles merged. The stages ran by hand at the
commits named here and then through ``make`` (the stamps and dates of the
stages before were brought in line, with identical content: the first two
sessions of the stage were not re-run, since run 017's swapped database is
what they write, and its SPEF was extracted again from it with the same
commands).

The flow's own final report (``6_final_timing.rpt``, the flow's SPEF read
for each corner) gave setup -14.5 ps at the slow corner on 7 endpoints
(``u_sched.pending[5][11]`` and its neighbours) and hold -8.3 ps at the
fast corner on 8 (scan inputs in the hub): the repair's view, with the
changed nets estimated from their placement, had been 16.6 ps too
optimistic on hold and up to 20 ps on setup for those paths.

Sign-off
--------

``signoff run signoff/buxton_pmb.toml --record`` on the final databases
(12 threads, about 65 minutes, drc on 279 of the die's 1,395 windows)::

    PASS  lock, size, design, placement, bench, structure, coverage,
          crossings, equiv, grid, parasitics, corners, gatesim, macros,
          power, mutants, constrained, sdc, lvs, routing, rtl, levels,
          goals
    OPEN  slack        33 of 36   setup -14.5 ps at SS (6 endpoints,
                                  u_sched.grant_context[0] to
                                  u_sched.pending[5][11]); hold -8.3 ps at
                                  FF in both modes (11 endpoints,
                                  u_mul_head.up_n[21] to up_n[22]/SI); TT
                                  met (setup +129.0 ps, hold +4.7 ps)
    OPEN  clocks       9 of 10    port skew 53.55 ps at SS (1 of 838:
                                  u_stream_out.gen_entry[1].stored[2] at
                                  734.7 ps, mean 681.1 ps); TT 45.9 ps, FF
                                  40.6 ps; clock slew 23.4 ps worst at TT
    FAIL  electrical   13 of 14   every slew and capacitance met (worst
                                  308.8 ps at SS); only the pending row
                                  failed, as it was no longer needed
    FAIL  ir           2 of 3     VDD 1.529% (u_tile_7), VSS 1.839%
                                  (u_sched.u_work_0); only the pending row
    FAIL  drc          3 of 4     no judged violation; only the pending row
    FAIL  record       0 of 1     16 figures written to runs/signoff.csv;
                                  only the pending row
    SIGNOFF FAIL buxton_pmb (not signed off): 24 passed; failed: ir, drc,
    electrical, record; open: slack, clocks

Figures: 42,444 synthesized cells, 6,863.1 um2 of cells (53.6%),
1,102,430 um of wire, 198.3 mW at TT on the workload (the SRAMs'
allowance included), 8,204 cycles a compression, 26 of 30 mutants and 19
of 20 control mutants caught, 100% of lines covered.

Against run 017: hold from -33.7 to -8.3 ps at FF (34 to 11 endpoints) and
met at TT (was -14.2 ps); slew from 33 pins over to none; clock slew from
151.5 ps to 23.4 ps at TT; port skew from two early registers at 52.97 ps
to one late one at 53.55 ps; VSS drop from 2.60% to 1.84%; the 38 M9.L.1
faults gone. Setup went from +3.3 ps to -14.5 ps at SS, on a path in the
hub between two flops whose clock leaves the round did not touch directly;
which of the round's edits moved it was not measured.

The tile's sign-off and its ``--release`` run at commit c321fe5 both gave
SIGNOFF PASS with run 006's figures.

Own checks
----------

On run 018's final layouts: ``check_floorplan`` on both levels, the
reserved-M7 check, ``make scan-shift-top`` (8 chains of 2,430 and 2,431
flops), ``make scan-shift-tile``, ``make latency`` (60 cycles),
``make fourstate`` and the Vt mix of the tile (RVT 76.8%, SLVT 0.3%) and of
the assembled block (251,963 logic cells, RVT 78.1%, LVT 20.7%, SLVT 1.2%)
pass. ``make flat-timing`` (sign-off's netlists and SPEFs) fails::

    slow  budget reference u_stream_in.const_data[119]/CLK, 726.8 ps late
          arrival, at the mean of the top's 7,039 registers
    FAIL  setup all               WNS -14.5 ps, the top's path as at sign-off
    FAIL  setup tile start or end WNS -1.5 ps, scan_in[5] ->
                                  u_tile_5/b_stage[0][60]/SI
    PASS  setup tile-to-tile      WNS +297.1 ps
    PASS  hold all                WNS +15.4 ps
    fast  FAIL hold all           WNS -8.3 ps, the top's path as at sign-off
          PASS hold tile start or end  WNS +1.9 ps

Run 017's 4.0 ps setup miss inside ``u_tile_4`` and 1.2 ps hold miss at
its scan inputs are gone with the buffer on its clock pin (18 ps of slew
at SS on the round's view, from 280.8 ps).

Rounds 2 and 3 (018b)
---------------------

Rounds 2 and 3 of the stage (``PMB_ECO_ROUNDS=3``, commit 08c1d0c) ran on
round 1's routed database in the same work folder:

- Round 2's first session extracted round 1's wires and swapped 38 cells
  on failing setup paths (its view: setup met). Its insertion session
  repaired hold with a 20 ps margin (view: hold +20.0 ps, setup met; 170
  cells added, resized or moved, 339 nets rerouted); its incremental global
  route ended with congestion (GRT-0115), which it now allows. The detailed
  route left 502, 139, 121 and 0 violations (5,958 s, 28.9 GB), with
  1,102,596 um of wire.
- Round 3 extracted round 2's wires: setup +3.7 ps and hold +9.8 ps on its
  view before any swap; it swapped one cell, the leaf buffer of the
  scan-out register of chain 7 (``clkbuf_leaf_18_u_stream_out.gen_entry[1]
  .u_clock_gate.gated_clk``, BUFx12 RVT to LVT), 60.1 ps after the port
  registers' mean on its view.
- The flow's final report: setup +3.7 ps at the slow corner and hold
  +9.8 ps at the fast corner, none failing.

A first trial of round 2 had moved 48 register clock pins: the single-load
buffers that round 1 put in front of port registers made their leaf nets
look like trunks. The trunk rule now counts only buffers that drive more
than one load; round 1's session, run again with that rule, gave the same
report.

Sign-off of checks slack, clocks, electrical and ir only
(``--only``, 14 threads, about 16 minutes) on the final databases of
rounds 2 and 3::

    PASS  electrical   13 of 13   every slew and capacitance met
    OPEN  slack        34 of 36   setup met in every mode and corner
                                  (+3.691 ps at SS); hold -1.7 ps at FF in
                                  both modes on 3 endpoints, the input port
                                  s_axis_tdata[106] to
                                  u_stream_in.const_data[106]/D
    FAIL  clocks       10 of 11   every port-register skew and clock slew
                                  met; only the pending row failed
    PASS  ir           2 of 2

Drc, lvs, the benches on the final netlist and the other checks were not
run on this layout, so it has no whole sign-off run; the stage's default
stays at round 1. The remaining hold miss is on an input-port path, which
the flow's view (+9.8 ps) measures against the SDC that the flow wrote,
whose port-budget reference was chosen when the tree was built, while
sign-off chooses it on the final layout.

Next
----

A whole sign-off run on rounds 2 and 3 (``make signoff
PMB_ECO_ROUNDS=3``), with the hold repair of the port paths done against
sign-off's budget reference; then the round count can become the default.
