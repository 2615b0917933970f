Runs
====

One row per run that reached a stage. Slack is in the functional mode at the
slow corner (setup) and the worst corner (hold). Until the clock tree is built,
clocks are ideal and hold is not yet repaired. Overflow is the global placer's
final overflow, or the global router's once routed. DRC is the detailed
router's count. Area is the standard-cell area.

=====  ==============  =========  =======  ========  ========  =====  ==============
Run    Stage           WNS (ps)   TNS      Hold      Overflow  DRC    Area (um2)
=====  ==============  =========  =======  ========  ========  =====  ==============
001    tile synthesis  (+206)     0        n/a       n/a       n/a    2,527.5
001    tile placement  +46.5      0        -19.4     0.10      n/a    2,672.3 (60.6%)
001    tile tree       +9.6       0        +5.6      n/a       n/a    2,726.5 (61.8%)
001    tile routed     +23.7      0        +5.9      0         0      2,766.9 (62.7%)
002    top synthesis   n/a        n/a      n/a       n/a       n/a    4,944
002    top placement   -38.6      -77.8    +4.8      0.10      n/a    6,201 (53.0%)
002    top placement   +6.7       0        +1.0      0.10      n/a    6,247 (53.0%)
003    tile synthesis  n/a        n/a      n/a       n/a       n/a    2,682.8
003    tile placement  +25.0      0        -18.9     0.10      n/a    2,836.1 (64.3%)
003    tile routed     +17.9      0        +3.7      0         0      2,931.0 (66.4%)
004    top synthesis   n/a        n/a      n/a       n/a       n/a    4,944
004    top placement   +1.7       0        -44.0     0.10      n/a    6,215 (53.0%)
004    top tree        -11.1      -108.7   +2.4      n/a       n/a    6,911 (53.5%)
004    top global      -339.7     -117517  n/a       0         n/a    n/a
004    top global      -275.1     -146867  n/a       0         n/a    n/a
004    top repaired    -73.9      -8791    -92.5     0         n/a    n/a
005    tile routed     +17.9      0        +3.7      0         0      2,909.5 (66.4%)
006    tile routed     +9.9       0        +11.1     0         0      2,920.2 (66.7%)
007    top placement   -9.4       -9.5     -55.7     n/a       n/a    n/a
007    top tree        -630.9     n/a      -279.0    n/a       n/a    n/a
008    top placement   -27.2      -108.7   -41.9     n/a       n/a    6,507 (53.0%)
008    top tree        -102.0     -12,269  +7.9      n/a       n/a    7,057 (53.4%)
009    top placement   -1002      n/a      n/a       n/a       n/a    n/a
010    top placement   -114.2     -192.0   -54.0     n/a       n/a    6,332 (52.9%)
010    top tree        +0.7       0        +0.9      n/a       n/a    6,860 (53.3%)
010    top global      -42.2      -356.4   +9.2      0         n/a    7,301 (53.6%)
010    top routed      -123.8     -2,580   -27.8     0         3      n/a
011    top placement   -3.4       -18.5    -56.9     n/a       n/a    6,387 (52.9%)
011    top tree        -8.8       -8.8     -89.7     n/a       n/a    6,668 (53.1%)
011    top global      -186.7     -7,243   -21.0     0         n/a    7,393 (53.7%)
011    top routed      -125.8     -1,468   -1.2      0         0      n/a
012    top repaired    -21.3      -37.5    -27.8     0         3      n/a
013    top placement   +1.2       0        -47.0     n/a       n/a    6,582 (53.1%)
013    top tree        -15.1      -16.1    +18.2     n/a       n/a    7,057 (53.4%)
013    top global      n/a        n/a      n/a       620       n/a    n/a
014    top global      -303.9     -142379  -150.3    0         n/a    6,884 (53.3%)
015    top global      -313.4     n/a      -135.2    0         n/a    n/a
015    top repaired    -74.9      n/a      -115.8    0         n/a    n/a
015    top repaired    -696.4     -292578  -62.8     0         n/a    7,568 (53.8%)
015b   top global      -381.4     n/a      -120.0    0         n/a    n/a
016    top global      -252.8     n/a      -72.3     0         n/a    n/a
016    top repaired    -39.0      n/a      -42.5     0         n/a    n/a (53.6%)
017    tile routed     +9.9       0        +11.1     0         0      2,920.2 (66.7%)
017    top global      -252.8     n/a      -72.3     0         n/a    n/a
017    top repaired    -39.0      n/a      -42.5     0         n/a    n/a
017    top routed      +3.3       0        -33.7     0         0      n/a
018    top routed      -14.5      -53.6    -8.3      0         0      6,863.1 (53.6%)
018b   top routed      +3.7       0        -1.7      0         0      n/a
019    top routed      +5.1       0        +4.2      0         0      6,880.0 (53.6%)
020    top routed      +5.1       0        +4.2      0         0      6,880.0 (53.6%)
021    top global      0.0        0        -93.2     0         n/a    7,370 (53.7%)
022    tile routed     +9.9       0        +11.1     0         0      2,920.2 (66.7%)
022    top routed      +5.1       0        +4.2      0         0      6,880.0 (53.6%)
023    top tree        -8.1       -8.1     +19.8     n/a       n/a    6,857 (53.3%)
023    top global      -33.8      -33.8    +18.4     0         n/a    6,990 (53.4%)
024    top global      -32.6      -32.6    +18.4     0         n/a    n/a
024    top routed      n/a        n/a      n/a       n/a       0      n/a
025    top routed      -41.6      -282.2   -1.4      0         0      n/a
025    top signoff     -1.5       -1.5     +8.5      0         0      6,617.1
026    top global      -382.2     n/a      -38.9     0         n/a    n/a
027    top tree        -34.7      -45.3    +20.0     n/a       n/a    n/a
027    top global      -65.3      -65.3    +5.8      0         n/a    n/a
027    top signoff     +5.7       0        +14.9     0         0      n/a
028    top routed      +3.6       0        +5.4      0         0      n/a
028    top signoff     +7.9       0        +5.4      0         0      n/a
029    top global      n/a        n/a      n/a       839       n/a    n/a
030    tile signoff    +17.6      0        +12.4     0         0      2,921.4
031    top global      n/a        n/a      n/a       0         n/a    n/a
031    top global      n/a        n/a      n/a       0         n/a    n/a
032    top global      -83.7      -83.7    +16.4     0         n/a    n/a
033    top global      -85.3      -87.1    +16.4     0         n/a    n/a
033    top global      -82.1      -82.1    -5.1      0         n/a    n/a
034    top routed      -96.5      -4160.5  -13.4     0         0      n/a
=====  ==============  =========  =======  ========  ========  =====  ==============

