# tof_depth

tof_depth is the spot-illumination indirect time-of-flight depth processor of
a phone application processor. It reads raw four-tap frames (640 pixels wide,
up to 480 rows, two pixels per cycle on a 128-bit AXI4-Stream) from the camera
subsystem's stream DMA, finds and tracks the projected spots, measures each
tracked spot's phase over a 7x7 footprint with a vectoring CORDIC, converts it
to depth at a 0.25 mm LSB, and returns spot records and a dense depth map on a
4x4-pixel grid on two 64-bit AXI4-Streams. It is one flat ASAP7 block at
1066.67 MHz with nine 256x64 SRAMs and 24 footprint lanes.

Two releases build from this repository. Release 1.0 is the routed layout
of record 015. Release 1.1 is the same layout after a power and area
recovery on its routed database (record 016): hold buffers that the
extracted timing does not need are gone, and cells with setup slack to spare
have moved to a higher threshold voltage. Logic, pins, outline, clock tree
and supply straps are those of release 1.0.

![Routed layout](doc/layout.png)

The layout above is the routed design of record 015, built from a clean
checkout of commit 76c6e87 (RTL of commit 25d5b30): nine SRAMs in a row
along the south edge, paired back to back, the streams' pins along the north
edge and the register port on the west. Release 1.1 keeps its placement but
for the removed hold buffers.

## Targets and results

Each figure names its run. The routed figures are from record 015, the
whole sign-off run on the layout of commit 76c6e87, and from the project's
own checks on the same build. Timing rests on the typical-only SRAM model
with a 10% derate, and every SRAM figure is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Sustained input | 1990 pixels per 1000 cycles | 2000 | record 015, sign-off goals | met |
| Bench against the model | bit-exact, 12 runs | 12 of 12 pass | record 015, sign-off design and bench | met |
| Mutants caught | 85% of 30, 70% of 20 in control | 93% (28 of 30), 90% (18 of 20) | record 015, sign-off mutants | met |
| Coverage | 90% of lines and branches | 99.7% lines, 98.5% branches | record 015, sign-off coverage | met |
| Setup at SS, core clock 1066.7 MHz | no negative slack | +29.7 ps | record 015, sign-off slack | met |
| Hold at SS and FF, both modes | no negative slack | +8.4 ps (FF), +25.1 ps (SS) | record 015, sign-off slack | met |
| Clock skew, port skew, clock slew | sign-off limits | 43.4 ps, 25.2 ps (46.9 allowed), 24.0 ps (60 allowed) | record 015, sign-off clocks | met |
| Outline | at most 28,485 um2, fixed at RTL freeze | 28,484 um2 (238.68 x 119.34 um) | record 015, sign-off goals | met |
| Placed cells | about 56,000, within 10% | 55,326 (-1.2%) | record 015, `make check-size` | met |
| Utilization at the outline | 54% | 54.1% at synthesis, 61.5% routed | runs 002, 015 | met at the outline |
| SLVT share | at most 32% | 5.1% routed | record 015, check-vt | met |
| DRC and LVS | sign-off | no marker in the judged rules on 58 of 288 windows; LVS by tracing, SRAMs as black boxes | record 015, sign-off drc and lvs | met |
| Static IR drop | at most 3% per rail | 2.12% VDD, 2.18% VSS, fed at the chip's core pillars (doc/integration.rst) | record 015, sign-off ir | met (estimate) |
| Idle power | at most 15% of full load (cells) | 13.4% (1.09 of 8.15 mW) | record 015, scripts/power.py | met (estimate) |
| Quarter-load power | at most 40% of full load | 33.8% (4.03 of 11.94 mW) | record 015, scripts/power.py | met (estimate) |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, power with activity | built, kept views equal to the committed ones, port arcs within 0.6 ps of the block | record 015, sign-off rebuilt, `make check-views` | met |

The drop is judged with each SRAM at its typical Liberty's power plus the
specification's 1.5 mW, 21.7 mW for the nine, as the sign-off command takes
them (record 015).

The planned size is counted after placement and before the clock tree. It
was corrected once, from the first estimate to the size of the design with
the lane count at its lower bound of 24, as review fault R8 requires. The
figures are listed below, and the specification (section 11) breaks the
measured size down by unit and by cell class.

