009 Output unit in a region
===========================

Run 008 missed the output budget on every ``tdata`` bit, because the output
unit's registers lay beside the hub and the output pins on the east edge,
300 um away. This run put the unit's 1,435 instances into an inclusive
region at the east end of the south strip, next to the pins.

Placement failed in legalization::

    repair_design   final | +5.5% | 1887 | 19448 | 6190 | 0
    repair_timing   final | ... | -1001.976 | ... | 6087 | m_axis_tuser[19]
    [INFO DPL-0034] Detailed placement failed on the following 68 instances:

Global placement put the unit into the region, but the buffers that repair
adds belong to no group, and the legalizer keeps them out of a region. The
port buffers and the buffers of every net into the unit were pushed outside,
away from the pins and the registers they serve, and repair ended 1 ns short
with 19,448 buffers, against -27.2 ps at this stage in run 008.

The region was dropped. The output pins move instead to the south edge below
the hub (x 49.6 to 168.3 um, on M5), where the placer had put the output unit
on its own.