The synthesis slack is without wires. The routed row is signoff's timing on
extracted parasitics. The top's rows of run 002 rest on the placed tile's
views and those of run 004 on the routed tile's, and its percentage counts
the SRAMs and tile outlines too. Its first placement timed ``scan_en`` at
1 GHz in the flow. Run 004's global-route rows are the first and the final
tree's, at the start of setup repair, with ``scan_en`` free.

Run 007's tree row is before repair, since that stage failed in
legalization. Run 009's placement row is the flow's figure at the end of its
repair, before legalization failed. Run 010's global-route row uses the
router's parasitics after repair.

Run 011's tree row is before hold repair, which moved to global routing in
that run; its routed row is sign-off's, after the post-route repair. Run 012 is run 010's routed database after the post-route repair
(threshold swaps only), timed on extracted parasitics by the repair stage;
its DRC count is run 010's router's.

Run 013's global-route row is the router's overflow on the third and fourth
attempts; the run stopped there, before detailed routing. Run 014's
global-route row is on the router's parasitics with no repair at that
stage; it was not detailed-routed.

Run 015's global rows are on the router's parasitics after its hook moved
SRAM clock taps (015) and also clock gates and SRAM chains (015b), before
repair. Its first repaired row is the second session after setup repair,
with hold before hold repair; the second is the stage report at the end of
that session, after hold repair and a last incremental route. Neither run
was detailed-routed.

Run 016's global rows are on the router's parasitics before and after the
repair that now runs in the hook's session, on the hook's route; its setup
misses are the scan inputs into the tiles' ``scan_in[0]``. Its detailed
route was stopped in its fourth iteration (3,087 violations after the
third) when the machine's session ended, and its work folder was not kept.

