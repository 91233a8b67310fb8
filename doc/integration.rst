.. ============================================================================
.. integration.rst
.. Integration notes for the chip team
.. ============================================================================

======================================
tof_depth Depth Processor: Integration
======================================

1. Block
========

tof_depth is a flat hard block in ASAP7 with an outline of 238.680 x
119.340 um, long edge north. Release 1.3.1, as routed in run record 019,
contains 59,324 standard cells (clock trees and hold buffers included, taps,
fill and decaps not counted), 81.4% of them RVT, 17.2% LVT and 1.3% SLVT,
with 929 clock-tree buffers and 556 hold buffers. Nine ``fakeram_256x64``
SRAMs are placed in a row along the south edge. Signals route on M2 to M7,
and M8 and M9 carry only the supply mesh, so the chip routes nothing over
the block. The register clock runs at 200 MHz. The block abuts the camera
subsystem's stream DMA along its north edge. Ports and registers are
specified in "tof_depth Depth Processor: Interface", sections 1 to 3.

Releases 1.3 and 1.3.1 are each one layout with two speed grades: closed
with the core clock at 1200 MHz (0.8333 ns) and signed off at 1200 MHz and at
1066.67 MHz (0.9375 ns), so a chip on either memory speed takes the same
hardened block ("tof_depth Depth Processor: Specification", section 10.8).
Release 1.3.1 mends three defects of release 1.3's RTL and the shift mode's
constraints, and is laid out again from synthesis on the same floorplan,
with the same flow. Releases 1.0 to 1.3 are built from their release
commits, as the README describes. The figures of this document are those of
release 1.3.1 unless a table names another release.

1.1 Changes for the chip in releases 1.3 and 1.3.1
--------------------------------------------------

Release 1.3.1 changes the following against release 1.3.

- Commits. A commit written while a configuration handshake runs, or before
  the core clock has run through a core reset, is accepted and waits with
  ``STATUS.COMMIT_BUSY`` set, instead of being refused. Software that
  retried a refused commit needs no change.
- Untracked peaks. A frame's last untracked peak is counted in the trailer,
  ``UNTRACKED_COUNT`` and ``ERRORS.UNTRACKED`` also when the next frame
  starts at once.
- Spot rows. A peak that can reach the next old spot row waits until that
  row is open for matching, and the input is held meanwhile. With both sinks
  ready this never happens, for every ``LANES`` from 24 to 40 (this block
  has 24), so the backpressure that a chip sees is that of release 1.3.
- Shift constraints. ``tof_depth_shift.sdc`` leaves ``scan_en`` free, so
  that the chip's timing of the shift mode clocks the registers behind the
  clock gates and times ``scan_en`` (section 5).
- Layout. Pins, pin order, outline, SRAM places and the M8 and M9 supply
  straps are unchanged, as the frozen check of the sign-off runs of record
  019 shows. Cells, wiring and both clock trees are new, so the insertion
  delays of section 3, the timing models and the power figures differ from
  release 1.3's.

Release 1.3 changed the following against release 1.2.

- Pins, outline and supply. The pins, their order along each edge, the
  outline, the SRAM places and the M8 and M9 supply straps are those of
  release 1.2. The frozen check of both sign-off runs of record 018
  compared the layout with a cut of release 1.2's routed layout and found no
  change to the pins, the pin order, the outline and the M8 and M9 layers.
- Clock. The core clock may run at up to 1200 MHz. A chip at 1066.67 MHz
  uses the constraints ``tof_depth_func.sdc``, one at 1200 MHz
  ``tof_depth_1200_func.sdc`` (section 7.1); the register clock, scan
  shift, uncertainties, derates and port budgets are the same at both
  (section 4). Cells, signal wiring and both clock trees are new, so the
  insertion delays of section 3, the timing models and the power figures
  differ from release 1.2's.
- Port arcs. The stream ports keep their budget of 330 ps from the mean
  clock arrival at the port registers at both grades; at 1200 MHz the
  abutting DMA has 833 - 330 = 503 ps less its own clock-to-output and setup
  for its share, against 608 ps at 1066.67 MHz (section 4).
