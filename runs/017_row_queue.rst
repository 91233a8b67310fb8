.. ============================================================================
.. 017_row_queue.rst
.. Densifier row queue of release 1.2
.. ============================================================================

=============================
017 Densifier row queue (1.2)
=============================

1. Cause
========

Releases 1.0 and 1.1 stop the input while both output sinks are ready in
one case (review fault N2). The densifier held only the two measured spot
rows that bound the band it sends. A third row waited in the tracker's
writer and a fourth held the input. With measured rows at 10 and then at
300, 311, 322 and 333 of a 480-row frame, the band from 10 to 300 takes
11,600 cycles, and the bench of release 1.2 sees ``s_pixel_tready`` fall at
row 319 of the second frame for 8,386 cycles on the RTL of release 1.1.

The same slow band breaks the latency bound that those releases state.
The sweep of a grid row steps over one spot a cycle, so clustered spots
cost cycles, and rows at 2 and 477 with clustered spots leave the last
outputs 23,209 cycles after the frame's last beat on the RTL of release 1.1,
against 40 x 480 + 2,000 = 21,200 (review fault Q3).

2. Change
=========

Rows stay in the spot list. The writer stores each entry with its measured
flag and its guide value g in the reserved bits 54 and 58:55, taking g from
the guide ring through the densifier's read port, and hands the densifier a
row descriptor once a row's last entry is stored. A frame-end marker follows
each frame's last row. The densifier keeps the descriptors in a queue of
twelve entries and loads a row's measured entries from the list memories
through their port, at its lowest priority, when a row buffer frees. The
read data is registered beside the list memories. A band's lower row counts
as known only once loaded or with the marker at the queue's head. The
writer waits, and the input with it, only while the queue is full, which
needs a stalled sink (specification, sections 4.1, 7.5 to 7.7, 9.2, 9.3).

The queue was first ten entries deep. The row queue model
(``model/row_queue.py``, specification section 7.6) then found nine entries
waiting at worst, a 480-row frame with rows at 2 and 477 followed by 72-row
frames, and eight with frames of equal height, so the depth went to twelve
after the RTL freeze (commit 0b2dad0). The model also gives the new latency
bound, 54 x H + 2,000 cycles. CI's equivalence proof then stopped on the
read of the queue's head by a four-bit pointer, which can pass the end of
twelve slots, so the head is read through a multiplexer of the slots
(commit c07c6e0).

The change adds 535 registers, and the densifier's guide fetch with its
192 stored guide values goes. The synthesis log counts 53,648 cells against
52,654 for release 1.0, the nine SRAMs included. The sign-off run of
section 5 reads 53,639 (``synth_cells``), since it leaves out the SRAMs,
which signoff/tof_depth.design.toml lists as macros. The placed layout
holds 56,337 cells, 0.6% over the planned 56,000, and the densifier and the
tracker hold 673 of the 1,011 cells added, within the budget of about 2,000
cells.

=================  ========  ========  ======
Unit               1.0       1.2       Added
=================  ========  ========  ======
densifier          11,674    12,092    418
spot tracker       9,065     9,320     255
other units        34,587    34,925    338
total placed       55,326    56,337    1,011
=================  ========  ========  ======

The other units gain only the placement's repair of their logic, since
their RTL is unchanged.

3. Bench
========

The bench holds twelve runs, the most that the sign-off command takes, so
each new test follows an existing run of the same theme after a core reset.
Every run with both sinks ready requires ``s_pixel_tready`` high from each
frame's first beat to its last, checks each frame's last outputs against the
latency bound, and prints its lowest input rate. The table gives each new
test on the RTL of release 1.1 and of release 1.2.

===============================  =================================  =======================
Test (run)                       Release 1.1 RTL                    Release 1.2
===============================  =================================  =======================
queue_n2 (config)                tready low 8,386 cycles; 1,946     pass; 2,000
queue_worst (single)             tready low 21,084 cycles; 1,933;   pass; 2,000; latency
                                 latency 23,209 cycles              23,376 of 27,920
