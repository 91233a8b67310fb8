.. ============================================================================
.. 019_repairs.rst
.. Repairs and new layout, release 1.3.1
.. ============================================================================

=====================================
019 Repairs and new layout (1.3.1)
=====================================

Release 1.3.1 mends three defects of the RTL of release 1.3 and the shift
mode's constraints, and lays the block out once with all four changes, on
the floorplan, flow and settings of release 1.3. This record also holds the
run of release 1.3 at 1066.67 MHz with ``--release`` that record 018 left
open (section 6).

1. Commits refused during a handshake
=====================================

A commit was accepted only while the synchronized configuration request and
the acknowledge were both low. A commit written while a refresh handshake
ran (after a rise of ``ENABLE``, after a core reset, or after a register
reset while the core held its request) was therefore refused with
``ERRORS.COMMIT_REFUSED`` while ``STATUS`` read 0, and a commit programmed
before the core clock ran was refused whenever the core's request level had
powered up at 1, so that the core's first refresh fetched the defaults. The
same condition refused a commit in the register cycle between commit-pending
falling and the acknowledge falling.

A commit is now refused only while ``COMMIT_BUSY`` is set. A commit that
meets a handshake sets a waiting level, which ``STATUS.COMMIT_BUSY`` reads
with commit-pending, and the freeze and commit-pending follow once both
handshake levels are low (specification, section 10.4). The mend is one
flop in the register domain.

The register unit bench sweeps commits 2 to 8 register cycles after the
``ENABLE`` write, 2 to 14 after a core reset and 8 to 30 after a register
reset during a refresh, tries the two edge cycles, and programs a commit
before the core clock runs with the core's request level at 1 (run
``register_file``) and at 0 (run ``register_file_request_low``). On the
register file of release 1.3 the two runs fail with 76 and 71 errors
(refused commits 3 to 6 cycles after ``ENABLE``, 9 to 12 after a core
reset, 8 to 28 after a register reset, and the defaults fetched after
power-up in the first run). Both pass on the mended RTL.

2. Untracked peak lost at a frame start
=======================================

The matcher keeps its untracked count and its capacity and spacing flags by
frame parity. A frame start cleared its own parity's count in an ``if``
branch ahead of the update of the other parity, so when the next frame's
first beat came in the cycle in which stage 2 decided the last peak of the
frame before, that peak was lost from the trailer (bits 36:27, 39 and 40),
``UNTRACKED_COUNT`` and ``ERRORS.UNTRACKED``. The update now always takes
place, and the clear of the starting parity follows it. The list room of
each parity had the same shape, its set ahead of the other parity's
decrement, and was changed the same way; no unit case reaches that
coincidence, since a frame cannot start before the frame two before it has
sent its trailer.

The ``handover`` scene of the spot tracker bench (LANES 24, frames back to
back) ends each frame with a full spot row and one peak on row H - 3 that is
untracked for spacing or for capacity, and sweeps its column over both
parities. The bench counts the frame starts that meet such a decision and
fails if there are none. On the matcher of release 1.3 the run fails with 8
errors, 4 frames with untracked 0 where 1 is expected; it passes on the
mended RTL.

3. Old row late for matching
============================

