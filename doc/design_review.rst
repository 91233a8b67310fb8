.. ============================================================================
.. design_review.rst
.. Faults found in the plan, and their fixes
.. ============================================================================

=================================
tof_depth Depth Processor: Review
=================================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later worked from the
plan and the requirements. The plan of release 1.2, which adds the densifier's
row queue, was reviewed in the same way before its design work, with the
specification and the RTL also at hand (section 5). The plan of release 1.3,
which closes the same RTL at a core clock of 1200 MHz, was reviewed in the
same way (section 6). Every fault below was shown with a concrete case. The
table gives the case, its severity, the fix now in the specification, and the
bench run or flow run that covers it. Bench runs are named by their plusargs
(``test=NAME``), and the tall-frame regression is ``make regression``. Flow
runs are named by their run record.

2. First review
===============

The faults of the first review are listed below.

.. table:: First review

   ==== ========= ========================================== ============================================ ===============================
   ID   Severity  Failing case                               Fix                                          Covered by
   ==== ========= ========================================== ============================================ ===============================
   R1   serious   Two ping-pong band buffers for the guide   One ring of guide bin rows, freed row by     ``make regression`` (480-row
                  strip stall the input every 480-row frame  row. Only the 24 bin rows above a band's     frames: first spot row at 100,
                  and deadlock on a band of over 48 rows     lower spot row keep their bins. No spot      rows down to 477, rows 8 apart,
                                                             rows give a fill value. The densifier        first frame after reset);
                                                             never waits on rows its own backpressure     ``test=workload`` checks that
                                                             holds                                        tready never falls
   R2   serious   A pipeline that advances only on accepted  Every stage has a valid bit and advances     ``test=single``: every output
                  beats holds a frame's last outputs for     every cycle. The latency of a frame's last   of the frame within the bound of
                  the whole 33 ms frame period               outputs is bounded (specification 9.2)       the specification
   R3   serious   A spot list addressed as slot x LANES +    The list holds 512 entries in spot-row and   ``test=events`` (a row of LANES
                  lane leaves rows without lanes and         x order in any split over rows. A row holds  + 1 peaks), ``test=overflow``
                  overflows on legal patterns                at most LANES spots. Excess peaks are        (more than 512 peaks)
                                                             untracked and counted
   R4   serious   A carry-save CORDIC that shifts the        Truncation is defined on resolved values at  CORDIC unit test against the
                  redundant words truncates differently      every iteration; a redundant form must give  specification's sequence on
                  from the model (6 = 3 + 3, 6 >> 2 = 1,     the same results                             100,000 vectors rich in carries
                  but 0 + 0 = 0)                                                                          and with y near zero
   R5   serious   Toggle crossings with one side reset       Four-phase level handshakes. A core reset    ``test=core_reset``,
                  alone give a phantom commit, lose the      starts a refresh. ``ENABLE`` crosses as its  ``test=reg_reset``, and the
                  next one, and tear the status snapshot     own level. A commit while busy is refused.   register-side unit test with
                                                             The snapshot is held until acknowledged      each reset in mid-handshake
   R6   serious   A configuration switched at the next       The core holds the configuration of each     ``test=config`` (heights 32,
                  frame's first beat scales the previous     frame parity, and trailing units use their   48, 32, 16, 328, 328 and
                  frame's last spots and band with the new   data's frame. Bands that the previous frame  three frequencies)
                  values, and reads valley tiles that were   did not write have a mean of zero
                  never written
   R7   moderate  A frame without spots has no beat to       Every frame ends with a trailer that         ``test=dark``
                  carry ``m_spot_tlast``                     carries ``m_spot_tlast``
   R8   moderate  The size estimate leaves no room for       The 52,000 cells are counted as placed.      Cell counts at synthesis and
                  scan, tree and hold buffers, and the SRAM  With LANES at 24 the plan was corrected to   placement in the runs table,
                  input hold costs thousands of buffers      about 56,000 (specification, section 11).    ``make check-size``
                                                             The SRAM clocks are early, so their input
                                                             hold needs few buffers
   R9   moderate  OpenSTA passes no edge through an ICG      The flow's SDC leaves ``scan_en`` free.      Shift-mode hold in the first
                  whose test enable is held at 1, so a flow  The case-analysis modes are for sign-off     routed sign-off run
                  run in the shift mode leaves its flops
                  untimed
   ==== ========= ========================================== ============================================ ===============================

