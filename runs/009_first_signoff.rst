.. ============================================================================
.. 009_first_signoff.rst
.. First whole sign-off run on the routed database
.. ============================================================================

==========================
009 First whole sign-off
==========================

1. Design
=========

The routed database of record 008 (RTL of revision 0fbcd34) was given to the
sign-off command whole, in both modes, with the configuration of revision
adb2a72.

2. Result
=========

Of the checks that finished, the two below failed. Lock, design, bench,
coverage, rtl, equiv, size, placement, macros, grid, routing, lvs,
parasitics, corners, slack, electrical, clocks, sdc, constrained, exceptions,
power and ir passed.

::

    FAIL  structure    5 of 6 items passed, 81 s
            fail unread_input: 45 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[19], ...
    FAIL  crossings    1 of 2 items passed, 944 s
            fail unlisted/func: 117 crossings with no [[crossing]] entry: u_config_sync.cfg_request_level (core_clk) to ...

The 45 unread inputs are the bits of ``reg_wdata`` above the widest register
field (bit 18) and the upper four bits of each tap container, which the
specification ignores. The 117 crossings are the six handshake and
``ENABLE`` levels, each into a two-flop synchronizer, and the staging and
status data that are held while their handshakes are up.

3. Fix
======

The unread inputs are listed under ``[[allow]]`` with their reasons, the
levels as synchronizer crossings and the held data as qualified crossings.
Neither entry has been run yet. The drc, gatesim, mutants, goals, faults and
record checks of this run had not finished when this record was written.