- Power. The block's power at full load is given at both clocks in section
  7.4.
- Latency. Every unit keeps its latency in core cycles, so the output
  latency in cycles and the bound of section 9.2 of the specification, 54 x
  H + 2,000 core cycles, are unchanged; in time they shrink with the period.
- Function. The outputs are bit-exact against the model as in release 1.2,
  at both periods (the locked bench passes at 0.8333 ns and at 0.9375 ns).

1.2 Changes for the chip in release 1.2
---------------------------------------

The stream backpressure is specified in "tof_depth Depth Processor:
Specification", section 9.3. With ``ENABLE`` high, both sinks ready and
frames of equal height, ``s_pixel_tready`` stays high from the first beat of a frame to
its last. In releases 1.0 and 1.1 it could fall inside a frame for about 20
rows although both sinks were ready, when spot rows followed closely after a
tall band (review fault N2). The densifier queues the spot rows that wait
for it, and that case is gone. ``s_pixel_tready`` falls only in the cases
below:

- during a core reset, and until the configuration refresh after it is
  complete,
- between frames while ``CTRL.ENABLE`` is low,
- while an output sink holds its ``tready`` low, once an output FIFO, the
  guide ring, the spot tracker's write-back or the densifier's row queue is
  full, or while a peak waits for the spot tracker's next old row,
- at the first beat of a frame, while the trailing work of the frame two
  before it is still running,
- for one cycle at a frame's last beat, when the source paused before that
  beat and the next frame could not start at once,
- for one cycle after a frame's first beat, when ``ENABLE`` falls as that
  beat is taken (a register reset does the same); the frame then continues
  to its last beat.

The last dense beat and the trailer of a frame of H rows leave within
54 x H + 2,000 core cycles after the later of its own last beat and the
previous frame's last dense beat (specification, section 9.2). Releases 1.0
and 1.1 stated 40 x H + 2,000 cycles, which a 480-row frame with clustered
spots can exceed. With spot rows at 2 and 477 of such a frame, the last
outputs leave about 24,300 cycles after the frame's last beat, where that
bound allows 21,200. A chip that derives a time-out or a buffer size from
this latency must take the new bound.

2. Pins
=======

Every signal pin lies on the north or the west edge, and the south and east
edges carry none. The north pins are M5 shapes of 0.024 x 0.600 um at a
uniform pitch of 0.816 um, in the DMA's pin order from west to east. Their
centres are given below.

.. table:: North edge, M5, west to east

   ====================================== ==================
   Pins                                   x (um)
   ====================================== ==================
   ``s_pixel_tdata[0]`` to ``[127]``      10.380 to 114.012
   ``s_pixel_tuser``                      114.828
   ``s_pixel_tlast``                      115.644
   ``s_pixel_tvalid``                     116.460
   ``s_pixel_tready``                     117.276
   ``core_clk``                           118.092
   ``m_spot_tdata[0]`` to ``[63]``        118.908 to 170.316
   ``m_spot_tlast``                       171.132
   ``m_spot_tvalid``                      171.948
   ``m_spot_tready``                      172.764
   ``m_dense_tdata[0]`` to ``[63]``       173.580 to 224.988
   ``m_dense_tuser``                      225.804
   ``m_dense_tlast``                      226.620
   ``m_dense_tvalid``                     227.436
   ``m_dense_tready``                     228.252
   ====================================== ==================

The west pins are M4 shapes of 0.600 x 0.024 um at a pitch of 0.576 um, above
the SRAM row. Buses run from bit 0 in the north to the highest bit in the
south, and the scan pins alternate by chain.

.. table:: West edge, M4, north to south

   ========================================================= ==================
   Pins                                                      y (um)
   ========================================================= ==================
   ``reg_clk``                                               115.164
   ``reg_rst_n``                                             114.588
   ``reg_req``                                               114.012
   ``reg_write``                                             113.436
   ``reg_addr[0]`` to ``[7]``                                112.860 to 108.828
   ``reg_wdata[0]`` to ``[31]``                              108.252 to 90.396
   ``reg_ack``                                               89.820
   ``reg_rdata[0]`` to ``[31]``                              89.244 to 71.388
   ``core_rst_n``                                            70.812
   ``scan_en``                                               70.236
   ``scan_in[0]``, ``scan_out[0]`` to ``scan_in[15]``,       69.660 to 51.804
   ``scan_out[15]``
   ========================================================= ==================

