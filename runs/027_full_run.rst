027 Full run at a45f146 (in progress)
=====================================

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
