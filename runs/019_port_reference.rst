019 Round 3 against sign-off's port-budget reference
====================================================

Run 018b (rounds 2 and 3 of the post-route stage on run 018's database)
met setup and every clock check at sign-off and missed hold by 1.7 ps at
FF on three input-port paths, ``s_axis_tdata[106]``, ``[108]`` and
``[104]`` to ``u_stream_in.const_data``, which the flow's view put at
+9.8 ps. Run 019 is round 3 again, with two changes (commit 7d710b6), on
round 2's routed database of run 018b in the same work folder; rounds 1
and 2 were not run again, and their sessions' commands are unchanged by
the commit.

Diagnosis
---------

Sign-off's report of the worst path (``timing/func/FF/hold.rpt`` of run
018b's sign-off run) times the input delay against
``u_mul_head.a_shift[24]/CLK``, the register whose clock arrival lies
nearest the top's mean on the final layout, at 377.1 ps at FF. The flow's
``5_route.sdc`` is the SDC as written after the tree stage, whose
``-reference_pin`` was chosen there from the tree's arrivals on estimated
wires. The two references are 11.5 ps apart at FF, which is the whole gap
between the flow's +9.8 ps and sign-off's -1.7 ps. The path itself is an
input buffer (``input48``, BUFx2 LVT), an AND3, a placement buffer
(``place17171``, BUFx2 LVT) and an AO21 into the register's D pin.

Flat timing of run 018b (``make flat-timing`` on both final netlists, the
top's flow SPEF and the tile's sign-off SPEF) also failed at SS, by 1.7 ps,
on ``scan_in[5]`` to ``u_tile_5/b_stage[0][60]/SI``, a path that the
tile's timing view leaves with slack at the top; at FF it failed only on
the input-port paths above (-1.6 ps), with every tile-to-tile path met
(+1.9 ps).

Changes
-------

In round 3 (``flow/buxton_pmb/eco.tcl``):

- After the extracted wires are read for both corners, the session reads
  the flow's SDC again with the tree built, so that ``at_mean_arrival``
  chooses the reference from the routed layout. Both corners are loaded in
  one session, where sign-off loads one, so its pin
  (``u_sched.context_op[147]``) is not sign-off's; on this view the worst
  path read -1.5 ps, against sign-off's -1.7 ps.
- Setup swaps also take the paths that end at a tile's input pins under
  10 ps (3,998 pins).
- Hold swaps: each data cell on a path under +5 ps of hold at the fast
  corner goes to its next slower threshold variant with the same pins
  while the worst setup path through it keeps 40 ps, and a swap that leaves
  it under 20 ps is taken back.

Round 3's report (``5_6_eco.rpt``)::

    before  setup +3.7 ps, hold -1.5 ps (3 endpoints)
    setup   6 cells to a faster variant (scan_in paths into the tiles)
    clock   clkbuf_leaf_18_u_stream_out.gen_entry[1].u_clock_gate.gated_clk
            BUFx12 RVT to LVT (port register +60.1 ps after the mean)
    hold    10 cells, BUFx2 LVT to RVT (input43, 44, 46, 48, 50 and
            place17166, 17167, 17169, 17171, 17173)
    after   setup +5.1 ps, hold +4.4 ps, no failing endpoint, no slew pin
    17 cells swapped, 186 s

The session ran twice, before and after a change to one report line; both
gave the same 17 swaps and the same GDS size.

Sign-off
--------

Checks slack and clocks only (``--only slack,clocks``, 7 threads) on the
final database: setup +5.143 ps, hold +4.218 ps, every mode and corner
met; every port-register skew and clock slew met. The open rows for slack
and clocks were removed.

Whole sign-off: ``make signoff``
--------------------------------

``make signoff THREADS=12`` at commit 7d710b6 in the same work folder
(16:25 to 18:06, 1 h 41 min; the flow's stages were up to date, so it
wrote the views, ran both sign-off runs and the own checks)::

    handoff       12 read-backs, READBACK PASS
    pmb_tile      SIGNOFF PASS, 27 passed, 7 not applicable
                  setup +9.857 ps (SS), hold +11.068 ps (FF), IR 0.50%
    buxton_pmb    SIGNOFF PASS, 29 passed, 5 not applicable (record:
                  16 figures written to runs/signoff.csv)
                  setup +5.143 ps (SS, u_sched.y_select[0] to
                  u_mul_head.b_shift[218]); hold +4.218 ps (FF, both modes,
                  s_axis_tdata[106]), +12.3 ps (SS), +9.4 ps (TT)
                  port-register skew 49.1 ps (SS), 39.4 (TT), 37.3 (FF)
                  clock slew 23.4 ps (TT); slew 308.8 ps worst of 320
                  IR 1.53% VDD, 1.84% VSS; drc on 279 of 1,395 windows,
                  no judged violation; LVS clean; 198.3 mW at TT
                  mutants 26 of 30 (control 19 of 20), lines 100%
    vt_mix        tile RVT 76.8%, SLVT 0.3%; top's own cells 82.9% and
                  4.8% of 52,191; block 78.1% and 1.2% of 252,127
    floorplan, M7 tracks, latency (60 cycles), scan shift of both
    levels, four-state reset                                      PASS
    flat timing   SS FAIL: setup -1.7 ps on scan_in[5] to
                  u_tile_5/b_stage[0][60]/SI (1 of 24,872 endpoints at
                  tile pins), hold +12.5 ps; FF PASS: hold +1.9 ps
    make signoff  failed steps: make flat-timing

The clock's mean arrival at the top's registers is 681.3 ps at SS, 507.5
ps at TT and 404.3 ps at FF (sign-off's clocks check).

A sign-off run of every check on run 018b's databases (a copy of the work
folder's final files, 8 threads, before round 3 ran again) had drc,
lvs, routing and ir pass; there it judged ``levels`` and ``record``
without the tile's sign-off folder, so the tile's power was missing from
the top's figure (102.5 mW against 198.3 mW) and ``levels`` failed.

The flat miss
-------------

The flat path at SS (``sta``, both netlists, sign-off's SPEFs): the input
delay of 400 ps counts from the reference register's clock (727.0 ps),
``scan_in[5]`` reaches the input buffer ``input307`` (BUFx12f SLVT, the
fastest variant of its size) at 71.1 ps of slew, and its output crosses
46.4 ps of wire to ``u_tile_5/scan_in[0]``, where the slew is 140.6 ps.
Inside the tile the first hold buffer (``hold4206``, BUFx2 RVT) then takes
61.6 ps; the next five buffers, at 11 to 17 ps of slew, take 24.5 to 37.5
ps each. The tile's timing view (``pmb_tile_slow.lib``) gives
``scan_in[0]`` scalar constraints (setup -54.8 ps rise, -48.7 ps fall),
written from an SDC with no driving cell and no input transition, so the
top's view cannot see the slow edge. Round 3 held the top's view of the
paths into tile pins at 10 ps, but this path has no cell that a swap could
make faster. The fix needs a repeater on that wire or a slew bound on the
tile's input pins at the top, and the tile's views written with the input
slew that the top then guarantees.

Release runs
------------

``signoff run --release`` at commit 7d710b6 on the same work folder, each
with its own ``--out``:

- ``pmb_tile`` (3 threads): SIGNOFF PASS, 28 checks passed, 6 not
  applicable; its record check compared the 15 figures with
  ``runs/signoff.csv`` and passed.
- ``buxton_pmb`` (9 threads): SIGNOFF PASS, 30 checks passed, 4 not
  applicable; levels read the tile's run above, and the record check
  compared the 18 figures with ``runs/signoff.csv`` and passed.

These are release bars on the work folder, not release 1.0, which needs a
whole ``make signoff`` from a clean checkout.

Trial: the ECO nets routed with every other net held
----------------------------------------------------

Each of the two insertion rounds spends most of its time in the detailed
router's first two iterations over the whole die: 44 and 39 minutes in
round 2 for 339 nets (5,958 s in all, 28.9 GB). A trial on round 2's
placed database (``5_5_eco_placed.odb``, in a scratch folder, not part of
the flow) copied the wires of the 55,789 other routed nets into special
wiring (548,585 segments and 659,563 vias), removed their regular wires
and guides, and ran the same ``detailed_route``:

=====================  ==============  ==============
Step                   Flow (round 2)  Nets held
=====================  ==============  ==============
pin access             6 min 12 s      1 min 30 s
iteration 0            44 min 29 s     9 min 50 s
iteration 1            39 min 0 s      9 min 30 s
violations after it 3  0               16
peak memory            28.9 GB         12.2 GB
=====================  ==============  ==============

The violations fell to 6 by iteration 5 and stayed there: M2 shorts
between ECO nets and held nets (``_00704_`` and ``net21661`` among them).
The flow's own route had moved 118 of those neighbours, including
``net21347``, ``_30787_`` and ``_33219_``, so a held neighbour that has to
move leaves a short. After 20 iterations 13 violations were left, and the
process stopped with ``double free or corruption`` before writing its
database. Dropping the shapes more than 6 um from any ECO guide saved no
router time. Reading the routed nets back into the full database cannot go
through ``read_def -incremental``, which loads no wiring; a script that
writes the DEF wiring into the database gave the flow's own 339 nets back
unchanged and left every other net as it was. The method needs the
neighbours of each ECO net released too before it can serve the flow.

Not run
-------

Rounds 1 and 2 were not run again at commit 7d710b6. The drc check drew
279 of the die's 1,395 windows, and no other draw (``--seed``) was run.
The flat miss has no fix in this run.