queue_full_list (overflow)       tready low 9,236 cycles; 1,941     pass; 2,000
queue_worst_short (single)       pass; 2,000                        pass; 2,000
queue_none_all (dark)            pass; 2,000                        pass; 2,000
queue_stall (backpressure)       pass                               pass; input held at
                                                                    row 175, no assertion
queue_stall_end (backpressure)   not run                            pass; input held at
                                                                    row 0 of frame 2
config, in-frame check           tready low 8,606 cycles            pass; 2,000
===============================  =================================  =======================

The bench's lowest rate over its ready-sink runs is a goal of the sign-off
configuration, ``bench_min_pixels_per_kcycle`` of at least 1,990, beside
the locked goal on the workload's rate.

The sign-off command draws its mutants over the whole RTL and cannot be
pointed at the new logic, so the project keeps twelve mutants of its own in
the queue, its frame-end marker, its loads, the entry fields and the
writer's wait (``make mutants-queue``, tests/cases/mutants_queue/). Each is a
patch applied to a copy of the RTL and run on the bench runs it names. At
first one survived: a queue whose room leaves out the entries on their way
from the writer overflows only when a frame-end marker follows a short row
within two cycles into a nearly full queue, which no test had. The test
``queue_stall_end`` (160-row frames whose last row holds one spot, with the
dense sink stalled) was added to the backpressure run and catches it. All
twelve are caught in CI on the RTL of commit c07c6e0.

=========================  ===============  =================================
Mutant                     Caught by        First error
=========================  ===============  =================================
guide_wrong_nibble         workload         dense beat differs from the model
load_count_short           workload         dense beat differs
load_first_stuck           workload         spot row longer than LANES
load_into_held             config           dense beat differs
marker_bypass              config           dense beat differs
marker_never_popped        workload         s_pixel_tready fell
measured_ignored           events           dense beat differs
measured_not_stored        workload         dense beat differs
queue_ready_in_flight      queue_stall_end  row queue overflow
queue_tail_no_wrap         events           dense beat differs
writer_hold_no_queue       queue_stall      tracker row check failed
writer_ignores_full        queue_stall      row queue overflow
=========================  ===============  =================================

4. Layout
=========

The full flow ran from synthesis on the released floorplan, then the
recovery stage of release 1.1, in a clean checkout of commit c07c6e0. Three
layouts came before it, and each showed a fault of the flow that is now
mended.

- The layout of the ten-entry queue (commit 37b4a5b) met its targets at
  sign-off in the timing and power groups (setup +24.1 ps at SS, hold
  +10.6 ps at FF, cell power 7.295 mW), and was dropped for the deeper
  queue.
- The first layout of the twelve-entry queue stopped at the clock tree: the
  placement's repair had put a clock inverter on the core reset's buffer
  tree, which carries one scan link, and the scan reorder traced links back
  through buffers and inverters only. It now passes clock inverters, and so
  does the floorplan check (commits 9fd099f and e4b4d61).
- Its sign-off run failed the port buffer check: the placement's timing
  repair had rebuilt the cones behind ``reg_wdata[16]`` and
  ``reg_wdata[18]`` with their input buffers in them. The ECO stage now
  puts a buffer behind any input port whose net reaches logic with none
  (commit 2e9940e), and it placed one on the kept layout.

The stage figures of the kept layout are listed below, slack in ps from the
router's timing.

===========================  =======  ======  =======  ======================
Stage                        Setup    Hold    Cells    Other
===========================  =======  ======  =======  ======================
placement and repair         +30.7    +0.7    56,337
clock tree                   +23.6    +6.1    58,421   1,355 clock buffers
global route                 +24.9    +7.4    59,191   no overflow
routed, ECO                  +29.5    +9.5    59,432   1 port buffer, no DRC
                                                       marker
recovery                     +19.8    +9.3    58,226   600 hold buffers
===========================  =======  ======  =======  ======================

