# Hokkaido-NR

Hokkaido-NR is the frequency-domain recurrent noise suppressor of the earbud call chip. Once per 4 ms hop the audio
DSP sends 64 bands of compressed features over a 64-bit AXI4-Stream. The engine runs two dual-path GRU blocks over
them (a pass along frequency within the frame, then one along time across frames, 32 hidden units, INT4 weights,
INT8 activations, 16-bit state) and returns one 16-bit suppression gain per band on a 32-bit AXI4-Stream. Firmware
loads the 98,304 weights over AHB-Lite. The block is one flat ASAP7 layout at 1.35 GHz with eight MAC columns and 34
SRAM macros, on an L-shaped outline that wraps around the voice detector in the upper-right quarter of its 2:1
bounding box.

![Routed layout](runs/routed.png)

The specification is `doc/hokkaido_nr.rst`, the ports and registers are in `doc/interface.rst`, and the review of
the plan is `doc/design_review.rst`.

**Status: not signed off.** The RTL, the testbench, the flow to GDS and a first whole sign-off run are in place.
The static drop on VSS, one DRC rule and the gate-level run of the routed netlist miss, and that run was stopped
before its mutant check ended. The RTL is not frozen and the outline is not fixed.

## Targets and results

Figures from the runs recorded in `runs/` (`runs/index.rst`), on the layout of commit 02bca60 (route-1) and its
whole sign-off run (signoff-1); the bench figures from the sign-off command's bench check.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +22.0 ps worst setup slack | route-1, signoff-1 (slack) |
| Hold | no violation, also at FF | met: +9.9 ps (`clk`), +11.2 ps (`hclk`) at FF | route-1, signoff-1 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met: +2,117 ps; crossings bounded and listed | route-1, signoff-1 (crossings) |
| Scan shift | 100 MHz on both clocks | timed in mode `shift`, slack met; 16 chains shift | signoff-1, `make scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | signoff-1 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | signoff-1 (sdc, slack) |
| Utilization | 62% of the L's free area | 59.9% placed, regions 58.3 to 61.0% | place-1 |
| Layers | signals M1 to M7, power M8 and M9 | held | `make flow-check`, signoff-1 (routing) |
| SLVT share | at most 28% of cells | 5.9% | route-1 netlist |
| Static IR drop | 3% per rail | missed on VSS: 3.33%; VDD 2.56% | signoff-1 (ir) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | bench, workload run |
| Recurrence round trip | at most 22 cycles | 19 cycles | bench, loop run |
| Size | about 82,000 placed cells | 88,935 cells at 8 columns | route-1 |
| Function | bench, mutants, coverage | 8 runs pass; 30/30 and 20/20 mutants; 99.4% lines, 98.9% branches | signoff-1, CI |


## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS, the
floorplan check, the sign-off command's early run on the placed layout, the routed-layout check (router markers,
unrouted nets and slack at both corners against `signoff/pending`), the equivalence of the final netlist with the
synthesized one and of that with the RTL, the scan shift through all 16 chains, the four-state reset simulation
and the bus hop timing. Each of the project's own checks has a `-bad` target that must fail. `make synth`,
`make flow-place`, `make flow-final` and `make flow-image` run single stages. `make signoff` is not written yet; the
whole sign-off runs as `signoff run signoff/hokkaido_nr.toml`. Results go to `build/`, which is kept out of the
repository (a link to a cache folder works well).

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
| tools/ | synthesis script, tool-specific make includes, equivalence job |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | run table and records, layout picture |

## Open items

Closed: the specification, interface and review table (`doc/`); the bus plan (`doc/bus_plan.rst`); the reference
model and the eight bench runs, which catch every drawn mutant; synthesis at eight columns; the L floorplan with its
regions balanced; scan (16 chains) and clock gating; clock trees, routing and GDS with timing met at both corners;
the checks listed above.

Open:

- Static drop on VSS: 3.33% against 3% (signoff-1), listed in `signoff/pending`.
- DRC: 257 markers of M6.W.2 (maximum vertical M6 width) in the corner (signoff-1), listed in `signoff/pending`.
- Gate-level simulation of the routed netlist: the streams run timed out in signoff-1, and four runs after it did not
  run; the synthesized netlist passed every run. Listed in `signoff/pending`; the time-outs are now three times
  longer.
- One M8 spacing marker where a VDD strap meets the notch (route-1), listed in `signoff/pending`.
- The whole sign-off has not yet finished a run: signoff-1 was stopped during its mutant check.
- `make signoff`, with the project's own scripts beside the sign-off command, is not written.
- The arm stations are not held at the arm mouths by the floorplan; the bus plan states where they stand.
- Column count and outline: the block stays at eight columns (88,935 placed cells against the plan's 82,000; see
  `runs/synth-1.rst`); both are fixed at RTL freeze, which has not been declared.
- The support of 3, 6 and 12 columns and the later changes to the crossings have had no design review of their own.
