.. ============================================================================
.. 018_speed_grade.rst
.. The 1200 MHz speed grade, release 1.3
.. ============================================================================

==================================
018 The 1200 MHz speed grade (1.3)
==================================

Release 1.3 closes the block of release 1.2 at a core clock of 0.8333 ns on
release 1.2's floorplan: the same pins, pin order, outline, SRAM places and
M8 and M9 supply straps. The same layout is signed off at 1066.67 MHz under
the limits of release 1.0 and the goals of release 1.2 (specification,
section 10.8).

1. Trial
========

The RTL of release 1.2 was synthesized and laid out at 0.8333 ns through
placement and its timing repair on the released floorplan, with the scan
flops, the clock gates, the derates and the uncertainties of the 1200 MHz
grade (review fault S6). ``make endpoint-table`` lists the setup endpoints
with less than 60 ps of slack at SS by unit and endpoint class (register,
SRAM input, clock-gate enable, stream port), before the placement's timing
repair (``3_5_place_dp``), after it (``3_place``) and after the clock tree
(``4_cts``, skew bound 26 ps). The budget of each class is that of the
specification, section 10.9; a class that does not appear had no endpoint
under 60 ps. ``Cells`` counts the cell outputs on the worst path, its
starting register included. The run is ``make endpoint-table`` on a build
of commit b103078, whose tree is built with the builder's own cluster span
and slew aim (section 4 gives the tree of the release).

::

    Stage 3_5_place_dp: 217 endpoints under 60 ps, 27 failing, 29 under 17 ps

    Unit                 Class      Fail <goal Listed   Worst Cells  Worst endpoint
    u_valley_estimator   register     25    25     42  -191.8    12  u_valley_estimator.merge_other[6]$_DFF_P_/D
    u_valley_estimator   sram          2     4      6   -60.9    10  u_valley_estimator.valley_memory.macro/wd_in[0]
    u_spot_tracker       sram          0     0      4    22.0    14  u_spot_tracker.spot_list_1.macro/addr_in[2]
    u_densifier          register      0     0    139    24.2    26  u_densifier.divider.stage[6].body.remainder[2]$_DFF_P_/D
    u_spot_tracker       gate          0     0      2    35.6    18  u_spot_tracker.writer.sequence_gate.gate/ENA
    u_depth_scale        register      0     0     14    39.3    21  u_depth_scale.product_high[17]$_DFF_P_/D
    u_phase_cordic       register      0     0      5    42.8    19  u_phase_cordic.out_phase[15]$_DFF_P_/D
    u_lane_array         register      0     0      4    53.1    17  u_lane_array.lane[23].footprint.carry_q[1]$_DFF_P_/D
    u_spot_tracker       register      0     0      1    57.2    17  u_spot_tracker.writer.out_word[52]$_DFF_P_/D

    Stage 3_place: 213 endpoints under 60 ps, 0 failing, 0 under 17 ps

    Unit                 Class      Fail <goal Listed   Worst Cells  Worst endpoint
    u_densifier          register      0     0    164    19.6    20  u_densifier.point.stage_3_product[1][28]$_DFF_P_/D
    u_phase_cordic       register      0     0     23    21.0    22  u_phase_cordic.stage[12].inner.next_y[21]$_DFF_P_/D
    u_depth_scale        register      0     0     19    23.8    21  u_depth_scale.product_high[18]$_DFF_P_/D
    u_peak_detector      register      0     0      1    39.5    18  u_peak_detector.column_sum[13]$_DFF_P_/D
    u_lane_array         register      0     0      2    52.0    19  u_lane_array.lane[4].footprint.hit[0]$_DFF_P_/D
    u_spot_tracker       register      0     0      4    56.8    23  u_spot_tracker.reader.fill_delta[5]$_DFF_P_/D

    Stage 4_cts: 227 endpoints under 60 ps, 0 failing, 0 under 17 ps

    Unit                 Class      Fail <goal Listed   Worst Cells  Worst endpoint
    u_densifier          register      0     0    143    22.6    20  u_densifier.point.stage_2_weight[0][10]$_DFF_P_/D
    u_phase_cordic       register      0     0     34    24.0    21  u_phase_cordic.stage[13].inner.next_z[18]$_DFF_P_/D
    u_depth_scale        register      0     0     19    25.7    19  u_depth_scale.product_low[17]$_DFF_P_/D
    u_peak_detector      register      0     0      4    37.1    17  u_peak_detector.column_sum[13]$_DFF_P_/D
    u_valley_estimator   register      0     0      6    40.3    18  u_valley_estimator.product_i[15]$_DFF_P_/D
    u_lane_array         register      0     0     10    43.8    17  u_lane_array.lane[4].footprint.carry_i[0]$_DFF_P_/D
    u_densifier          gate          0     0      1    49.4    16  u_densifier.strip_1_gate.gate/ENA
    u_spot_tracker       register      0     0      8    56.2    23  u_spot_tracker.reader.fill_delta[5]$_DFF_P_/D
    u_spot_tracker       gate          0     0      1    56.4    16  u_spot_tracker.writer.sequence_gate.gate/ENA
    u_densifier          sram          0     0      1    58.0    17  u_densifier.guide_strip_1.macro/ce_in

