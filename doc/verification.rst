Buxton-PMB verification
=======================

The top-level testbench ``pmb_tb`` (``tb/pmb_tb.sv``) drives ``buxton_pmb``
through its two streams and its reset only, and checks every output beat
against values that the reference model in ``model/`` predicts. It was written
from the interface specification, and only the leaves of the ``carry`` run
follow the RTL (see Adder carry chains). Each run reads a list of commands and
its expected results from ``tests/cases/``, which ``tests/gen_cases.py``
writes. The bench uses no DPI, no hierarchical reference into the design and
writes no file. The block has one clock (``core_clk``) and one reset
(``rst_n``), so there is no transfer between clocks to test.

Testbench
---------

``core_clk`` toggles every half of ``+period_ns``. The bench changes its
inputs on the falling edge, after it has looked at the outputs, so every value
that it sees there is the one that the next rising edge takes. A driver works
through the run's commands, and a monitor takes the output beats and drives
``m_axis_tready``. Both stamp a transfer with the cycle before the rising edge
that takes it.

============  ===============================================================
Command       Action
============  ===============================================================
beat          send one beat and wait until it is taken
constants     send a range of one of the two constant sets as load body
              beats, all with one ``tuser`` value
reset         hold ``rst_n`` low for a number of cycles (8, the interface's
              minimum, in every run), optionally offering one beat from the
              cycle in which it falls
wait          wait for the roots of the trees sent so far, for the replies
              and for a number of node beats since the last reset
idle          leave ``s_axis_tvalid`` low for a number of cycles
ready         set the ``m_axis_tready`` pattern (share high, longest run,
              a stretch held low)
gaps          set random idle cycles between input beats
figure        name the node beats that bound the throughput window and
              the highest figure allowed
limit         set the cycle limit of the run (the watchdog)
============  ===============================================================

The beat after a reset is presented in the cycle in which ``rst_n`` rises.
A beat offered into a reset is withdrawn in that cycle. The block may take
copies of it in the first three cycles of the reset, which belong to the state
that the reset clears, so the bench counts them and checks nothing else.
``+seed`` seeds the back-pressure and the input gaps, and changes no data.
``+verbose`` prints every output beat, every input beat other than load
bodies, every flagged input beat and every reset with its cycle.

Expected values
---------------

``tests/gen_cases.py`` builds each run as a list of commands. Every beat that
the block will take is fed, with the resets, into the stream model
(``model/stream.py``), which decides a packet's kind from its first beat and
builds each tree with the constant set that was loaded when its first leaf
arrived. The trees are computed in the sparse form with the chain's Montgomery
products (``model/poseidon.py``), so the values are bit-exact for any loaded
set, including constants and leaves at or above r. The generator also marks,
on each input beat, what the beat before it waits for (see Held beats).

=============================  ===============================================
File                           Contents
=============================  ===============================================
``constants_standard.hex``     the 690 circomlib constants in load order
``constants_random.hex``       690 random values, about a tenth at or above r,
                               with 0, r - 1, r, 2r + 3, 3r and 2^256 - 1,
                               and C[1] to C[4] chosen for the carry chains
``NAME_stimulus.hex``          commands, one 320-bit word each
``NAME_expect.hex``            every tree (reset epoch, number, depth, node
                               values, whether a later beat waited for its
                               root) and every status reply (exact counters,
                               ranges of the sampled fields)
=============================  ===============================================

Run ``python3 tests/gen_cases.py`` after a change to the model or to a run.
It refuses to write a run whose own expected order the model rejects. It
writes only the files in the table and removes nothing, so the ``tile_*.hex``
files of the tile bench in the same folder are left alone.

Held beats
----------

A held beat may already sit in the block's one-beat input register, so the
cycle in which it is taken tells nothing. ``s_axis_tready`` stays low behind
it, however, so the bench checks the beat taken after it. That beat must not be taken
before the hold has cleared.

==================================  ===================  =======================================
Held beat                           Waits for            The beat after it is taken
==================================  ===================  =======================================
first leaf of tree n                root of tree n - 2   after the cycle of the root's handshake
load header, depth header with any  every earlier root,  after those handshakes, and at least
D, outside a tree                   the conversion       1,000 cycles after the load was taken
leaf while the conversion runs      the conversion       at least 1,000 cycles after the load
                                                         was taken
status request k (k >= 3) into an   reply k - 3 leaving  after the cycle of that reply's
output that holds only replies      the output           handshake
==================================  ===================  =======================================

The 1,000-cycle floor is far below the 5,600 cycles of a conversion, because
the end of a conversion can only be seen through a status reply. The request
rule is applied only where the output holds nothing but replies (the first
part of ``backpressure``). Where node beats also take entries, the replies are
checked for order and content but not for timing.

