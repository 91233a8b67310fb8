# tof_depth

tof_depth is the spot-illumination indirect time-of-flight depth processor of
a phone application processor. It reads raw four-tap frames (640 pixels wide,
up to 480 rows, two pixels per cycle on a 128-bit AXI4-Stream) from the camera
subsystem's stream DMA, finds and tracks the projected spots, measures each
tracked spot's phase over a 7x7 footprint with a vectoring CORDIC, converts it
to depth at a 0.25 mm LSB, and returns spot records and a dense depth map on a
4x4-pixel grid on two 64-bit AXI4-Streams. It is one flat ASAP7 block with
nine 256x64 SRAMs and 24 footprint lanes.

This repository builds release 1.3.1, a repair of release 1.3, the 1200 MHz
speed grade. One layout serves two grades: it is closed with the core clock
at 1200 MHz (0.8333 ns) and signed off at 1200 MHz under
signoff/tof_depth_1200.toml and at 1066.67 MHz (0.9375 ns) under
signoff/tof_depth.toml, with release 1.2's limits and goals, so a chip on
either memory speed takes the same hardened block (specification, section
10.8). Release 1.3.1 mends three defects of release 1.3's RTL and the shift
mode's constraints (record 019):

- a commit written while a configuration handshake runs, or before the core
  clock has run, waits with `COMMIT_BUSY` set instead of being refused;
- a frame's last untracked peak is counted when the next frame starts at once;
- a peak that can reach the next old spot row waits until that row is open
  for matching, and the write-back's guide lookups are pipelined, so that
  with both sinks ready no peak waits for any `LANES` from 24 to 40;
- the shift mode leaves `scan_en` free, so that sign-off clocks the
  registers behind the clock gates and times the paths from `scan_en`.

The block is laid out again from synthesis on the floorplan, flow and
settings of release 1.3: the pins, pin order, outline, SRAM places and M8
and M9 supply straps are those of release 1.2, as the frozen check shows.
No script or patch of an ECO or metal change is specific to release 1.3's
layout, so none is left out of the build. Releases 1.0 to 1.3 are built
from their release commits, as section "Older releases" describes.

![Routed layout](doc/layout.png)

The layout above is release 1.3.1, the routed and recovered design of record
019, drawn from a build whose DEF is equal byte for byte to that of the clean
checkout of commit d52c062: nine SRAMs in a row
along the south edge, paired back to back, the streams' pins along the north
edge and the register port on the west.

## Targets and results

Each figure names its run. The figures of release 1.3.1 are from record
019, on one build in a clean checkout of commit d52c062, brought forward
to commit f2f5bcc for the runs with `--release` without a change to any
input of the layout: the
sign-off record of both configurations (`signoff run --record` with the
checks that make its figures), the whole sign-off runs of
signoff/tof_depth_1200.toml and signoff/tof_depth.toml with `--release`
and the project's own checks (`make -j 2 signoff SIGNOFF_ARGS=--release`).
Timing rests on the typical-only SRAM model with a 10% derate, and every
SRAM figure is an estimate.

The targets of the 1200 MHz grade are the specification's (section 10.8)
and signoff/tof_depth_1200.limits.toml's; those of the 1066.67 MHz grade are
release 1.0's limits with release 1.2's goals, on the same layout.

