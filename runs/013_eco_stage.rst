.. ============================================================================
.. 013_eco_stage.rst
.. Post-route ECO stage on the routed layout
.. ============================================================================

=============
013 ECO stage
=============

1. Design
=========

The routed database now passes through an ECO stage before the final step
(``make eco``). The stage extracts the routed metal with the kit's RC rules,
reads the parasitics into the slow and the fast corner, and reads the worst
setup and hold slack of each corner with the counts of slew, capacitance
and fanout violations. Where one of these checks fails, it removes fill and
decap, repairs limits, setup and hold to the flow's margins (0 ps setup,
10 ps hold), legalizes, removes the wires of every net on a new, resized,
moved or rewired cell, reroutes those nets incrementally, fills again and
routes in detail. Where none fails, the router's database is passed on byte
for byte. The final step reads the stage's result as ``5_route.odb``, and
the router's own result stays as ``5_3_fillcell.odb``.

2. Run on the layout of record 012
==================================

The stage ran on the routed database of record 012 (build of commit
4ef13a8) and found nothing to repair. It read these figures.

::

    setup_wns_ps 21.8
    setup_tns_ps 0.0
    setup_wns_fast_ps 320.1
    hold_wns_ps 9.9
    hold_tns_ps 0.0
    hold_wns_slow_ps 25.8
    slew_violations 0
    cap_violations 0
    fanout_violations 0
    repaired none
    drc_count 0

The final step then ran on the stage's result. Its DEF is byte for byte the
one of record 012, and its GDS differs only in the dates of the cell
headers (``strmcmp`` finds no difference in the layout). The table compares
the sign-off timing groups before and after the stage. A fresh rule check
of the router on the final database found no marker and no antenna
violation.

=========================  ============  ============
Figure                     Record 012    After ECO
=========================  ============  ============
Setup at SS, sign-off      +31.7 ps      +31.7 ps
Hold at FF, sign-off       +8.9 ps       +8.9 ps
Hold at SS, sign-off       +24.7 ps      +24.7 ps
Port skew, core_clk        19.5 ps       19.5 ps
Clock slew                 23.4 ps       23.4 ps
Router markers             0             0
Routed cells               61,304        61,304
=========================  ============  ============

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    figures: period_ns=0.9375 setup_slack_ns=0.031716 hold_slack_ns=0.008949 timed_endpoints=64509
    SIGNOFF PARTIAL tof_depth (not signed off): 8 passed

3. Trial of the repair path
===========================

Since no check failed, the repair path was run once on a scratch copy of
the stage, with hold repair started below the flow's 10 ps margin instead
of below 0. Two ends at FF were under the margin (9.92 and 9.95 ps, both
scan inputs). Hold repair went on through 20 passes and inserted 1,720
buffers and resized 234 cells (+0.6% cell area), because it also pads ends
that meet the margin narrowly. 3,613 cells were new, resized or rewired and
7,275 nets lost their wires. The detailed route started from 884 markers,
nearly all M2 spacing, and reached none after six iterations.

=========================  ============  ============
Figure, stage's reading    Before        After trial
=========================  ============  ============
Setup at SS                +21.8 ps      +22.0 ps
Setup at FF                +320.1 ps     +318.8 ps
Hold at FF                 +9.9 ps       +11.2 ps
Hold at SS                 +25.8 ps      +31.4 ps
Router markers             0             0
Antenna violations         0             0
=========================  ============  ============

Gaining a tenth of a picosecond at two ends is not worth 1,720 cells, so the
stage repairs only on a failing check, and then aims at the margins.

4. Time
=======

With nothing to repair the stage took 12 to 16 s (wall, 6 threads), about
5 s of it extraction and reading the parasitics. The repair trial took 30 s at 4 threads, 10 s of it
detailed routing. The final step after it took about a minute.

5. Open points
==============

Sign-off timing was not run on the trial's database, and the trial only
repaired hold. Setup and limit repairs on a routed database are untried in
this flow. The stage reads hold at FF 1 ps above sign-off (9.9 against
8.9 ps), so an end that the stage reads just above 0 can still fail
sign-off, and is not repaired. The sign-off timing run took 21 minutes on a
loaded machine.
