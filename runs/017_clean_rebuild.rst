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

Detailed routing
----------------

The detailed route took 8,560 s with 8 threads and peaked at 29.2 GB. Its
violation counts after each iteration were 22,818, 3,809, 3,087, 161, 1
and 0 (iterations of 47.5, 55.3, 21.7, 11.5, 2.0 minutes and 3 s). Run
016's route had the same first three counts, so run 017 continues it. The
routed wire is 1,102,533 um with 661,851 vias, 30,958 um of it on M7.

The post-route stage extracted the routed wires and swapped 236 cells on
failing setup paths to a faster threshold variant, which left setup at
+3.3 ps on its own view (the write data of ``u_node_bank_3`` first). On the
same view hold missed by 33.7 ps, on the scan inputs of the hub's flops
(``u_mul_head.up_n[15]``, ``u_sched.pending[6][8]``) and by 26.4 ps on
``u_sched.pending[2][31]/D``; this stage swaps thresholds only and repairs
no hold.

Post-route stage, final stage and hand-off
------------------------------------------

The post-route stage and the final stage (GDS with the tiles merged) took
about 20 minutes together. ``make handoff`` then wrote the views of both
levels and read each one back (12 read-backs, every one ``READBACK PASS``).
The Vt mix of the final layouts::

    tile                          RVT 76.8%  LVT 22.9%  SLVT 0.3%
    top's own cells (51,981)      RVT 82.9%  LVT 12.3%  SLVT 4.8%
    block with 8 tiles (251,917)  RVT 78.1%  LVT 20.7%  SLVT 1.2%

Sign-off
--------

``make signoff`` passed the tile's sign-off again (SIGNOFF PASS, 28 checks)
and was stopped when it reached the top's sign-off, since a whole top run
takes over an hour here and the session had to end. The top was judged
instead by ``signoff run signoff/buxton_pmb.toml --only`` with every check
but drc and levels (6 threads, started as soon as the final GDS existed,
with the configuration of commit 902d2e1), and by a drc run of its own::

    PASS  lock, size, design, placement, structure, grid, equiv, parasitics,
          corners, coverage, bench, lvs, power, exceptions, constrained,
          sdc, macros, gatesim, routing, mutants, rtl, goals
    OPEN  electrical   7 of 13   33 pins over 320 ps at SS, worst
                                 clkbuf_lockup_5/A 390.7 ps
    OPEN  slack        32 of 36  setup met everywhere (+3.3 ps at SS);
                                 hold -33.7 ps at FF (34 functional and
                                 38 shift endpoints), -14.2 ps at TT
    OPEN  clocks       7 of 10   port skew 52.97 ps at SS (2 of 838), clock
                                 slew 151.5 ps at TT on one pin
    OPEN  ir           1 of 2    VDD 1.53%, VSS 2.60% at
                                 clkbuf_leaf_7_core_clk (161.7, 39.4)
    FAIL  crossings    4 of 5    rst_n into the reset synchronizer has no
                                 entry in shift mode
    FAIL  record       14 of 17  runs/signoff.csv holds run 012's figures
    SIGNOFF FAIL buxton_pmb (not signed off): 22 passed; failed: crossings,
    record; open: ir, slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, faults; not run: drc, levels

Its figures: 42,444 synthesized cells, 6,857.2 um2 of cells (53.6% of the
core with the macros), 1,102,533 um of wire, 198.3 mW at TT on the
workload (179.1 mW of it the SRAMs' allowance), 8,204 cycles a
compression, 26 of 30 mutants and 19 of 20 control mutants caught, 100% of
lines covered, mean clock arrival at the registers 682.1 ps at SS and
404.8 ps at FF.

A levels run on the same files, after the tile's sign-off run of ``make
signoff``, passed (1 of 1 item). The sign-off command now judges crossings
in every mode. Commit ddee7df
lists the same synchronizer for shift mode, and a crossings run on the
same netlist then passed (6 of 6 items).

This is the first routed top to meet setup at sign-off. Between global
routing (-39.05 ps on the router's parasitics) and sign-off, the
scan-input paths into the tiles came to meet setup on the extracted wires
with the post-route stage's 236 threshold swaps, whose view gave +3.3 ps,
as sign-off does; which of the two moved those paths was not measured.
Hold is what stays: the global-route hook left -42.5 ps, the detailed
route moved it to -33.7 ps, and the post-route stage repairs no hold. Most
hold misses are scan inputs of flops in the hub, whose clocks are the
late south-west leaves of run 016's diagnosis.

Own checks on the final layouts
-------------------------------

``check_floorplan`` on both levels, the reserved-M7 check on the top's
final layout and ``make scan-shift-top`` (8 chains of 2,430 and 2,431
flops, each through its tile's two chains and two lockup latches) passed,
as did ``make latency``, ``make fourstate`` and ``make scan-shift-tile``
at the start of the run. The Vt checks passed in ``make handoff``.

``make flat-timing`` (both final netlists and SPEFs, the tiles flat) fails
at SS::

    FAIL setup all                WNS -42.4 ps, worst u_stream_out.ready_q -> m_axis_tdata[3]
    FAIL setup tile start or end  WNS -4.0 ps, 4 of 24,872 endpoints, inside u_tile_4
    PASS setup tile-to-tile       WNS +296.6 ps
    FAIL hold all                 WNS -41.7 ps, worst s_axis_tdata[180] -> u_stream_in.const_data[180]
    PASS hold tile start or end   WNS +26.4 ps
    PASS hold tile-to-tile        WNS +164.6 ps

Its worst paths are port paths, which sign-off met. A likely cause, not
checked: the port budgets count from the mean clock arrival at the
registers (``at_mean_arrival``), and with the tiles flat that mean also
takes in their 12,424 register clock pins, so the flat budgets differ from
sign-off's. The tile's own path misses by
4.0 ps flat against +9.9 ps alone.
At FF it fails hold::

    FAIL hold all                 WNS -34.7 ps, worst s_axis_tdata[106] -> u_stream_in.const_data[106]
    FAIL hold tile start or end   WNS -1.2 ps, 8 of 24,872 endpoints, inside u_tile_4 (an SI pin)
    PASS hold tile-to-tile        WNS +42.6 ps

The tile's own hold margin (+11.1 ps at FF alone) does not cover the flat
penalty at its scan inputs in this run.

DRC
---

A drc run of its own (``--only drc``, 12 threads, 46 minutes) on run 017's
GDS checked 279 of the die's 1,395 windows::

    OPEN  drc  3 of 4 items passed
      fail rule/M9.L.1: 38 of 'Minimum feature length of M9 : 40nm' at
           (437.69, 105.80), (437.69, 105.52), (437.69, 100.40) and 35 more
      note: 91853 markers lie in 16 rules that stock blocks break too, and
            are not judged

The M8 feature-length, M8 spacing and V8 enclosure faults of run 011 are
gone with the grid fixes of commit 512acd2. The M9 faults lie in one column
near the east edge and have not been analysed.

