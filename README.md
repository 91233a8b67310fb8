# tof_depth

tof_depth is the spot-illumination indirect time-of-flight depth processor of
a phone application processor. It reads raw four-tap frames (640 pixels wide,
up to 480 rows, two pixels per cycle on a 128-bit AXI4-Stream) from the camera
subsystem's stream DMA, finds and tracks the projected spots, measures each
tracked spot's phase over a 7x7 footprint with a vectoring CORDIC, converts it
to depth at a 0.25 mm LSB, and returns spot records and a dense depth map on a
4x4-pixel grid on two 64-bit AXI4-Streams. It is one flat ASAP7 block at
1066.67 MHz with nine 256x64 SRAMs and 24 footprint lanes.

This repository builds release 1.2. Its densifier keeps written-back spot
rows in a queue of twelve entries and loads each row from the spot list when
a row buffer frees, so the input no longer stops while both output sinks are
ready (specification, sections 7.5 and 9.3). The block is laid out again
from synthesis on the floorplan of release 1.1, with the same pins, pin
order, outline, SRAM places, supply grid and clock plan, and the recovery
stage of release 1.1 follows the route. Releases 1.0 and 1.1 are built from
their release commits, as section "Older releases" describes.

![Routed layout](doc/layout.png)

The layout above is release 1.2, the routed and recovered design of record
017, built from a clean checkout of commit c07c6e0 and built again, equal,
from one of commit 762a09d for the sign-off runs: nine SRAMs in a row along
the south edge, paired back to back, the streams' pins along the north edge
and the register port on the west.

## Targets and results

Each figure names its run. The figures of release 1.2 are from record 017,
the whole sign-off run of signoff/tof_depth.toml with `--record` on a clean
checkout of commit 762a09d, whose layout inputs are those of commit c07c6e0
(the RTL, constraints and flow did not change between them), and from the
project's own checks on the same build. The run with `--release` on the same
build follows the record (section "What is closed and what is open").
Timing rests on the typical-only SRAM model with a 10% derate, and every
SRAM figure is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained input | 1990 pixels per 1000 cycles, lowest over the ready-sink runs | 2,000 (workload 2,000) | record 017, sign-off goals | met |
| `s_pixel_tready` with both sinks ready | high inside every frame of equal height | high in all ready-sink runs, the N2 case included | record 017, sign-off bench | met |
| Latency of a frame's last outputs | 54 x H + 2,000 cycles | at most 23,376 of 27,920 (480 rows) | record 017, sign-off bench | met |
| Bench against the model | bit-exact, 12 runs | 12 of 12 runs pass, 16 of 16 items | record 017, sign-off design and bench | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 90% (18 of 20) | record 017, sign-off mutants | met |
| Mutants in the row queue | every one caught | 12 of 12 | `make mutants-queue` | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 98.7% of branches | record 017, sign-off coverage | met |
| Setup at SS, func and shift | at least +20 ps | func +24.0 ps, shift +6,030 ps | record 017, sign-off slack | met |
| Hold at FF, func and shift | at least +5 ps | +9.1 ps in both modes | record 017, sign-off slack | met |
| Hold buffers | at most 1,100 | 600 | record 017, `make check-hold-buffers` (no sign-off figure counts them) | met (own check) |
| Standard-cell power at full load, TT | at most 7.603 mW | 7.220 mW | record 017, sign-off goals | met |
| Standard-cell leakage at TT | at most 0.093 mW | 0.0279 mW | record 017, sign-off goals | met |
| Clock skew, port skew, clock slew | sign-off limits | clock skew 47.9 ps; port skew 31.7 ps of 46.9 at SS; clock slew 29.9 ps of 60 | record 017, sign-off clocks | met |
| Floorplan of release 1.1 | pins, pin order, outline, M8 and M9 unchanged | 0 changes on pins, pin order, outline, M8 and M9 | record 017, sign-off frozen | met |
| Outline | at most 28,485 um2 | 28,484 um2 (238.68 x 119.34 um) | record 017, sign-off goals | met |
| Placed cells | about 56,000, within 10% | 56,337 (+0.6%) | record 017, `make check-size` | met |
| SLVT share | at most 32% | 1.0% routed (RVT 84.4%, LVT 14.5%) | record 017, `make check-vt` | met |
| Static IR drop | at most 3% per rail | VDD 2.12% (14.8 mV), VSS 2.16% (15.1 mV) | record 017, sign-off ir | met (estimate) |
| Idle power | at most 15% of full load (cells) | 13.8% (1.054 of 7.637 mW) | record 017, scripts/power.py | met (estimate) |
| Quarter-load power | at most 40% of full load | 33.9% (3.882 of 11.438 mW) | record 017, scripts/power.py | met (estimate) |
| DRC and LVS | sign-off | drc 0 violations on the 58 windows of its draw (27,226 markers in the 12 stock classes); LVS pass | record 017, sign-off drc and lvs | met |
| DRC over the die | at least 90% of the 288 windows judged | 182 of 288 (63.2%) over six seeds, no marker outside the stock classes | record 017, `make drc-coverage` | not met (open) |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, power with activity | 6 of 6 committed views equal the rebuilt ones; `make check-views` passes, port arcs within 0.6 ps | record 017, sign-off rebuilt, `make check-views` | met |