| Target | 1200 MHz: required | 1200 MHz: measured | 1066.67 MHz: required | 1066.67 MHz: measured | Run | State |
|---|---|---|---|---|---|---|
| Sustained input, lowest over the ready-sink runs | 1,990 pixels per 1,000 cycles | 2,000 | 1,990 | 2,000 | record 019, sign-off goals | met |
| Bench against the model, bit-exact | 12 runs | 12 of 12, 16 of 16 items | 12 runs | 12 of 12, 16 of 16 items | record 019, sign-off bench | met |
| Unit benches, the repairs' cases among them | every run | 17 of 17 | the same | the same | record 019, `make unit` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93.3%, 95% | the same | 93.3%, 95% | record 019, sign-off mutants | met |
| Coverage | 90% of lines and branches | 99.7%, 98.7% | the same | 99.7%, 98.7% | record 019, sign-off coverage | met |
| Setup at SS, func | at least +17 ps | +24.4 ps | at least +20 ps | +128.6 ps | record 019, sign-off slack and goals | met |
| Setup at SS, shift, every register clocked and `scan_en` timed | at least +17 ps | +5,958 ps | at least +20 ps | +5,958 ps | record 019, sign-off slack and goals, `make check-scan-enable` | met |
| Hold at FF, func and shift | at least +5 ps | +9.5 ps | at least +5 ps | +9.5 ps | record 019, sign-off slack and goals | met |
| Standard-cell power at full load, TT | at most 8.542 mW | 7.971 mW | at most 7.603 mW | 7.105 mW | record 019, sign-off goals | met |
| Standard-cell leakage at TT | at most 0.093 mW | 0.0333 mW | at most 0.093 mW | 0.0332 mW | record 019, sign-off goals | met |
| Clock skew, port skew at SS, clock slew at TT | sign-off limits (port skew 41.7 ps) | 45.4 ps; 23.1 ps; 41.1 ps of 60 | sign-off limits (port skew 46.9 ps) | 45.4 ps; 23.1 ps; 41.1 ps of 60 | record 019, sign-off clocks | met |
| Frozen floorplan of release 1.2 | pins, pin order, outline, M8 and M9 unchanged | 0 changes | the same | 0 changes | record 019, sign-off frozen | met |
| Outline | at most 28,485 um2 | 28,484 um2 | at most 28,485 um2 | 28,484 um2 | record 019, sign-off goals | met |
| Static IR drop | at most 3% per rail | VDD 2.37% (16.6 mV), VSS 2.43% (17.0 mV) | at most 3% per rail | VDD 2.11% (14.8 mV), VSS 2.17% (15.2 mV) | record 019, sign-off ir | met (estimate) |
| DRC and LVS | sign-off | drc 0 violations in 58 windows; LVS pass | sign-off | drc 0 violations in 58 windows; LVS pass | record 019, sign-off drc and lvs | met |
| DRC over the die | at least 90% of 288 windows | release 1.3: 182 of 288 (63.2%) over six seeds, no marker outside the stock classes; release 1.3.1: 58 windows of the default seed | the same layout |  | records 018 and 019 | not met (open) |
| Hold buffers | at most 1,100 | 556 | at most 1,100 | 556 | record 019, `make check-hold-buffers` (no sign-off figure counts them) | met (own check) |
| Idle power | at most 15% of full load (cells) | 14.1% (1.184 of 8.426 mW) | at most 15% | 14.2% (1.061 of 7.497 mW) | record 019, scripts/power.py, `make views` | met (estimate) |
| Quarter-load power | at most 40% of full load | 34.2% (4.350 of 12.710 mW) | at most 40% | 34.3% (3.873 of 11.298 mW) | record 019, scripts/power.py, `make views` | met (estimate) |
| SLVT share | at most 32% | 1.3% (RVT 81.4%, LVT 17.2%) | the same layout |  | record 019, `make check-vt` | met |
| Placed cells | about 56,200, within 10% | 57,785 (+2.8%) | the same layout |  | record 019, `make check-size` | met |
| Scan flush and four-state outputs | every chain; control outputs known | 16 chains flushed; 7 of 7 outputs | the same | the same | record 019, `make checks` | met |
| Hand-off views | LEF, Liberty SS and FF, SDC of both clocks and shift, power at both clocks | 8 of 8 committed views equal the rebuilt ones; `make check-views` passes, port arcs within 0.8 ps | the same |  | record 019, sign-off rebuilt, `make check-views` | met |

The drop is judged with each SRAM at its typical Liberty's power plus the
specification's 1.5 mW at 1066.67 MHz, or 1.69 mW at 1200 MHz, as the
sign-off command takes them.

The planned size is counted after placement and before the clock tree.
Release 1.3 planned it anew from its trial, the RTL of release 1.2 placed at
0.8333 ns (specification, section 11). The repairs of release 1.3.1 add
about 1,550 placed cells, 1,738 of them in the spot tracker and 410 in the
densifier, against the placement's own changes elsewhere.