3. Clocks and resets
====================

The block has two clock inputs, generates no clock and drives none out. Both
trees are built inside the block, so the chip delivers each clock to its pin
only. The insertion delays below are those of the timing models at an input
transition of 20 ps, from the earliest to the latest clock pin inside the
block, SRAMs included, in the models of the routed layout of record 019.

.. table:: Clocks

   ============ ====== ================================ ================ ======================= =======================
   Clock        Pin    Source                           Period           Insertion, SS           Insertion, FF
   ============ ====== ================================ ================ ======================= =======================
   ``core_clk`` north  chip core clock, shared with the 0.8333 ns or     184 to 278 ps           109 to 168 ps
                       stream DMA                       0.9375 ns
   ``reg_clk``  west   configuration bus clock,         5.0 ns           160 to 173 ps           100 to 110 ps
                       asynchronous to ``core_clk``
   ============ ====== ================================ ================ ======================= =======================

Both clock trees are new in release 1.3.1. Against the models of release
1.3 at SS (176 to 274 ps), the core clock's earliest and latest pins come 8
and 4 ps later. The register clock's come 32 and 33 ps earlier (192 to
206 ps in release 1.3); it is asynchronous to the core clock, and its ports
have a budget of 2.5 ns. The core clock's tree is built for 1200 MHz and
serves 1066.67 MHz unchanged.

Both resets are active low and may be asserted and released at any time. Each
pin is sampled by a two-flop synchronizer in its own domain, and every flop of
the block resets synchronously, so a reset takes effect only while its clock
runs. A reset pin must be held low for at least two cycles of its domain's
clock. Either domain can be reset alone, and the behaviour is stated in
"tof_depth Depth Processor: Specification", section 10.

Until the core clock has run through a core reset, ``ERRORS`` bits 1 to 3 and
the registers 0x10 to 0x13 may show any value, and software clears ``ERRORS``
after that reset. A commit written before the core clock runs waits with
``STATUS.COMMIT_BUSY`` set and is applied once the core has been reset with
its clock running.

4. Port timing
==============

The port budgets are external delays measured from the mean clock arrival at
the block's registers. The stream ports of the north edge connect register to
register with the abutting DMA, which must meet its share of the period. The
block's own timing takes every input as driven by a ``BUFx2_ASAP7_75t_L`` and
every output as loaded with 5 fF on the streams and 10 fF elsewhere.

.. table:: Port budgets

   =================================== ============ ====================
   Ports                               Clock        External delay
   =================================== ============ ====================
   ``s_pixel_*``, ``m_spot_*``,        core_clk     330 ps
   ``m_dense_*``
   ``reg_*``                           reg_clk      2.5 ns
   ``core_rst_n``, ``scan_en``,        core_clk     30% of the period
   ``scan_in``, ``scan_out`` 0 to 14
   ``scan_in[15]``, ``scan_out[15]``   reg_clk      30% of the period
   =================================== ============ ====================

In the ``shift`` mode every port has 30% of the 10 ns period.

The budgets are the same at both speed grades; only the core clock's period
differs. A port with 30% of the period therefore has 250 ps at 1200 MHz and
281 ps at 1066.67 MHz. The stream ports' 330 ps are the DMA's share of the
period at both grades, so the block's own share falls from 608 ps to
503 ps at 1200 MHz; the block's stream outputs reach their pins within
about 475 ps of the mean clock arrival at the port registers
("tof_depth Depth Processor: Specification", section 10.9). The port arcs of the two timing models
(section 7.3) hold for either grade, since a model's arcs do not depend on
the period; the top times them against its own clock.

