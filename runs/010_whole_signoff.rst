.. ============================================================================
.. 010_whole_signoff.rst
.. Whole sign-off run to its verdict on the routed database
.. ============================================================================

=========================
010 Whole sign-off run
=========================

1. Design
=========

The routed database of record 008 (RTL of revision 0fbcd34) was given to the
sign-off command whole, in both modes, with the configuration of revision
59e4e66, which holds the ``[[allow]]`` and ``[[crossing]]`` entries of record
009. The run was made from a separate checkout, so the lock check had no
locked copy to compare with.

2. Result
=========

The run ended with SIGNOFF FAIL: 26 checks passed and drc failed. Structure
and crossings now pass with their entries. Gatesim, mutants and goals, which
had not finished in record 009, pass; levels, faults and record had nothing
to judge.

::

    FAIL  drc          3 of 5 items passed, 2762 s
            fail rule/M6.W.2: 166 of 'Max. vertical width of M6 : 640nm' at (159.25, 59.76) ...
            fail rule/V7.M7.EN.1: 48 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 2804 s
    PASS  mutants      2 of 2 items passed, 3193 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF FAIL tof_depth (not signed off): 26 passed; failed: drc

3. Cause
========

Both rules fail at the via stacks from the M5 straps to the M8 mesh. The
power grid's stack spans the full 1.6 um width of an M8 strap in 20 or 21
rows of cuts, so its M6 pad stands 1.536 um tall, over the 0.640 um that M6
allows across its direction. In the 21-row stack the last V7 cut keeps 4 nm
of M7 enclosure, under the 11 nm rule. The router's own check does not see
either rule.

4. Fix
======

The M5 to M8 connections of both grids take seven rows of cuts at most
(``-max_rows 7`` in flow/power_grid.tcl), which keeps the M6 pad at about
0.55 um. It changes the floorplan stage, so it comes with the next layout.