3. Second review
================

The second set of cases is listed below. Each held for the plan.

.. table:: Second review

   ==== ========= ========================================== ============================================ ===============================
   ID   Severity  Failing case                               Fix                                          Covered by
   ==== ========= ========================================== ============================================ ===============================
   S1   serious   A 25-row ring of 8-bit bins cannot keep    Bins are 4 bits, so the ring holds 51 bin    ``make regression`` (a single
                  24 bin rows and also take the rows that    rows. The densifier sends one point per      spot row near the top of a
                  arrive before the lower spot row closes    cycle, so the worst band needs about 40      480-row frame, tready never
                  (spot rows at 23 and 263): deadlock        rows                                         falls)
   S2   serious   A peak that moves down inside the match    Each entry stays open for matching until     ``test=events`` (peaks that
                  window is reported after its lane closes,  the detector has passed cy + window,         move down by 2 rows)
                  so the spot is lost and added again        separately from its lane
   S3   serious   Nothing forms spot rows from new peaks,    A spot row has a band of four rows from its  ``test=events`` (the peaks
                  so peaks 4 rows apart take one lane        base. A new peak outside every band opens a  (200,6), (40,10), (200,14) of a
                  twice                                      row only 11 or more rows from every other    first frame, and a peak 8 rows
                                                             base; otherwise it is untracked              from a spot row)
   S4   serious   New spots early in a frame overwrite       A new spot is admitted only while the new    ``test=overflow`` (a full list
                  unread entries of a full list              list's entries plus the unread old entries   gains 4 spots in each of its
                                                             stay below 512, and the new list is written  first two rows)
                                                             after the old one in the ring
   S5   moderate  ``COMMIT`` and ``ENABLE`` in one write     A rise of the synchronized ``ENABLE`` starts ``test=reg_reset`` (the combined
                  let the first frame start with the old     a refresh before ``s_pixel_tready`` rises,   write with the first beat
                  configuration                              and the staging copy is frozen in the same   already waiting)
                                                             cycle as ``ENABLE`` rises
   S6   moderate  A register reset changes the staging copy  The staging copy is not reset at once. The   ``test=reg_reset`` (reset in
                  while the core captures it                 register side stays silent for three         mid-handshake) and the
                                                             cycles and then loads the defaults           register-side unit test
   ==== ========= ========================================== ============================================ ===============================

4. Review of the changed architecture
=====================================

The specification changed the plan (4-bit guide bins in a 51-row ring, spot
rows as four-row bands, pending lane windows, configuration copies by frame
parity, the refresh on ``ENABLE``), so it was reviewed again in the same way.
The faults found are listed below.