5. Modes and scan
=================

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``,
``scan_en`` is 1 and both clocks run at 10 ns. While ``scan_en`` is 1 every
flop loads its scan input, every clock gate passes its clock (the test enable
of each gate is ``scan_en``), and the SRAMs are not enabled. The constraints
of the shift mode (``tof_depth_shift.sdc``) leave ``scan_en`` free rather
than holding it at 1, since a constant 1 makes each gate's clock arc
constant in the timer, and the registers behind the gates would then have
no clock. They time the paths from ``scan_en`` with 30% of the period (3 ns)
as input delay. The sixteen chains
are listed below, as the scan shift check (``make check-scan``) traced them on
the routed netlist of record 019. The kit's scan flop has an inverting output
only, so the polarity of a chain follows from the number of its flops.

.. table:: Scan chains

   ================== ============ ============ ==================
   Chain              Clock        Flops        ``scan_out``
   ================== ============ ============ ==================
   0 to 3, 6 to 10,   ``core_clk`` 1,076 each   true
   12 and 13
   4, 5, 11 and 14    ``core_clk`` 1,075 each   inverted
   15                 ``reg_clk``  264          true
   ================== ============ ============ ==================

A full load takes 1,076 shift cycles, about 10.8 us at 100 MHz.

6. Supply
=========

6.1 Pins and grid
-----------------

The supply pins are ``VDD`` and ``VSS``, each a set of vertical M9 straps of
1.6 um width that run from y = 2.151 to 117.189 um. The straps of one net are
12.8 um apart, and a strap of the other net lies 3.2 um to its west. Under them
the mesh has horizontal M8 straps of the same width and pitch, vertical M5
straps every 5.4 um, and M1 and M2 rails.

.. table:: M9 supply straps

   ======= ======== ======================== ==========
   Net     Straps   Centres x (um)           Width (um)
   ======= ======== ======================== ==========
   ``VSS`` 19       5.36 + 12.8 k, k = 0..18 1.6
   ``VDD`` 18       8.56 + 12.8 k, k = 0..17 1.6
   ======= ======== ======================== ==========

6.2 Feed from the chip
----------------------

The block is designed for a flip-chip die whose core supply comes down through
copper pillars on a 40 um square array, a fine pitch of the kind that a phone
processor uses over its core, with VDD and VSS on alternate sites. Each rail
then has a pillar every 80 um along x and y and one more at the centre of each
such square, so the nearest pillars of one rail are 57 um apart. The array is
aligned to the block with a VDD pillar at (20, 20) um in block coordinates,
which puts nine pillars of each rail over the block.

A pillar lands on a 20 um pad that is joined to the M9 straps of its own net
below it. The nearest strap of the net is never more than 6.4 um from the
pillar's centre, half the strap pitch, so it always lies under the pad. Drop
analysis feeds each pillar at three points 8 um apart along that strap, which
stands for the length of strap under the pad. The table gives the pillar
centres and the strap that each one feeds.

.. table:: Feed points, block coordinates in um

   ======= ================ ============ ===============
   Net     Pillar (x, y)    Strap x      Points y
   ======= ================ ============ ===============
   ``VDD`` (20, 20)         21.36        12, 20, 28
   ``VDD`` (100, 20)        98.16        12, 20, 28
   ``VDD`` (180, 20)        174.96       12, 20, 28
   ``VDD`` (60, 60)         59.76        52, 60, 68
   ``VDD`` (140, 60)        136.56       52, 60, 68
   ``VDD`` (220, 60)        226.16       52, 60, 68
   ``VDD`` (20, 100)        21.36        92, 100, 108
   ``VDD`` (100, 100)       98.16        92, 100, 108
   ``VDD`` (180, 100)       174.96       92, 100, 108
   ``VSS`` (60, 20)         56.56        12, 20, 28
   ``VSS`` (140, 20)        146.16       12, 20, 28
   ``VSS`` (220, 20)        222.96       12, 20, 28
   ``VSS`` (20, 60)         18.16        52, 60, 68
   ``VSS`` (100, 60)        94.96        52, 60, 68
   ``VSS`` (180, 60)        184.56       52, 60, 68
   ``VSS`` (60, 100)        56.56        92, 100, 108
   ``VSS`` (140, 100)       146.16       92, 100, 108
   ``VSS`` (220, 100)       222.96       92, 100, 108
   ======= ================ ============ ===============