At global route the routing layers were 17.6% used with no overflow. The
tightest place, at (183.5, 45.6) um, is the channel between the list
memories and the guide strips, at 97% of what detailed routing can fill. The
worst setup paths are in the CORDIC and the densifier's weight product, as
in release 1.0, and the new logic holds none of them. The recovery stage's
figures are from its own timing, and the stock figures of the final step
on the recovered layout (``6_final_figures.txt``) read -52 ps, as they did
for release 1.1, where sign-off read +23.3 ps. Their cause was not looked
into, and sign-off is the reference. The
picture of placed registers by unit (``runs/017_units_placed.png``, written by
``make picture-units``) shows the queue and its loads placed beside the list
memories, between the tracker and the densifier, with the tracker's
registered list reads along the SRAM row. The densifier therefore needs no
move toward the list memories.

.. image:: 017_units_placed.png

The recovery stage removed 1,402 of 1,806 hold buffers, moved 2,316 cells
from SLVT to LVT and 48,824 from LVT to RVT, and repaired 11 ends short of
the setup margin and 2 of the hold margin.

5. Sign-off
===========

The layout of commit c07c6e0 was built again from synthesis in a clean
checkout of commit 762a09d with an empty build folder (``make recovery``,
then ``make views``). Between the two commits only documents, pictures, the
views, the tools' notes and the floorplan check changed, none of them an
input of the layout. Every stage figure of section 4 came out equal, and the
six committed views equal the rebuilt ones byte for byte. The whole sign-off
run with ``--record`` then ran on that build, ``make signoff
SIGNOFF_ARGS="--record -j 8"``, and gave the lines below (excerpt; notes
shortened).

::

    PASS  frozen       5 of 5 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        16 of 16 items passed
            note: the runs took 129 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 255 of 48398 compare points rest on 20000 random cycles
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 58 of the die's 288 windows; --seed draws others
            note: 27226 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
            note: nothing fails under the pending row tof_depth:goals:hold_buffers in signoff 1.6d
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tof_depth: 30 passed; not applicable: antenna, levels, faults, record

The figures of the run, from its report:

=====================================  ==========================  ==============
Figure                                 Record 017                  Bound
=====================================  ==========================  ==============
setup at SS, func                      +23.975 ps                  at least +20
setup at SS, shift                     +6,029.7 ps                 at least +20
hold at FF, func and shift             +9.148 ps                   at least +5
clock skew; port skew at SS            47.9 ps; 31.7 ps            port 46.9
clock slew at TT                       29.9 ps                     60
cell power at full load, TT            7.220 mW                    7.603
  clock, sequential, combinational     2.663, 3.394, 1.163 mW
cell leakage at TT                     0.0279 mW                   0.093
block power with the SRAMs             28.96 mW (SRAMs 21.74)
static drop, VDD and VSS               2.120% (14.8 mV),           3%
                                       2.158% (15.1 mV)
mutants, all and control               93.3% (28 of 30), 90%       85%, 70%
                                       (18 of 20)
coverage, lines and branches           99.75%, 98.73%              90%
lowest input rate, ready-sink runs     2,000 pixels a kcycle       1,990
routed cells, utilization              58,226, 61.7%
wire length, vias                      397,509 um, 565,195
=====================================  ==========================  ==============

The worst setup path at SS runs between stages 7 and 8 of the CORDIC, as in
release 1.0. The worst drop lies at the SRAMs of the peak detector's line
buffers (u_peak_detector.line_buffer_2 for VDD, line_buffer_0 for VSS). The
run's clock arrival at SS is 265 ps for core_clk and 158 ps for reg_clk.
The frozen check's five items (pins, pin order, outline, M8 and M9) each
read 0 changes.

The rtl check's proof left 255 of 48,398 compare points, the densifier's
interpolation numerator (``u_densifier.point.numerator``) first among them,
to 20,000 random cycles, so it is not a full proof there;
the equivalence check of the netlist (equiv) passed, compared with
``scan_en`` at 0 and the scan outputs left out, as its notes say. The mutants
that survive are argued in section 8.

The project's own checks ran on the routed and recovered netlist after the
sign-off run, as ``make signoff`` does:

::

    check-scan: PASS, 16 chains of 15850 scan flops, longest 1040, each flushed
    check-xprop: PASS, 7 of 7 control outputs known after reset in 3 of 3 runs
    check-vt: PASS, SLVT 1.0% of 58226 cells (limit 32%), utilization 61.7%
    power: PASS, full 11.44 mW, idle cells 13.8% of full (at most 15%), quarter 33.9% of full (at most 40%), estimates
    check-size: PASS, 56337 placed cells, +0.6% against the planned 56000 (10% allowed); 58226 routed, with 1355 clock-tree and 600 hold buffers
    PASS: 600 hold buffers, at most 1100

