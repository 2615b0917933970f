005 Tile sign-off
=================

The tile was rebuilt from its floorplan on the RTL of commit 86ee426 (the
compressor tree built from generate loops) and with the scan-swap fix that
matches exclusions as patterns. Its views for the top were then written from
the routed database with its SPEF, one session a corner (slow, typical, fast).
A whole sign-off run followed on commit 19eaecc::

    signoff run signoff/pmb_tile.toml -j 7 --out build/signoff/tile_full
    PASS  slack        30 of 30 items passed, 53 s
    PASS  gatesim      12 of 12 items passed, 260 s
    PASS  ir           2 of 2 items passed, 287 s
    PASS  mutants      2 of 2 items passed, 384 s
    PASS  drc          3 of 3 items passed, 406 s
    SIGNOFF PASS pmb_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

=========================  ===========  =========================================
Figure                     Value        Note
=========================  ===========  =========================================
setup slack, func, SS      +17.9 ps     worst of func and shift
hold slack, func, FF       +3.7 ps      +34.8 ps at SS
clock latency, SS          280 ps       skew 26 ps, clock slew 20.5 ps
synthesized cells          23,762       logic cells after routing 23,192
placed cells               24,845       with taps, fill aside
cell area                  2,909.5 um2  66.4% of the 4,411.6 um2 core
power, workload            11.9 mW      typical corner
IR drop                    0.50%        limit 1.0%
router violations          0
Vt mix                     76.7% RVT    0.3% SLVT (``scripts/vt_mix.py``)
=========================  ===========  =========================================

The tile's own run gives its power to the top's IR analysis, and the top's
``levels`` check reads this run.

Hold at the fast corner is thin. Flat timing reads a few picoseconds worse
inside a block than the block alone, so a hold margin of 15 to 20 ps in the
tile's flow would be safer. The worst setup path is still the operand select
``first_stage[0]``, which fans out to the 32 multiplier rows (run 001).