A chip whose pillars land elsewhere on the block must state its own points in
the sign-off configuration's ``[power]`` sources and repeat the drop analysis.

6.3 Static drop
---------------

The static drop is at most 3% of the supply on each rail, and it is judged at
the feed points above with the workload's power at TT (0.70 V, 25 C). The
limit covers the block alone, from the feed points to the cells. The drop in
the package, the pillars and any chip wiring above M9 comes on top and belongs
to the chip's own budget.

.. table:: Static drop at the feed points

   ======= =============== ======================== ============================= ========
   Rail    Release         Block power              Worst drop                    Limit
   ======= =============== ======================== ============================= ========
   ``VDD`` 1.3.1, 1200 MHz 32.30 mW                 16.6 mV (2.37%)               3%
   ``VSS`` 1.3.1, 1200 MHz 32.30 mW                 17.0 mV (2.43%)               3%
   ``VDD`` 1.3, 1200 MHz   32.52 mW                 16.6 mV (2.37%)               3%
   ``VSS`` 1.3, 1200 MHz   32.52 mW                 17.0 mV (2.42%)               3%
   ======= =============== ======================== ============================= ========

The drop check takes each SRAM at its typical Liberty's power under the
workload plus the specification's 1.5 mW at 1066.67 MHz, or 1.69 mW at
1200 MHz, which is more than one access a cycle would give. The figures are
therefore estimates, and pessimistic in this respect. Those of release 1.3.1
are from the whole sign-off run of ``tof_depth_1200`` in record 019, whose
drop is the larger of the two grades', and the worst drop lies at the
SRAMs of the peak detector's line buffers:
``u_peak_detector.line_buffer_2`` at (72.1, 23.3) um on ``VDD`` and
``u_peak_detector.line_buffer_0`` at (24.5, 22.9) um on ``VSS``.

7. Hand-off views
=================

7.1 Files
---------

``make views`` writes the views below into ``build/views/`` from the routed
database. The abstract, both timing models, both constraint files and the
power report are also kept in ``views/`` in the repository. Each of them opens
with a line saying that make writes it, and the sign-off run compares it with
the one just built. Text files must be equal, and Liberty figures may differ
by 1% or 0.5 ps. ``make views-commit`` copies the eight files from
``build/views/`` into ``views/`` and is run with every layout of record. The
GDS, DEF, netlist, SPEF, activity files and bench logs are never committed.
The files in ``views/`` are those of release 1.3.1, written from the routed
layout of record 019. The views of releases 1.0 to 1.3 are built from their
release commits.

.. table:: Views

   ================================= ================================================= =========================== =========
   File                              Content                                           Corner                      views/
   ================================= ================================================= =========================== =========
   ``tof_depth.gds``                 layout with the cells merged, SRAMs empty                                     no
   ``tof_depth.def``                 routed layout                                                                 no
   ``tof_depth.lef``                 abstract, pins open and every layer in use closed                             yes
   ``tof_depth.v``                   routed netlist with scan chains                                               no
   ``tof_depth.spef``                extracted parasitics                              one set for both corners    no
   ``tof_depth_func.sdc``            functional constraints at 1066.67 MHz             written at SS               yes
   ``tof_depth_1200_func.sdc``       functional constraints at 1200 MHz                written at SS               yes
   ``tof_depth_shift.sdc``           scan shift constraints                            written at SS               yes
   ``tof_depth_slow.lib``            timing model, library ``tof_depth_slow``          SS, 0.63 V, 100 C           yes
   ``tof_depth_fast.lib``            timing model, library ``tof_depth_fast``          FF, 0.77 V, 0 C             yes
   ``tof_depth_power.rpt``           power report of the three loads at 1066.67 MHz    TT, 0.70 V, 25 C            yes
                                     (section 7.4)
   ``tof_depth_1200_power.rpt``      the same at 1200 MHz                              TT, 0.70 V, 25 C            yes
   ``power_1066/``, ``power_1200/``  power report, activity and bench logs of the      TT, 0.70 V, 25 C            no
                                     three loads at each clock
   ================================= ================================================= =========================== =========

