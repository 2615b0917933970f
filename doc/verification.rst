Buxton-PMB verification
=======================

The top-level testbench ``pmb_tb`` (``tb/pmb_tb.sv``) drives ``buxton_pmb``
through its two streams and its reset only, and checks every output beat
against values that the reference model in ``model/`` predicts. It was
written from the interface specification alone. Each run reads a list of
commands and its expected results from ``tests/cases/``, which
``tests/gen_cases.py`` writes. The bench uses no DPI, no hierarchical
reference into the design and writes no file.

Testbench
---------

``core_clk`` toggles every half of ``+period_ns``. The bench changes its
inputs on the falling edge, after it has looked at the outputs, so every value
that it sees there is the one that the next rising edge takes. A driver works
through the run's commands, and a monitor takes the output beats and drives
``m_axis_tready``.

============  ===============================================================
Command       Action
============  ===============================================================
beat          send one beat and wait until it is taken
constants     send a range of one of the two constant sets as load beats
reset         hold ``rst_n`` low for a number of cycles (8 in every run)
wait          wait for the roots of the trees sent so far and for the replies
idle          leave ``s_axis_tvalid`` low for a number of cycles
ready         set the ``m_axis_tready`` pattern (share high, longest run,
              a stretch held low)
gaps          set random idle cycles between input beats
figure        name the node beats that bound the throughput window
limit         set the cycle limit of the run (the watchdog)
============  ===============================================================

The beat after a reset is presented in the cycle in which ``rst_n`` rises.
``+seed`` seeds the back-pressure and the input gaps, and changes no data.
``+verbose`` prints every output beat, every flagged input beat and every
reset with its cycle.

Expected values
---------------

``tests/gen_cases.py`` builds each run as a list of commands. Every beat that
the block will take is fed, with the resets, into the stream model
(``model/stream.py``), which builds each tree with the constant set that was
loaded when its first leaf arrived. The trees are computed in the sparse form
with the chain's Montgomery products (``model/poseidon.py``), so the values
are bit-exact for any loaded set, including constants and leaves at or above
r. The generator also marks the input beats whose timing the bench checks.

=============================  ===============================================
File                           Contents
=============================  ===============================================
``constants_standard.hex``     the 690 circomlib constants in load order
``constants_random.hex``       690 random values, about a tenth at or above r,
                               with 0, r - 1, r, 2r + 3, 3r and 2^256 - 1
``NAME_stimulus.hex``          commands, one 288-bit word each
``NAME_expect.hex``            every tree (reset epoch, number, depth, node
                               values) and every status reply (exact counters,
                               ranges of the sampled fields)
=============================  ===============================================

Run ``python3 tests/gen_cases.py`` after a change to the model or to a run.
It refuses to write a run whose own expected order the model rejects.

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
                    request and 16 cycles after it
held beats          the first leaf of tree n is taken after the cycle in which
                    the root of tree n - 2 was taken, a load or depth header
                    after every earlier root, and a beat that waits for a
                    conversion not within 1,000 cycles of the load being taken
reset               ``s_axis_tready`` and ``m_axis_tvalid`` low from the fourth
                    cycle after ``rst_n`` falls, ``s_axis_tready`` high within
                    four cycles after it rises, no output of an earlier epoch
                    after the reset, and every tree that later beats waited
                    for finished before it
output stream       a beat that is not taken stays valid and unchanged, outside
                    reset
unknown values      none on ``s_axis_tready`` and ``m_axis_tvalid`` after the
                    first reset, none in a valid output beat
watchdog            a cycle limit for each run
==================  ==========================================================

The unknown-value check acts only in a four-state simulator. The 1,000-cycle
floor on a conversion is far below the 5,600 cycles that the interface gives,
because the end of a conversion can only be seen through a status reply.

Runs
----

==================================  =========================================  =========
Run                                 Contents                                   Cycles
==================================  =========================================  =========
``+test=status``                    load and a status request during the       66,700
                                    conversion, leaves right after the load,
                                    a status request mid-tree answered before
                                    the tree goes on, a depth and a load
                                    packet mid-tree (dropped), a load right
                                    after the last leaf (held until the root
                                    is out), a tree with the new set