Holds also have effects that the node values show. A tree in flight keeps the
constant set and the depth that it started with while a load or a depth header
waits behind it, and a tree after two loads uses the second set. No run ends
on a held beat or resets behind one, so every hold in the table is checked on
a later beat as well as through its effects. The generator lists any hold that
has no beat after it.

Checks
------

==================  ==========================================================
Check               Rule
==================  ==========================================================
node identity       tree number of a tree in flight in this reset epoch, level
                    1 to D, position within the level, root flag exactly at
                    level D, ``tuser[31:30]`` zero, ``tlast`` high
node value          equal to the model's, and so canonical
each node once      no node twice, every node after its four children, every
                    node of every tree that got all its leaves, and nothing
                    else in a quiet stretch of 2,000 cycles at the end
status reply        in request order, ``tuser`` 1, bits 3:2 and 255:112 zero,
                    the six counters exact, the sampled fields within the
                    model's range
sampled fields      ``trees_done`` between the roots taken before the request
                    and those taken before the reply, ``trees_done`` plus
                    ``trees_in_flight`` between the trees started before the
                    request and those started up to 16 cycles after the later
                    of the request and the beat behind it
held beats          see Held beats
throughput          the workload's figure at most the target of 9,500
                    cycles per compression (see Throughput)
reset               ``s_axis_tready`` and ``m_axis_tvalid`` low from the fourth
                    cycle after ``rst_n`` falls to the second cycle after it
                    rises, ``s_axis_tready`` high within four cycles after it
                    rises, no output beat before the first input beat after
                    the reset, no output of an earlier epoch, and every tree
                    that a later beat waited for finished before the reset
output stream       a beat that is not taken stays valid and unchanged, outside
                    reset
unknown values      none on ``s_axis_tready`` and ``m_axis_tvalid`` after the
                    first reset, none in a valid output beat
watchdog            a cycle limit for each run
==================  ==========================================================

A request held in the input register is acted on before the beat behind it
can be taken, so its reply may be formed up to 16 cycles after that beat. The
block acts on a rising ``rst_n`` two or three cycles after the first edge that
sees it, so its outputs are still those of reset in the first two cycles. The
unknown-value check acts only in a four-state simulator.

Runs
----

====================================  ===========================================  =========
Run                                   Contents                                     Cycles
====================================  ===========================================  =========
``+test=status``                      a depth packet, a load of the random set, a  75,855
                                      status request during its conversion and a
                                      load of the standard set behind it, leaves
                                      right after the load that wait for its
                                      conversion, a request mid-tree answered
                                      before the tree goes on, mid-tree depth
                                      packets (D 2 and 9) and short, full and
                                      header-only loads, each counted once, the
                                      full one with body beats that have
                                      ``tuser[0]`` clear or reserved bits set, a
                                      second tree, a load of the random set right
                                      after it that waits for both roots, and
                                      depth packets with D 9 during that
                                      conversion and D 0 behind a third tree,
                                      each with a request behind it that must
                                      wait
``+test=backpressure +seed=1``        seven status requests into an empty output   77,247
                                      held for 400 cycles, a depth-2 tree and 14
                                      requests into an output held for 40,000
                                      cycles, then random stalls of up to 400
                                      cycles, a depth change behind the tree,
                                      and four partial drains (see Output
                                      entries)
``+test=reset``                       resets mid-load, mid-conversion, with        80,380
                                      replies waiting in the output, and
                                      mid-packet in a tree with a compression
                                      running and the next leaf offered into the
                                      reset, each 8 cycles long and followed by
                                      a beat in the first cycle, the rest of the
                                      cut packet dropped and not counted, then
                                      two loads back to back and a tree numbered
                                      0 again with the second set, and a last
                                      reset in the cycle after a node beat of a
                                      depth-2 tree leaves under back-pressure,
                                      with a depth packet (D 3) offered into it
                                      that is taken and held behind the tree,
                                      followed by a request whose reply must
                                      show depth 4 and no constants
``+test=reset`` with                  the ``reset`` run from random flops and      80,380
``+verilator+rand+reset+2``           memories (see Reset)
``+verilator+seed+3``
``+test=reset`` with                  the ``reset`` run with every flop and        80,380
``+verilator+rand+reset+1``           memory starting at one
``+test=trees +seed=1`` and           the random set, loaded with body beats that  62,750
``+seed=2``                           have ``tuser[0]`` clear or reserved bits     and
                                      set, four depth-1 trees back to back, with   62,687
                                      leaves of r, 2r, 2^256 - 1 and others at or
                                      above r, later leaf beats with ``tuser[0]``
                                      or reserved bits set, a tree in two packets
                                      of which the second starts after a
                                      ``tlast`` without ``tuser[1]``, framing
                                      errors and a depth header behind the last
                                      tree, with random input gaps and output
                                      stalls