``make check-views`` passed on the same build: the abstract reads with the
kit and matches both models, the fast model gives the smaller
clock-to-output (242.9 against 443.1 ps at m_spot_tvalid), and every port
arc of each model lies within 0.6 ps of the routed block.

The record's figures were committed in runs/signoff.csv (commit 5276fb4),
and the whole run with ``--release`` followed on the same build at commit
62e299e:

::

    PASS  frozen       5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
            note: nothing fails under the pending row tof_depth:goals:hold_buffers in signoff 1.6d: remove the row if its fault is mended
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tof_depth: 31 passed; not applicable: antenna, levels, faults

The release bars applied, and the record's figures were matched within
their bounds. The hold-buffer row of signoff/pending stayed, since its
fault, a figure that counts hold buffers, is not mended (section 8). The
own checks that ``make signoff`` runs after it passed again with the same
figures.

6. Release 1.2 beside 1.1 and 1.0
=================================

Release 1.1 is record 016 (the layout of commit 87af141) and release 1.0
record 015 (commit 76c6e87), each from the whole sign-off run of its
configuration and the project's own checks. The input figures of releases
1.0 and 1.1 are their RTL (commit 25d5b30) run on the bench of release 1.2.

==============================================  ===========  ===========  ===========
Figure                                          1.0          1.1          1.2
==============================================  ===========  ===========  ===========
input stops with both sinks ready (queue_n2)    8,386 cyc.   8,386 cyc.   never
lowest input rate over the ready-sink runs      1,933        1,933        2,000
latency of queue_worst (bound of 1.2: 27,920)   23,209       23,209       23,376
placed cells                                    55,326       55,326       56,337
routed standard cells                           58,747       57,239       58,226
clock-tree buffers                              1,616        1,616        1,355
hold buffers                                    2,055        547          600
setup at SS, func                               +29.7 ps     +23.3 ps     +24.0 ps
hold at FF, func                                +8.4 ps      +6.5 ps      +9.1 ps
cell power at full load, TT                     7.759 mW     7.317 mW     7.220 mW
cell leakage at TT                              0.1163 mW    0.0315 mW    0.0279 mW
idle over full load, cells                      13.4%        12.8%        13.8%
quarter over full load                          33.8%        33.5%        33.9%
SLVT share                                      5.1%         1.5%         1.0%
port skew, clock slew                           25.2, 24.0   25.2, 23.7   31.7, 29.9
                                                ps           ps           ps
static drop, VDD and VSS                        2.12%,       2.11%,       2.12%,
                                                2.18%        2.17%        2.16%
==============================================  ===========  ===========  ===========

Release 1.2 holds 1,011 placed cells more than 1.0 and 1.1, for the queue
and the entry fields (section 2). Its cell power and leakage are below those
of release 1.1, since the recovery stage moved more cells to RVT (84.4%,
with 14.5% LVT and 1.0% SLVT). Port skew and clock slew rose with the new
clock tree and stay within their limits (46.9 ps and 60 ps).

7. DRC over the die
===================

The drc check ran alone on the layout of record 017 for the six seeds of
release 1.1, ``make drc-coverage DRC_SEEDS="1 2 3 6 9 10" DRC_JOBS=6``, each
seed with its own ``--out`` folder, six side by side on one core each, 72 to 79
minutes a seed beside the sign-off run. The report (``build/signoff-drc/coverage.rpt``) gave the
lines below.

::

    die 238.68 x 119.34 um in 24 columns x 12 rows = 288 windows of 9.945 x 9.945 um

      seed  judged   new  coverage    stock  non-stock
         1      58    58     20.1%    28364          0
         2      58    46     36.1%    27427          0
         3      58    27     45.5%    27452          0
         6      58    17     51.4%    27754          0
         9      58    20     58.3%    29019          0
        10      58    14     63.2%    29213          0

    union coverage: 182 of 288 windows, 63.2% (threshold 90%)
    stock rule classes: LIG.LISD.S.7 LIG.S.4-5 M1.S.2 M4.S.3 M4.S.4 M4.S.5 M5.S.5 V0.S.1
        V2.M3.AUX.2 V4.M5.AUX.2 V5.M6.AUX.2 V7.M8.AUX.2
    DRC coverage FAIL

