027 Full run at a45f146
=======================

``make signoff THREADS=8 SIGNOFF_THREADS=12 TILE_CPUS=0-7 TOP_CPUS=0-7``
in a clean clone of commit a45f146 with an empty HOME and an empty work
folder, started on 2026-12-29 at 17:19 UTC. Run 026's work folder, and with
it every earlier run's, was lost during its third invocation, so this run
builds both levels from their sources. Its flow is 12df379's: the later
commits up to a45f146 change documents only.

Tile
----

The tile went from synthesis to ``6_final.gds`` in 19 minutes (17:19 to
17:38) and its views were written from ``6_final.odb``.

Top to the tree
---------------

Synthesis, floorplan and placement took 12 minutes (17:40 to 17:52); the
placement's final HPWL is 1,014,751 um (run 026: 1,014,629 um on run 025's
tile). In the tree stage the trunk took out 33 delay buffers and added 70
pad buffers (latest sink 845.9 ps), and the eleven SRAM clock pins came out
at 764.3 to 823.8 ps against a target of 790.6 ps. The stage's repair left
setup at -34.7 ps (three endpoints, worst ``u_tile_4/scan_in[0]``; run 026:
-31.6 ps on the same pin) and hold at +20.0 ps after 2,184 hold buffers.

Global route
------------

The global-route stage started at 18:19 UTC. Its first route came out
clean (1,286,606 um, the same figure as run 026's, so the run repeats run
026 up to here) and the clock balance moved the same two SRAM taps as in
run 026 and put a chain of two buffers in front of ``clkbuf_sram_tap_4``.
Its incremental routes finished with congestion (GRT-0115, five times), the
closing strict route stopped with GRT-0116, and, as 12df379 provides, the
stage routed the whole design again with its own arguments
(``FLW-0766``): clean, 1,283,784 um. On that route the eleven SRAM clock
pins lie 42.4 to 91.5 ps before the ungated flops' mean arrival (60 ps
wanted; ``FLW-0767``), where the first route had had ``u_const_0``
+191.6 ps after its target. The repair on the same route went from
setup -557.2 ps and hold -19.1 ps to setup -65.3 ps on one endpoint,
``u_tile_4/scan_in[0]`` (the tile pin that the ``scan_in[4]`` port drives,
which the flow times at one cycle and sign-off's modes at the shift period), hold
+5.8 ps, and 2 slew violations, and every strict incremental route of the
repair passed. The stage ended at 19:12 UTC and detailed routing started.

Detailed route and round 1
--------------------------

The detailed route took 1 h 2 min (19:12 to 20:14 UTC, 29.4 GB at its
peak): 3,747 violations after the first optimization pass, 2,829, 110 and
0 after the fourth, with 1,168,205 um of wire and 662,549 vias. Round 1 of
the post-route stage swapped 196 cells to another threshold variant (setup
+9.0 ps on its view after the first pass), added 67 rail jumpers and gave
231 port registers a delay buffer on their clock pin, and with its repair
added, resized or moved 278 cells; its whole detailed route started at
20:19 UTC.
Round 1's detailed route (every signal net again from its guides, the 350
nets of its repair among them) took 68 minutes and ended with 0 violations
and 0 antenna violations at 21:28 UTC, when round 2 started.

Round 2, round 3, final stage and sign-off
------------------------------------------

Round 2's detailed route ended with 0 violations (8 after its third
pass); the final stage wrote ``6_report`` at 23:04 UTC and the views at
23:10. ``make signoff`` ended at 00:05 UTC with exit 2, naming two failed
steps:

- ``signoff run signoff/pmb_tile.toml --record``: SIGNOFF PASS (26 checks
  passed; electrical 13 of 13 items, slack 30 of 30).
- ``signoff run signoff/buxton_pmb.toml --record``: SIGNOFF FAIL on
  electrical alone (7 of 13 items passed); 27 checks passed, slack 36 of
  36 items among them.
- ``check_floorplan`` of a45f146 (the clone's) on both final databases: 0
  failed. The present check of e4fbc07, run alone afterwards on the final
  top database: 0 failed, utilization 53.6% (7,251 um2 of cells), channels
  11.964 to 12.036 um, no row in a halo, 54,594 routed signal nets and none
  with a wire above M7.
- ``make flat-timing``: SS setup +5.2 ps (worst ``u_stream_out.ready_q``
  to ``m_axis_tdata[51]``), fails on 18 pins over their slew limit (up to
  345.6 ps at ``_63868_/B`` against 320 ps); FF hold +13.5 ps, fails on 2
  pins over their slew limit (340.4 ps).

The electrical items and the slew pins are analysed in
``028_slew_repair.rst``, which carries this layout on. The floorplan check
of 2731ca5, which bounds every plain channel at 12 um, fails on this
layout's top: nine of its 12 channels are over 12 um (12.012 um, and
12.036 um between ``u_tile_3`` and the core's east edge).
