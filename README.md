# Hokkaido-NR

Hokkaido-NR is the frequency-domain recurrent noise suppressor of the earbud call chip. Once per 4 ms hop the audio
DSP sends 64 bands of compressed features over a 64-bit AXI4-Stream. The engine runs two dual-path GRU blocks over
them (a pass along frequency within the frame, then one along time across frames, 32 hidden units, INT4 weights,
INT8 activations, 16-bit state) and returns one 16-bit suppression gain per band on a 32-bit AXI4-Stream. Firmware
loads the 98,304 weights over AHB-Lite. The block is one flat ASAP7 layout at 1.35 GHz with eight MAC columns and 34
SRAM macros, on an L-shaped outline that wraps around the voice detector in the upper-right quarter of its 2:1
bounding box.

![Routed layout](runs/routed.png)

The specification is `doc/hokkaido_nr.rst`, the ports and registers are in `doc/interface.rst`, the bus plan is
`doc/bus_plan.rst`, the notes for chip integration are `doc/integration.rst`, and the review of the plan is
`doc/design_review.rst`.

**Status: signed off (SIGNOFF PASS, signoff-2).** The whole sign-off of the routed layout passed every check in both
modes at every corner, with nothing pending, and the project's own checks pass beside it (`make signoff`).

**RTL freeze.** The RTL is frozen at commit 1f9b82f, its last change, and every later commit leaves `rtl/` as it
is. The outline is fixed with it at H = 190.08 um, a 380.16 x 190.08 um bounding box
(`die_area_um2` = 72,260.8 um2) less its upper-right quarter, derived in `runs/outline.rst`. From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets and results

Layout figures are from route-3 (the layout of commit 3955885; later commits change no flow script, constraint or RTL
file, only add `flow/views.tcl`) and its
whole sign-off run signoff-2 (`make signoff` at commit 61d818c); the records are in `runs/` (`runs/index.rst`). The
bench figures come from the sign-off command's bench check.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +58.9 ps worst setup slack | signoff-2 (slack) |
| Hold | no violation, also at FF | met: +7.7 ps worst hold slack at FF | signoff-2 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | signoff-2 (slack, crossings) |
| Scan shift | 100 MHz on both clocks | timed in mode `shift`; 16 chains shift | signoff-2, `make scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | signoff-2 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | signoff-2 (sdc, slack) |
| Utilization | 62% of the L's free area; outline fixed at RTL freeze | 61.4% routed, regions 59.2 to 64.5%; H = 190.08 um | route-3, `runs/outline.rst` |
| Layers | signals M1 to M7, power M8 and M9 | held | signoff-2 (routing) |
| SLVT share | at most 28% of cells | 8.6% of cells | route-3, `make layout-report` |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.15% | signoff-2 (ir) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | bench, workload run |
| Recurrence round trip | at most 22 cycles | 19 cycles | bench, loop run |
| Size | about 82,000 placed cells | 87,150 cells at 8 columns | route-3, `make layout-report` |
| Function | bench, mutants, coverage, gate level | 8 runs pass on RTL and on both netlists from four starts; 30/30 and 20/20 mutants; 99.4% lines, 98.9% branches | signoff-2 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS,
the floorplan check, the sign-off command's early run on the placed layout, the routed-layout check (router markers,
unrouted nets and slack at both corners against `signoff/pending`), the equivalence of the final netlist with the
synthesized one and of that with the RTL, the scan shift through all 16 chains, the four-state reset simulation, the
bus hop timing, the layout figures report (cells, utilization by region, Vt mix, clock latency, skew and slew) and
the hand-off views, each written and read back. Each of the project's own checks has a `-bad` target that must fail.
`make` builds the GDS and the hand-off views (`build/views/`). `make signoff` runs the project's own checks of the
routed layout and then the whole sign-off, whose figures it records in `runs/signoff.csv`; it takes about an hour
and a half on 12 cores. `make synth`, `make flow-place`, `make flow-final` and `make flow-image` run single stages.
Results go to `build/`, which is kept out of the repository (a link to a cache folder works well).

The project needs these tools on the path: `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform),
Verilator, Yosys, and Python 3 with docutils. `tools/` holds everything that is specific to those four tools.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros/ holds our simulation models of the two SRAM macros |
| model/ | bit-exact reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | floorplan, pins, macros, power grid, scan and placement scripts and settings |
| tools/ | synthesis script, tool-specific make includes, equivalence job, tool versions (`tools/README.rst`) |
| scripts/ | own checks and reports |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, bus plan, integration notes, design review |
| runs/ | run table and records, outline record, layout pictures, sign-off figures |

## Open items

Closed: the specification, interface, integration notes and review table (`doc/`); the bus plan
(`doc/bus_plan.rst`), with all 30 station-to-station hops closed at SS on route-3; the reference model and the
eight bench runs, which take the column count from the design and catch every drawn mutant; synthesis at eight
columns; the L floorplan on the fixed outline; scan (16 chains) and clock gating; the power grid (2.10% and 2.15%
drop); clock trees, routing, GDS and the hand-off views; the whole sign-off (signoff-2) and `make signoff`; the
RTL freeze and the outline; the checks listed above.

Open, or known and not fixed:

- A known limitation of the frozen RTL (*Hokkaido-NR design review*, R3-2): `cross_rst_bus` asserts at any time in
  the `hclk` period and feeds the bridge's ERROR decision. If `rst_n` alone falls within the setup window of an
  `hclk` edge during a transfer to the engine, one transfer can end OKAY and the next get a one-cycle ERROR. Found
  by reading; no simulation shows it. A fix moves the ERROR one cycle later and changes the interface.
- The arm stations are not held at the arm mouths, as the plan had them; the placer puts the down stations in the
  corner and the up stations near their columns. The bus plan describes them as placed, and every hop closes.
- 87,150 placed cells against the plan's estimate of about 82,000. About 15,700 are hold buffers, most of them on
  the scan paths from QN to SI, where the 12 ps repair margin, not a miss, sets the count. A smaller margin needs a
  hold ECO after routing, which is not written.
- The DRC deck of the sign-off command runs on a sample of the die's windows (156 of 780 in signoff-2).
- The testbench reading the column count from the ID register was run at 4, 6, 8 and 12 columns; 3 columns was run
  only with the earlier testbench.
- The abstract is the whole bounding box with the notch obstructed, since the kit's technology view has no overlap
  layer, and the constraint files source the sign-off command's SDC procedures from this machine
  (`doc/integration.rst`).
- The timing models carry no OCV derate and cover the functional mode only.