The failing endpoints before repair lie in the valley estimator alone: the
merge of the other lane's minimum into ``merge_other`` (25 registers,
-191.8 ps) and the valley memory's write data (2 SRAM inputs, -60.9 ps).
Both start at one register, ``merge_parity``, which selects the merge of
every bit: before the timing repair its fanout is a chain of ten small
inverters (``rebuffer*``, INVx1 and INVx2) that the design repair built,
870 ps of the 953 ps path, followed by one logic cell. This is a net's
buffering, not logic depth: the timing repair sizes and rebuilds that tree,
and after it no endpoint of any class lies under the goal of +17 ps. No
stream port and no clock-gate enable lies under 60 ps before the tree.

Decision. No register stage is added and no unit's latency changes
(specification, section 9.4). Synthesis at 0.8333 ns built the CORDIC's x and
y add-subtracts as parallel-prefix carry networks (review fault S3), and its
worst stage path is +21.0 ps after repair; the densifier's weight product
(+19.6 ps) and the depth scale's product (+23.8 ps) need no second stage. The
power that the plan reserved for the added stages (about 0.43 mW at 1200 MHz,
review fault S1) is therefore not spent.

RTL freeze. The RTL of release 1.3 is frozen at the RTL of release 1.2
(rtl/ unchanged since commit c07c6e0). The locked bench passes on it at
``+period_ns=0.8333`` (``make bench``: lock, design, bench with 16 of 16
items, coverage and mutants pass), and the placed timing at SS is +19.6 ps of
setup (``3_figures.txt``), 2.4% of the period and within the 5% asked for. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit.

2. Constraints
==============

One period per grade. ``constraints/grade_1066.sdc`` and
``constraints/grade_1200.sdc`` each set the core clock's period alone
(937.5 and 833.3 ps). The sign-off modes of each grade
(``signoff/grade_1066.toml``, ``signoff/grade_1200.toml``), the flow's
constraints, the hand-off views and the bench (``SIM_PERIOD_NS``) read it
from there; ``make check-grades`` checks that each grade's design
description gives the period that the grade's file sets, and fails its bad
case.

Scan enable. Record 017 gave the flow's final figures on release 1.2's
recovered layout as -52 ps of setup where sign-off read +24 ps, and did not
look into the difference. No report of that build is kept, so the figure
cannot be traced to its run. A clean rebuild of commit 78fa6e7 gave
-18.0 ps in the flow's ``6_final_figures.txt``, on paths from ``scan_en``
to the valley estimator's clock gate ``corrected_gate`` (its test enable):
the flow's constraints left ``scan_en`` free so that shift paths get hold
repair, and so timed it at the functional period, into every scan flop and
clock gate. Neither sign-off mode has these paths: ``func`` holds
``scan_en`` at 0, and ``shift`` times it at 10 ns with 30% of the period
as input budget. The recovery had moved the buffers of the ``scan_en``
tree to RVT, since sign-off gives them slack, and the flow's own figures
then read them as failing. At 13% less period, repair that aims at such
paths costs area and power for nothing.

The flow's constraints now give ``scan_en`` the budget that its use needs:
it changes only while both clocks run at the shift period, so its paths to
``core_clk`` get a setup multicycle of 8 core cycles (6.67 ns at 1200 MHz,
under the 7 ns that the shift mode grants) and a hold multicycle of 7, which
keeps the hold check at the launching edge, where the shift mode checks it
too; its paths into the register clock get a maximum delay of the same
8 core cycles in place of the crossing bound. The reason stands beside the
lines in ``constraints/tof_depth_flow.sdc``. The sign-off modes do not
change, so sign-off times these paths as before.