| Size | Cells | Run |
|---|---|---|
| First estimate | about 52,000 placed | the plan, before the first synthesis |
| Corrected plan | about 56,000 placed, within 10% | specification, section 11, from the layout of commit 4ef13a8 (56,018 placed) |
| Release 1.0 | 55,326 placed; 58,747 routed, with 1,616 clock-tree and 2,055 hold buffers | record 015 |
| Release 1.2 | 56,337 placed; 58,226 routed, with 1,355 clock-tree and 600 hold buffers | record 017 |
| Plan of release 1.3 | about 56,200 placed, within 10% | record 018, the placed trial (56,234) |
| Release 1.3 | 56,234 placed; 57,470 routed, with 1,134 clock-tree and 612 hold buffers | record 018, `make check-size` |
| Release 1.3.1 | 57,785 placed; 59,324 routed, with 929 clock-tree and 556 hold buffers | record 019, `make check-size` |

## Release 1.3.1 beside 1.3

The table sets release 1.3.1 beside release 1.3 (record 018) at both clocks.

| Figure | 1.3 at 1200 MHz | 1.3.1 at 1200 MHz | 1.3 at 1066.67 MHz | 1.3.1 at 1066.67 MHz |
|---|---|---|---|---|
| Lowest input rate over the ready-sink runs | 2,000 | 2,000 | 2,000 | 2,000 |
| Placed cells | 56,234 | 57,785 | 56,234 | 57,785 |
| Routed standard cells | 57,470 | 59,324 | 57,470 | 59,324 |
| Clock-tree buffers | 1,134 | 929 | 1,134 | 929 |
| Hold buffers | 612 | 556 | 612 | 556 |
| Setup at SS, func | +21.3 ps | +24.4 ps | +125.5 ps | +128.6 ps |
| Setup at SS, shift | +5,985 ps, registers behind gates unclocked | +5,958 ps | the same | +5,958 ps |
| Hold at FF, func | +9.8 ps | +9.5 ps | +9.8 ps | +9.5 ps |
| Standard-cell power at full load, TT, sign-off | 8.203 mW | 7.971 mW | 7.312 mW | 7.105 mW |
| Standard-cell leakage at TT, sign-off | 0.0366 mW | 0.0333 mW | 0.0366 mW | 0.0332 mW |
| Idle over full load, cells | 14.1% | 14.1% | 14.2% | 14.2% |
| Quarter over full load | 34.2% | 34.2% | 34.2% | 34.3% |
| SLVT share | 1.9% | 1.3% | 1.9% | 1.3% |
| Clock skew, port skew, clock slew | 45.0 ps, 28.6 ps, 39.2 ps | 45.4 ps; 23.1 ps; 41.1 ps of 60 | 45.0 ps, 28.6 ps, 39.2 ps | 45.4 ps; 23.1 ps; 41.1 ps of 60 |
| Static IR drop, VDD and VSS | 2.37%, 2.42% | VDD 2.37% (16.6 mV), VSS 2.43% (17.0 mV) | 2.12%, 2.16% | VDD 2.11% (14.8 mV), VSS 2.17% (15.2 mV) |

## Release 1.3 beside 1.2

Kept from release 1.3's README, for comparison. The table sets release 1.3 beside release 1.2 (record 017, the layout of
commit c07c6e0) at both clocks. Release 1.2 was signed off at 1066.67 MHz
only; its figures at 1200 MHz are not measured.

| Figure | 1.2 at 1066.67 MHz | 1.3 at 1200 MHz | 1.3 at 1066.67 MHz |
|---|---|---|---|
| Input stops with both sinks ready (N2 case) | never | never | never |
| Lowest input rate over the ready-sink runs | 2,000 | 2,000 | 2,000 |
| Placed cells | 56,337 | 56,234 | 56,234 |
| Routed standard cells | 58,226 | 57,470 | 57,470 |
| Clock-tree buffers | 1,355 | 1,134 | 1,134 |
| Hold buffers | 600 | 612 | 612 |
| Setup at SS, func | +24.0 ps | +21.3 ps | +125.5 ps |
| Hold at FF, func | +9.1 ps | +9.8 ps | +9.8 ps |
| Standard-cell power at full load, TT, sign-off | 7.220 mW | 8.203 mW | 7.312 mW |
| Standard-cell leakage at TT, sign-off | 0.0279 mW | 0.0366 mW | 0.0366 mW |
| Idle over full load, cells | 13.8% | 14.1% | 14.2% |
| Quarter over full load | 33.9% | 34.2% | 34.2% |
| SLVT share | 1.0% | 1.9% | 1.9% |
| Clock skew, port skew, clock slew | 47.9 ps, 31.7 ps, 29.9 ps | 45.0 ps, 28.6 ps, 39.2 ps | 45.0 ps, 28.6 ps, 39.2 ps |
| Static IR drop, VDD and VSS | 2.12%, 2.16% | 2.37% (16.6 mV), 2.42% (17 mV) | 2.12% (14.8 mV), 2.16% (15.1 mV) |