.. table:: Review of the changed architecture

   ==== ========= ========================================== ============================================ ===============================
   ID   Severity  Failing case                               Fix                                          Covered by
   ==== ========= ========================================== ============================================ ===============================
   N1   serious   A single spot row at base 300: no grid row Bin rows that no band can keep are not       ``make regression``, case
                  can be sent before it is written back, so  held, and while a band's lower row is still  ``sparse`` (a single row at 300,
                  bin rows 0 to 50 fill the ring at input    unknown the oldest row is dropped once the   then at 476)
                  row 207 and the input stops for good       ring is full
   N2   moderate  Rows written back while the densifier      Closed in release 1.2. Rows wait in a queue  ``test=config,queue_n2``,
                  fills a tall band have nowhere to go (rows of 12 descriptors, and the densifier loads   ``test=single,queue_worst_short,queue_worst``,
                  at 10, then 300, 311, 322)                 each from the list when a row buffer frees.  ``test=overflow,queue_full_list``,
                                                             The writer waits only on a full queue, which ``test=dark,queue_none_all``, with
                                                             needs a stalled sink (specification 7.5 to   ``tready`` required high in
                                                             7.7, 9.3)                                    every frame
   N3   moderate  A 32-row frame after a 480-row frame whose The bound counts from the later of the       ``test=single``
                  only row is at 476 ends 10,400 cycles      frame's last beat and the previous frame's
                  after its last beat, beyond its bound      last dense beat
   N4   moderate  A spot at the bottom right of one frame    Lanes keep their result in a register and    ``make regression``, case
                  and one at the top left of the next share  take a pending window, which becomes         ``lane_wrap``; lane unit bench
                  lane 0 in consecutive cycles, and the      current on the first beat of the next frame
                  reload after the arbiter misses beat 0
   N5   moderate  A commit during a refresh was refused or   A commit is refused only while               ``test=reg_reset``, register
                  not depending on synchronizer timing that  ``COMMIT_BUSY`` is set; during a refresh it  unit bench (commits swept
                  software cannot see                        waits for the refresh to end                 over refreshes and resets,
                                                                                                          and made before the core
                                                                                                          clock runs)
   N6   minor     A reset pulse shorter than a clock cycle   Reset pins must be held low for two cycles   Bench resets of two cycles
                  is not sampled at all                      of their clock (interface document)
   N7   minor     At the end of the quiet period the staging Defaults are loaded at the end of the quiet  Register unit bench
                  copy was both to take its defaults and to  period, while ``acknowledge`` is still low
                  stay stable under a held request
   ==== ========= ========================================== ============================================ ===============================

5. Review of the densifier row queue
====================================

Release 1.2 keeps the rows that wait for the densifier in a queue of row
descriptors and loads them from the spot list, which closes fault N2. The
faults found in its plan are listed below. The band and fill arithmetic, short
frames under the two-frame rule, the retention of queued rows, the guide value
at write-back, the load on the list port, resets and commits were checked and
held.

.. table:: Review of the densifier row queue

   ==== ========= ========================================== ============================================ ===============================
   ID   Severity  Failing case                               Fix                                          Covered by
   ==== ========= ========================================== ============================================ ===============================
   Q1   serious   Nothing stops a full queue. H = 480, a     The writer waits while the queue is full,    ``test=backpressure,queue_stall``
                  measured row every 11 rows from base 2,    and the input waits behind it. This needs a  (dense sink held low for several
                  and the dense sink holds ``tready`` low    sink that holds ``tready`` low and is listed thousand cycles, a row every 11
                  once band 13 to 24 has started: the guide  among those causes. An assertion stops a     rows: the queue fills, the
                  ring lets the input run to about row 210,  bench run on a push into a full queue        input is held, every output
                  rows at bases 35 to 200 are written back,  (specification 7.5, 9.3)                     exact)
                  and the ninth waiting row (base 123)
                  overflows a queue of eight
   Q2   serious   The frame end overtakes a queued row. Rows The end of a frame's rows passes through the ``test=single,queue_worst_short,queue_worst``
                  at 2, 466 and 477 of a 480-row frame: band queue as a marker behind its last            (back to back 480-row frames
                  2 to 466 runs into the next frame, row 477 descriptor. A lower row counts as known only with rows at 2, 466 and 477)
                  is queued, and the end of the frame's rows once loaded or with the marker at the head,
                  arrives at once. When the band ends, the   and a descriptor is pushed only once its
                  last grid rows are sent from row 466       row's last entry is stored (specification
                  alone, and row 477 stays in a buffer that  7.5)
                  no band frees
   Q3   moderate  The sweep steps over one spot a cycle, so  Queue depth and latency bound are derived    ``test=single,queue_worst_short,queue_worst``
                  clustered spots cost cycles, 198 a grid    from the slowest sweep, which packs up to    (clustered spots, latency bound
                  row with 24 spots a row, four to an        eight spots in an interval with              checked)
                  interval. Rows at 2 and 477 then need      ``MATCH_WINDOW`` = 3 (206 cycles a kept grid
                  about 24,000 cycles after the frame's last row): 12 entries for a worst case of 9, and
                  beat, over the 21,200 of the latency       54 x H + 2,000 cycles (specification 7.6,
                  bound, and seven rows can wait besides the 9.2)
                  two in use
   Q4   minor     A store of g beside the queue takes 8 x 24 g is looked up in the guide ring at          Size table of the specification
                  x 4 = 768 flip-flops, about 2,700 placed   write-back and kept in the entry's bits      (section 11)
                  cells, over the 2,000-cell budget on its   58:55 (specification 4.1, 7.5)
                  own
   ==== ========= ========================================== ============================================ ===============================

6. Review of the 1200 MHz speed grade
=====================================

Release 1.3 signs off one layout at a core clock of 1200 MHz and at
1066.67 MHz, with the RTL, the pins and the outline of release 1.2. A trial
laid out the released RTL at 0.8333 ns (record 018, section 1). Before the
placement's repair 27 endpoints failed, all behind one select register of
the valley estimator whose fanout was buffered as a chain of small
inverters; after the repair none failed. After the trial's clock tree the
worst paths were the densifier's weight path (``stage_2_weight``,
+22.6 ps), the CORDIC's next z of stage 13 (+24.0 ps), the depth scale's
product (+25.7 ps) and the peak detector's column sum (+37.1 ps). No
register stage was therefore added, and the latency of every unit is that
of release 1.2 (specification 9.4). The faults found in the plan are listed
below.

