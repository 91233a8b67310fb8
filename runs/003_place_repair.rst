======================================
003 Placement, repair and barred cells
======================================

1. Design
=========

The integrated top of revision a573e4b (LANES = 24) went through the
floorplan and the stock placement steps: a first placement with the scan
chains, global placement, slew and load repair, and legalization.

2. Cause
========

Two faults were seen in the placed netlist and its timing.

Legalization took the worst setup slack from -18.8 ps after global
placement to -273.0 ps, and the total from -62 ps to -38,196 ps. It moved
cells by 1.0 um on average and 49.4 um at most, and the wire length rose by
15%. The stock placement repairs slew and load alone, so nothing took that
loss back before the clock tree.

The stock floorplan step and the stock timing repair after placement load
the design without the platform's list of barred cells. Both then filled
the netlist with the small cells that the platform bars to ease routing: a
run without a fix held 15,219 of them after placement.

::

    3_3_place_gp   timing__setup__ws  -18.79   timing__setup__tns     -61.80
    3_5_place_dp   timing__setup__ws -273.02   timing__setup__tns  -38196.30

3. Fix
======

The place target runs the flow's own timing repair after legalization and
makes its result the placed database. A hook bars the platform's cells
ahead of the floorplan repair and of that timing repair.

4. Result
=========

The table gives the placed figures at the SS corner in the flow's
constraints (scan enable free, ideal clocks, OCV and uncertainty in).

==========================  ===============  ===============  ===============
Figure                      Legalized only   Repair, cells    Repair, cells
                                             not barred       barred
==========================  ===============  ===============  ===============
Worst setup slack           -273.0 ps        +50.6 ps         +25.4 ps
Total negative slack        -38,196 ps       0 ps             0 ps
Worst hold slack (FF)       -8.4 ps          +2.0 ps          +0.7 ps
Cells (no taps)             55,225           55,340           55,108
Barred small cells          not counted      15,219           0
SLVT share                  not counted      9.3%             4.9%
Utilization                 not counted      59.6%            60.0%
==========================  ===============  ===============  ===============

The barred run is the one kept: it meets the target of -47 ps with 72 ps to
spare and keeps the platform's rule for routing. The cell count of the
legalized netlist counts the repair buffers that the timing repair later
removed. Hold is judged with ideal clocks here and means little before the
clock tree. Routing and the congestion that the small cells would bring
were not tried.