``+test=errors``                      leaves without constants (at and above r,    10,845
                                      off their framing), unknown opcodes with
                                      body beats of either flag, depths 0, 9 and
                                      15, header bits the table does not name,
                                      one-beat packets with more beats, a request
                                      opened by a ``tlast`` alone, short, good,
                                      long and header-only loads, loads cut by a
                                      status request, a leaf packet and a depth
                                      header, leaves after a rejected load
``+test=carry``                       the random set and a depth-2 tree whose 16   76,558
                                      leaves drive carry chains through the adder
                                      (see Adder carry chains)
``+test=workload``                    two depth-3 trees back to back, every beat   173,814
                                      taken at once, stops at node beat 18
====================================  ===========================================  =========

Depth-1 trees are checked in most runs, whole depth-2 trees in
``backpressure`` and ``carry``, and the first 19 nodes of the depth-3 trees in
``workload``.

Output entries
--------------

At the end of ``backpressure`` the bench stops ``m_axis``, sends three status
requests, lets exactly one reply leave (``m_axis_tready`` high for one cycle),
and then sends a depth packet with D = 0 and a fourth request. The fourth reply
is written while two replies still wait, one of them on the port, and it
counts one more dropped packet. A write that lands on a waiting entry
therefore shows as a reply with the wrong counters. A fifth request follows
while the output drains. Each pass writes five replies into the four output
entries, so the four passes start in each entry once.

Adder carry chains
------------------

The add/subtract unit forms both candidates of a modular addition, x = a + b
and y = a + b - 2r, in four chunks of 65 bits. Each chunk is added without a
carry in, and the chunk carries are resolved in the next stage, where a chunk
is incremented through a prefix AND of its own bits. A fault in that AND
changes a sum only when a carry enters a chunk whose low bits are all ones,
which random values almost never give.

The first additions of a compression add the Montgomery form of child k to
that of C[k + 1], and both are exact outputs of the multiplier chain. The
generator picks a leaf or a constant through its Montgomery form v, taking the
one value among v * R^-1 mod r plus multiples of r (R = 2^256) whose form is
exactly v. C[1] to C[4] of the random set have forms between 1.02r and 1.03r,
so a sum with a child can fall on either side of 2r and either candidate can
be the result. The ``carry`` run sends one depth-2 tree of 16 leaves, and each
leaf runs one chain with the constant of its position:

=========  =====  ================================
Candidate  Chunk  Ones that the carry runs through
=========  =====  ================================
x          1      1, 12, 65
x          2      30, 47, 65
x          3      40, 59
y          1      33, 65
y          2      3, 30, 64, 65
y          3      40, 50
=========  =====  ================================

A run of 65 ones carries on into the next chunk. The generator checks every
leaf against its own model of the chunks before it writes the run, and the
bench checks the chains only through the node values. The leaves fit this
adder, so a new adder needs new chains.

Reset
-----

The interface sets the minimum reset at 8 cycles, and every reset in the
bench, the first one from power-up included, is exactly that long. The
``reset`` run cuts a load, a conversion, waiting replies, a tree with a
compression running and the output in the cycle after a node beat, and offers
input beats into two of the resets. The beat after each reset is offered as
``rst_n`` rises, so it is taken in the first cycle in which
``s_axis_tready`` is high again.

Two copies of ``pmb_stream_in`` with a fault, built beside the RTL and not
kept, show that the new cases act:

- Without the reset of ``in_valid``, the depth packet held across the last
  reset is acted on after it, and ``reset`` fails with "status reply 5: depth
  3, expected 4".
- With a bad D not held behind trees and conversions, ``status`` fails twice:
  the request behind the D 9 packet is taken 10 cycles after the load, and the
  one behind the D 0 packet before the root of tree 2.

The ``reset`` run was also generated with shorter resets. At 3 cycles it
passes. At 2 it fails with "status reply 1: depth 4, expected 1", because
the depth packet offered as ``rst_n`` rose was taken before the block had
acted on the reset, and was cleared with the old state. At 1 cycle a
scheduler assertion (``pmb_sched.sv:884``) fails as well. The interface's
reason for its minimum rests on the first of these.

