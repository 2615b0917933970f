021 Slew at the tiles' pins
===========================

A probe of run 019's final files (both netlists timed flat in OpenSTA at
SS with sign-off's SPEFs, against the top's run on the tiles' views) found
the tiles' pins without a slew limit, and three of them over the limit of
the cells behind them. Run 021 gives that probe, the change of commits
c8a7584 and f93b3d0, and the top's flow on the changed views up to global
routing in a work folder of its own, judged against run 017's figures at
the same stage.

Diagnosis
---------

``write_timing_model`` writes a view's input pins with a capacitance and
scalar setup and hold values, but no ``max_transition``, and OpenSTA
applies a library's ``default_max_transition`` to output pins only (a copy
of the tile's slow view with ``default_max_transition : 320`` showed no
violation at the top; one with ``max_transition : 320`` on each input pin
showed the three below). So neither the top's repair nor sign-off's
electrical check bounded the slew at a tile's pins. The SRAM views carry
their own default (227 ps) and are not concerned.

Slew at the tiles' input pins at SS on run 019's files, top on the tiles'
views (the worst of the 4,033 input pins of tiles and SRAMs)::

    u_tile_3/rst_n      450.2 ps
    u_tile_2/rst_n      432.1 ps
    u_tile_1/rst_n      349.6 ps
    u_tile_7/scan_in[1] 296.0 ps
    u_tile_0/rst_n      234.2 ps

The flat design times the tiles' cells behind those pins against their own
320 ps limit (``report_check_types -max_slew``)::

    u_tile_3/hold4099/A   320.0  450.3  -130.3 (VIOLATED)
    u_tile_2/hold4099/A   320.0  432.2  -112.2 (VIOLATED)
    u_tile_1/hold4099/A   320.0  349.7   -29.7 (VIOLATED)

The net is the tiles' ``rst_n``: ``reset_tile_n`` through an INVx8, a
placement buffer and ``wire27115`` (BUFx16f, 38.8 fF), whose wire to
``u_tile_2/rst_n`` takes 142.5 ps. The buffer's own output slew is 15.1 ps,
so the only check that could see the far end is one at the tile's pin. In
the flat path the first buffer behind the pin (``hold4099``, BUFx2) takes
98.4 ps at that slew against about 27 ps for its neighbours, and the flat
setup slack through ``u_tile_2/rst_n`` is 73.7 ps where the view gives
152.4 ps.

The same probe compared, for each of the tiles' 1,080 input pins, the
worst setup slack through the pin in the flat design with the top's on the
views: the view reads a median 34.3 ps more slack (the most 91.9 ps, on
``u_tile_3/rst_n``), since its scalar constraints are written at an ideal
input edge. No such path is under 73 ps flat, so none fails; the figure is
the size of the views' optimism that the flat check stands against.

Change
------

- ``flow/common/view_slew_limit.tcl``, called by the tile's
  ``abstract.tcl`` and the top's ``views.tcl``: every input pin and bus of
  each view gets ``max_transition`` at the cells' limit, read from the
  corner's INVBUF library (320 ps at SS, TT and FF). It fails on a library
  without the limit or a view without an input pin (both seen on small
  cases).
- The tile's views folder records a hash of the scripts and SDC that
  wrote it, so that a change in any of them writes the views again.
- ``make flat-timing`` fails on any pin over its slew or capacitance limit
  in the flat design. On run 019's files it fails at SS (the three pins
  above, 349.7 to 450.3 ps) and at FF (340.2 to 442.9 ps), which is the
  bad input that it was seen to fail on.

Top on the limited views, to global routing
-------------------------------------------

``make top-grt THREADS=8`` at commit c8a7584 in a work folder of its own,
with the tile's final database of the release run (the same as run 017's)
and its views written again with the limit (143 input pins and buses in
each corner's view).

=============================  ===============  ===============
At global routing              Run 017          Run 021
                               (limitless       (limited views)
                               views)
=============================  ===============  ===============
placement, repair_design       113 slew         72 slew
                               violations       violations
placement, setup endpoints     565              75
failing before repair
tree stage, hold after repair  +19.83 ps        -64.49 ps
                                                (RSZ-0064: not
                                                all repaired)
hook, setup before repair      -252.77 ps       -679.89 ps
hook, setup after repair       -39.05 ps        -26.54 ps
hook, hold after repair        -20.30 ps        -93.16 ps
end of the stage, setup        -39.05 ps        0.00 ps
end of the stage, hold         -42.53 ps        -93.16 ps
end of the stage, slew         2                11
overflow                       0                0
wire                           1,216,659 um     1,210,921 um
=============================  ===============  ===============

The figures are the flow's own (``scan_en`` free, the GRT hook's log,
global-route parasitics). The stage's report in the functional mode gives
run 021 setup 0.0 ps with 4 failing endpoints at SS, hold -93.2 ps at SS
and -86.9 ps at FF with 205 failing endpoints at FF. The stage took
1 h 19 min.

On the router's parasitics no tile ``rst_n`` pin is over its limit any
more. The 11 pins left over 320 ps are clock pins: ``clkbuf_lockup_5/A``
604.0 ps, ``u_tile_4/core_clk`` 558.3 ps and ``u_tile_5/core_clk``
511.9 ps, ``clkbuf_lockup_7/A`` 364.3 ps, five leaf buffers of the
register tree and one register clock pin just over, and one data pin,
``u_tile_3/scan_in[0]`` at 330.1 ps. The tiles' clock pins had no limit
in the flow before either, so whether run 017's tree brought a slow edge
to them at this stage was not seen; on run 019's final files no tile input
pin but the three ``rst_n`` pins was over 300 ps.

The worst hold path after the tree stage is the scan path
``u_sched.pending[5][0]`` to ``u_sched.pending[5][1]/SI``: two neighbouring
flops of the hub whose clocks arrive 138.9 ps apart at FF (334.7 ps
against 473.6 ps), the skew of the hub's leaves that the README lists
under the clock tree; at global routing the worst is
``u_mul_tail.product[240]/D``. The limit changed the timing-driven
placement (72 slew repairs after global placement, against 113 in run
017), so the tree and its skew came out differently.

Verdict
-------

The limit does what it is for (no tile pin's ``rst_n`` over 320 ps), but
the run that it starts is not one to route in detail: hold at global
routing is -93.2 ps against run 017's -42.5 ps, from a tree whose hub
leaves are as skewed as before, and two tiles' clock pins see slow edges.
No detailed route was started. The next full run needs the tree's
structural fix (a trunk of its own to the hub and the south strip) with
these views, so that hold does not rest on the tree's chance shape. The
views of the release run at 002a67b have no limit; its layout is expected
to carry run 019's three ``rst_n`` violations, which its commit's flat
check does not look at.