3. Stage figures and timer agreement
====================================

``make stage-timing`` on the release build (a clean checkout of commit
4c5ded9, with the table's script and the recovery row's libraries as
mended in commit e51690d) times each stage's database with its own wires
under the flow's constraints (the flow's figures), under sign-off's
``func`` and ``shift`` modes of the 1200 MHz grade, and runs sign-off's
slack check on the routed layout before and after the recovery.

::

    Setup at SS and hold at FF, ps. Flow: the stage's own figures under the flow's constraints.
    Modes: the same database and wires under sign-off's func and shift constraints.
    Sign-off: the slack check of the sign-off command, on routed stages only.

    Stage      Flow setup Flow hold Func setup Func hold Shift setup Shift hold SO func setup SO func hold SO shift hold
    3_place          19.6       0.6       19.6       0.6      6180.4        0.6    not routed                           
    4_cts            15.6       6.0       15.6       6.0      6134.5        6.0    not routed                           
    5_1_grt           9.6       8.3        9.6       6.0      6162.2        8.3    not routed                           
    6_final          14.5       6.8       14.5       6.7      6176.9        6.8          19.4          6.6           6.6
    recovery         18.2       9.9       16.5       9.0      5964.2        9.9          21.3          9.8           9.8

The flow's figures and the modes' agree at every stage within 2 ps for
setup and 2.3 ps for hold: the modes differ from the flow's constraints
mainly in ``scan_en``, which the modes hold constant and the flow times with its
multicycle. Sign-off reads setup 4.9 ps better than the flow on the routed
layout and 3.1 ps better on the recovered one, and hold within 0.2 ps.
The setup difference is the extraction: sign-off extracts the routed
wires with its own rules, the flow with the router's estimate of the same
wires, and the gap is of the size seen on the first 1200 MHz build
(4.7 ps on its routed layout, commit b103078). Shift-mode setup lies above
5.9 ns at every stage. Setup falls from +15.6 ps after the tree to +9.6 ps at
global route, where the wires are first known, and the repair after the
route and the recovery's own repair to +20 ps raise it again. The flow's
recovered figure, +18.2 ps, now agrees with sign-off's +21.3 ps, where
release 1.2's flow read -18.0 ps against sign-off's +24.0 (section 2).

Congestion. The flow's global route ends with no overflow; its tightest
area, (50.2, 47.9) to (52.4, 50.2) um, is filled to 97% of what detailed
routing can use, just above the SRAM row between the second and third line
buffers. ``make congestion-map`` routes the same placement globally with
the open router and the flow's layers and adjustment, as a second reading:

::

    Routing congestion of 87362 gcells, tiles of 4 x 4 gcells (2.28 um)

    Region                                                      Gcells   Mean  Gcell   Tile
    whole die                                                    87153    55%   100%    89%
    channel between the list memories and the guide strips        1848    48%    86%    73%
    band above that channel                                       1161    58%   100%    84%
    band above the SRAM row                                       7506    59%   100%    89%
    over the spot list memories                                   4161    84%   100%    88%

    Highest tiles:
      x   50.2 to   52.4, y   45.6 to   47.9:   89%
      x  148.2 to  150.5, y   34.2 to   36.5:   88%
      x  159.6 to  161.9, y   34.2 to   36.5:   88%
      x   52.4 to   54.7, y   47.9 to   50.2:   88%
      x  152.8 to  155.0, y   34.2 to   36.5:   88%
      x  164.2 to  166.4, y   34.2 to   36.5:   88%
      x  143.6 to  145.9, y   34.2 to   36.5:   87%
      x  145.9 to  148.2, y   34.2 to   36.5:   87%
      x  150.5 to  152.8, y   34.2 to   36.5:   87%
      x  155.0 to  157.3, y   34.2 to   36.5:   87%

The channel between the list memories and the guide strips, 97% in release
1.2, reads 48% on average and 86% at its fullest gcell; the fullest tiles lie
over the spot list memories (88%), where the upper layers cross the SRAMs,
and just above the SRAM row. In the placement picture by unit
(``runs/018_units_placed.png``) registers lie in a dense band along the top
of the SRAM row, the band that holds the flow's tightest area; the densifier
and the spot tracker sit above their own memories, with the row queue
between them, as in release 1.2. The routed picture (``doc/layout.png``)
shows the upper layers crossing the SRAMs. The route ended with no violation (``drc_count`` 0)
and needed no ECO repair.