``+test=backpressure +seed=1``      a depth-2 tree and 14 status requests      69,800
                                    into an output held low for 40,000
                                    cycles, then random stalls of up to 400
                                    cycles
``+test=reset``                     resets mid-load, mid-conversion, with      54,500
                                    replies waiting in the output, and
                                    mid-packet in a tree with a compression
                                    running, each 8 cycles long and followed
                                    by a beat in the first cycle, the rest of
                                    the cut packet dropped and not counted,
                                    then a tree numbered 0 again
``+test=trees +seed=1``             six depth-1 trees back to back (two in     96,300
                                    flight with the same node positions),
                                    leaves of r, 2r, 2^256 - 1 and others at
                                    or above r, the random constant set with
                                    random input gaps and output stalls
``+test=errors``                    leaves without constants, unknown          44,400
                                    opcodes, depths 0, 9 and 15, header bits
                                    the table does not name, short, good,
                                    long, header-only and cut loads, leaves
                                    after a rejected load, framing errors
``+test=workload``                  two depth-3 trees back to back, every      330,000
                                    beat taken at once, stops when the first
                                    tree is out
==================================  =========================================  =========

Depth-1 and depth-2 trees are checked in most runs, and the first depth-3
tree of the workload is checked node by node.

Throughput
----------

The workload sends two depth-3 trees (42 compressions) back to back with
``m_axis_tready`` always high. The first eight leaf groups start within a few
cycles of each other, so the node beats come in waves of eight, one wave
per eight compressions. The bench takes the interval from node beat 7 (the
end of the first wave) to node beat 23 (the end of the third) and divides it
by 16. Through this window the second tree still has groups waiting, so all
eight contexts are busy. The run prints::

    FIGURE cycles_per_compression 8253
    FIGURE window_start_ns 73438
    FIGURE window_end_ns 205478

The two times bound the window, for power. Windows shifted by one beat give
8,227 to 8,253 cycles.

Note that the window holds no boundary between trees. With three depth-3
trees back to back, the third tree cannot start until the root of the first
is out (cycle 329,966), and the wave in which that root is formed has fewer
than eight compressions running. Over node beats 7 to 47 of three trees the
mean interval is 9,602 cycles.

Results
-------

On the present RTL every node value, node identity and status reply agrees
with the model, except one counter. Every run fails on the held-beat checks.

=============================================  ==============================================
Failure                                        Example
=============================================  ==============================================
a load or depth header, and the first leaf     ``trees``: the depth header is taken 2 cycles
after it, are taken while the constants are    and the first leaf 4 cycles after the load
converting                                     (cycles 1,394 and 1,396)
the first leaf of tree n is taken before the   ``trees``: tree 2 at cycle 6,988, the root of
root of tree n - 2 is sent                     tree 0 at 33,598
a load header is taken before the roots of     ``trees``: header at 33,645, roots at 60,179
the trees before it are sent                   and 60,206
the last beat of a dropped unknown-opcode      ``errors``: reply 1 gives ``leaves_dropped`` 6
packet, with ``tuser[0]`` low, counts as a     where 5 leaves were sent
dropped leaf
=============================================  ==============================================

In the first three cases the beat is held inside the block, so the trees still
come out right.

Run time
--------

The RTL simulates at about 4,700 cycles per second in sign-off's Verilator
5.046 build on one thread, and the six runs take 142 s together, against the
40 s that sign-off allows. Most of the time goes into the combinational logic
of the eight ``pmb_tile`` instances (31% of it in signed integer division in
the generated model). The workload alone takes 71 s.

Not covered
-----------

- counter saturation at 0xffff (65,535 dropped leaves would cost as much as a
  run)
- trees of depth 4 to 8, and tree numbers past 255
- the timing of a depth packet with a bad D while trees are in flight, which
  the interface leaves open
- scan, which has its own shift simulation
