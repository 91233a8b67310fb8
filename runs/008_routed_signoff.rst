.. ============================================================================
.. 008_routed_signoff.rst
.. Timing sign-off of the first routed database
.. ============================================================================

========================
008 Routed timing checks
========================

1. Design
=========

The routed database of revision 0fbcd34 (records 006 and 007) was
extracted, written as the final DEF and GDS, and given to the sign-off
command with the slack, electrical and clocks checks alone.

2. Cause
========

Slack and clocks passed. The electrical check failed on one port.

::

    FAIL  electrical   12 of 13 items passed, 367 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_wdata[16]
    PASS  slack        36 of 36 items passed, 371 s
    PASS  clocks       16 of 16 items passed, 982 s

After placement reg_wdata[16] drove a single inverter. The setup repair
after the tree rebuilt the logic cone behind it and put an AO221 on the
port net in its place, and the later steps kept that.

3. Fix
======

The tree step marks the cells on every port net other than the clock
ports as not to be touched before its repair, and the mark holds through
the repair at global routing.

4. Result
=========

The table gives the figures of the flow's own extraction and of the
sign-off command, before and after the fix.

=============================  ==================  ==================
Figure                         Before              After
=============================  ==================  ==================
Setup WNS at SS (flow)         +29.1 ps            +29.3 ps
Hold WNS at FF (flow)          +8.8 ps             +8.7 ps
Setup slack at SS (sign-off)   +39.0 ps            +32.8 ps
Hold slack at FF (sign-off)    +8.5 ps             +8.0 ps
Hold slack at SS (sign-off)    +21.2 ps            +21.4 ps
Core clock latency at SS       233.6 ps            234.1 ps
Clock skew, port skew          26.3 ps, 9.1 ps     29.7 ps, 8.8 ps
Clock pin slew at TT           29.2 ps             29.7 ps
Ports without a buffer         1                   0
Cells                          64,795              64,840
Utilization                    63.1%               63.1%
Router markers                 4                   4
Checks passed of three         2                   3
=============================  ==================  ==================

The second run ended with SIGNOFF PARTIAL, slack, electrical and clocks
passing. Its worst setup path lies in the CORDIC and its worst hold path is
a scan input at FF, in both modes.

::

    setup/func/SS 0.032799 ns (at least 0), u_phase_cordic.stage[5].inner.next_y[6]$_DFF_P_/QN to u_phase_cordic.stage[6].inner.next_x[22]$_DFF_P_/D
    hold/shift/FF 0.008015 ns (at least 0), u_spot_output.m_spot_tdata[23]$_DFF_P_/QN to u_phase_cordic.stage[10].inner.next_z[15]$_DFF_P_/SI

The worst hold at the SRAM inputs is +12.4 ps at FF and the worst setup
into an SRAM +125.6 ps at SS, with the SRAM clocks 45 to 57 ps ahead at SS.

5. Open items
=============

The four router markers are M4 spacing between the obstructions of the
SRAMs that stand back to back. The floorplan rounds each SRAM's right edge
up to the site grid, which leaves 0.020 um between the two of a pair,
under the M4 spacing of 0.024 um.

::

    violation type: Metal Spacing
        srcs: inst:u_peak_detector.line_buffer_0.macro inst:u_peak_detector.line_buffer_1.macro
        bbox = (32.8660, 2.1600) - (32.8860, 44.1600) on Layer M4

A trial outside the project with one more site after every SRAM routed
with no marker, and its global route left one edge one track over. The fix
belongs to the floorplan, whose placement CI holds fixed, so it is not in
this run. The routing, antenna, DRC, LVS, power and drop checks of sign-off
were not run.