Worst paths. After the tree the release layout's endpoint table is:

::

    Stage 4_cts: 331 endpoints under 60 ps, 0 failing, 3 under 17 ps

    Unit                 Class      Fail <goal Listed   Worst Cells  Worst endpoint
    u_densifier          register      0     2    209    15.6    26  u_densifier.divider.stage[5].body.remainder[13]$_DFF_P_/D
    u_phase_cordic       register      0     1     47    16.7    17  u_phase_cordic.stage[14].inner.next_y[22]$_DFF_P_/D
    u_depth_scale        register      0     0     18    20.4    19  u_depth_scale.product_low[23]$_DFF_P_/D
    u_peak_detector      register      0     0      5    20.6    19  u_peak_detector.column_sum[13]$_DFF_P_/D
    u_spot_tracker       register      0     0      8    23.3    18  u_spot_tracker.matcher.write_drift[4]$_DFF_P_/D
    u_spot_tracker       gate          0     0      1    34.8    17  u_spot_tracker.writer.sequence_gate.gate/ENA
    u_lane_array         register      0     0     29    43.4    17  u_lane_array.lane[4].footprint.sum_q[18]$_DFF_P_/D
    u_valley_estimator   register      0     0     13    45.9    18  u_valley_estimator.product_i[15]$_DFF_P_/D
    u_spot_output        gate          0     0      1    54.3     7  u_spot_output.entry[0].entry_gate.gate/ENA

The trial's tree left the densifier's weight product and the CORDIC's
next z as the worst endpoints (section 1); the release tree leaves the
densifier's divider and the CORDIC's last y stage, all above +15 ps before
the route. On the recovered layout the flow's worst setup path runs from
the peak detector's window registers to ``peak_valid`` (+18.2 ps); the
sign-off run's worst is in section 5.

4. Clock tree
=============

The tree's skew bound is 26 ps (``flow/clock_tree.mk``), the 30 ps of
release 1.2 scaled to the period (review fault S4).

Power of the tree. The first layout at 0.8333 ns, with the builder's own
cluster span and slew aim (commit b103078), read 8.742 mW of standard-cell
power at full load at 1200 MHz in sign-off's power check, over the goal of
8.542 mW, and its idle power at 1066.67 MHz was 17.3% of full load in the
own check, over 15%. The cause was the clock tree: 1,499 buffers against
1,355 in release 1.2, and, counted on that layout's predecessor, 197 of them
on the trunk above the clock gates, which toggles in every cycle, against
107 in release 1.2. Three changes were tried, each on the same placement and
taken through the route and the recovery:

.. table:: Clock tree attempts, 1200 MHz layout

   ====================================== ======== ====== =========== ========= ========= ========= ========
   Tree                                   Buffers  Trunk  Cell power  Idle at   Setup, SS Hold, FF  Hold
                                                          at 1200 MHz 1066.67                       buffers
                                                                      MHz
   ====================================== ======== ====== =========== ========= ========= ========= ========
   builder's span and slew aim            1,499    197    8.742 mW    17.3%     \-        \-        847
   clusters of 64 sinks within 60 um      1,214    203    8.483 mW    \-        +21.7 ps  +9.2 ps   731
   clusters within 60 um, slew aim 55 ps  1,134    192    8.456 mW    16.7%     +21.8 ps  +6.3 ps   420
   the same, with gate-feeding buffers    1,134    102    8.203 mW    14.2%     +21.3 ps  +9.8 ps   612
   moved below their gates
   ====================================== ======== ====== =========== ========= ========= ========= ========

Cell power, setup and hold are sign-off's ``--only power`` and ``--only
slack`` runs of ``tof_depth_1200`` on each recovered layout; idle is the
own power check at 1066.67 MHz (``make views``); the trunk is ``make
clock-trunk``; a dash is a figure that was not measured. The first row's
power and idle are from the build of commit b103078; its slack was not read
in sign-off (the flow gave +20.2 ps setup). The hold buffers are ``make
check-hold-buffers`` on each recovered layout, but for the first row, which
is the recovery's own count (``hold_buffers_after`` of its log). The trunk
counts of the last three rows are ``make clock-trunk``'s; those of the first
row and of release 1.2 (107) were counted by an earlier script that walked
the same trunk and was not kept, so they are not reproduced here.

