006 Tile hold margin
====================

Flat timing of the top reads hold inside a tile a few picoseconds worse than
the tile alone, and run 005 left only +3.7 ps at the fast corner. The tile
was rebuilt from synthesis with ``HOLD_SLACK_MARGIN = 15`` (10 before), and
nothing else changed. Its views were written again from ``6_final``, one
session a corner, and a whole sign-off run followed on commit f445485::

    signoff run signoff/pmb_tile.toml --out build/signoff/tile_full
    PASS  slack        30 of 30 items passed, 42 s
    PASS  drc          3 of 3 items passed, 300 s
    SIGNOFF PASS pmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=========================  =============  =============
Figure                     Run 005        Run 006
=========================  =============  =============
setup slack, func, SS      +17.9 ps       +9.9 ps
hold slack, func, FF       +3.7 ps        +11.1 ps
hold slack, func, SS       +34.8 ps       +40.0 ps
clock latency, SS          280 ps         280 ps
clock skew, SS             26 ps          26 ps
clock slew                 20.5 ps        21.8 ps
placed cells               24,845         24,992
cell area                  2,909.5 um2    2,920.2 um2
power, workload, TT        11.9 mW        12.0 mW
IR drop                    0.50%          0.50%
Vt mix, RVT / SLVT         76.7% / 0.3%   76.8% / 0.3%
=========================  =============  =============

The hold buffers cost 147 cells and 10.7 um2. Setup lost 8 ps on the same
operand-select path as before, and the slow view's clock insertion delay
(226.5 to 292.7 ps) is within 1 ps of run 005's, so the top's tree keeps its
balance. ``runs/signoff.csv`` now holds this run's figures
(``scripts/record_figures.py``).