Sign-off's bench check builds the bench with Verilator 5.046
(``--x-initial unique --x-assign unique``) and puts ``+verilator+seed+1``
ahead of each run's plusargs. A run without ``+verilator+rand+reset`` starts
with every flop and memory at zero. Two more runs of the ``reset`` case start
otherwise. ``+verilator+rand+reset+2 +verilator+seed+3`` gives random flops
and memories, and the later seed replaces sign-off's, since Verilator takes
the last one given. ``+verilator+rand+reset+1`` starts everything at ones.
The tile bench has the same two runs beside its random start with seed 1.
Sign-off's ``gatesim`` check runs the bench on the netlists from three random
starts and from all ones, and passed in runs 012 and 019.

Each unit's assertions are disabled by its own registered copy of the reset
(``in_reset`` in the stream units, the configuration and the node store,
``reset_sched_n`` in the scheduler). From a random start these copies are
random until the first reset reaches them, three edges after ``rst_n`` falls,
so the assertions would judge the random state of the first cycles. The bench
therefore calls ``$assertoff`` at time 0 and ``$asserton`` four cycles after
``rst_n`` first rises. By then the rise has passed the two synchronizer flops,
the units' copies and the tiles' own ``in_reset``. Later resets are left to
the assertions' own ``disable iff``. Verilator 5.046 accepts the scope
(``dut``) of these calls but switches every assertion, which does no harm
because the bench has none of its own.

The eight runs of the same build ran from each start, with and without
the hold on the assertions:

===============  ==============================  ==============================
Start            Without the hold                With the hold
===============  ==============================  ==============================
zeros            8 of 8 pass                     8 of 8 pass
random, seed 1   8 of 8 pass                     8 of 8 pass
random, seed 2   8 of 8 pass                     8 of 8 pass
random, seed 3   0 of 8, ``pmb_stream_out.sv``   0 of 8, ``pmb_sched.sv:876``
                 line 201 at 1 ns                at 1,398 to 2,803 ns
random, seed 4   0 of 8, ``pmb_sched.sv:901``    0 of 8, ``pmb_sched.sv:876``
                 at 1 ns                         at 1,398 to 2,803 ns
random, seed 7   8 of 8 pass                     8 of 8 pass
all ones         0 of 8, ``pmb_sched.sv:901``    8 of 8 pass
                 at 1 ns
===============  ==============================  ==============================

The assertion at line 201 of ``pmb_stream_out.sv`` is
``skid_holds_the_older_beat``. The assertion at ``pmb_sched.sv:876`` requires
the two operands of a product to sit in different banks, but it does not
exclude conversions. In a conversion the product slot reads the constant
store, and ``product_a_source``, ``product_a_entry``, ``product_b_source`` and
``product_b_entry`` keep the value they had. These fields are not reset and
are loaded only when a tree's product is granted. From zeros they name entry 0
twice, and after a tree they hold a real operation, so both pass the check.
From seeds 3 and 4 they name two entries of one bank in the working store, and
the assertion fails at the first product of the first conversion. The datapath
ignores the fields in a conversion (``work_enable_next`` is gated by
``!product_conversion``), so the outputs are not affected. The assertion now
excludes conversions (``!product_conversion`` in its condition). With that
condition, seeds 3, 4 and 7 and all ones pass all eight runs, and sign-off's
bench passes its 13 items, the two random ``reset`` runs among them.

Throughput
----------

The workload sends two depth-3 trees (42 compressions) back to back with
``m_axis_tready`` always high. Every context has taken a leaf group a few
hundred cycles after the conversion ends, and when node beat 18 leaves both
trees still have groups waiting, so eight compressions are in flight from node
beat 2 to node beat 18. The bench takes that interval and divides it by 16.
The run prints::

    FIGURE cycles_per_compression 8204
    FIGURE window_start_ns 42550
    FIGURE window_end_ns 173814

The two times bound the window, for power. The run fails when the figure is
above the target of 9,500 cycles. On the present RTL the oldest
context is served first and compressions finish one at a time, about 8,200
cycles apart. Windows of 16 compressions that start at node beats 1 to 11 give
8,183 to 8,269 cycles. With three depth-3 trees back to back the mean over
node beats 7 to 47 is 8,204 cycles as well, so the third tree's wait for the
first root (sent at cycle 313,454) costs no rate. The earlier scheduler,
which finished compressions in waves of eight, gave 8,221 cycles over the same
window.

Results
-------

On the present RTL every run passes through sign-off's bench check
(``signoff run signoff/buxton_pmb.toml --only bench``, 13 of 13 items), and
the workload gives ``bench_cycles_per_compression`` 8,204.

The bench found three faults in earlier RTL, each fixed at its cause:

- A beat with ``tuser[0]`` low at the end of a dropped configuration packet
  was counted as a dropped leaf. The input now keeps a packet's kind from its
  first beat.
- Held beats were taken into the input register. The interface now allows
  that, and the bench checks the beat behind a held one.
- A depth header was acted on while a conversion ran, in six of seven runs.
  Depth headers now wait for the conversion, as loads do.

