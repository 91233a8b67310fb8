.. ============================================================================
.. 018_speed_grade.rst
.. The 1200 MHz speed grade, release 1.3
.. ============================================================================

================================
018 The 1200 MHz speed grade (1.3)
================================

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