| Size | Cells | Run |
|---|---|---|
| First estimate | about 52,000 placed | the plan, before the first synthesis |
| Corrected plan | about 56,000 placed, within 10% | specification, section 11, from the layout of commit 4ef13a8 (56,018 placed) |
| Measured | 55,326 placed; 58,747 routed, with 1,616 clock-tree and 2,055 hold buffers | record 015, `make check-size` |

## Release 1.0

Release 1.0 is the layout of commit 76c6e87 with the documents that
follow it. From a clean checkout, the whole sign-off run gave SIGNOFF PASS
in both modes, the run with the release bars passed, every own check
passed, and `make views check-views` passed (record 015). signoff/pending
and tb/pending hold no row. The hand-off is described in
doc/integration.rst: pins, clocks with their insertion delays, port
budgets, resets, modes and scan chains, the SRAM views to be replaced, the
power figures with their activity files and the drop with its feed
assumption.

## Release 1.1

Release 1.1 is built by `make recovery` from release 1.0's routed database
(flow/recover.tcl, record 016). The stage times both modes at SS and FF on
the extracted layout, removes the hold buffers that keep 8 ps of hold
without them, reroutes their nets, moves cells with setup slack to spare
from SLVT to LVT and from LVT to RVT one at a time, and repairs the ends
that then fall short. Its sign-off configuration,
signoff/tof_depth-recovery.toml, holds the released layout frozen (logic,
pins, pin order, outline, clock tree, and the M8 and M9 straps) and the
targets below as goals. The equivalence check proves the recovered netlist
against release 1.0's synthesis netlist. Its views are kept in views/1.1/.

The table sets each target of release 1.1 beside release 1.0. The 1.0
figures are those of record 015 (commit 76c6e87), and the 1.1 figures those
of record 016 (the layout of commit 87af141), from the whole sign-off run of each
configuration, `make leakage` and the project's own checks.

| Target of 1.1 | Required | 1.0 | 1.1 | State |
|---|---|---|---|---|
| Hold buffers | at most 1,100 | 2,055 | 547 | met |
| Routed standard cells | at most 57,800 | 58,747 | 57,239 | met |
| Standard-cell power at full load, TT, sign-off | at least 2% below 1.0 | 7.759 mW | 7.317 mW (-5.7%) | met |
| Standard-cell power at full load, TT, scripts/power.py | at least 2% below 1.0 | 8.145 mW | 7.733 mW (-5.1%) | met (estimate) |
| Standard-cell leakage at TT, sign-off | at least 20% below 1.0 | 0.1163 mW | 0.0315 mW (-73%) | met |
| Standard-cell leakage at SS, `make leakage` | recorded | 0.879 mW | 0.256 mW (-71%) | recorded |
| Setup at SS, func and shift | at least +20 ps | +29.7 ps, +6.22 ns | +23.3 ps, +6.02 ns | met |
| Hold at FF, func and shift | at least +5 ps | +8.4 ps, +8.4 ps | +6.5 ps, +6.5 ps | met |
| Idle power over full load, cells | at most 15% | 13.4% (1.091 of 8.145 mW) | 12.8% (0.991 of 7.733 mW) | met (estimate) |
| Quarter load over full load | at most 40% | 33.8% (4.034 of 11.941 mW) | 33.5% (3.859 of 11.530 mW) | met (estimate) |
| SLVT share | at most 32% | 5.1% | 1.5% (RVT 81.8%, LVT 16.8%) | met |
| Port skew, clock slew | sign-off limits | 25.2 ps, 24.0 ps | 25.2 ps, 23.7 ps | met |
| Static IR drop | at most 3% per rail | 2.12% VDD, 2.18% VSS | 2.11% VDD, 2.17% VSS | met (estimate) |
| Outline, placed size | 28,485 um2, about 56,000 placed | 28,484 um2, 55,326 | unchanged | met |
| DRC over the die | at least 90% of the 288 windows judged | 58 windows (20%) | 182 windows (63.2%) over six seeds, no marker outside the stock classes | missed |

To rebuild either release from a clean checkout: `make final` builds 1.0
(build/flow/final/), `make recovery` builds 1.1 from it (build/recovery/final/),
and `make signoff` runs the sign-off command whole on both, then the own
checks on each routed netlist.

## What is closed and what is open

