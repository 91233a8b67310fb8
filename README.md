# tof_depth

tof_depth is the spot-illumination indirect time-of-flight depth processor of
a phone application processor. It reads raw four-tap frames (640 pixels wide,
up to 480 rows, two pixels per cycle on a 128-bit AXI4-Stream) from the camera
subsystem's stream DMA, finds and tracks the projected spots, measures each
tracked spot's phase over a 7x7 footprint with a vectoring CORDIC, converts it
to depth at a 0.25 mm LSB, and returns spot records and a dense depth map on a
4x4-pixel grid on two 64-bit AXI4-Streams. It is one flat ASAP7 block at
1066.67 MHz with nine 256x64 SRAMs and 24 footprint lanes.

![Placed layout](doc/layout_placed.png)

The layout above is the placed design (global placement, repair and
legalization, run 003) of commit a573e4b; routing has not been run yet.

## Targets and results

Each figure names its run. The bench and mutant figures are from the
sign-off command at commit 9dc263c, the synthesis and placement figures from
runs 002, 003 and 005 at commit a573e4b. Placement figures are
from the flow's own timing at the SS corner (0.63 V, 100 C) with 5% OCV, ideal
clocks and uncertainty in; they rest on the typical-only SRAM model and are
estimates until sign-off.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained input | 1990 pixels per 1000 cycles | 2000 | bench `test=workload` | met |
| Bench against the model | bit-exact, 12 runs | 12 of 12 pass | `signoff --only design,bench` | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 80% (24 of 30), 90% (18 of 20) | `signoff --only mutants` | open (general draw) |
| Placed worst setup slack, SS, func | at least -47 ps | +25.4 ps | runs/003 | met (placement only) |
| Placed cells | about 52,000 | 55,108 at LANES = 24 | runs/003 | missed by 6% at the lower bound of LANES |
| Utilization at the outline | 54% | 54.1% at synthesis, 60.0% placed | runs/002 | met |
| SLVT share | at most 32% | 4.9% placed | runs/003 | met |
| Core clock 1066.7 MHz, setup and hold at SS and FF | sign-off | not routed | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| Idle and quarter-load power | at most 15% and 40% of full load | not run | | open |
| DRC, LVS, GDS and hand-off views | sign-off | not run | | open |

## What is closed and what is open

Closed: the specification (doc/specification.rst) with its interface
(doc/interface.rst) and review table (doc/design_review.rst), the bit-exact
reference model (model/), the full RTL (rtl/), the self-checking bench (tb/),
the constraints by mode (constraints/), and the flow from synthesis through
placement with scan chains (flow/).

Open, each listed in signoff/pending where the sign-off command judges it:

- Clock tree, routing, GDS and every sign-off check after placement have not
  run. The design is not signed off.
- Mutants: 24 of 30 of the general draw are caught, 26 are needed (pending row
  `tof_depth:mutants:all`).
- The locked limit `cells = 104000` reads as the planned size in the sign-off
  command, twice the specification's 52,000 (pending row `tof_depth:size`).
- The densifier holds only the two spot rows that bound its band, so a tall
  band followed by closely spaced rows can stop the input with both sinks ready
  (specification section 9.3, review fault N2).
- The placed cell count exceeds the plan at the smallest lane count that the
  specification allows.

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
scenes), `make place`, `make picture`.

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
