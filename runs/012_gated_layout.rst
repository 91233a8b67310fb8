.. ============================================================================
.. 012_gated_layout.rst
.. Layout with the gated control logic, and its whole sign-off run
.. ============================================================================

==========================================
012 Gated control logic and whole sign-off
==========================================

1. Design
=========

After record 011, 297 flops still ran at idle without a clock gate, mostly
valid bits, state flags and small counters of the control logic, and their
clock pins and the tree's leaves to them made up most of the idle figure.
The RTL of commit 26fc368 puts them behind one or a few control gates in
each unit (front end, configuration, outputs, densifier, valley estimator,
spot tracker). Each enable is the OR of the events that write the
registers behind it, or, for flags that are written every cycle, the
compare of their next value with the current one. Bench, regression cases,
the four-state check and the unit benches pass, and the placed netlist is
proved equal to the RTL.

The layout was built from that RTL with the flow of record 011 and the
power grid's seven-row via stacks (commit df11c49), at 8 threads, then
rebuilt stage by stage at the default 6 threads when a make call with the
default count followed; the two final DEFs are byte for byte the same.

2. Layout and own checks
========================

The table compares this layout with the last one of record 011.

=========================  ============  ============
Figure                     Record 011    This run
=========================  ============  ============
Idle, share of full load   19.5%         14.3%
Quarter load, share        36.6%         34.4%
Full load, cells           8.54 mW       8.44 mW
Idle, cells                1.66 mW       1.21 mW
Clock-tree buffers         1,686         2,278
Hold buffers               2,747         3,146
Placed cells               not taken     56,018
Routed cells               59,418        61,304
Setup at SS, flow          +38.1 ps      +21.8 ps
Hold at FF, flow           +9.4 ps       +9.9 ps
SLVT share                 5.1%          4.7%
Router markers             0             0
=========================  ============  ============

Power is at TT from the bench's activity on the routed netlist
(scripts/power.py); the SRAM share of the full and quarter loads is an
estimate. The scan flush passes on the routed netlist (16 chains, 15,519
flops, longest 1,018), the four-state check of the control outputs and the
Vt check pass, and the size check fails at +17.9%.

3. Whole sign-off
=================

The sign-off command ran whole on this database, in both modes, with
``--record``. A first run failed drc and lvs because the GDS was missing for
the moment that the rebuild at 6 threads rewrote it; the second run, on the
same files, gave the verdict below. Its figures are in runs/signoff.csv.

::

    PASS  crossings    5 of 5 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.031716 ns, u_densifier.point.stage_2_depth[1][4] to ...stage_3_product[1][21]
            hold/func/FF: 0.008949 ns, a scan link in the spot row
    PASS  ir           2 of 2 items passed
            drop/VDD: 1.2261 % (at most 3); drop/VSS: 1.3554 % (at most 3)
            note: VDD at the 27 points of power.sources; VSS at the 27 points of power.sources
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.019492 ns (at most 0.046875); slew/func/TT: 23.362 ps (at most 60)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS tof_depth: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc check judges the windows that it draws, and the SRAMs are black
boxes in drc and lvs, since the kit holds no layout for them. The power and
drop figures take the SRAMs' power from their typical Liberty (8.2 of
16.3 mW) and are estimates. The size check of the project still fails, and
stays in signoff/pending.