## Release 1.2 beside 1.1 and 1.0

Kept from release 1.2's README, for comparison.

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

Each release is built from its own checkout with that commit's Makefile,
configuration and views, and is checked against the lock of its own time:
the limits and bench that its commit holds. Release 1.3 is the layout of
commit 731e6fa; its last commit 90323dc adds only documents, views and the
sign-off record. With `--release`, tof_depth_1200 gave SIGNOFF PASS on the
build of record 018 at commit 95d3b57, and tof_depth on a clean checkout of
commit 90323dc (record 019, section 6). Release 1.2 is the layout of
commit c07c6e0; its release commit 78fa6e7 adds only documents and the
sign-off record, so a run with `--release` can compare its figures. Release
1.0 is the layout of commit 76c6e87, and release 1.1 is that layout after
the recovery, from commit 87af141; the commits below are those of their
records (015 and 016).

    # Release 1.3: layout in build/recovery/final/, views in build/views/
    git clone REPOSITORY tof_depth-1.3
    git -C tof_depth-1.3 checkout 90323dc
    cd tof_depth-1.3
    make recovery
    make views check-views
    make signoff SIGNOFF_ARGS=--release

    # Release 1.2: layout in build/recovery/final/, views in build/views/
    git clone REPOSITORY tof_depth-1.2
    git -C tof_depth-1.2 checkout 78fa6e7
    cd tof_depth-1.2
    make recovery
    make views check-views
    make signoff
    make signoff SIGNOFF_ARGS=--release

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

On main, the configurations judge release 1.3.1's layout:
signoff/tof_depth.toml does so at 1066.67 MHz with release 1.2's goals, and
views/ holds release 1.3.1's views. Release 1.2's layout is kept only as the
cut that the frozen check of releases 1.3 and 1.3.1 starts from,
signoff/tof_depth_1.2_frozen.def, written by `make frozen-start` and checked
against a rebuilt 1.2 layout by `make check-frozen-start
FROZEN_FROM=../tof_depth-1.2/build/recovery/final/tof_depth.def`. A clean
checkout of commit 78fa6e7 built that layout again with `make recovery`
(58,226 routed cells, as record 017 states), and `make check-frozen-start`
found the committed cut equal to the cut of it, when the cut was made
(commit 4828524) and again beside the runs of record 018; its sign-off runs
were not repeated.

Releases 1.0 and 1.1 carry a known weakness that release 1.2 removed: with
a measured spot row near the top of a frame and the next ones far below,
the input stops for thousands of cycles although both sinks are ready
(review fault N2), and the latency bound of their specification, 40 x H +
2,000 cycles, is exceeded with clustered spots.

## What is closed and what is open

Closed: the specification (doc/specification.rst) with its interface
(doc/interface.rst), review table (doc/design_review.rst) and integration
notes (doc/integration.rst), the bit-exact reference model (model/) with the
row queue model, the full RTL (rtl/), the self-checking bench (tb/) and its
unit benches, the constraints by mode with one period per speed grade
(constraints/), and the flow from synthesis to a routed and recovered GDS
and the hand-off views (flow/), with scan chains cut from a walk along the
clock tree, an early-clocked SRAM row and stream input gate, clock gates
behind gates with their gate-feeding buffers below them, timing repair at
both corners, an ECO stage on the extracted layout that also restores port
buffers, the recovery stage of threshold voltage and hold buffers, and a
slew repair after it.

