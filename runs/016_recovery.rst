.. ============================================================================
.. 016_recovery.rst
.. Power and area recovery of release 1.1
.. ============================================================================

=================================
016 Power and area recovery (1.1)
=================================

1. Causes
=========

Release 1.0 (record 015) carries cells that its routed layout does not need,
because hold and drive were repaired on estimates before routing.

Hold buffers. The repair after the clock tree and after global routing
padded every end to the 5 ps margin on estimated wires and then kept the
buffers. On the extracted layout most of them have slack to spare: the
released extraction showed 1,509 of the 2,055 buffers removable with 8 ps of
hold left at every scene of both modes.

Threshold voltage. Synthesis and the tree's repair place LVT by default and
SLVT where the estimates were short. After routing, setup at SS reads +21.0
ps in the router's timing and most paths have far more, so nearly every
cell can move to a higher threshold voltage. The kit's RVT cells share the
LVT cells' footprint and pins, and their LEF, Liberty at SS, TT and FF and
GDS serve the flow, the GDS merge and sign-off alike. RVT leaks about a tenth
of LVT (1.30 nW against 0.14 nW for the scan flop at TT).

2. Stage
========

``make recovery`` runs flow/recover.tcl on release 1.0's routed database in
``build/recovery``, with the RVT views added (flow/recovery.mk), and the
stock final step then writes the netlist, DEF, parasitics and GDS. The stage
times both modes at SS and FF on the released extraction, with the port
budgets read from the routed tree as sign-off reads them, and leaves the
clock tree, its gates, the SRAMs and dont_touch cells alone.

1. Each hold buffer's slack at its output and its own early delay are read
   at each scene. Down each string of hold buffers from its driver, a
   buffer goes if every path through it keeps the hold margin plus a guard
   of 1 ps, once the buffers taken out above it are counted.
2. The buffers are removed, the nets that they joined lose their wires and
   are routed again, fill is restored, and the layout is extracted.
3. On that extraction, SLVT cells and then LVT cells move one threshold
   voltage up, most slack first, one at a time. A move stays only if the
   setup margin holds at every path through the cell and, for a register,
   the hold margin at its inputs.
4. Ends short of the repair margins are repaired on the extracted figures,
   only new and resized cells move, and their nets are routed again.

3. Attempts
===========

Four runs were made, each on the release 1.0 database.

============  ===========================================  ==========================================  =======
Run           Settings                                     Result                                      Kept
============  ===========================================  ==========================================  =======
A             ``repair_timing -recover_power 100``         no cell changed (RVT cells unusable,        no
                                                           since their LEF was read after Liberty)
B             threshold voltage first, then removal;       1,924 buffers out; setup -17.3 ps after     no
              setup 18 ps, hold 5 ps                       reroute, repaired to +1.4 ps only
C             removal first; setup 18 ps, repair 15 ps,    sign-off goals failed: setup +19.4 ps,      no
              hold 5 ps                                    hold +3.5 ps at FF
D             removal first; setup 24 ps, repair 20 ps,    see section 4                               yes
              hold 7 ps
============  ===========================================  ==========================================  =======

Run B moved cells while the hold buffers were still in place. Their removal
then hung the buffers' loads on the drivers, and the rerouted nets, so the
slack that the moves had left was gone. Its database was not written,
because a variable of the buffer loop had replaced the output path. The
fault was mended before run C.

Run C passed every check of the sign-off run but the goals. Sign-off read
setup 4.4 ps better than the router (+19.4 against +15.0 ps) and hold 1.6 ps
worse (+3.5 against +5.1 ps). The worst hold end is the input
``s_pixel_tdata[96]`` into ``u_tap_combiner.sample_tap[1][2][0]``, whose
budget counts from the register at the mean clock arrival: the stage chose
that register from the SS and FF scenes, and sign-off from SS, TT and FF.
Run C otherwise reached 349 hold buffers, 57,041 routed cells, 7.283 mW of
standard-cell power and 0.030 mW of standard-cell leakage. Run D keeps
margins on the router's side that cover those offsets.

4. Kept run
===========

