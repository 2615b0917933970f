030 Tile port buffers at their pins
===================================

Flat timing of run 028 (``make flat-timing`` on both final netlists with
sign-off's SPEFs) failed at SS on one pin, ``u_tile_4/hold4071/A`` at
339.1 ps against 320 ps, which the top's sign-off did not show. This
record finds the cause on run 028's sign-off files and tries a mend in a
trial tile run.

Cause
-----

Read with ``sta`` on run 028's files, with ``scripts/flat_timing.tcl``'s
loading and constraints, at SS:

- ``u_tile_4/hold4071/A`` is the only load of ``u_tile_4/up_valid``, whose
  driver is ``u_tile_3/output268/Y`` (BUFx2, LVT), the buffer that
  ``buffer_ports`` put on ``u_tile_3``'s ``dn_valid``. The flat net holds
  30.7 fF of wire: 20.0 fF at the top (the link from ``u_tile_3`` up to
  ``u_tile_4`` at the array's east end) and about 10.7 fF inside
  ``u_tile_3``.
- Flat: 209.5 ps at ``output268/Y``, 339.1 ps at ``hold4071/A``.
- The top's own timing (top netlist, the tile's slow view, the top's SPEF):
  203.4 ps at ``u_tile_3/dn_valid`` and 218.1 ps at ``u_tile_4/up_valid``.
- In the tile's final database ``output268`` stands at (54.97, 61.56) um
  and the ``dn_valid`` pin at (68.34, 3.07) um: 72 um of wire behind the
  port. The view gives ``dn_valid`` a pin capacitance of 10.73 fF.
- The tile alone with its SPEF and 20 fF on ``dn_valid``: 207.4 ps at
  ``output268/Y`` and 278.5 ps at the port; with 31 fF, 280.5 and 386.7 ps.

The view's output transition at the top's load (203 ps) matches the slew at
the buffer's output pin (207 ps), not at the port (278.5 ps): the view's
clock-to-output arcs end at the buffer, and the wire between buffer and
pin is left out of the top's timing. Nine output buffers stood more than
20 um from their pins (``dn_valid`` 72.0, ``dn_first`` 44.0,
``dn_n[31]`` 33.1 um, then six from 20.2 to 25.8 um).

Mend
----

``flow/pmb_tile/port_buffers.tcl`` (``POST_GLOBAL_PLACE_TCL``) moves each
buffer that ``buffer_ports`` put on a signal port next to its pin after
global placement; repair and legalization follow as before. It stops the
flow unless every signal port but the clock has its buffer.

Trial: ``make tile-final`` and ``make tile-abstract
TILE_ABSTRACT_SOURCE=6_final`` with ``THREADS=4``, from run 029's tile
work folder with the change, started 14:47 UTC and ended 15:16 UTC
(synthesis to views). The hook moved 268 buffers, the farthest
(``output268``) by 70.4 um. Then ``signoff run signoff/pmb_tile.toml -j 4``
on the result.

=================================================  ==============  ==============
Figure                                             Run 027's tile  Trial
=================================================  ==============  ==============
signal ports whose first cell is over 20 um away   9, all outputs  none (farthest
(the clock aside)                                                  3.9 um)
``dn_valid`` port slew at SS, 20 fF outside        278.5 ps        127.0 ps
``dn_valid`` view pin capacitance                  10.73 fF        0.17 fF
setup at SS, sign-off                              +9.9 ps         +17.6 ps
hold, sign-off                                     +11.1 ps        +12.4 ps
cell area                                          2,920.2 um2     2,921.4 um2
wire length                                        80,357 um       80,472 um
sign-off                                           PASS            PASS (27 checks)
=================================================  ==============  ==============

The trial ran at 4 threads; the tile of the full run that follows is made
again at 8 (``032_full_run.rst``). The view's arcs still end at each port's
buffer; with the buffer within 3.9 um of its pin the wire they leave out is
a few femtofarads.
