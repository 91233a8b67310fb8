# tof_depth

tof_depth is the spot-illumination indirect time-of-flight depth processor of
a phone application processor. It reads raw four-tap frames (640 pixels wide,
up to 480 rows, two pixels per cycle on a 128-bit AXI4-Stream) from the camera
subsystem's stream DMA, finds and tracks the projected spots, measures each
tracked spot's phase over a 7x7 footprint with a vectoring CORDIC, converts it
to depth at a 0.25 mm LSB, and returns spot records and a dense depth map on a
4x4-pixel grid on two 64-bit AXI4-Streams. It is one flat ASAP7 block at
1066.67 MHz with nine 256x64 SRAMs and 24 footprint lanes.

![Routed layout](doc/layout.png)

The layout above is the routed design of record 008 (commit 0fbcd34 of the
RTL): nine SRAMs in a row along the south edge, paired back to back, the
streams' pins along the north edge and the register port on the west.

## Targets and results

Each figure names its run. The bench, mutant and coverage figures are from
the sign-off command on the RTL of commit 0fbcd34 and the cases of the commit
after it; the synthesis and placement figures are from runs 002, 003 and 005
(commit a573e4b), and the routed figures from records 006 to 008 (commit
0fbcd34). Timing rests on the typical-only SRAM model with a 10% derate, and
the SRAM figures are estimates.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained input | 1990 pixels per 1000 cycles | 2000 | bench `test=workload` | met |
| Bench against the model | bit-exact, 12 runs | 12 of 12 pass | sign-off, design and bench | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20) | sign-off, mutants | met |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | sign-off, coverage | met |
| Placed worst setup slack, SS | at least -47 ps | +47.0 ps | record 006 (placement) | met |
| Setup at SS, core clock 1066.7 MHz | no negative slack | +32.8 ps | record 008, sign-off slack | met on the routed DEF |
| Hold at SS and FF, both modes | no negative slack | +8.0 ps (FF), +21.4 ps (SS) | record 008, sign-off slack | met on the routed DEF |
| Clock skew, port skew, clock slew | sign-off limits | 29.7 ps, 8.8 ps (46.9 allowed), 29.7 ps (60 allowed) | record 008, sign-off clocks | met |
| Placed cells | about 52,000 | 55,459 placed, 64,840 routed | records 006, 008 | missed (+24.7% routed) |
| Utilization at the outline | 54% | 54.1% at synthesis, 63.1% routed | runs 002, 008 | met at the outline |
| SLVT share | at most 32% | 4.9% placed | run 003 | met |
| Router markers | none | 4 (M4 spacing between back-to-back SRAMs) | record 008 | open |
| Static IR drop | at most 3% per rail | within 3%, fed over all the block's supply pins | sign-off ir, first whole run | open: the chip's feed points are not stated yet |
| Idle and quarter-load power | at most 15% and 40% of full load | 33.4% and 44.6% (routed, estimate) | scripts/power.py | missed |
| DRC, LVS, hand-off views | sign-off | not run | | open |

## What is closed and what is open

The design is not signed off: no whole run of the sign-off command has given
SIGNOFF PASS.

Closed: the specification (doc/specification.rst) with its interface
(doc/interface.rst) and review table (doc/design_review.rst), the bit-exact
reference model (model/), the full RTL (rtl/), the self-checking bench (tb/),
the constraints by mode (constraints/), and the flow from synthesis to a
routed GDS (flow/) with scan chains, an early-clocked SRAM row and timing
repair at both corners.

The first whole sign-off run on the routed database (commit adb2a72) passed
lock, design, bench, coverage, rtl, equiv, size, placement, macros, grid,
routing, lvs, parasitics, corners, slack, electrical, clocks, sdc,
constrained, exceptions, power and ir. It failed structure (45 unread input bits,
since listed with their reasons under [[allow]]) and crossings (the
handshake levels and the held configuration and status data, since listed
under [[crossing]]); both entries are untested by a run. The drc, gatesim,
mutants, goals, faults and record checks had not finished when this README
was written.

Open, each in signoff/pending under a key of the project's own checks:

- `check_size`: 64,840 routed cells against the planned 52,000 at the lower
  bound of LANES. The locked `cells = 104000` also misstates the plan: the
  sign-off command reads it as the planned size, twice the specification's.
- `check_xprop`: three stream flags are unknown after reset in four-state
  simulation until their first transfer.
- `power`: idle power is 33.4% and quarter-load power 44.6% of full load
  against 15% and 40% (routed netlist, estimates); the clock tree runs in idle
  and leakage alone is about 13% of full load.

Also open: four M4 spacing markers between back-to-back SRAMs in the router's
own check (record 008), the densifier's two-row limit (specification 9.3,
review fault N2), 13 reads of the spot tracker's row arrays that can pass
their end at 24 lanes (the equivalence proof leaves them open), DRC, and the
hand-off views (LEF, Liberty).

## Building and testing

The test command, which CI runs, is

    make ci

It runs the model's tests, `signoff run signoff/tof_depth.toml --only
lock,design,bench,mutants`, synthesis, floorplan and placement with the
checks that fail on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply, the equivalence proof of the placed
netlist against the RTL, `signoff run --early` on the placed DEF, and the
floorplan and scan check (scripts/check_floorplan.py) with its failing case.

Other targets: `make sim` (the twelve bench runs), `make regression` (480-row
scenes), `make final` (routed database and GDS), `make signoff` (the sign-off
command whole on the final database), `make checks` (scan flush, four-state
outputs, Vt mix, power) and `make check-size`.

Needed tools: the sign-off command `signoff`, which is the project's sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout, and the synthesis, layout,
simulation and equivalence tools named in tools/README.rst, where every
tool-specific command of the project lives.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, review table |
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level bench, unit benches, cell models for simulation |
| model/ | bit-exact reference model, scene and case generator |
| tests/cases/ | generated bench cases and the floorplan check's failing case |
| constraints/ | SDC by mode: func, shift, and the flow's |
| flow/ | floorplan, power grid, scan and placement scripts and settings |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | table of runs and records of the deciding ones |
| tools/ | tool-specific commands, versions and steps |