The drop is judged with each SRAM at its typical Liberty's power plus the
specification's 1.5 mW, 21.7 mW for the nine, as the sign-off command takes
them.

The planned size is counted after placement and before the clock tree. It
was corrected once, from the first estimate to the size of the design with
the lane count at its lower bound of 24, as review fault R8 requires. The
densifier and the spot tracker hold 673 placed cells more than in release
1.0, within the change's budget of about 2,000, since the guide fetch of
the densifier's row buffers, which the queue replaces, goes. The specification (section
11) breaks the measured size down by unit and by cell class.

| Size | Cells | Run |
|---|---|---|
| First estimate | about 52,000 placed | the plan, before the first synthesis |
| Corrected plan | about 56,000 placed, within 10% | specification, section 11, from the layout of commit 4ef13a8 (56,018 placed) |
| Release 1.0 | 55,326 placed; 58,747 routed, with 1,616 clock-tree and 2,055 hold buffers | record 015 |
| Release 1.2 | 56,337 placed; 58,226 routed, with 1,355 clock-tree and 600 hold buffers | record 017, `make check-size` |

## Release 1.2 beside 1.1 and 1.0

The table sets the figures of release 1.2 beside those of release 1.1 (record
016, the layout of commit 87af141) and release 1.0 (record 015, commit
76c6e87), each from the whole sign-off run of its configuration and the
project's own checks.

| Figure | 1.0 | 1.1 | 1.2 |
|---|---|---|---|
| Input stops with both sinks ready (N2 case) | 8,386 cycles | 8,386 cycles | never |
| Lowest input rate over the ready-sink runs | 1,933 | 1,933 | 2,000 |
| Placed cells | 55,326 | 55,326 | 56,337 |
| Routed standard cells | 58,747 | 57,239 | 58,226 |
| Hold buffers | 2,055 | 547 | 600 |
| Setup at SS, func | +29.7 ps | +23.3 ps | +24.0 ps |
| Hold at FF, func | +8.4 ps | +6.5 ps | +9.1 ps |
| Standard-cell power at full load, TT, sign-off | 7.759 mW | 7.317 mW | 7.220 mW |
| Standard-cell leakage at TT, sign-off | 0.1163 mW | 0.0315 mW | 0.0279 mW |
| Idle over full load, cells | 13.4% | 12.8% | 13.8% |
| Quarter over full load | 33.8% | 33.5% | 33.9% |
| SLVT share | 5.1% | 1.5% | 1.0% |
| Port skew, clock slew | 25.2 ps, 24.0 ps | 25.2 ps, 23.7 ps | 31.7 ps, 29.9 ps |
| Static IR drop, VDD and VSS | 2.12%, 2.18% | 2.11%, 2.17% | 2.12%, 2.16% |

The input rates of releases 1.0 and 1.1 are those of their RTL (commit
25d5b30) run on the bench of release 1.2, which both releases share.

## Older releases

