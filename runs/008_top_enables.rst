008 Top with enables for late gate enables
==========================================

The top was rebuilt from synthesis on the RTL of commit after run 007: the
output unit registers each beat from the hub before its FIFO, and the
output, skid and input registers and the parked node load through enables
instead of clock gates. The tree stage ran through in 5.6 minutes::

    [INFO RSZ-0094] Found 502 endpoints with setup violations.
        0* | ... | -119.613 | -7441.3 | -28738.1 | 502 | u_sched.context_op\[185\]$_SDFF_PP0_/D
    final | ... | -101.823 | -7068.3 | -12283.1 | 316 | m_axis_tdata[83]
    [INFO RSZ-0032] Inserted 3445 hold buffers.

==========================  ===========  ===========
Figure (functional mode)    Placement    Tree
==========================  ===========  ===========
setup WNS, slow             -27.2 ps     -102.0 ps
setup endpoints failing     13           311
hold WNS, fast              -41.9 ps     +7.9 ps
hold endpoints failing      44           0
hold buffers                n/a          3,445
cell area                   6,507 um2    7,057 um2
utilization                 53.0%        53.4%
==========================  ===========  ===========

Before repair at the tree setup missed by 120 ps instead of 600 ps, and hold
repair needed a third of the buffers of run 007. After repair 264 of the
failing endpoints were output ports (``m_axis_tdata`` -102.0 ps,
``m_axis_tuser`` -59.2 ps), the rest 33 output-unit registers (-30.7 ps) and
12 working-store write inputs (-36.7 ps). The worst path::

    775.9  u_stream_out.ready_q$_DFF_P_/CLK
    1083.0 place17195/Y (BUFx16f)      after the port multiplexer
    1290.0 place17193/Y (BUFx12f)      207 ps of wire
    1375.8 m_axis_tdata[83] (out)      required 1273.8, slack -102.0

The placer had kept the output unit beside the hub: its output registers lay
at x 96 to 281 um (median 141 um), the output pins at x 448.8 um. The next
run places the unit in a region at the east end of the south strip. This run
was stopped at the start of global routing.