.. table:: Review of the 1200 MHz speed grade

   ==== ========= ========================================== ============================================ ===============================
   ID   Severity  Failing case                               Fix                                          Covered by
   ==== ========= ========================================== ============================================ ===============================
   S1   serious   The plan's power bar is spent before any   The bar is release 1.1's 7.603 mW with only  Record 018: the power goal of
                  logic is added, since release 1.2's 7.220  its switching part (7.510 mW) scaled to 1200 the sign-off runs, 8.203 mW of
                  mW at 1066.67 MHz reads about 8.12 mW at   MHz and its leakage (0.093 mW) kept, 8.542   8.542 at 1200 MHz
                  1200 MHz                                   mW. A stage is split only where the trial    (tof_depth_1200) and 7.312 mW
                                                             shows a failing endpoint, and the power of   of 7.603 at 1066.67 MHz
                                                             each change is read at placement             (tof_depth); no stage was
                                                                                                          added, so the 0.43 mW reserved
                                                                                                          for added stages was not spent;
                                                                                                          the clock tree's power was cut
                                                                                                          in three attempts (record 018,
                                                                                                          section 4)
   S2   moderate  A leakage bar raised with the clock, and   Leakage stays at most 0.093 mW. The          Goals of tof_depth and
                  no power goal at 1066.67 MHz, let a layout configuration at 1066.67 MHz keeps the goals tof_depth_1200 in the sign-off
                  pass both grades while it fails the bars   of release 1.2: 7.603 mW, 0.093 mW of        runs of record 018: leakage
                  of release 1.2                             leakage, 1,990 pixels per 1,000 cycles,      0.0366 mW of 0.093 at 1200 MHz
                                                             setup at least +20 ps and hold at least +5   and 0.0366 mW at 1066.67 MHz,
                                                             ps                                           with the goals of release 1.2
                                                                                                          met at 1066.67 MHz (tof_depth)
   S3   serious   A sign-select lookahead cannot shorten a   One iteration per stage, with                Record 018, sections 1 and 3:
                  CORDIC stage of one iteration, because the parallel-prefix adders written in the RTL or synthesis builds each
                  stage's time is spent in its 23-bit carry  chosen by synthesis                          add-subtract with a carry
                  chain                                                                                   network that follows the
                                                                                                          timing, full-adder chains in
                                                                                                          the early bits and a prefix
                                                                                                          network above them for x and y,
                                                                                                          a full-adder chain for z (+37.8
                                                                                                          ps at placement); no CORDIC
                                                                                                          endpoint fails at any stage;
                                                                                                          the z adders are not
                                                                                                          parallel-prefix, which stays
                                                                                                          open (README); the locked bench
                                                                                                          bit-exact at 0.8333 ns
   S4   moderate  The skew target is loose. The clock tree   A bound of 26 ps. Skew and port skew are     Record 018, section 4: bound of
                  builder's bound of 30 ps gave 47.9 ps of   measured on the trial, and the cause of the  26 ps; the builder holds its
                  measured skew in release 1.2               skew beyond the bound is found               own estimate (17.7 ps) to the
                                                                                                          bound and routing adds the
                                                                                                          rest; the flops' arrivals
                                                                                                          spread over 48.5 ps, at most
                                                                                                          19.1 ps inside a gated subtree;
                                                                                                          port skew 28.6 ps of 41.7 at SS
                                                                                                          in the clocks check of the
                                                                                                          sign-off runs
   S5   minor     The stream outputs' budget is counted from A stream output reaches its pin within about Specification 10.9; the stream
                  the ideal clock edge, while the port       475 ps of the mean clock arrival at the port output budget in the
                  budgets are defined from the mean clock    registers (specification 10.9)               constraints of both modes (sdc
                  arrival at the port registers                                                           check); port paths in the trial
                                                                                                          table (none under 60 ps) and in
                                                                                                          the slack check of the sign-off
                                                                                                          runs of record 018
   S6   minor     A single screen of 650 ps misses the SRAM  The trial table lists registers, SRAM        Trial table by endpoint class
                  inputs and the clock-gate enables, which   inputs, clock-gate enables and ports as      (register, SRAM input,
                  have less time                             classes, each with its budget (specification clock-gate enable, port) in
                                                             10.9)                                        record 018, section 1, before
                                                                                                          and after the repair and after
                                                                                                          the tree
   ==== ========= ========================================== ============================================ ===============================