Run 017 rebuilt both levels from an empty work folder; its global rows
equal run 016's. Its routed rows are sign-off's (the tile's whole run, the
top's run of every check but drc and levels).

Run 018 is run 017's routed top after round 1 of the post-route stage with
added cells (``018_post_route_cells.rst``); its routed row is sign-off's
whole run, whose hold misses are at FF and whose TNS is the setup misses'
sum at SS; its DRC count is the incremental detailed route's.
Run 018b is the same database after rounds 2 and 3 of that stage; its
routed row is sign-off's run of checks slack, clocks, electrical and ir
only.
Run 019 is round 3 of that stage run again on run 018b's round-2 database
with the SDC read again and hold swaps (``019_port_reference.rst``); its
routed row is sign-off's whole run in ``make signoff``, SIGNOFF PASS.
Run 020 is no flow run: run 019's final files timed again with the
constraints of commit 002a67b (``020_scan_in_ports.rst``); its row is
sign-off's checks slack, exceptions, constrained and sdc, with run 019's
figures unchanged, and flat timing then passes at both corners.

Run 021 is the top's flow on the tiles' views with a slew limit on their
input pins (commit c8a7584) up to global routing, in a work folder of its
own (``021_tile_pin_slew.rst``); its global row is the stage's report in
the functional mode at the end of the stage. No detailed route was started.

Run 022 is the release run at commit 002a67b (``022_release_run.rst``),
``make signoff`` from a clean checkout; its rows are sign-off's in the
release commands (SIGNOFF PASS on both levels). Its final layout is run
019's, and the top's ``--record`` run in ``make signoff`` lost its routing
check to the out-of-memory killer.

Run 023 is the top's flow with a clock trunk (three group buffers, a buffer
beside each tile's clock pin, the trunk balanced by hand) on run 021's
placement, to global routing, in a work folder of its own
(``023_clock_trunk.rst``); its rows are the stages' reports in the
functional mode, whose one setup endpoint is ``scan_in[4]`` into
``u_tile_4``, timed by the flow at one cycle where sign-off gives it ten.
No detailed route was started.

Run 024 is ``make signoff`` from a clean clone of 56dc978
(``024_full_run.rst``); its global row is the flow's on the router's
parasitics after repair, its setup miss the flow-only ``scan_in[4]`` path
of run 023. Its routed row is the detailed router's violation count; the
post-route stage stopped in round 1 on GRT-0703, so no routed timing
exists. Run 022's second invocation of ``make signoff`` (same layout)
passed every step (``022_release_run.rst``).

Run 025 is ``make signoff`` in a clean clone of cb35c6e, then 9d2f290,
on run 024's work folder, whose stages through the detailed route those
commits leave current (``025_full_run.rst``). Its first invocation
stopped in round 1's incremental detailed route (DRT-1231), its second in
round 2's insert stage (EST-0104); the third, at 2e22ecd, finished round
1 again with the same database and was stopped in round 2. Its routed row is round 1's layout,
finished alone in a copy of the work folder (``PMB_ECO_ROUNDS=1``): the
flow's stage report on the extracted SPEF, with the detailed router's
count. It is not the run's result. Its signoff row is a probe: round 3 on
round 2's layout with the round-3 session of b92f222 (round 3 at 2e22ecd
aborted on a freed timing path), then the rest of ``make signoff`` at
2e22ecd; the figures are sign-off's (``--record``, not committed), and
``make flat-timing`` failed at SS (``025_full_run.rst``).

Run 026 is ``make signoff`` in a clean clone of b92f222, then 0df058d,
on a copy of run 025's work folder (``026_full_run.rst``). Its global row
is the stage's report before repair on the router's parasitics, in the
invocation that went on past the clock balance.

Run 027 is ``make signoff`` from a clean checkout of a45f146 with an empty
work folder (``027_full_run.rst``). Its tree row is the tree stage's repair
log at its end; its global row is the global-route stage's repair log at its
end, on the router's parasitics after the second whole route.

Run 028 carries run 027's layout on through the slew repair and the final
swaps in run 027's work folder (``028_slew_repair.rst``). Its routed row
is the final stage's report (``6_final_timing.rpt``), its signoff row the
top's sign-off run; the layout keeps run 027's placement.

Run 029 is ``make signoff`` from a clean clone of 2731ca5
(``029_channel_placement.rst``). Its global row is the flow's first global
route, which stopped on GRT-0116 with 839 overflow.

Run 030 is a trial of the tile with its port buffers next to their pins
(``030_port_buffers.rst``, 4 threads); its row is the tile's sign-off run.

Run 031's two rows are trials A and B of the partial blockage at the array
gap's mouth (``031_gap_mouth.rst``): the flow's first global route, whose
overflow cleared after 25 (A) and 9 (B) of its extra rounds.

Run 032 is ``make signoff`` at 478e5df (``032_full_run.rst``); its global
row is the global-route stage's repair log at its end.

Run 033 repeats 484f760's flow up to the global-route stage
(``033_port_skew.rst``): its first global row is that stage at 484f760,
its second the same stage with f084ffb's ``grt_balance.tcl``, which pads
the trunk group whose port registers are early.

Run 034 routes run 033's second global route in detail
(``034_routed_port_skew.rst``); its row is post-route round 1's reading of
the flow's extraction before its swaps, not a sign-off run.
