.. ============================================================================
.. 007_global_route.rst
.. Global routing overflow at the SRAM channel mouths
.. ============================================================================

=====================
007 Global route
=====================

1. Design
=========

The tree database of revision 0fbcd34 was routed globally on M2 to M7,
repaired with the global routes' parasitics (slew, load, setup and hold at
both corners), routed again where the repair changed cells, filled and then
routed in detail.

2. Cause
========

With the platform's reserve of a quarter of the tracks on every layer, the
global router stopped with two gcell edges one track over, both just above
the SRAM row, at the mouths of the channels between the fourth line buffer
and the valley memory and between the second spot list memory and the
first guide strip. Both channels have SRAM pins on each side. The router
reported free tracks on both edges, and the detailed router closed the
design in five rounds with no marker outside the SRAMs.

::

    Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
    2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
    Tightest area (103.7, 44.5) (106.0, 46.7) um: 91% of what detailed routing can fill

    violation type: Horizontal congestion
        comment: capacity:9 usage:10 congestion:1
        bbox = (180.1200, 46.7400) - (180.6900, 47.3100)

A smaller reserve on M2 alone moved the excess to M4 at the same place
(one track on one edge).

3. Fix
======

A hook ahead of global routing sets the reserve of M2 to M7 to 15%.

4. Result
=========

The first three columns route the same tree database (record 006, first
try) with each reserve. The last is the kept flow on the kept tree.

=========================  ============  ============  ============  ============
Figure                     25%           15% on M2     15% on M2-M7  15% on M2-M7
                           (platform)                                (kept tree)
=========================  ============  ============  ============  ============
Overflow, first route      2 (M2)        1 (M4)        0             0
Overflow after repair      2             1             0             0
Tightest gcell             91%           92%           93%           90%
Hold buffers added         1,364         1,416         1,534         1,485
Setup WNS at SS            +22.4 ps      not measured  not measured  +27.5 ps
Hold WNS at FF             +10.0 ps      not measured  not measured  +10.0 ps
Detailed route markers     4             not routed    not routed    4
=========================  ============  ============  ============  ============

The four markers of the detailed route are the same in both routed runs
and lie between the SRAMs that stand back to back (record 008).

The reserve was judged on this placement alone. A trial floorplan with one
more site between the SRAMs (record 008) still left one edge one track over
at 15%, with free tracks again and a detailed route without markers.