With the output stopped and empty, the block takes three status requests and
then keeps ``s_axis_tready`` low until a reply leaves, so the fourth request
is not even taken into the input register. The bench checks the rule of the
interface (the beat behind request k waits for reply k - 3), which the block
meets with room to spare. A copy of the stimulus that asks the beat behind
request k to wait for reply k - 1 fails on the first such beat, so the check
acts. One with k - 2 passes, because the block does not take request k until
reply k - 3 has left.

Mutation testing
----------------

Sign-off draws 30 mutants over all modules and 20 in control logic, and the
bench must catch 26 and 14 of them. The draw follows each expression's own
text, so it did not move when the runs changed.

=================================  ========  ========
Bench                              All       Control
=================================  ========  ========
seven runs                         25 of 30  18 of 20
with ``carry`` and the drains      26 of 30  19 of 20
=================================  ========  ========

The ``carry`` run catches mutant 9 (``x_chunk_q[159]`` inverted in the prefix
AND of chunk 2, which needs a carry into chunk 2 over 30 ones). The partial
drains catch mutant 108 (the write enable of output entry 2 stuck on, which
overwrites a waiting reply with the next one). Sign-off proved one control
mutant (105, in ``add_read_next``) equivalent and drew another in its place.

Five survivors are left, and no port-level test was found for any of them.
The draw follows line numbers, so the four-state rewrites of the RTL moved
the numbers below (CI on commit 52a246b):

- 7, presence bit 3 of node slot 10 (``presence[43]``) stuck at 0 in the
  slot-full AND (``pmb_node_store.sv:242``). Slot 10 is a leaf slot, and leaf groups are
  counted, not looked up. The slot-full bit is read only for node write-backs,
  which are at levels 1 to 7, so no input reaches it.
- 8, bit 1 of the head's word counter inverted (``pmb_mul_head.sv:32``). The
  counter then reads 2, 1, 0, 3, 6, 5, 4 and 7, so the head still sends eight
  words. The mutant is equivalent.
- 15, the first bit of the tail's valid line stuck at 1
  (``pmb_mul_tail.sv:25``). The product register then shifts in every cycle
  and ``product_valid`` pulses when no product is due, but only an assertion
  reads ``product_valid``. The scheduler writes each product back in the cycle
  after its last word, before the extra shift reaches it, so the values stay
  right.