Closed: the specification (doc/specification.rst) with its interface
(doc/interface.rst), review table (doc/design_review.rst) and integration
notes (doc/integration.rst), the bit-exact reference model (model/), the full
RTL (rtl/), the self-checking bench (tb/), the constraints by mode
(constraints/), and the flow from synthesis to a routed GDS and the hand-off
views (flow/), with scan chains cut from a walk along the clock tree, an
early-clocked SRAM row and stream input gate, clock gates behind gates,
timing repair at both corners and an ECO stage on the extracted layout. The
whole sign-off run gave SIGNOFF PASS: 29 checks passed, and frozen,
antenna, levels, faults and record had nothing to judge. The drc check ran
the deck on 58 of the die's 288 windows, which it draws by seed, and the
fakeram_256x64 SRAMs are black boxes in drc and lvs, since the kit holds
no layout for them. The project's own checks pass: the scan flush of the 16
chains, Vt mix, size and power on the routed design, and the four-state
check of the control outputs on the RTL. signoff/pending holds no row.

Release 1.1 is closed as far as its targets go: the whole sign-off run of
its configuration gave SIGNOFF PASS with 30 checks, and with 31 under
`--release` against the committed record, the frozen check found
no change to logic, pins, pin order, outline, clock tree or the M8 and M9
straps, and all ten goals were met (record 016). The own checks pass on its
routed netlist, its views are kept in views/1.1/ and pass
`make check-views-1.1`, and release 1.0's configuration still gives
SIGNOFF PASS on its unchanged layout. The drc check's coverage over seeds
stays short of the 90% asked for, as listed below.

RTL freeze is declared at commit 26fc368. The RTL after it changes only for
a reason from a report, a review or a failing test, named in the commit.
Commit 25d5b30 is the one such change: it keeps every read of the spot
tracker's row arrays inside its array, because a review found reads past
their end at 24 lanes whose value the equivalence proof had to take as
free. The proof now stops on any such read.

Open, and listed here as weaknesses: the densifier's two-row limit
(specification 9.3, review fault N2); four surviving mutants, each argued
equivalent from the RTL, with probes in simulation that never saw the
condition under which it would differ (the depth scaler's first valid bit
without its reset, which copies a valid that is low through a reset of two
cycles or more; a guide word popped with no next word ready; a redundant
term of the tracker's trailer load; and an extra write into a densifier row
slot that holds no spot yet); in release 1.0, hold buffers that the
extracted layout would not need, since the repair works on the estimates
before routing (record 014), which release 1.1 removes; the drc check's
coverage of the die, which stays under the 90% of windows that release 1.1
asks for (182 of 288 windows, 63.2%, over six seeds, record 016); and the power, drop and SRAM timing figures, which
rest on the typical-only SRAM model.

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
failing case, and the drc coverage report (scripts/drc_coverage.py) with its
failing case of two made-up runs.

Other targets: `make sim` (the twelve bench runs), `make regression` (480-row
scenes), `make eco` (repair of the routed database on extracted parasitics,
where a check fails), `make final` (routed database and GDS), `make recovery` (release 1.1 from
the routed database of 1.0), `make views`
and `make check-views` (hand-off views with the power figures and their
activity), `make views-commit` (renews the abstract, models and constraints
kept in views/), `make views-1.1`, `make check-views-1.1` and
`make views-1.1-commit` (the same for release 1.1, kept in views/1.1/),
`make signoff` (the sign-off command whole on both releases, then the own
checks on each routed netlist; `SIGNOFF_CONFIGS=tof_depth` or
`SIGNOFF_CONFIGS=tof_depth-recovery` picks one, and `SIGNOFF_ARGS=--record`
or `SIGNOFF_ARGS=--release` passes a flag to the sign-off command), `make
checks` (scan flush, four-state outputs, Vt mix, power), `make check-size`,
`make leakage` (leakage of both releases at SS and TT) and `make
drc-coverage` (the drc check alone over several seeds, with the windows that
they judge together). The layout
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
| model/ | bit-exact reference model, scene and case generator |
| tests/cases/ | generated bench cases and the floorplan check's failing case |
| constraints/ | SDC by mode: func, shift, and the flow's |
| flow/ | floorplan, power grid, scan, clock, routing and view scripts and settings |
| views/ | abstract, timing models and constraints of the routed block, written by `make views`; release 1.1's in views/1.1/ |
| scripts/ | own checks |
| signoff/ | sign-off configurations of both releases, locked limits, open items |
| runs/ | table of runs and records of the deciding ones |
| tools/ | tool-specific commands, versions and steps |
