.. ============================================================================
.. 015_release.rst
.. Whole sign-off and release run of the final layout
.. ============================================================================

=====================================
015 Whole sign-off and release run
=====================================

1. Build
========

The layout was built by ``make signoff`` from a clean checkout of commit
76c6e87, with an empty build folder: RTL of commit 25d5b30, the flow of
record 014 and the ECO stage of record 013, which found nothing to repair
(setup +21.0 ps at SS, hold +8.6 ps at FF, no limit broken). The DEF is
byte for byte the one of the kept run of record 014. That call stopped at
the sign-off command, which refuses ``--record`` together with
``--release``, and then ran the project's own checks, which all pass. The
sign-off command was then run whole on the same build with ``--record``,
and once more with ``--release`` after the record was committed.

2. Whole sign-off
=================

The run with ``--record`` ended as below. The figures are in
runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.029669 ns, u_densifier.point.stage_2_weight[3][2] to ...stage_3_product[3][22]
            hold/func/FF: 0.008419 ns, u_densifier.row[0].buffer.slot[2].entry_data[16] to ...slot[0].entry_data[14]/SI
            hold/func/SS: 0.025142 ns
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.025161 ns (at most 0.046875)
            slew/func/TT: 23.958 ps (at most 60)
            clock_skew_ns 0.043386
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.1199 % (at most 3), 14.8 mV at u_peak_detector.line_buffer_2.macro
            drop/VSS: 2.1809 % (at most 3), 15.3 mV at u_peak_detector.line_buffer_0.macro
            note: static, with ideal supplies: VDD at the 27 points of power.sources; VSS at the 27 points of power.sources
    PASS  drc          3 of 3 items passed
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 25088 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
            all: 93.333 % (at least 85), 28 of 30 caught; control: 90 % (at least 70), 18 of 20 caught
    PASS  goals        2 of 2 items passed
            die_area_um2: 28484 (at most 28485)
    SIGNOFF PASS tof_depth: 29 passed; not applicable: frozen, antenna, levels, faults, record

The rebuilt check compared the five committed views with those built from
this layout and passed. The SRAMs are black boxes in drc and lvs.

3. SRAM power in the power and drop checks
==========================================

The report gives ``macro_power_mw`` as 21.73 mW and ``power_mw`` as
29.49 mW. The instance table of the power check holds each SRAM at its
typical Liberty's power under the workload's activity, 8.23 mW for the nine
(1.87 to 1.88 mW for each line buffer of the peak detector, 0.13 to 0.16 mW
for the other five, most of it leakage). The total exceeds the sum of cell
and Liberty power by exactly 13.5 mW, so the check takes each SRAM at its
Liberty power plus the 1.5 mW of ``[power] macro_mw``: 3.37 to 3.38 mW for
each line buffer and 1.63 to 1.66 mW for each of the other five. That is
above the specification's 1.5 mW for each SRAM at full rate (13.5 mW for
the nine), so the drop figures are pessimistic on this point, and they
remain estimates. With the Liberty's 8.2 mW alone (record 012) the drop had
been 1.23% (VDD) and 1.36% (VSS).

4. Own checks
=============

The own checks ran on the routed netlist of the same build.

::

    check-scan: PASS, 16 chains of 15519 scan flops, longest 1018, each flushed
    check-xprop: PASS, 7 of 7 control outputs known after reset in 3 of 3 runs
    check-vt: PASS, SLVT 5.1% of 58747 cells (limit 32%), utilization 61.5%
    power: PASS, full 11.94 mW, idle cells 13.4% of full (at most 15%), quarter 33.8% of full (at most 40%), estimates
    check-size: PASS, 55326 placed cells, -1.2% against the planned 56000 (10% allowed); 58747 routed, with 1616 clock-tree and 2055 hold buffers

``make check-views`` passed on the views of this layout: the largest
difference of a model's port arc from the routed block was 0.6 ps (slow)
and 0.4 ps (fast), and ``make check-views-bad`` failed its damaged model as
it must.

5. Release run
==============

The sign-off command then ran whole with ``--release`` on the same build,
after runs/signoff.csv with the figures above was committed (commit
bb07830). The release bars apply, and signoff/pending and tb/pending hold
no row. Every figure equals the recorded one.

::

    PASS  record       20 of 20 items passed
    figures: setup_slack_ns=0.029669 hold_slack_ns=0.008419 power_mw=29.493 synth_cells=52645 die_area_um2=28484
    SIGNOFF PASS tof_depth: 30 passed; not applicable: frozen, antenna, levels, faults

``make views check-views`` in the same checkout built the hand-off views,
the power report with its three activity files, and passed its checks.

6. Not run
==========

The drc check judged 58 of 288 windows. The SRAMs have no layout and only
a typical view, so their timing, power and drop figures are estimates.