- 23, bit 4 of the start counter stuck at 1 (``pmb_sched.sv:323``). The
  counter then skips 16 values each time its low four bits wrap, which adds
  16 to the age of a group that spans the skip. The window closes at an age
  of 32, so a group would have to stay busy over 16 starts. Groups finish in
  the order they start and at most eight are busy, so ages stay at 8 or
  below. A monitor bound to the scheduler in a separate simulation saw at
  most 8 in every run, in four depth-3 trees back to back and in three
  depth-3 and three depth-2 trees with ``m_axis_tready`` high a tenth of the
  time. Coverage also shows that the window never closes on the present RTL
  (the window's close in ``pmb_sched.sv`` is never reached).
- 104, context 1 never seen as idle (``pmb_sched.sv:300``). The block then
  runs seven contexts, and seven already keep the multiplier chain busy in
  every product frame. In the workload the node beats leave in the same cycles
  in another order, and four depth-3 trees back to back give the same 8,198
  cycles per compression over node beats 2 to 60 and end 344 cycles sooner.
  The interface leaves the node order free and sets no latency, so only the
  throughput target could show this mutant, and it does not move.

Run time
--------

================  =========  ==================
Run               Cycles     Processor time (s)
================  =========  ==================
status            75,855     1.23
backpressure      77,247     0.81
reset             80,380     0.88
trees, seed 1     62,750     0.67
trees, seed 2     62,687     0.79
errors            10,845     0.11
carry             76,558     0.88
workload          173,814    2.23
total             620,136    7.6
================  =========  ==================

The times are the least of three passes of a build made with sign-off's
Verilator 5.046 command line, on one thread, run one after another while the
machine's load average was about 9. They move with that load. Sign-off's own
bench check of the same runs gave 7.8 s of simulation and 54 s in all,
including the build. The tile RTL
before its speed-up ran at about 4,400 cycles per second, and the seven runs
before ``carry`` took 113 s.

Not covered
-----------

- counter saturation at 0xffff (65,535 dropped leaves would cost as much as a
  run)
- trees of depth 4 to 8, the root of a depth-3 tree, and tree numbers past 255
- a node write-back meeting a child read or a leaf write on one node bank
  (no run reaches it, and a child read meets a leaf write in one cycle of
  ``workload`` only)
- a random start in any case but ``reset`` (see Reset)
- the timing of status requests while node beats hold output entries
- how soon a held beat is acted on once its hold has cleared, beyond the
  watchdog
- scan, which has its own shift simulation
- mutants 7, 8, 15, 23 and 104 of the sign-off draw (see Mutation testing)

Own checks
----------

Two checks run outside sign-off: a four-state reset simulation
(``make fourstate``) and a scan shift of the tile's and the top's final
netlists (``make scan-shift-tile``, ``make scan-shift-top``). Both print PASS
and FAIL lines and exit non-zero on any failure. The layout checks (flat
timing, reserved M7 tracks, Vt mix, the floorplans of both levels) follow below and in
``floorplan.rst``.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

``scripts/check_m7_tracks`` fails on any M7 shape that reaches into a
reserved track (see ``floorplan.rst``). On a routed database it needs the
DEF written with it: the patches of routed wires are read from the DEF,
and the check fails when the DEF and the database hold different numbers of
M7 patches. ``make m7-faults`` runs it on two small DEF cases in
``tests/cases``, equal but for one M7 patch, and passes only when the clean
one passes and the other fails on that patch. It runs in CI.

Four-state reset
~~~~~~~~~~~~~~~~

``scripts/fourstate.py`` runs the benches ``tb/check_reset_tile.sv`` and
``tb/check_reset_top.sv`` in Icarus Verilog. Every flop starts unknown,
``rst_n`` is held low for 8 cycles with the clock running and then released,
and input data is unknown while the valid inputs are low. From the last cycle
of reset until 64 cycles after release, the outputs below must be 0 or 1 in
every cycle. The top bench offers one status request as ``rst_n`` rises, and
its reply must be the only output beat, with ``m_axis_tuser`` 1.

======  ==================================================================
Design  Outputs that must be known
======  ==================================================================
tile    ``dn_valid``, ``dn_first``, ``dn_a_valid``, ``scan_out``, and the
        lane data while its valid is high
top     ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
        ``m_axis_tuser``, ``scan_out``, and ``m_axis_tdata`` while
        ``m_axis_tvalid`` is high
======  ==================================================================

Icarus 13.0 compiles both RTL trees since the named assignment patterns,
field selects of array elements and whole unpacked-array assignments of
``pmb_sched_pkg.sv``, ``pmb_sched.sv`` and ``pmb_node_store.sv`` were written
field by field (proved unchanged by ``equiv_simple`` against the earlier
RTL). The top is also elaborated with yosys-slang (``read_slang``, ``proc``)
and simulate what yosys writes out. That netlist keeps the RTL's assertions
as immediate ones, and a failed assertion fails the check. Its muxes pass an
unknown select on where an RTL ``if`` would take its else branch, so it is the
more pessimistic of the two.

The first run on the compiled top RTL found ``m_axis_tuser`` unknown in
cycles 8 to 17, because the output and skid registers have no reset. The
port now drives ``m_axis_tuser`` to zero while ``m_axis_tvalid`` is low.

===================  ======  ==============================================
Run                  Result  Notes
===================  ======  ==============================================
tile, RTL            pass    outputs known from cycle 2
top, RTL             pass    ``s_axis_tready``, ``m_axis_tvalid`` and
                             ``m_axis_tuser`` known from cycle 3, request
                             taken at the edge before cycle 13, reply in
                             cycle 18
top, elaborated      pass    as the RTL
===================  ======  ==============================================

One reset was removed in a copy of the RTL to see each bench fail. Without the
reset of ``forward_valid`` in ``pmb_tile``, ``dn_a_valid`` is unknown in
cycles 8 to 12. Without the reset of ``m_axis_tvalid`` in ``pmb_stream_out``,
``m_axis_tvalid`` and ``m_axis_tuser`` stay unknown and no reply leaves.

Scan shift
~~~~~~~~~~

``scripts/scan_shift.py`` takes a netlist and its number of chains. It traces
each chain back from ``scan_out[k]`` through QN and SI, and through buffers
and inverters, to ``scan_in[k]``. It then shifts a random pattern of twice the
longest chain plus 64 bits into every chain with ``scan_en`` high and a 10 ns
clock, and finds each delay and polarity at which the pattern leaves
``scan_out[k]``. A chain passes when that is exactly its traced length and
polarity (every QN inverts). The traced lengths must add up to the flop count,
less the flops given with ``--exclude``, no net may have two drivers, and the
longest chain may have at most 10 % more flops than the shortest.

The cell models are written at run time from the Liberty functions of the
cells in the netlist, and the clock gate uses ``tb/models``. By default only
the cells that drive an SI, SE or clock pin, a clock gate or ``scan_out`` are
simulated, so a flop whose SE is not high loads an unknown value. ``--full``
simulates every cell. ``rst_n`` is held high so that reset cannot open the
tile's clock gate.

=====  =====  ============  ===========
Chain  Flops  Polarity      Out after
=====  =====  ============  ===========
0      776    not inverted  776 cycles
1      777    inverted      777 cycles
=====  =====  ============  ===========

The 1,553 flops of the final tile are all on a chain. Three broken copies
of the netlist were checked. An SI moved one flop ahead drops that flop from chain
0, so the lengths add up to 1,552. An SI connected to the flop's own D net
stops the trace at an XOR2, and the pattern never comes out. An SE tied low
leaves ``scan_out[0]`` unknown. Each run fails.

On the top, the tile's final netlist is given with ``--block`` and each of
the eight copies is simulated as that netlist. Chain k runs from
``scan_in[k]`` through chain 0 of ``u_tile_k``, the lockup latch
``g_scan[k].u_lockup_mid``, chain 1 of the tile and the latch
``g_scan[k].u_lockup_out`` into the top's own scan flops of that chain. At a
tile's ``scan_out`` pin the trace takes the tile's own chain, which is traced
once for all copies, and goes on from the net on the matching ``scan_in``
pin. The latch models come from the Liberty ``latch`` group. The two flops of
``u_reset_sync`` are excluded as in ``PMB_SCAN_EXCLUDE``. The top's cut keeps
the drivers of those tile inputs that the tile's own cut reaches (the clock,
``scan_en`` and ``scan_in``).