The stage's report (``6_0_recover_figures.txt``) gave the lines below, in
ps for slacks.

::

    hold_buffers_before 2055
    hold_buffers_removed 1509
    nets_rerouted 1271
    setup_func_slow_ps_removed 21.03
    hold_func_fast_ps_removed 6.98
    cells_slvt_to_lvt 2178
    cells_lvt_to_rvt 46807
    hold_ends_short 0
    setup_ends_short 15
    repair_cells_changed 42
    repair_nets_rerouted 139
    setup_func_slow_ps_after 19.76
    hold_func_fast_ps_after 7.89
    hold_shift_fast_ps_after 7.89
    hold_buffers_after 547
    drc_count 0

The layout was built by ``make recovery`` from commit 87af141 on the
release 1.0 database of record 015 (commit 76c6e87), and the sign-off
command ran whole on it with ``--record``. The figures are in
runs/signoff.csv under ``tof_depth-recovery``. The run ended as below.

::

    PASS  frozen       7 of 7 items passed
            logic, pins, pin_order, outline, clock_tree, layer/M8, layer/M9: 0 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.023269 ns, u_phase_cordic.stage[10].inner.next_x[12] to ...stage[11].inner.next_y[21]
            hold/func/FF: 0.00652 ns, scan_in[2] to u_valley_estimator.current[15]/SI
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.025162 ns (at most 0.046875)
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.112 % (at most 3); drop/VSS: 2.171 % (at most 3)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 25281 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  goals        10 of 10 items passed
            hold_buffers 547 (at most 1100); placed_cells 57239 (at most 57800)
            cell_power_mw 7.3167 (at most 7.603); cell_leakage_mw 0.031494 (at most 0.093)
            setup_slack_func_SS_ns 0.023269, setup_slack_shift_SS_ns 6.0217 (at least 0.02)
            hold_slack_func_FF_ns 0.00652, hold_slack_shift_FF_ns 0.00652 (at least 0.005)
    SIGNOFF PASS tof_depth-recovery: 30 passed; not applicable: antenna, levels, faults, record

The frozen check counted 1,508 cells removed, 48,298 resized, 6 moved and
2,886 nets rerouted. Release 1.0's configuration, whose settings now come
from the shared file signoff/tof_depth.design.toml, ran whole on its
unchanged layout in the same checkout and gave SIGNOFF PASS with 30 checks,
its record included.

The own checks ran on the routed netlist of release 1.1.

::

    check-scan: PASS, 16 chains of 15519 scan flops, longest 1018, each flushed
    check-xprop: PASS, 7 of 7 control outputs known after reset in 3 of 3 runs
    check-vt: PASS, SLVT 1.5% of 57239 cells (limit 32%), utilization 61.0%
    check-size: PASS, 55326 placed cells, -1.2% against the planned 56000 (10% allowed); 57239 routed, with 1616 clock-tree and 547 hold buffers
    power: PASS, full 11.53 mW, idle cells 12.8% of full (at most 15%), quarter 33.5% of full (at most 40%), estimates

The power line is the hand-off's report (``make views-1.1``), which runs
the same power check on the same netlist. ``make check-views-1.1`` passed:
the largest difference of a model's port arc from the routed block was
0.7 ps (slow) and 0.4 ps (fast).

5. Before and after
===================

The table sets release 1.1 beside release 1.0. Sign-off figures are from
the whole runs of records 015 and 016, power shares and the power check's
figures from each release's hand-off report, and SS leakage from
``make leakage``. Power is at TT on the workload's activity.

=====================================  ==============  ==============
Figure                                 1.0             1.1
=====================================  ==============  ==============
Hold buffers                           2,055           547
Routed standard cells                  58,747          57,239
Cell area                              10,142.3 um2    10,022.0 um2
SLVT, LVT, RVT share                   5.1%, 94.9%, 0  1.5%, 16.8%, 81.8%
Wire length                            383,084 um      381,441 um
Cell power, sign-off                   7.759 mW        7.317 mW
Cell leakage at TT, sign-off           0.1163 mW       0.0315 mW
Cell leakage at SS, ``make leakage``   0.879 mW        0.256 mW
Cell leakage at TT, ``make leakage``   0.099 mW        0.026 mW
Full load, cells, power check          8.145 mW        7.733 mW
Idle, cells (share of full)            1.091 mW, 13.4% 0.991 mW, 12.8%
Quarter load (share of full)           4.034 mW, 33.8% 3.859 mW, 33.5%
Setup, func, SS / TT / FF              +29.7 / +269.7  +23.3 / +201.1
                                       / +336.6 ps     / +294.6 ps