Clusters within 60 um and a slew aim of 55 ps (under the limit of 60 ps at
TT) took 365 buffers out of the tree, nearly all below the gates, but the
trunk kept 192:
the builder balances each gate's subtree against the rest with buffers on
the gate's own branch above the gate, and 113 of the trunk's buffers drove
one load alone, 74 of them a single gate. The hook that follows the tree
(``flow/clock_finish.tcl``) now moves each chain of buffers that feeds one
gate alone below that gate: the gate takes the chain's input net and the
chain drives the gate's registers. 135 buffers of 114 gates moved; the
arrivals at the registers stay about the same, and the gate's enable is
captured earlier by the chain's delay, which the repair after the tree
takes up. The trunk then holds 102 buffers, as many as release 1.2's, and
the idle power falls below 15%. The release uses this tree (commits
58f8cde and 4c5ded9).

Skew. The builder reports the core clock's tree at 17.7 ps of skew, with
22.8 ps that routing may add, and passes it against the bound of 26 ps
(CTS-0911, CTS-0912): it holds its own estimate at build to the bound, not
the routed tree. On the recovered layout, ``make clock-skew`` reads the
flops' nominal arrivals at SS from 254.6 to 303.0 ps, a spread of 48.5 ps
(release 1.2: 47.9 ps in its sign-off clocks check). Inside each of the 447
gated subtrees the arrivals spread by at most 19.1 ps; the subtrees' mean
arrivals range from 257.0 ps (the tap combiner's sample gate, hung 20 ps
before the mean on purpose, specification 10.7) and 269.8 ps at the next
to 302.9 ps. The excess over the bound is therefore the spread between gated
branches, which routing adds after the tree is balanced, not skew inside a
branch. The sign-off clocks check on the release layout is in section 6.

5. Slew repair
==============

The first whole sign-off run of ``tof_depth_1200`` on the recovered layout
of commit 4c5ded9 (with ``--record``, stopped once the failure was read)
failed its electrical check on one net: the hold buffer ``hold6141``
(HB1xp67, RVT), which the recovery's last hold repair put beside its
driver, drives a scan input of ``u_spot_tracker.reader.end_pointer`` 120 um
away, at 436 ps of slew at SS against Liberty's limit of 320 ps, in both
modes. The recovery's own figures had counted the two pins
(``slew_violations_after 2``) and gone on. Its hold slack at that input is
+87 ps at FF, so the buffer is not needed for hold there.