With ``LANES`` 35 to 40, two spot rows 11 apart and ``MATCH_WINDOW`` = 3, the
write-back of the upper row (a rank pass, an emit pass that waited about 7
cycles for each measured entry's guide lookup, a drop pass) and the fill of
the lower row took about 410 cycles, while the first peaks that can reach
the lower row arrive about one input row (320 cycles) after the upper row
closes. Nothing made the matcher wait, so it judged those peaks against the
lower row's base as new candidates, untracked for spacing, and the lower
row's entries were reported lost in every frame.

The mend has two parts. The matcher now holds a peak with y + MATCH_WINDOW
>= b, where b is the base of the next old row of its frame, at the head of
its event queue until that row is open, and holds the input while it waits.
The queue grew from 4 to 16 events for the peaks already on their way, and
the head event and its reach are registers, so that the wait's compare feeds
the clock-gate enables from a register. Second, the write-back no longer
waits for each guide lookup: the writer asks for the values during the rank
pass, up to four on their way, through a lookup pipeline in the densifier
that takes one request a cycle and answers in order, and keeps the values by
element until the entries are stored. The write-back of 40 measured entries
and the fill of the next row then take 201 cycles in the unit bench with
every lookup granted at once, and at most 235 over 30 seeds of the bench's
random lookup delays, so with both sinks ready no peak waits and the input
is not held (specification, section 4.4, whose budget allows 240 cycles).

The ``close_*`` scenes put a row at 21 and one at 32 whose spots move up to
the edge of the window, at LANES 40 (36 and 6 spots, and two full rows),
35 and 24, with every ``MATCH_WINDOW``. The following table gives the runs
on the matcher of release 1.3, on the matcher with its wait alone, and on
the mended RTL.

::

    Run                     Release 1.3             Wait alone                  Mended
    close_40 (36 + 6, w3)   4 peaks untracked,      records right, input held   pass
                            entries LOST            98 cycles
    close_40_w3 (40 + 40)   fails                   input held 265 cycles       pass
    close_35_w3 (35 + 35)   fails                   input held 139 cycles       pass
    close_40_w0, w1, w2     pass                    pass                        pass
    close_24_w3             pass                    pass                        pass

With the lookups pipelined no scene reaches the wait any more. The runs
``spot_tracker_wait_40`` and ``spot_tracker_wait_24`` answer every lookup
32 or 64 cycles late with 10% sink stalls, so that lower peaks wait (388
and 348 cycles); on a copy of the RTL with the wait removed they fail with
115 and 84 errors on wrong records.

The tracker's writer gains 160 registers at LANES 24, the densifier 99 and
the matcher 31, counted from the RTL.

4. Shift mode
=============

Sign-off's shift mode held ``scan_en`` at 1 by case analysis. The sign-off
timer then treats every clock gate's CLK to GCLK arc as constant, so no
register behind a gate had a clock in that mode, and no mode timed the
paths from ``scan_en``. The shift mode now leaves ``scan_en`` free at the
10 ns period with a 3 ns input delay, so that every register is clocked and
the paths from ``scan_en`` to every scan flop enable and clock gate test
enable are timed (specification, section 10.9). The functional mode keeps
``scan_en`` at 0. The layout flow's multicycle of 8 core cycles on
``scan_en`` (6.67 ns for setup) now rests on what sign-off times: 7 ns to
the capturing edge in the shift mode.

``make check-scan-enable`` runs the shift mode in the sign-off's open timer
on the routed DEF at SS (setup) and FF (hold), and fails on an unclocked
register, an untimed input of a clocked register, a ``scan_en`` that reaches
no scan flop or gate enable, or a missed check. The layout's own timer
clocks the registers behind a gate whose test enable is held at 1, so the
check does not run in it. With the shift constraints of release 1.3
(``make check-scan-enable-bad``) it fails with 32,133 untimed register
inputs and no path from ``scan_en``.

::

    Layout                               SS: untimed  paths from scan_en  setup    FF: hold
    1.3 rebuilt, shift of release 1.3    32,133       0                   -        -
    1.3 rebuilt, new shift mode          0            16,323              +5,966.5 +28.4 ps
    1.3.1, new shift mode                0            16,916              +6,001.0 +50.5 ps

5. Layout
=========

The four changes go into one new layout on the floorplan, flow and settings
of release 1.3, from synthesis through the recovery and the slew repair. A
first layout with the repairs read idle standard-cell power at 15.2% of full
load at 1066.67 MHz (``make views``), over the 15% target: its clock tree
took 0.095 mW more in idle than release 1.3's, because about nineteen new
clock gates (the matcher's twelve added queue entries, the densifier's
lookup pipeline and the writer's lookup side) hung on the free-running
clock. They now hang behind one gate of their unit each, as the element
registers of the other units do (specification, section 10.6), and the
layout was made again. The figures below are those of that second layout.

6. Release 1.3 at 1066.67 MHz with ``--release``
================================================

Record 018 left the run of ``signoff/tof_depth.toml`` with ``--release`` on
release 1.3 undone. A clean checkout of commit 90323dc, the last commit of
release 1.3, built the layout with ``make recovery`` and ran ``make
signoff-runs SIGNOFF_CONFIGS=tof_depth SIGNOFF_ARGS=--release``:

::

    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tof_depth: 30 passed; not applicable: lock, antenna, levels, faults

Setup at SS was +125.5 ps, hold at FF +9.8 ps, cell power 7.312 mW and
leakage 0.0366 mW, the figures of record 018. The lock check is not
applicable in a clean checkout, which has no lock beside it.

7. Sign-off of release 1.3.1
============================

A clean checkout of commit d52c062 built the layout with ``make recovery``
and the views with ``make views``. Its layout DEF and netlist are equal byte
for byte to those of the working build, and its eight views to the ones
committed. ``signoff run --record`` with the checks that make the record's
figures (bench, size, placement, routing, power, slack, constrained,
exceptions and goals) wrote runs/signoff.csv for both configurations
(commit f2f5bcc). The checkout was then brought forward to commit f2f5bcc,
which changed no input of the layout, and ``make -j 2 signoff
SIGNOFF_ARGS=--release`` ran both configurations whole with the own checks
beside them.

::

    signoff run signoff/tof_depth_1200.toml --release
    PASS  frozen       5 of 5 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tof_depth_1200: 30 passed; not applicable: lock, antenna, levels, faults

    signoff run signoff/tof_depth.toml --release
    PASS  goals        9 of 9 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS tof_depth: 30 passed; not applicable: lock, antenna, levels, faults

.. table:: Sign-off figures of release 1.3.1

   ================================== ================ ================
   Figure                             1200 MHz         1066.67 MHz
   ================================== ================ ================
   Setup at SS, func                  +24.4 ps         +128.6 ps
   Setup at SS, shift                 +5,958 ps        +5,958 ps
   Hold at FF, func and shift         +9.5 ps          +9.5 ps
   Standard-cell power, full load     7.971 mW         7.105 mW
   Standard-cell leakage              0.0333 mW        0.0332 mW
   Synthesized cells                  55,638           55,638
   Timed endpoints, exceptions        84,996, 5        84,996, 5
   ================================== ================ ================

The exceptions check counts 5 exceptions on 1,000 endpoints, against 6 on
464 in release 1.3. The shift mode's case analysis on ``scan_en`` is gone;
which endpoints the remaining exceptions gained was not traced.

8. Own checks and views
=======================

``make signoff`` ran the project's own checks on the recovered netlist at
each configuration's clock, beside the sign-off runs. Every check passed at
both clocks:

::

    check-scan: PASS, 16 chains of 16400 scan flops, longest 1076, each flushed
    check-xprop: PASS, 7 of 7 control outputs known after reset in 3 of 3 runs
    check-vt: PASS, SLVT 1.3% of 59324 cells (limit 32%), utilization 62.8%
    power: PASS, full 12.71 mW, idle cells 14.1% of full (at most 15%), quarter 34.2% of full (at most 40%), estimates
    power: PASS, full 11.30 mW, idle cells 14.2% of full (at most 15%), quarter 34.3% of full (at most 40%), estimates
    check-size: PASS, 57785 placed cells, +2.8% against the planned 56200 (10% allowed); 59324 routed, with 929 clock-tree and 556 hold buffers
    PASS: 556 hold buffers, at most 1100
    corner SS: 0 register inputs without a timed path
    corner SS: 16919 timed paths from scan_en, worst max slack 5958.1 ps
    corner FF: 0 register inputs without a timed path
    corner FF: 16651 timed paths from scan_en, worst min slack 27.0 ps

The first power line is at 1200 MHz and the second at 1066.67 MHz; the
other checks read the same at both. The unit benches pass 17 of 17 runs
(``make unit``), and the locked bench passes its 19 runs at both periods
(``make sim-all``, with ``GRADE=1066`` for the second).

The views were written by ``make views`` and pass ``make check-views``:
the abstract matches the models and the kit, and every port arc of the
models lies within 0.8 ps of the routed block (setup 0.1 ps, hold 0.0 ps,
clock-to-output 0.8 and -0.4 ps at SS; 0.0, 0.0, 0.4 and -0.2 ps at FF).

9. Size and power
=================

Placed cells by unit, release 1.3 (record 018) beside release 1.3.1 (``make
check-size`` on the release build):

::

   ================== ======== ======== ======== =======
   Unit               1.3      1.3.1    Change   Change
   ================== ======== ======== ======== =======
   lane array           16,926   16,843      -83   -0.5%
   densifier            12,095   12,505     +410   +3.4%
   spot tracker          9,189   10,927   +1,738  +18.9%
   CORDIC                5,723    5,326     -397   -6.9%
   valley estimator      4,650    4,571      -79   -1.7%
   peak detector         3,276    3,257      -19   -0.6%
   configuration         1,462    1,455       -7   -0.5%
   outputs               1,130    1,118      -12   -1.1%
   tap combiner            957      950       -7   -0.7%
   depth scale             826      833       +7   +0.8%
   total placed         56,234   57,785   +1,551   +2.8%
   ================== ======== ======== ======== =======

The spot tracker grows by the matcher's twelve added queue entries with
their muxes and the registered head, and by the writer's lookup side and
its table of returned values; the densifier by its lookup pipeline. The
CORDIC's synthesis came out 397 cells smaller with the same RTL; the other
units change by the placement's repair alone. Routed and recovered, the
layout holds 59,324 cells: 929 clock-tree buffers against 1,134, and 556
hold buffers against 612.

Power split at TT from the hand-off reports (``make views``, estimates, the
SRAM share above all), in mW:

::

    Load     Clock    Clock tree  Registers  Logic   SRAMs   Cells   Idle or quarter over full
    full     1200     2.943       4.121      1.363   4.283   8.426
    idle     1200     1.107       0.046      0.031   0.000   1.184   14.1%
    quarter  1200     1.635       1.249      0.400   1.066   3.284   34.2% (of 12.710 with SRAMs)
    full     1066.67  2.619       3.665      1.214   3.801   7.497
    idle     1066.67  0.987       0.043      0.030   0.000   1.061   14.2%
    quarter  1066.67  1.456       1.113      0.358   0.946   2.927   34.3% (of 11.298 with SRAMs)

The first layout with the repairs, before their gates hung behind their
units' gates, read 1.116 mW of idle clock tree at 1066.67 MHz and idle at
15.2% of 7.837 mW (section 5).

10. Release 1.3.1 beside release 1.3
====================================

The table sets release 1.3.1 beside release 1.3 (record 018) at 1200 MHz,
where the margins are smallest; the README gives both clocks.

.. table:: Release 1.3.1 beside release 1.3 at 1200 MHz

   ============================================== ==================== ====================
   Figure                                         1.3                  1.3.1
   ============================================== ==================== ====================
   Placed cells                                   56,234               57,785
   Routed standard cells                          57,470               59,324
   Clock-tree buffers, hold buffers               1,134, 612           929, 556
   Setup at SS, func                              +21.3 ps             +24.4 ps
   Hold at FF, func                               +9.8 ps              +9.5 ps
   Registers behind clock gates in the shift mode unclocked            clocked
   Standard-cell power at full load, sign-off     8.203 mW             7.971 mW
   Standard-cell leakage, sign-off                0.0366 mW            0.0333 mW
   Idle over full load, cells                     14.1%                14.1%
   SLVT share                                     1.9%                 1.3%
   ============================================== ==================== ====================

11. What failed or was not run
==============================

- The first layout with the repairs missed the idle target at 1066.67 MHz
  (15.2%); the second layout, with the new gates behind their units'
  gates, meets it (section 5).
- The ``writer_hold_no_queue`` mutant of the row queue survived the
  top-level runs named for it once the matcher's wait was in, which holds
  the input in the cases those runs reach. The unit run
  ``spot_tracker_queue_block`` catches it through the matcher's assertion
  ``opening_finds_row_free``; ``make mutants-queue`` now also runs unit runs
  and catches all twelve. Whether wrong records alone, without the
  assertion, would catch it was not checked.
- The list room's change in the matcher (section 2) is reached by no test.
- The write-back budget of 240 cycles is an allowance over the 201 cycles
  measured with every lookup granted at once and the 235 seen with the unit
  bench's random lookup delays; it is not derived from the ring port's
  worst load (section 3).
- The matcher's wait is reached only by the two slow-lookup unit runs, and
  there only on a row still waiting to move into the matcher, not on one
  being filled.
- The drc check was run on release 1.3.1 with its default seed only (58
  windows); the six seeds of records 017 and 018 were not run again.
- No figure of the sign-off command counts hold buffers; the rows of
  signoff/pending stay, and ``make check-hold-buffers`` judges the bound
  (556).
- The clean checkouts have no lock beside them, so the lock check is not
  applicable in their runs; ``signoff lock`` in the working checkout passes.
- The register bench fails with random start-up values
  (``+verilator+rand+reset+2``) on the RTL of release 1.3 and on the mended
  RTL alike, since it assumes zero start-up values.
- The rtl check's proof leaves 270 of 50,048 compare points, the
  densifier's interpolation numerator first among them, to 20,000 random
  cycles, so it is not a full proof there.
- Three mutants survive the bench, the same three as in release 1.3, each
  argued equivalent in record 017 (section 8): 14 in the depth scale, 29 in
  the densifier and 90 in the tracker's writer. The fourth of release 1.3
  (109, the writer's guide-valid bit) is gone with the pipelined lookups.

12. Rebuilt from the committed files
====================================

On a machine with an empty build folder, a working checkout of commit
51df47e ran ``make recovery`` (synthesis to the recovered layout, at the
default LAYOUT_THREADS of 6): 124,069 components in the DEF, and ``make
check-hold-buffers`` counted 556 hold buffers, as in section 8. A clean
checkout of the same commit ran ``.ci/run`` with an empty HOME: 15 of 15
steps passed in 19.6 minutes.

``signoff run signoff/tof_depth.toml -v`` on that layout, before the views
were built, passed 30 checks with lock among them, and failed rebuilt alone,
since build/views/tof_depth.lef did not yet exist; antenna, levels and
faults were not applicable. Its figures equal those of section 7 (setup
+128.6 ps at SS, hold +9.5 ps at FF, shift setup +5,958 ps, cell power
7.105 mW, leakage 0.0332 mW, drop 2.17%, 59,324 placed cells). ``make views
check-views`` then rebuilt the views and passed (power idle 14.2% and
14.1%, quarter load 34.3% and 34.2%, every port arc of both models within
5 ps of the routed block), and ``signoff run --only rebuilt`` with its own
``--out`` passed 8 of 8 items for signoff/tof_depth.toml and for
signoff/tof_depth_1200.toml. The whole run of signoff/tof_depth_1200.toml
was not repeated on this machine.

Of the run's figures, none counts hold buffers (cells_added counts all
59,324 cells against the frozen cut), so the hold-buffer rows of
signoff/pending stay.
