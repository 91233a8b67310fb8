.. ============================================================================
.. 006_sram_clock.rst
.. SRAM clocks hung early on the core clock tree
.. ============================================================================

========================
006 SRAM clocks and tree
========================

1. Design
=========

The placed design of revision 0fbcd34 (+47.0 ps at SS, 55,459 cells) went
through the tree step. The tree builder estimates clock wires on M5 and
bounds skew at 30 ps. The nine SRAM clock gates leave the tree before it
is built and are hung on it after, the port budgets are read again from
the built tree, and setup and hold are then repaired at the SS and FF
corners with a hold margin of 10 ps, scan enable free.

The builder gave core_clk 1,166 buffers for 15,256 sinks (latency 241.8 to
261.7 ps, skew 19.9 ps) and reg_clk 38 buffers for 263 sinks (206.1 to
207.6 ps). The flops of core_clk sit at 247.6 ps on average at SS, so each
SRAM clock was aimed at 197.6 ps.

2. Cause
========

Every SRAM clock passes a clock gate of its own, an ICGx2 in the wrapper,
and the SRAM clock pin loads 25 fF. The gate took about 85 ps to drive it
at SS. The tree nets near the SRAM row arrive at about 148 ps (level 2)
and 184 ps (level 3), and only the trunk at the die's centre, at 81 ps, is
earlier.

::

    u_valley_estimator.memory_gate.gate/CLK   (core_clk ^) r 129.1:148.3
    u_valley_estimator.memory_gate.gate/GCLK  (core_clk ^) r 210.0:238.4

The first try let a gate go on any tree net, and seven of the nine went on
the trunk, with wires of 60 to 100 um to the south edge. Their lead then
moved with every gate added to the trunk. With the trunk left out, the
gates went on level-2 nets and still came 11 to 27 ps before the flops.

::

    u_peak_detector.buffer\[0\].gate.gate on clknet_leaf_0_core_clk, SRAM clock at 236.6 ps, 11.0 ps before the flops

3. Fix
======

The SRAM gates become ICGx5 when they leave the tree, and each is hung on
the level-2 or deeper net whose arrival plus the gate's delay comes nearest
the aim, at 0.2 ps for each micron of wire to the net's driver. A second
choice uses the delay that the first showed. The trunk is never loaded.

4. Result
=========

The table gives the SRAM clock lead over the mean flop arrival after the
repair, for the three tries on the same placement.

=========================  ================  ================  ================
Figure                     Any net, ICGx2    Trunk left out,   Trunk left out,
                                             ICGx2             ICGx5 (kept)
=========================  ================  ================  ================
Lead at SS                 23 to 78 ps       11 to 27 ps       45 to 57 ps
Lead at FF                 18 to 49 ps       11 to 23 ps       22 to 35 ps
Setup WNS at SS            +28.7 ps          +11.3 ps          +16.3 ps
Hold WNS at FF             +10.0 ps          +10.0 ps          +10.0 ps
Cells                      63,506            63,360            63,329
Utilization                62.7%             62.6%             62.6%
=========================  ================  ================  ================

The kept run put 6,756 hold buffers in at the tree step. Of their loads
5,832 are scan inputs, 426 flop data inputs and 49 SRAM inputs, so the
shift paths that the flow's constraints time with scan enable free take
most of them. The global route step adds 1,485 more. The cell count is
therefore 17% over the placed count, and the hold margin was not varied.

The lead is judged with placement parasitics here. The SRAM input hold of
the routed and extracted design is in record 008.