The three SDC files are the modes' constraints as sign-off reads them, written
out on the routed block, so that the register from whose clock arrival the
port budgets are measured is named and the files need no further script.

7.2 Timing models
-----------------

Each timing model is written in a session with its corner alone, from the
layout flow's constraints with ``scan_en`` free, so that the scan ports keep
their arcs. The input driving cells are left out, since their delay would be
counted into every arc. The models carry the internal clock insertion delay
and are meant for propagated clocks. They hold no timing exception, since the
crossings between the two clocks lie inside the block and are bounded in its
own sign-off. Scan enable's arcs are written without the flow's multicycle
on it, and a top applies its own test constraints to them. The models do
not depend on the core clock's period and serve both speed grades.

The models are meant for a top that applies the block's derates of 5% to
cell and net delays. Their clock-to-output arcs are written without that
derate and take it at the top, as any cell does. Their setup and hold arcs
already include it, because a derate of delays does not act on timing checks.

7.3 Checks
----------

``make check-views`` reads the views back. The abstract is read with the
kit's technology LEF and compared with the outline of the routed DEF and with
the ports of both timing models. Both models are timed in a small top, where
the fast one must give the smaller clock-to-output. Each model is then timed
port by port against the routed block with its extracted wires and that
corner's Liberty alone. Every port is given a zero external delay against each
clock in turn, with no uncertainty and the block's loads and derates, and
every setup, hold and clock-to-output arc must lie within 5 ps of the block's.
The table gives the largest difference of each kind on the routed layout of
record 019.

.. table:: Port arcs of the models against the routed block

   ========================== ============ ==================== ====================
   Arc                        Arcs         Slow                 Fast
   ========================== ============ ==================== ====================
   input setup                150          0.1 ps               0.0 ps
   input hold                 150          0.0 ps               0.0 ps
   clock-to-output, latest    183          0.8 ps               0.4 ps
   clock-to-output, earliest  183          -0.4 ps              -0.2 ps
   ========================== ============ ==================== ====================

``make check-views-bad`` shows the checks failing: once with the slow model
in place of the fast one, and once with the slow model's setup arc at
``s_pixel_tvalid`` moved 10 ps later.

7.4 Power
---------

``make power-handoff``, which ``make views`` includes, measures the three
power figures at TT, 0.70 V, 25 C on the routed netlist with its extracted
wires, at each speed grade's clock. The activity of each load is a SAIF file
traced from the testbench on that netlist over a window of the run at that
clock, and each power report (``power_1066/power.rpt`` and
``power_1200/power.rpt``, kept as ``tof_depth_power.rpt`` and
``tof_depth_1200_power.rpt``) names the run, its case, seed, plusargs and
window. The activity files and the logs of the traced runs lie beside it.
The figures of release 1.3.1 below are from ``make views`` on the build of
record 019.

.. table:: Activity of the three loads

   ======== =========== ======== ===== ============================= ==================
   Load     Bench run   Case     Seed  Window                        Activity file
   ======== =========== ======== ===== ============================= ==================
   full     workload    workload 1     40,959 cycles                 ``full.saif``
   idle     idle        single   1     5,999 cycles                  ``idle.saif``
   quarter  quarter     quarter  1     122,876 cycles                ``quarter.saif``
   ======== =========== ======== ===== ============================= ==================

The windows hold the same cycles at both clocks. The split below gives
release 1.3.1 at both clocks first. The rows of release 1.3 are those of its
record (018), from its own hand-off reports. The clock tree
holds the buffers and clock gates on clock nets with the wires they drive,
and the registers hold the flops with their clock pins. The SRAM share is an
estimate of 1.5 mW per SRAM at one access a cycle at 1066.67 MHz (1.69 mW at
1200 MHz), scaled by the share of cycles with its chip enable high, so every
total is an estimate too.