Every tile chain must be on exactly one top chain. The first cell after each
tile ``scan_out`` pin, buffers aside, must be a latch that is open while its
clock is low. This is checked in the trace, because a zero-delay flush
shifts the same with or without the latch. A latch adds no cycle, and
``scan_out`` is sampled a quarter period after the falling edge so that a
latch driving it does not race the sample.

=====  ==========  =======  =========  ===================================
Chain  Tile flops  Latches  Top flops  Out after
=====  ==========  =======  =========  ===================================
0-7    1,553       2        877, 878   2,430 or 2,431 cycles
=====  ==========  =======  =========  ===================================

All eight chains give the figures above on the final netlists of run 010
(the top's and the tile's of run 006), with a 4,926-bit flush, and again on
those of run 019 (the tile's of run 017), where the flush took 297 s. A chain of
even length comes out not inverted. The stitch renames the net that it takes
off each ``scan_out`` port, since a netlist written before the ports were
buffered would otherwise tie that net to the port.

``make scan-shift-top-faults`` writes two broken copies of the top's netlist
and passes only when the check fails on each with the expected message. In
``no_lockup`` the latch after chain 3's tile is replaced by a buffer. The
flush still passes, and the trace reports the missing latch. In ``moved_si``
the first SI pin in the netlist is tied to ``scan_en``. Chain 6 then traces back to
``scan_en`` after 511 top flops, the other 331 of its top flops and both
chains of ``u_tile_6`` are on no chain, and the pattern never leaves
``scan_out[6]``. When a chain does not trace, the flush runs to twice the
mean chain length, and that run took 333 s.

Neither check covers timing, since both simulations have zero delay. The
reset benches start from power-up only and send no lane beats to the tile.

Flat timing
~~~~~~~~~~~

Sign-off times the top against the tile's Liberty abstract, which leaves out
the paths inside the tile and the real clock arrival at its registers.
``make flat-timing`` links the tile's and the top's final netlists as one
design in OpenSTA, reads the top's SPEF and the tile's SPEF once for each of
the eight copies (``read_spef -path u_tile_N``), and times
``constraints/buxton_pmb.func.sdc`` with propagated clocks. Sign-off's own
exports (the folders that ``make signoff`` writes) are used when they are
newer than the level's final database, else the flow's final results. Each corner
runs in a session of its own on two threads.

======  ==========  ===========
Corner  Libraries   Checks
======  ==========  ===========
slow    ASAP7 SS    setup, hold
fast    ASAP7 FF    hold
======  ==========  ===========

Every check is reported over all paths, over paths that start or end inside
a tile, and over tile-to-tile paths (from a tile, out through its ports, into
a tile). A run fails on any negative slack, a missing input, an instance
without a Liberty cell, a register without a clock, or any net with loads that
the SPEF files leave unannotated.

The check was made to fail on purpose three times: a missing SPEF, the
tile's SPEF given as the top's (32,780 unannotated nets), and a 600 ps clock
(tile-to-tile setup from +349 to -51 ps).

The SDC counts the port budgets from the register that ``at_mean_arrival``
picks, the one nearest the mean clock arrival of the registers that it
sees. In the top's own timing the tiles and SRAMs are macros and only the
top's registers count; in the flat design the tiles' 12,424 registers
count too, and on run 017 that put the reference 62 ps before the top's
mean (``u_tile_4/n_in[12]`` at 665.3 ps against 727.6 ps at SS), so every
port budget moved by as much: setup -42.4 ps and hold -41.7 ps on port
paths that sign-off met. Since commit d6b52ab the flat run reads the SDC
with that one call replaced by the top-level register nearest the mean late
arrival of the top-level registers (SRAMs left out), and prints the
reference with both means. On run 017's files the port paths then meet
and only the 4.0 ps miss inside ``u_tile_4`` stays at SS. An SDC without
exactly one ``at_mean_arrival`` call fails the run; a copy of the top's SDC
with the call removed was seen to fail so (``FAIL constraints ... holds 0
calls of at_mean_arrival``).

On the routed top after the post-route repair (run 012) the check fails:
setup misses by 21.3 ps at SS on the top's SRAM write data, while every
path into or out of a tile meets setup; at FF hold misses by 27.8 ps on
shift paths and by 25.2 ps on 74 lane inputs from ``u_tile_6`` into
``u_tile_7``, which the tile's Liberty views put at -18.9 ps. Shift mode is not timed.

On run 019 (``make signoff``) only one path fails: setup by 1.7 ps at SS
from ``scan_in[5]`` to ``u_tile_5/b_stage[0][60]/SI``, which sign-off's
view of the tile meets. The tile's views give each input pin scalar setup
and hold values written with no input slew, and this pin sees 140.6 ps of
slew at SS through a 46 ps wire from the west edge. Hold meets at SS
(+12.5 ps) and FF (+1.9 ps, ``u_tile_5`` to ``u_tile_6``).

That path carries scan data only: in the functional mode ``scan_en`` is
held at 0, so no flop selects its SI pin. Since commit 002a67b the
functional SDC gives the paths from the ``scan_in`` ports the shift
period for setup (``set_multicycle_path -setup 10``, hold on the launch
edge), outside the flow, which already gave every SI pin those cycles.
The check proves the exception first: it walks each ``scan_in`` port's
fan-out on the flat timing graph, through wires and combinational arcs,
and fails unless every endpoint is the SI pin of a scan flop whose SE pin
is at logic 0 under the mode's case analysis (``scripts/scan_cone.tcl``).
``make scan-cone-faults``, part of ``make ci``, runs the same walk on two
small netlists in ``tests/cases/`` and is seen to fail where ``scan_in``
also reaches a plain flop's D pin and where ``scan_en`` is left free. On
run 019's files (run 020) the walk finds 8 ports reaching 8 SI pins, and
both corners pass: setup +4.9 ps at SS (``u_tile_4/n_stage[0][152]`` to
the lockup latch ``g_scan[4].u_lockup_mid``), hold +12.5 ps at SS and
+1.9 ps at FF. The tile's views stay slew-blind at their input pins; the
flat check is what measures that, on every path into a tile.

Since commit c8a7584 the check also fails on any pin over its Liberty slew
or capacitance limit in the flat design (``report_check_types -max_slew
-max_capacitance``), where the cells behind each tile pin hold their own
limits. On run 019's files it fails at SS (run 021): three tiles' first
buffers behind ``rst_n`` (``u_tile_1``, ``u_tile_2``, ``u_tile_3``) see
349.7, 432.2 and 450.3 ps against 320 ps, which the tiles' views of that
layout, with no ``max_transition`` on their pins, hid from the top's
repair and from sign-off.

The flow reads the functional SDC with ``scan_en`` free (``PMB_SCAN_FREE``),
where two multicycles give ten cycles to every path from ``scan_en`` and to
every SI pin. Both are the shift mode's own timing (10,000 ps in
``buxton_pmb.shift.sdc``) as long as the functional mode selects no scan
input. Since commit 7bc2760 the check shows that premise on the
flat netlists: every SE pin of a Liberty cell (scan flops and clock gates)
must be at logic 0 under the functional mode's case analysis, and every SI
pin must belong to a cell with an SE pin ("scan selects" in
``scripts/scan_cone.tcl``). ``make scan-cone-faults`` runs it on a third
small netlist, whose second scan flop takes SE from a functional input, and
sees it fail there (``u_func/SE is at 'X'``) and on the clean netlist with
``scan_en`` free, while it passes the clean netlist with ``scan_en`` held.
On run 022's final netlists, in an OpenSTA session that linked them and ran
this check alone (no parasitics), all 19,475 SE pins (19,445 scan flops and
30 clock gates) were at 0; with ``scan_en`` left free, all 19,475 were at
'X' and the check failed. It has not yet run inside a whole ``make
flat-timing``.
