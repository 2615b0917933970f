017 Both levels rebuilt from a clean work folder
================================================

The work folder was empty at the start, so both levels were built again
from their sources: the tile with ``make tile-final THREADS=8`` at commit
0a1b151, whose tile flow is that of f9b8b1d, and everything after it with
one ``make signoff THREADS=8`` at commit 902d2e1, which wrote the tile's
views from its final database, took the top from synthesis to GDS, wrote
the hand-off views, ran the sign-off command on both levels and then the
project's own checks. The tile ran on cores 0 to 7 and the top's flow on
cores 7 to 14, each with 8 threads.

Tile
----

The tile came out as in run 006: ``signoff run signoff/pmb_tile.toml``
gave SIGNOFF PASS (28 checks passed; frozen, macros, antenna, rebuilt,
levels and faults not applicable) with setup +9.857 ps and hold
+11.068 ps, 23,762 synthesized cells and 2,920.2 um2 of cells, and
``signoff run --release`` on the same files gave SIGNOFF PASS too.

Top up to global routing
------------------------

Synthesis took 2 minutes, the floorplan 3, placement about 27 and the
tree stage about 26. The global route is the same as run 016's
(1,216,659 um, no overflow after 19 of the router's extra iterations, in
1,194 s), and so are the figures of the hook on the router's parasitics,
to the hundredth of a picosecond:

===========================  ===========  ===========  ===========  ===========
Router's parasitics           before       after        after hold   end of the
                              repair       setup        repair       stage
                                           repair
===========================  ===========  ===========  ===========  ===========
setup WNS, slow               -252.77 ps   -39.05 ps    -39.05 ps    -39.05 ps
hold WNS, fast                -72.31 ps    -97.53 ps    -20.30 ps    -42.53 ps
slew violations               293          9            8            2
===========================  ===========  ===========  ===========  ===========

The hold repair took 1,581 s. The stage ended at 03:47, 2 hours 10 minutes
after the top's synthesis started.