.. table:: Power by kind, in mW

   ========= ======================= =========== ========== ======= ================ =======
   Load      Release, clock          Clock tree  Registers  Logic   SRAMs (estimate) Total
   ========= ======================= =========== ========== ======= ================ =======
   full      1.3.1, 1200 MHz         2.943       4.121      1.363   4.283            12.710
   idle      1.3.1, 1200 MHz         1.107       0.046      0.031   0.000            1.184
   quarter   1.3.1, 1200 MHz         1.635       1.249      0.400   1.066            4.350
   full      1.3.1, 1066.67 MHz      2.619       3.665      1.214   3.801            11.298
   idle      1.3.1, 1066.67 MHz      0.987       0.043      0.030   0.000            1.061
   quarter   1.3.1, 1066.67 MHz      1.456       1.113      0.358   0.946            3.873
   full      1.3, 1200 MHz (018)     3.182       4.116      1.378   4.283            12.959
   idle      1.3, 1200 MHz (018)     1.145       0.046      0.035   0.000            1.227
   quarter   1.3, 1200 MHz (018)     1.707       1.249      0.409   1.066            4.431
   full      1.3, 1066.67 MHz (018)  2.832       3.661      1.227   3.801            11.520
   idle      1.3, 1066.67 MHz (018)  1.021       0.044      0.035   0.000            1.100
   quarter   1.3, 1066.67 MHz (018)  1.520       1.113      0.366   0.946            3.945
   ========= ======================= =========== ========== ======= ================ =======

In release 1.3.1, idle standard-cell power is 14.1% of the cells' full-load
power of 8.426 mW at 1200 MHz and 14.2% of 7.497 mW at 1066.67 MHz (at most
15%), and quarter-load power 34.2% and 34.3% of full load (at most 40%).
Against release 1.3 the clock tree spends less at full load and at idle
(929 clock-tree buffers against 1,134), and the new logic of the repairs
hangs behind clock gates of its unit, so that it does not clock in idle.
Standard-cell leakage at full load is 0.033 mW, against 0.036 mW in release
1.3. The tree is built for 1200 MHz, with the chains of buffers that feed
one gate alone moved below their gates.

These figures trace the bench's workload run on the routed netlist. The
sign-off command's power check simulates its own workload window and reads
less: 7.971 mW of standard-cell power at full load at 1200 MHz and
7.105 mW at 1066.67 MHz (record 019, section 7). The power goals of the
sign-off configurations are judged on the sign-off command's figures.

8. SRAM models
==============

The ``fakeram_256x64`` SRAMs have an abstract and a typical Liberty view only.
The kit holds no layout for them, so their cells in the GDS are empty and must
be replaced by the memory's layout before the chip's DRC and LVS. Their delays
carry a derate of 10% at every corner, twice that of the standard cells, and
the same typical view serves both timing models. Every path through an SRAM in
the slow and fast models, and every SRAM power figure in section 6.3, is
therefore an estimate.

9. Known limitations
====================

The limitations below are also listed in the README.

- Three mutants of the RTL survive the bench, each argued equivalent from
  the RTL in section 8 of record 017: the depth scaler's first valid bit
  without its reset, a guide word popped with no next word ready, and a
  redundant term of the tracker's trailer load. The fourth of releases 1.2
  and 1.3, the writer's guide-valid bit, is gone with the pipelined guide
  lookups. None lies in the row queue, whose twelve own mutants are all
  caught.
- The SRAMs have a typical view only, so every path through an SRAM, the
  SRAM share of the power figures and the static drop are estimates
  (section 8).
- The sign-off command's DRC judges a sample of the die's 10 um windows in
  each run. Release 1.3 was judged on 182 of the 288 windows (63.2%) over
  six seeds (record 018), against the 90% asked for; release 1.3.1, with
  the same cells, deck and floorplan, was judged on the default seed's 58
  windows only (record 019). No seed found a marker
  outside the stock classes. The chip's own DRC must cover the rest, the
  window rows over the SRAMs above all.
- The CORDIC's z add-subtracts are chains of full adders, not the
  parallel-prefix adders that the review of the 1200 MHz plan asks for;
  they meet the clock with margin (record 018). The CORDIC's RTL is the
  same in release 1.3.1.
