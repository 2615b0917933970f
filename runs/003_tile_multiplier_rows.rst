003 Tile with the multiplier on column ranges
=============================================

This run took two RTL changes that came after run 001's synthesis.
``pmb_tile_multiplier`` now holds each compression row only over the columns
it can set, so that rows fit a 64-bit word in simulation, and
``pmb_tile_prefix_adder`` writes its prefix levels as vector operations. The
function is the same, and signoff's ``equiv`` and ``rtl`` checks passed. The
flow was unchanged.

Synthesis gives a larger netlist from the new form::

    23762 2.68E+03 cells
    Chip area for module '\pmb_tile': 2682.807480

=============================  ==========  ==========
Figure                         Run 001     Run 003
=============================  ==========  ==========
cells after synthesis          22,051      23,762
cell area after synthesis um2  2,527.5     2,682.8
starting utilization           59.9%       63.4%
placed setup WNS, func, slow   +46.5 ps    +25.0 ps
routed setup WNS (signoff)     +23.7 ps    +17.9 ps
routed hold WNS, fast          +5.9 ps     +3.7 ps
utilization after routing      62.7%       66.4%
IR drop                        0.41%       0.50%
power on the workload          11.4 mW     11.9 mW
=============================  ==========  ==========

The netlist grew by 1,711 cells (7.8%) and lost 21 ps at placement. Which of
the two changes adds the cells was not looked into. After placement the worst
path is in the carry loop, from ``dn_valid`` through the accumulate mask and the 4:2
compressor to ``u_carry_loop.result[30]``. After routing it is again
``first_stage[0]`` into ``u_ab_multiplier``.

The outline was kept, so the tile now starts at 63.4%. It routed clean, and a
whole ``signoff run --record`` passed every check::

    SIGNOFF PASS pmb_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's figures, and ``pmb_tile_place.png``
shows this placement (``make tile-image``). If the new form stays, the core
should grow to about 68.3 um square to start at 60% again.