A stage of its own now follows the recovery (``flow/slew_repair.tcl``,
commit 731e6fa): each cell that drives a pin over the limit less 3% at SS
moves to a faster threshold voltage of the same footprint, which needs no
new wire, as long as hold keeps its margin of 7 ps; a pin that no move mends
fails the stage. The margin stands for sign-off reading this slew 7 ps
higher than the router's extraction (436 against 429 ps). On the release
layout it moved ``hold6141`` from RVT to LVT and then to SLVT (298 ps at
the router's extraction; hold slack at the input +72 ps) and left no pin
over 310 ps, with the worst hold at +9.0 ps. Run with a margin of 40% on the
same database (an aim of 192 ps), it moved 46 cells, stopped with the two
pins that no move brings under the aim and wrote no database, as it must.

6. Sign-off
===========

The release build is a clean checkout of commit 4c5ded9, brought forward
to commit bc11e95 (views, slew repair stage and scripts; the layout's
inputs after the slew repair are those of commit 731e6fa), with the
recovered layout after the slew repair. ``make -j 2 signoff
SIGNOFF_ARGS=--record`` ran the sign-off command whole for each
configuration, one after the other, with the own checks beside them.

``tof_depth_1200`` (1200 MHz): SIGNOFF PASS, 29 checks passed; lock,
antenna, levels, faults and record not applicable (the checkout has no lock
beside it to compare, the kit has no antenna rules, the block holds no
hardened block and no fault is listed, and ``--record`` writes the record).
Excerpt:

::

    PASS  rebuilt      8 of 8 items passed
    PASS  frozen       5 of 5 items passed (pins, pin_order, outline, M8, M9: 0 changes)
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed (worst slew 0.3065 ns of 0.32 at SS,
                       u_spot_tracker.reader.end_pointer[0][2]/SI)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed (VDD 2.37%, 16.6 mV; VSS 2.42%, 17.0 mV)
    PASS  drc          3 of 3 items passed (58 of 288 windows, 0 violations)
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (93.3% of 30, 90% of 20 in control)
    PASS  goals        9 of 9 items passed
    SIGNOFF PASS tof_depth_1200: 29 passed; not applicable: lock, antenna, levels, faults, record

.. table:: Goals and figures of ``tof_depth_1200``

   ============================================ ============== =====================================================
   Figure                                       Bound          Measured
   ============================================ ============== =====================================================
   setup at SS, func                            at least +17   +21.3 ps, ``u_peak_detector.newest[19]`` to
                                                ps             ``peak_valid[1]``
   setup at SS, shift                           at least +17   +5,985 ps
                                                ps
   hold at FF, func and shift                   at least +5 ps +9.8 ps, ``u_densifier.point.denominator[0]`` to
                                                               ``denominator[6]/SI``
   standard-cell power at full load, TT         at most 8.542  8.203 mW (clock 3.055, sequential 3.834,
                                                mW             combinational 1.314)
   standard-cell leakage, TT                    at most 0.093  0.0366 mW
                                                mW
   lowest input rate over the ready-sink runs   at least 1,990 2,000 pixels per 1,000 cycles
   outline                                      at most 28,485 28,484 um2
                                                um2
   clock skew, port skew (SS), clock slew (TT)  clocks check   45.0 ps; 28.6 ps of 41.7; 39.2 ps of 60
   static drop                                  at most 3%     VDD 2.37%, VSS 2.42%
   mutants, coverage                            85%, 70%, 90%  93.3%, 90%; lines 99.7%, branches 98.7%
   ============================================ ============== =====================================================

The rtl check proves 167 of 167 outputs and 15,590 of 15,858 registers'
next states equal to the RTL; 268 of 48,398 compare points, the densifier's
interpolation numerator first among them, rest on 64 random runs of 20,000
cycles, so it is not a full proof there. The signoff command notes that
nothing fails under the pending row for hold buffers, which stays, since no
figure of the run counts hold buffers (section 11).

``tof_depth`` (1066.67 MHz, release 1.0's limits and release 1.2's goals):
SIGNOFF PASS, 29 checks passed; lock, antenna, levels, faults, record not applicable.
Setup at SS +125.5 ps in func (u_peak_detector.newest[19]$_DFF_P_/QN to u_peak_detector.peak_valid[1]$_SDFF_PP0_/D),
+5,985 ps in shift; hold at FF +9.8 ps; standard-cell power at full
load 7.312 mW of 7.603 (clock 2.723, sequential 3.417, combinational
1.173); leakage 0.0366 mW of 0.093; lowest input rate
2,000; clock skew 45.0 ps, port skew 28.6 ps of 46.9, clock slew
39.2 ps; static drop VDD 2.12% (14.8 mV), VSS 2.16% (15.1 mV);
mutants 93.3% and 90%; goals 9 of 9 met; frozen
pass.

7. Own checks and views
=======================

``make -j 2 signoff`` runs the own checks on the recovered netlist at each
configuration's clock beside the sign-off runs (build/checks/routed_1200 and
build/checks/routed_1066):

::

    check-scan: PASS, 16 chains of 15850 scan flops, longest 1040, each flushed
    check-xprop: PASS, 7 of 7 control outputs known after reset in 3 of 3 runs
    check-vt: PASS, SLVT 1.9% of 57470 cells (limit 32%), utilization 61.6%
    power (1200 MHz): PASS, full 12.96 mW, idle cells 14.1% of full (at most 15%),
        quarter 34.2% of full (at most 40%), estimates
    power (1066.67 MHz): PASS, full 11.52 mW, idle cells 14.2% of full (at most 15%),
        quarter 34.2% of full (at most 40%), estimates
    check-size: PASS, 56234 placed cells, +0.1% against the planned 56200 (10% allowed);
        57470 routed, with 1134 clock-tree and 612 hold buffers
    check-hold-buffers: PASS: 612 hold buffers, at most 1100

The scan, four-state, Vt, size and hold-buffer checks gave the same result
at both clocks, since they do not depend on the period.