Release 1.0 is the layout of commit 76c6e87, and release 1.1 is that layout
after the recovery, from commit 87af141. Each is built from its own checkout
with that commit's Makefile, configuration and views. The commits below are
those of the releases' records (015 and 016). They add only documents and
the sign-off record to the layout commits, so a run with `--release` can
compare its figures.

    # Release 1.0: layout in build/flow/final/, views in build/views/
    git clone REPOSITORY tof_depth-1.0
    git -C tof_depth-1.0 checkout 2a3f43c
    cd tof_depth-1.0
    make final
    make views check-views
    make signoff
    make signoff SIGNOFF_ARGS=--release

    # Release 1.1: release 1.0 from synthesis, then build/recovery/final/,
    # views in build/views-1.1/
    git clone REPOSITORY tof_depth-1.1
    git -C tof_depth-1.1 checkout dd95645
    cd tof_depth-1.1
    make recovery
    make views-1.1 check-views-1.1
    make signoff SIGNOFF_CONFIGS=tof_depth-recovery
    make signoff SIGNOFF_CONFIGS=tof_depth-recovery SIGNOFF_ARGS=--release

On main, release 1.1's configuration (signoff/tof_depth-recovery.toml) and
views (views/1.1/) are gone, and views/ holds release 1.2's views. Release
1.1's layout is kept only as the cut that the frozen check of release 1.2
starts from, signoff/tof_depth_1.1_frozen.def, written by `make
frozen-start` and checked against a rebuilt 1.1 layout by `make
check-frozen-start FROZEN_FROM=../tof_depth-1.1/build/recovery/final/tof_depth.def`.
A clean checkout of commit dd95645 built both layouts again with `make
recovery` beside the sign-off runs of record 017 (release 1.0 at 58,747
routed cells, release 1.1 at 547 hold buffers, as their records state), and
`make check-frozen-start` found the committed cut equal to the cut of that
rebuilt release 1.1. Their sign-off runs were not repeated then.