7. Faults found in release 1.3
==============================

Release 1.3.1 mends the faults below, which were found in release 1.3 with
concrete cases after its sign-off. Each mend changes the RTL or the shift
mode's constraints, and the block was laid out again with all of them
(record 019).

.. table:: Faults found in release 1.3

   ==== ========= ========================================== ============================================ ===============================
   ID   Severity  Failing case                               Fix                                          Covered by
   ==== ========= ========================================== ============================================ ===============================
   D1   serious   A commit sampled 2 to 5 register cycles    A commit is refused only while               Register unit bench, runs
                  after the write that raises ``ENABLE`` is  ``COMMIT_BUSY`` is set. One that meets a     ``register_file`` and
                  refused while ``STATUS`` reads 0, and one  handshake sets a waiting level, read in      ``register_file_request_low``
                  programmed before the core clock runs is   ``STATUS``, and freezes the copy once both
                  refused when the core's request level      levels are low
                  powered up at 1
   D2   moderate  The last untracked peak of a frame,        The update of the stage 2 peak's parity      Spot tracker unit bench, run
                  decided as the next frame starts at once,  always takes place, and a frame start        ``spot_tracker_handover``
                  is lost from the trailer, the count and    clears its own parity after it
                  ``ERRORS``
   D3   serious   With ``LANES`` 35 to 40, rows 11 apart     A peak that can reach the next old row       Spot tracker unit bench, runs
                  and ``MATCH_WINDOW`` = 3, the first peaks  waits until that row is open, and the        ``spot_tracker_close_*``,
                  that can reach the lower row are judged    write-back's guide lookups are pipelined so  ``spot_tracker_wait_40`` and
                  before it is filled, and are untracked for that with both sinks ready no peak waits     ``spot_tracker_wait_24``
                  spacing                                    (specification, section 4.4)
   D4   moderate  The shift mode holds ``scan_en`` at 1, so  The shift mode leaves ``scan_en`` free       ``make check-scan-enable`` and
                  no register behind a clock gate has a                                                   its failing case; sign-off's
                  clock in the timer and no mode times the                                                shift mode
                  paths from ``scan_en``
   ==== ========= ========================================== ============================================ ===============================