``make views`` wrote the hand-off views from the recovered layout after the
slew repair, and ``make views-commit`` kept the abstract, both timing
models, the three constraint files and both power reports in views/
(commits e8d67c3 and bc11e95). ``make check-views`` passes: every port arc
of the slow and the fast model lies within 0.8 ps of the routed block
(setup and hold 0.0 ps, clock-to-output +0.8 and -0.5 ps at SS, +0.5 and
-0.2 ps at FF), and ``make check-views-bad`` fails both bad cases, as it
must. Before commit e8d67c3 the check failed on ``scan_en``: the models'
constraints held the flow's multicycle on it, which the block's port
timing applied and the model did not (-5,287 against 546 ps of setup); the
models' constraints now leave out the flow's exceptions on ``scan_en``, as
section 7.2 of the integration notes says.

The frozen start. A clean checkout of commit 78fa6e7 built release 1.2's
layout again with ``make recovery`` beside the runs of this record: 58,226
routed cells and the flow's -18.0 ps of section 2, as before. ``make
check-frozen-start`` found signoff/tof_depth_1.2_frozen.def equal to the cut
of that layout, and ``make check-frozen-start-bad`` failed its moved pin,
as it must.

8. Drc over the die
===================

The drc check alone ran on the release layout for the six seeds of
releases 1.1 and 1.2, ``make drc-coverage DRC_SEEDS="1 2 3 6 9 10"
DRC_JOBS=6``, each seed with its own ``--out`` folder, side by side on one
core each (96 to 101 minutes a seed beside the other runs). Every seed
passed: 0 violations in the 58 windows it judged, 26,692 to 28,573 markers
in the stock rule classes, none outside them. The report
(``build/signoff-drc/coverage.rpt``) gave:

::

      seed  judged   new  coverage    stock  non-stock
         1      58    58     20.1%    28128          0
         2      58    46     36.1%    27452          0
         3      58    26     45.1%    27578          0
         6      58    18     51.4%    26692          0
         9      58    19     58.0%    28124          0
        10      58    15     63.2%    28573          0

    union coverage: 182 of 288 windows, 63.2% (threshold 90%)

The six seeds judged 182 windows together, as many as on releases 1.1 and
1.2, and 106 windows were never judged; 82 of them lie in the four window
rows over the SRAM row (y below 39.8 um), which the draw seldom reaches.
No marker outside the stock classes was found, so nothing was fixed. The
coverage stays under the 90% asked for (section 11).

9. Size and power
=================

Placed cells by unit, release 1.2 (record 017) beside release 1.3 (``make
check-size`` on the release build):

::

   ================== ======== ======== ======== =======
   Unit               1.2      1.3      Change   Change
   ================== ======== ======== ======== =======
   lane array           16,998   16,926      -72   -0.4%
   densifier            12,092   12,095       +3   +0.0%
   spot tracker          9,320    9,189     -131   -1.4%
   CORDIC                5,468    5,723     +255   +4.7%
   valley estimator      4,747    4,650      -97   -2.0%
   peak detector         3,307    3,276      -31   -0.9%
   configuration         1,485    1,462      -23   -1.5%
   outputs               1,144    1,130      -14   -1.2%
   tap combiner            948      957       +9   +0.9%
   depth scale             828      826       -2   -0.2%
   total placed         56,337   56,234     -103   -0.2%
   ================== ======== ======== ======== =======

The CORDIC grows by 255 cells, since synthesis at the shorter period builds
wider carry networks for its add-subtracts; the other units change by the
placement's repair alone. Routed and recovered, the layout holds 57,470
cells, 756 fewer than release 1.2: 1,134 clock-tree buffers against 1,355,
and 612 hold buffers against 600.

Power split at TT from the hand-off reports (``make views``, estimates, the
SRAM share above all), in mW:

::

    Load     Clock    Clock tree  Registers  Logic   SRAMs   Cells   Idle or quarter over full
    full     1200     3.182       4.116      1.378   4.283   8.676
    idle     1200     1.145       0.046      0.035   0.000   1.227   14.1%
    quarter  1200     1.707       1.249      0.409   1.066   3.365   34.2% (of 12.959 with SRAMs)
    full     1066.67  2.832       3.661      1.227   3.801   7.719
    idle     1066.67  1.021       0.044      0.035   0.000   1.100   14.2%
    quarter  1066.67  1.520       1.113      0.366   0.946   2.999   34.2% (of 11.520 with SRAMs)

