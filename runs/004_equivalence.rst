=====================================
004 Equivalence of the placed netlist
=====================================

1. Design
=========

The placed netlist of run 003 (scan flops stitched into 16 chains, port
buffers, repair with rebuilt logic cones) was compared with the RTL of
revision a573e4b, with the scan enable held at 0 and the scan outputs
taken off both designs.

2. Cause
========

The first comparisons ended without an answer after 15 to 20 minutes, both
for the placed netlist and for the netlist of synthesis. The reference
built from the RTL holds unknown values where the RTL leaves them open:
reads of the spot tracker's row arrays past their end, an index and a
constant in the top. With such a value taken as free, no relation between
the registers of the two designs could be found.

3. Fix
======

The comparison now lets an unknown value of the RTL stand for any value in
the netlist, and lists each open place of the RTL in its output for review.

4. Result
=========

The table compares the runs on the same inputs.

=======================================  =====================  ================
Comparison                               Unknowns taken free    Unknowns open
=======================================  =====================  ================
RTL against the synthesized netlist      no answer, 3.5 min     equal, 27 s
RTL against the placed netlist           no answer, 20 min      equal, 32 s
Synthesized against placed netlist       equal, 59 s            not run
=======================================  =====================  ================

The proof holds in the functional mode only. The scan paths, glitches on
clocks and resets, and the crossings between the two clocks are not
judged by it. The thirteen open values of the RTL are the RTL's to remove
or to justify.