Release 1.3.1 is signed off at both grades. On a clean checkout of commit
d52c062, `signoff run --record` wrote the record's figures of both
configurations (commit f2f5bcc), and on the same build, brought forward to
that commit, `make -j 2 signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
with 30 checks for signoff/tof_depth_1200.toml and for
signoff/tof_depth.toml, the record's 22 of 22 figures within 2% in each
and all nine goals met; lock, antenna, levels and faults were not
applicable (record 019, section 7). The frozen table of release 1.2's
floorplan held, and the hand-off views pass the rebuilt check and `make
check-views`.

The build from the committed files alone was run again on a clean
checkout of commit aa9ce68 with no build folder: `make -j 2 signoff` ran
synthesis, the layout through the recovery, the views, both sign-off
runs and the own checks in 148 minutes and exited with 0. The layout's
counts were those of record 019 (124,069 components in the DEF, 59,324
routed cells, 556 hold buffers), both configurations gave SIGNOFF PASS
with 30 checks, the record's 22 of 22 figures within 2% and the nine
goals met (lock, antenna, levels and faults not applicable), the figures
equal to those of the sign-off record and the table above (setup +24.4
ps and +128.6 ps, hold +9.5 ps, cell power 7.971 and 7.105 mW), and the
own checks passed at both clocks. The commits after it change only
documents, and commit 7bb9ea9 removed the rows of release 1.1's
configuration from the sign-off record.

Release 1.3 is signed off at both grades with `--record` and `--release`
(records 018 and 019): the run of signoff/tof_depth.toml with `--release`,
which record 018 left open, gave SIGNOFF PASS with 30 checks on a clean
checkout of commit 90323dc, the record's 22 of 22 figures within 2%.

Review faults S1, S2, S4, S5 and S6 of the 1200 MHz plan are closed with
the runs that the review table names; S3 is held for x and y and not for z
(below). The project's own checks pass on the recovered netlist at both
clocks: the scan flush of the 16 chains, the four-state check of the
control outputs, Vt mix, size, hold buffers, the shift mode's clocks and
`scan_en` paths, and power (idle 14.1% and 14.2% of full load, quarter
load 34.2% and 34.3%).

Open, and listed here as weaknesses:

- The CORDIC's add-subtracts are not all parallel-prefix adders, as review
  fault S3's fix asks. Synthesis builds each with a carry network that
  follows the timing and offers no option that picks a form: x and y have
  full-adder chains in the early bits and a prefix network above them, and
  z is a chain of full adders. No CORDIC endpoint failed at any stage of
  release 1.3 (the z paths had +37.8 ps at placement and the worst CORDIC
  endpoint +16.7 ps after the tree), so no adder was written by hand in the
  RTL (record 018, sections 1 and 3). Release 1.3.1 keeps the CORDIC's RTL.
- No figure of the sign-off command counts hold buffers, so the bound of
  1,100 stands in signoff/pending as a `tool:` row for both configurations
  and `make check-hold-buffers` judges it (556 hold buffers). The rows were
  tried again on the runs of record 019; no figure was found.
- The drc check's coverage of the die stays under the 90% of windows
  asked for: 182 of 288 windows (63.2%) over the six seeds on release 1.3,
  with no marker outside the stock classes (record 018, section 8). The
  draw falls seldom on the window rows over the SRAM row, which hold 82 of
  the 106 windows never judged; it is the fourth release that misses it.
  Release 1.3.1, with the same cells, deck and floorplan, was judged only
  on the default seed's 58 windows of its sign-off runs.
- The runs of records 018 and 019 were made in clean checkouts outside the
  working folder, where the sign-off command finds no lock to compare and
  judges its lock check N/A; `signoff lock` in the working checkout passes.
- The flow's multicycle on `scan_en` (8 core cycles for setup) is a layout
  setting: sign-off's shift mode times the same paths at 10 ns with a 3 ns
  input delay and no exception, and meets them (`make check-scan-enable`:
  every register clocked, no untimed input, 16,919 paths from `scan_en`, setup +5,958 ps at SS and hold +27.0 ps at FF), and the functional mode holds `scan_en` at 0. That scan
  enable changes only while both clocks run at the shift period is the test
  procedure's rule, which no testbench asserts.
- Three mutants survive the bench, each argued equivalent from the RTL
  (record 017, section 8); the fourth of releases 1.2 and 1.3 is gone with
  the pipelined guide lookups.
- The budget of the spot tracker's write-back and fill (201 cycles for 40
  measured entries, 240 allowed, within 320; specification, section 4.4)
  is measured in the unit bench with a model of the densifier's lookups,
  and its 240 cycles are an allowance for the ring port's other users, not
  a derived bound. The list room's change in the matcher (record 019,
  section 2) is reached by no test.
- The rtl check's proof leaves compare points to random cycles, so it is
  not a full proof there: 270 of 50,048 compare points (record 019,
  section 11).
- The bench's runs take more than the 40 s that the sign-off command
  advises, so its gate-level and mutant checks are slow.
- The queue depth and latency bound rest on the row queue model, which
  times the densifier at the grid level with allowances, as in release 1.2.
- The power, drop and SRAM timing figures rest on the typical-only SRAM
  model, so they are estimates.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the check that each speed grade's period is set in one place
(`make check-grades`) with its failing case, the model's tests, the unit
benches (`make unit`: the register file and the spot tracker, the
repairs' cases of record 019 among them), `signoff
run signoff/tof_depth_1200.toml --only lock,design,bench,coverage,mutants`
(the bench at 0.8333 ns), the bench again at 0.9375 ns (`make bench-1066`),
synthesis, floorplan and placement with the checks that fail on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an
unconnected supply, the equivalence proof of the placed netlist against the
RTL with its failing case (a read past the end of an array, which stops the
proof), `signoff run --early` on the placed DEF, the floorplan and scan
check (scripts/check_floorplan.py) with its failing case, the failing cases
of the drc coverage report and the hold-buffer count, and the row queue's
own mutants.

Other targets: `make sim` (the twelve bench runs), `make regression` (480-row
scenes), `make final` (routed database and GDS), `make recovery` (the
recovered layout, after the recovery and the slew repair, in
build/recovery/final/), `make views` and `make check-views` (hand-off views
of the recovered layout with the power figures at both clocks and their
activity), `make views-commit` (renews the abstract, models, constraints
and power reports kept in views/), `make signoff` (the sign-off command
whole for both configurations, then the own checks on the recovered netlist
at each configuration's clock; `make -j 2 signoff` runs the two side by
side; `SIGNOFF_ARGS=--record` or `SIGNOFF_ARGS=--release` passes a flag to
the sign-off command; in an empty build folder it first builds the layout
from synthesis through the recovery, and the views), `make checks` (scan
flush, four-state outputs, Vt mix, power), `make check-size`, `make
check-hold-buffers`, `make leakage`,
`make check-scan-enable` and `make check-scan-enable-bad` (the shift mode
in the sign-off's timer on the routed layout, and its failing case),
`make frozen-start` and `make check-frozen-start` (which need a rebuilt
release 1.2, section "Older releases"), `make drc-coverage` (the drc check
alone over several seeds, with the windows that they judge together), and
the tables of record 018: `make endpoint-table` (setup endpoints by unit and
endpoint class), `make stage-timing` (each stage under the flow's and
sign-off's constraints), `make clock-skew`, `make clock-trunk`, `make
congestion-map` and `make picture-units`. `GRADE=1066` runs the bench and
the own checks at 1066.67 MHz. The layout stages are redone when their
inputs' content or the thread count (LAYOUT_THREADS, 6 by default) changes.
Under any `-j`, the layout tool's own flow runs its steps one at a time,
each with LAYOUT_THREADS threads (tools/README.rst).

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
| designs/ | design description of the 1200 MHz grade, written from design.json by scripts/grade_design.py |
| constraints/ | SDC by mode (func, shift, the flow's) and the period of each speed grade |
| flow/ | floorplan, power grid, scan, clock, routing, recovery and view scripts and settings |
| views/ | abstract, timing models, constraints of both grades and power reports of the recovered block, written by `make views` |
| scripts/ | own checks |
| signoff/ | sign-off configurations of both grades, locked limits, release 1.2's floorplan cut, open items |
| runs/ | table of runs and records of the deciding ones |
| tools/ | tool-specific commands, versions and steps |