These trace the bench's workload on the netlist and read about 6% above the
sign-off command's own power check (8.676 against 8.203 mW at 1200 MHz;
in release 1.2, 7.637 against 7.220 mW), whose figures the goals judge.

10. Release 1.3 beside release 1.2
==================================

The table sets release 1.3 beside release 1.2 (record 017) at both clocks;
release 1.2 was signed off at 1066.67 MHz only.

.. table:: Release 1.3 beside release 1.2

   ============================================== ======================== ============================ ============================
   Figure                                         1.2 at 1066.67 MHz       1.3 at 1200 MHz              1.3 at 1066.67 MHz
   ============================================== ======================== ============================ ============================
   Input stops with both sinks ready (N2 case)    never                    never                        never
   Lowest input rate over the ready-sink runs     2,000                    2,000                        2,000
   Placed cells                                   56,337                   56,234                       56,234
   Routed standard cells                          58,226                   57,470                       57,470
   Clock-tree buffers                             1,355                    1,134                        1,134
   Hold buffers                                   600                      612                          612
   Setup at SS, func                              +24.0 ps                 +21.3 ps                     +125.5 ps
   Hold at FF, func                               +9.1 ps                  +9.8 ps                      +9.8 ps
   Standard-cell power at full load, TT, sign-off 7.220 mW                 8.203 mW                     7.312 mW
   Standard-cell leakage at TT, sign-off          0.0279 mW                0.0366 mW                    0.0366 mW
   Idle over full load, cells                     13.8%                    14.1%                        14.2%
   Quarter over full load                         33.9%                    34.2%                        34.2%
   SLVT share                                     1.0%                     1.9%                         1.9%
   Clock skew, port skew, clock slew              47.9 ps, 31.7 ps, 29.9   45.0 ps, 28.6 ps, 39.2 ps    45.0 ps, 28.6 ps, 39.2 ps
                                                  ps
   Static IR drop, VDD and VSS                    2.12%, 2.16%             2.37% (16.6 mV), 2.42% (17   2.12% (14.8 mV), 2.16% (15.1
                                                                           mV)                          mV)
   ============================================== ======================== ============================ ============================

11. What failed or was not run
==============================

- The CORDIC's add-subtracts are not all parallel-prefix adders, as the fix
  of review fault S3 asks: synthesis builds each with a carry network that
  follows the timing, x and y with full-adder chains in the early bits and
  a prefix network above them, z with a chain of full adders (section 1).
  The synthesizer has no option that picks an adder's form, and an adder
  written out in the RTL is optimised as plain logic; no CORDIC endpoint
  failed at any stage (z at +37.8 ps at placement), and a change of RTL
  after the freeze needs a failing endpoint, so none was written. It stays
  open.
- The first whole sign-off run of the 1200 MHz grade failed its electrical
  check on one net (section 5); the slew repair stage mends it.
- The drc coverage of the die stays at 182 of 288 windows (63.2%) over the
  six seeds, against the 90% asked for (section 8), as in releases 1.0 to
  1.2.
- No figure of the sign-off command counts hold buffers; the rows of
  signoff/pending for both configurations stay, and ``make
  check-hold-buffers`` judges the bound (612). The sign-off command notes
  that nothing fails under the rows.
- The clean checkout of the sign-off runs has no lock beside it, so their
  lock check is not applicable; ``signoff lock`` in the working checkout
  passes.
- The rtl check is not a full proof on 268 of 48,398 compare points
  (section 6).
- The trunk counts of the first tree and of release 1.2 (197 and 107) come
  from a script that was not kept (section 4).
- The placed trial's power at 1200 MHz was not read in this record's runs;
  the power of the changes that the plan reserved (review fault S1) was not
  spent, since no stage was added.
- Of the runs with ``--release``, the run of ``tof_depth_1200`` on the same
  build at commit 95d3b57 gave SIGNOFF PASS (30 checks, the record's
  22 of 22 figures within 2%); the run of ``tof_depth`` was not run.
- The flow's multicycle on ``scan_en`` rests on the test procedure, which no
  testbench asserts (section 2).
- The stage table's recovered row was timed before the slew repair, which
  moved one cell and changed no sign-off slack (section 3).
