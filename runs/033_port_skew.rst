033 Port-register clock skew
============================

``make signoff`` from a clean checkout of 484f760 fails sign-off's
``clocks`` check on its port-skew items alone, at every corner, against
the bound of 50 ps (5% of the period):

==========  ==========  ===================================  =======================
Corner      Worst       Register                             Registers over 50 ps
==========  ==========  ===================================  =======================
SS          61.8 ps     ``u_stream_out.skid_entry[55]``      185 of 839
TT          59.7 ps     ``u_stream_out.out_entry[98]``       191 of 839
FF          56.5 ps     ``u_stream_out.out_entry[98]``       141 of 839
==========  ==========  ===================================  =======================

Each worst register is the output unit's and lies before the mean (SS
mean 815.2 ps, TT 589.8 ps, FF 458.9 ps). These figures come from the
issue's report of that run; the run's files are not here.

Run 033 repeated the flow of 484f760 at ``THREADS=8`` (cores 0 to 7) in a
clone: the tile's whole flow, the top's synthesis, floorplan, placement
and tree, then the global-route stage in two copies of the work folder,
one at 484f760 and one with f084ffb's ``grt_balance.tcl``. The port
registers were read in analysis sessions of their own (not committed):
the registers at the far end of every timed path from ``s_axis_*`` and
``m_axis_tready`` and at the near end of every path to ``s_axis_tready``,
``m_axis_*`` and ``scan_out*``, 836 of them (sign-off counts 839), each
with its late clock arrival at SS and its early arrival at FF.

Placement and tree
------------------

Placement ended with an HPWL of 864,580.6 um, as in run 032. The tree's
trunk padded the north group from 674.0 to 886.2 ps and the south group
from 648.2 to 890.2 ps to the west group's 880.5 ps (90 pad buffers in
all, tiles included); the ungated flops' mean arrival was 888.2 ps at SS.

On the tree stage's estimate (clock wires as M5):

==============================  ==========  ================  ================
Port registers                  Count       SS, from mean     FF, from mean
==============================  ==========  ================  ================
all                             836         -22.4 to +17.3    -21.5 to +11.2
west group (input stream)       264         mean -4.9         mean +5.0
south group (output unit)       569         mean +2.3         mean -2.3
north group                     3           mean +0.6         mean +2.7
==============================  ==========  ================  ================

Global route
------------

At 484f760 the global-route stage ended with setup -85.3 ps (the flow's
one-cycle ``scan_in`` path), hold +16.4 ps and the stage report's 832
scan-flop port registers at 888.8 to 946.7 ps about a mean of 911.3 ps
(-22.5 to +35.4 ps).

To see where the spread comes from, an analysis session routed a
global-route database of the copy again with the flow's layer settings
(``grt_layers.tcl``) and timed the port registers on the router's
parasitics. That database came from a first trial of the hook (four
chain buffers in front of early leaves, since dropped), which moved no
group. At SS the port registers spread -31.9 to +65.0 ps about their
mean (74 over 50 ps), at FF -30.7 to +55.2 ps (117 over 50 ps); the west
group's registers stood on average +44.6 ps (SS) and +47.9 ps (FF) from
the mean, the south group's -20.8 ps and -22.4 ps. The wire part of the
west group's clock latency at SS was 186.1 ps against 137.9 ps at the
tree stage, the south group's 125.2 ps against 136.6 ps: the west group's
clock wires, the longest from the clock pin in the middle of the south
edge, are slower on the router's parasitics than the tree stage's M5
estimate. Since wire delay is the same at every corner while cell delay
at FF is about half that at SS, such an offset barely shrinks at FF.

With f084ffb's ``grt_balance.tcl`` the hook read the west group's port
registers at 932.9 ps and the south group's at 883.4 ps, and padded the
south group with two buffers to 944.4 ps (``FLW-0853``); the port
registers then lay -26.6 to +32.3 ps about their mean (``FLW-0854``). The
stage ended with setup -82.1 ps on the same ``scan_in`` path, hold
-5.1 ps at FF on a scan-input pin (``u_sched.context_op[52]``'s ``SI``;
the post-route rounds repair hold with their margins) and the 832
scan-flop port registers at 933.0 to 980.5 ps about a mean of 952.2 ps
(-19.2 to +28.3 ps).

Post-route delay buffers
------------------------

f084ffb's section of ``eco_insert.tcl`` and round 3's section of
``eco.tcl`` ran in an analysis session on the tree-stage database, with a
SPEF of the placement estimate standing in for the extraction and the
early limit lowered to 12 ps so that buffers would be added: five passes
put 191 BUFx2 on 190 registers, the port registers ended at -14.5 to
+22.2 ps about the SS mean and -18.1 to +10.6 ps about the FF mean, and
the late-register swaps ran. With a first condition that delayed a
register early at one corner alone, the SS spread had risen to +33.8 ps
after one pass; a register is now delayed only when it is before both
means.

Not done
--------

No layout of f084ffb was routed in detail, and its post-route rounds have
not run on extracted wires; no sign-off run was made here. Detailed
routing of the 484f760 copy was started and had not finished when the
session's work was committed. The miss stays in ``signoff/pending``
(``buxton_pmb:clocks:port_skew/*``) with the figures above.