Releases 1.0 and 1.1 carry a known weakness that release 1.2 removes: with a
measured spot row near the top of a frame and the next ones far below, the
input stops for thousands of cycles although both sinks are ready (review
fault N2), and the latency bound of their specification, 40 x H + 2,000
cycles, is exceeded with clustered spots (rows at 2 and 477 of a 480-row
frame need about 23,400 cycles after the frame's last beat against 21,200).

## What is closed and what is open

Closed: the specification (doc/specification.rst) with its interface
(doc/interface.rst), review table (doc/design_review.rst) and integration
notes (doc/integration.rst), the bit-exact reference model (model/) with the
row queue model, the full RTL (rtl/), the self-checking bench (tb/) and its
unit benches, the constraints by mode (constraints/), and the flow from
synthesis to a routed and recovered GDS and the hand-off views (flow/), with
scan chains cut from a walk along the clock tree, an early-clocked SRAM row
and stream input gate, clock gates behind gates, timing repair at both
corners, an ECO stage on the extracted layout that also restores port
buffers, and the recovery stage of threshold voltage and hold buffers.

Release 1.2 is signed off. On a clean checkout of commit 762a09d, the
whole sign-off run with `--record` gave SIGNOFF PASS with 30 checks (record
017, figures in runs/signoff.csv from commit 5276fb4), and the run with
`--release` on the same build, at commit 62e299e, gave SIGNOFF PASS with 31
checks, the record's among them, the frozen table and all nine goals met.
The hand-off views pass the rebuilt check and `make check-views`. Two
items stay open below: the drc coverage of the die, which is not met, and
the hold-buffer bound, which is met (600) but judged only by the own check,
since no sign-off figure counts hold buffers.

Review fault N2 is closed, and faults Q1 to Q4 of the row queue's plan are
closed with the runs that the review table names. The project's own checks
pass on the recovered netlist: the scan flush of the 16 chains, the
four-state check of the control outputs, Vt mix, size, hold buffers and
power.

Open, and listed here as weaknesses:

- No figure of the sign-off command counts hold buffers, so the bound of
  1,100 stands in signoff/pending as a `tool:` row and `make
  check-hold-buffers` judges it (600 hold buffers).
- Four mutants survive the bench, each argued equivalent from the RTL
  (record 017, section 8): the depth scaler's first valid bit without its
  reset, which copies a valid that is low through a reset of two cycles or
  more; a guide word popped with no next word ready; a redundant term of
  the tracker's trailer load, these three as in releases 1.0 and 1.1; and
  the writer's guide-valid bit in the enable of its control clock, which is
  high only while an element waits in the writer's y stage, whose valid bit
  is a term of the same enable (a probe of that in a scratch copy held in
  the 19 runs of `make sim`, and fired on the workload run once weakened).
- The drc check's coverage of the die stays under the 90% of windows
  asked for: 182 of 288 windows (63.2%) over six seeds, with no marker
  outside the stock classes (record 017, section 7). The draw falls seldom
  on the window rows over the SRAMs; 1.0 and 1.1 missed it too, with 21
  and six seeds.
- The rtl check's proof of record 017 leaves 255 of 48,398 compare points,
  the densifier's interpolation numerator first among them, to 20,000
  random cycles, so it is not a full proof there.
- The bench's runs take 129 s together, over the 40 s that the
  sign-off command advises, so its gate-level and mutant checks are slow.
- The queue depth and latency bound rest on the row queue model, which
  times the densifier at the grid level with allowances for the write-back,
  the load and the output pipe. The bench's slowest case measured 23,376
  cycles against the bound of 27,920 at 480 rows.
- The retention of queued rows under a stalled sink is argued for `LANES` =
  24 only (specification, section 7.7).
- The power, drop and SRAM timing figures rest on the typical-only SRAM
  model, so they are estimates.

RTL freeze of release 1.2 is declared at commit 74a68f8 (RTL of commit
86e87c1). Two changes followed, each for a reason named in its commit.
Commit 0b2dad0 deepens the row queue from ten to twelve entries, because the
model of section 7.6 of the specification finds nine entries waiting at
worst, which left a margin of one. Commit c07c6e0 reads the queue's head
through a multiplexer of its twelve slots, because the equivalence proof of
CI stopped on a read by the four-bit pointer that can pass the end of the
slots.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/tof_depth.toml --only
lock,design,bench,coverage,mutants`, synthesis, floorplan and placement with
the checks that fail on an unconstrained endpoint, an unmatched constraint,
an illegal macro or an unconnected supply, the equivalence proof of the
placed netlist against the RTL with its failing case (a read past the end
of an array, which stops the proof), `signoff run --early` on the placed
DEF, the floorplan and scan check (scripts/check_floorplan.py) with its
failing case, and the failing cases of the drc coverage report, the
hold-buffer count and the frozen start.

Other targets: `make sim` (the twelve bench runs), `make regression` (480-row
scenes), `make mutants-queue` (the row queue's own mutants), `make final`
(routed database and GDS), `make recovery` (the recovered layout, release
1.2's, in build/recovery/final/), `make views` and `make check-views`
(hand-off views of the recovered layout with the power figures and their
activity), `make views-commit` (renews the abstract, models and constraints
kept in views/), `make signoff` (the sign-off command whole, then the own
checks on the recovered netlist; `SIGNOFF_ARGS=--record` or
`SIGNOFF_ARGS=--release` passes a flag to the sign-off command), `make
checks` (scan flush, four-state outputs, Vt mix, power), `make check-size`,
`make check-hold-buffers`, `make leakage` (leakage of the routed and the
recovered layout at SS and TT), `make frozen-start` and `make
check-frozen-start`, and `make drc-coverage` (the drc check alone over
several seeds, with the windows that they judge together). The layout
stages are redone when their inputs' content or the thread count
(LAYOUT_THREADS, 6 by default) changes.

Needed tools: the sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, where every
tool-specific command of the project lives.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, review table, integration notes |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, unit benches, cell models for simulation |
| model/ | bit-exact reference model, scene and case generator, row queue model |
| tests/cases/ | generated bench cases and the own checks' failing cases |
| constraints/ | SDC by mode: func, shift, and the flow's |
| flow/ | floorplan, power grid, scan, clock, routing, recovery and view scripts and settings |
| views/ | abstract, timing models and constraints of the recovered block, written by `make views` |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, release 1.1's floorplan cut, open items |
| runs/ | table of runs and records of the deciding ones |
| tools/ | tool-specific commands, versions and steps |
