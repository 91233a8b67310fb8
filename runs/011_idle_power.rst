.. ============================================================================
.. 011_idle_power.rst
.. Idle power, clock gating and the scan order
.. ============================================================================

===============================================
011 Idle power, clock gating and the scan order
===============================================

1. Cause
========

The routed design of record 008 drew 33.4% of its full-load standard-cell
power at idle, against at most 15%. The power of each instance at idle
(scripts/power.py's activity, read back per instance in OpenSTA) showed
where it went: 1.86 mW of the 3.21 mW in 245 clock-tree buffers above the
gates, 1.56 mW of it in the 194 leaf buffers of core_clk, and 1.08 mW in the
clock pins of the 802 flops that ran without a gate. The leaves reached 445
clock gates and those 802 flops. Leakage was 0.14 mW; the report's leakage
column had counted the SRAM models' own leakage, which the cell totals
leave out, and was corrected.

The same design held 8,399 hold buffers, 6,250 of whose chains ended on scan
inputs. Of 6,348 scan links between flops on one clock net one needed a
buffer; of 8,880 links between different nets 6,232 did.

2. Changes
==========

Three changes, each judged on a routed database with the power script:

- Gates behind gates (RTL revision 48512c1). Each lane's gates hang behind
  its control gate, the densifier rows' entry gates behind a row gate, the
  spot row's element gates behind a write and a measurement gate, with the
  row's control bits behind a gate of their own, and the sorter's slot gates
  behind a table gate. The root tree then reached about 300 fewer gates.
- Gates for the remaining enables (revisions 26a1eab and 5749fc0, and
  ab60dcb for the RTL's fetch stages). Synthesis turns enables of four bits or more
  into 42 gates, whose test enables the scan step moves to scan_en, and the
  densifier's fetch stages load behind their valid bits.
- Scan order by clock net (revision a8211cd). After the tree the chains are
  reordered so that a link mostly joins flops on one clock net.

3. Result
=========

The table gives the routed figures of the three runs. Power is at TT from
the bench's activity on the routed netlist; the SRAM share is estimated.

=========================  ============  ============  ============
Figure                     Record 008    Gates behind  All three
                                         gates
=========================  ============  ============  ============
Idle, share of full load   33.4%         25.5%         19.5%
Quarter load, share        44.6%         39.7%         36.6%
Full load, cells           9.62 mW       9.18 mW       8.54 mW
Idle, cells                3.21 mW       2.34 mW       1.66 mW
Flops without a gate       802           706           297
Clock gates                445           451           497
Clock-tree buffers         1,204         1,401         1,686
Hold buffers               8,399         9,107         2,747
Routed cells               64,840        65,821        59,418
Setup at SS, flow          +29.3 ps      +28.3 ps      +38.1 ps
Hold at FF, flow           +8.7 ps       +8.4 ps       +9.4 ps
Router markers             4             0             0
=========================  ============  ============  ============

Quarter-load power now meets its target. Idle power still misses: of its
1.66 mW, 1.08 mW are clock-tree buffers (0.81 mW in 141 leaf buffers) and
0.40 mW the clock pins of the 297 flops still without a gate, mostly single
valid bits, flags and small counters of the control logic. The routed count
is 14.3% over the planned 52,000.