Setup, shift, SS / TT / FF             +6.22 / +6.40   +6.02 / +6.29
                                       / +6.51 ns      / +6.44 ns
Hold, both modes, SS / TT / FF         +25.1 / +14.8   +15.3 / +9.6
                                       / +8.4 ps       / +6.5 ps
Port skew, clock slew                  25.2 ps, 24.0   25.2 ps, 23.7
                                       ps              ps
Static drop, VDD and VSS               2.12%, 2.18%    2.11%, 2.17%
=====================================  ==============  ==============

The sign-off leakage holds the SRAMs' 1.1601 mW of Liberty leakage, which
the table leaves out. The SRAM figures rest on the typical-only model, so
every power and drop figure is an estimate.

6. DRC over more of the die
===========================

The drc check ran alone on the release 1.1 layout for six seeds,
``make drc-coverage DRC_SEEDS="1 2 3 6 9 10" DRC_JOBS=6``, each with its
own folder, six side by side. The seeds are the first six of the ten that
judged the most windows on the 1.0 layout, where 21 seeds were drawn. Each
seed took about 90 minutes on one core under the load of the sign-off runs.
The report (``build/signoff-drc/coverage.rpt``) gave the lines below.

::

    die 238.68 x 119.34 um in 24 columns x 12 rows = 288 windows of 9.945 x 9.945 um

      seed  judged   new  coverage    stock  non-stock
         1      58    58     20.1%    27654          0
         2      58    46     36.1%    26883          0
         3      58    28     45.8%    27777          0
         6      58    15     51.0%    26656          0
         9      58    21     58.3%    27203          0
        10      58    14     63.2%    27662          0

    union coverage: 182 of 288 windows, 63.2% (threshold 90%)
    stock rule classes: GATE.S.1 LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5
        V0.S.1 V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V7.M8.AUX.2
    DRC coverage FAIL

No seed found a marker outside the stock classes, so nothing was fixed in
the stage. The 90% asked for was not reached. Of the 106 windows never
judged, 83 lie in the four window rows over the SRAM row (y below 39.8 um),
of which the draw took 13 of 96, and 23 lie above them. On the 1.0 layout,
the draws of 21 seeds together took 223 windows (77.4%), and the best ten
213 (74.0%). The draw falls so seldom on the SRAM rows that several dozen
seeds, at about 75 core-minutes each, would be needed for 90%, if the draw
reaches those windows at all. The report lists every window never judged
with its extent. The whole sign-off run of section 4 judged 58 windows of
its own draw, which are not counted here.

7. Release run and rebuild
==========================

After the record was committed (commit ca455d0), the sign-off command ran
whole on the same build with ``--release``. The release bars apply, and
signoff/pending and tb/pending hold no row.

::

    PASS  goals        10 of 10 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS tof_depth-recovery: 31 passed; not applicable: antenna, levels, faults

A clean checkout of commit 3fa0804 with an empty build folder then ran
``make recovery``, which rebuilt release 1.0 from synthesis and release 1.1
from it. Both DEF files are byte for byte those of the sign-off runs, and
the GDS files differ only in KLayout's time stamps. The sign-off runs
themselves were made on the working build, not on that checkout.

8. Not run
==========

No cell was sized down: the stage moves threshold voltage only, since
sizing down changes footprints and would move cells and wires that the
moves leave in place. The stage times SS and FF alone, so the register
from which port budgets count can differ from sign-off's, which also reads
TT; the hold margin of 7 ps covers that (run C). The SRAMs have a typical
view only, so their timing, power and drop figures are estimates.