No seed found a marker outside the stock classes, so nothing was fixed. The
six seeds judged 182 windows together, as many as on release 1.1, and 106
windows were never judged; the report lists each with its extent. Of
those, 81 lie in the four window rows over the SRAM row (y below 39.8 um),
where the draws took 15 of 96, and 25 lie above them. The 90% asked for is
not reached, for the cause given in record 016: the draw falls seldom on
the window rows over the SRAMs, and several dozen seeds would be needed, if
the draw reaches those windows at all. The whole sign-off run of section 5
judged 58 windows of its own draw, with no violation, which are not counted
here.

8. Not met, not run
===================

- The drc check's coverage of the die stays at 182 of 288 windows (63.2%)
  over the six seeds, against the 90% asked for (section 7). It is the
  third release that misses it, with 21, 6 and 6 seeds; the cause is the
  sample that the check draws, and it stays open.
- No figure of the sign-off command counts hold buffers. The bound of 1,100
  stands in signoff/pending as a ``tool:`` row, tried again on this run
  (110 figures, none counts them), and ``make check-hold-buffers`` judges
  it: 600.
- Four mutants survive the bench, each argued equivalent from the RTL, the
  same three as in releases 1.0 and 1.1 and one new:

  - 14 (``rtl/depth_scale.sv``, line 102): the depth scaler's first valid
    bit without its reset copies ``in_valid``, which is low through a reset
    of two cycles or more, so it holds 0 after any reset that the block
    gets. Probes in simulation in release 1.0 never saw it differ.
  - 29 (``rtl/densifier.sv``, line 724): a guide word popped with no next
    word ready, as argued in release 1.0, whose probes in simulation never
    saw the case.
  - 90 (``rtl/spot_tracker_writer.sv``, line 622): a redundant term of the
    tracker's trailer load, as argued in release 1.0.
  - 109 (``rtl/spot_tracker_writer.sv``, line 803): ``y_guide_valid`` in
    the enable of the writer's control clock. It is set only by a returning
    guide lookup, which the writer waits for with an element in its y stage
    (``y_valid`` high, a term of the same enable), and it is cleared on the
    edge that moves that element on, so the enable is on whenever the bit
    is high. A probe, an assertion that ``y_guide_valid`` is high only with
    ``y_valid`` high, was added to a scratch copy of the RTL (not
    committed) and held in the 19 runs of ``make sim``, which run the tests of
    the twelve bench runs one by one; weakened to fire on any
    high ``y_guide_valid``, it stopped the workload run, so it was live.

  The sign-off command draws its mutants over the whole RTL, so the
  twelve own mutants of the queue (section 3, all caught) are the test of
  the new logic.
- The rtl check's proof leaves 255 of 48,398 compare points, the
  densifier's interpolation numerator first among them, to 20,000 random
  cycles (section 5).
- The bench's twelve runs take 129 s together, over the 40 s that the
  sign-off command advises, so its gate-level and mutant checks end last,
  42 and 49 minutes into the run.
- The SRAMs have a typical view only, so the SRAM paths, the SRAM share of
  the power figures and the static drop are estimates.
- The retention of queued rows under a stalled sink is argued for ``LANES``
  = 24 only (specification, section 7.7).
- Release 1.1 was built again from its release commit dd95645 in a clean
  checkout with ``make recovery``, beside the sign-off runs. That builds
  release 1.0's layout from synthesis first, which came out at 58,747
  routed cells as record 015 states, and release 1.1 at 547 hold buffers
  as record 016 states. ``make check-frozen-start`` found the committed
  start of the frozen check equal to the cut of the rebuilt release 1.1.
  Release 1.0's own commit 2a3f43c was not built, the sign-off runs of
  releases 1.0 and 1.1 were not repeated, and their DEF files were not
  compared byte for byte with those of records 015 and 016, which are not
  kept.
