==========================
002 Outline from synthesis
==========================

1. Design
=========

The outline was sized from the first synthesis of the integrated top at
LANES = 24 (revision a573e4b). Synthesis reported 52,587 cells, of which
15,499 are registers, and 14,583.9 um2 of cells and SRAMs. The nine SRAMs
take 6,320.2 um2 of that figure.

2. Derivation
=============

The core holds the cells and SRAMs at 54% utilization, so its area is
14,583.9 / 0.54 = 27,007 um2. The die is a 2:1 rectangle with the long edge
north, and the core keeps a margin m = 2.16 um (40 sites, 8 rows) on every
side. With a core of width w and height h, the die is 2:1 when
w + 2m = 2 (h + 2m), so w = 2h + 2m and 2h^2 + 2mh = 27,007 um2. That gives
h = 115.13 um, which rounds down to 426 rows of 0.27 um. The figures below
follow from it.

============================  ===================  ===============
Figure                        Value                Grid
============================  ===================  ===============
Core height                   115.02 um            426 rows
Core width                    234.36 um            4,340 sites
Die                           238.68 x 119.34 um   2:1
Core area                     26,956 um2
Utilization at synthesis      54.1%
SRAM channel (six)            13.98 um
North pin pitch (268 pins)    0.816 um             17 M5 tracks
============================  ===================  ===============

The nine SRAMs take 150.48 um of the 234.36 um core width, which leaves six
channels of 13.98 um at their pin edges.

3. Result
=========

The placed design of run 003 stands at 60.0% utilization (cells, taps and
SRAMs over the core), after the scan flops, port buffers and repair.

The outline is fixed for this RTL. A later synthesis that moves the area by
more than a few percent needs the derivation again before RTL freeze.
