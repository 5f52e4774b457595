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

**Status: release 1.0, signed off (SIGNOFF PASS).** Release 1.0 is commit 64c642f. From a clean checkout of that
commit, `make` built the GDS and every view, `make signoff` ran the project's own checks and the whole sign-off to
SIGNOFF PASS in both modes at every corner with nothing pending (signoff-3), and
`signoff run signoff/hokkaido_nr.toml --release` passed too (release-1). Later commits change only `doc/`, `runs/`,
this file and the list of tools that CI requires (`tools/require.sh`, which now names SBY).

**RTL.** The RTL was frozen at commit 1f9b82f with the outline, H = 190.08 um, a 380.16 x 190.08 um bounding box
(`die_area_um2` = 72,260.8 um2, a goal of the locked limits) less its upper-right quarter, derived in
`runs/outline.rst`. One change followed, for a reason from the design review (*Hokkaido-NR design review*, R3-2):
the AHB-Lite bridge decides and resets its `hclk` side from a registered copy of the crossing reset (commits
7e0835f and 74b6222), and the RTL of release 1.0 is that of 74b6222. `make formal-bridge` proves the fix and
fails on the frozen decision.

## Targets and results

Layout figures are from route-5 (the layout of release 1.0) and its whole sign-off run signoff-3; the records are
in `runs/` (`runs/index.rst`). The bench figures come from the sign-off command's bench check.

| Target | Specification | Result | Run |
|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +36.7 ps worst setup slack | signoff-3 (slack) |
| Hold | no violation, also at FF | met: +9.1 ps worst hold slack at FF | signoff-3 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | signoff-3 (slack, crossings) |
| Scan shift | 100 MHz on both clocks | timed in mode `shift`; 16 chains shift | signoff-3, `make scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | signoff-3 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | signoff-3 (sdc, slack) |
| Utilization | 62% of the L's free area; outline fixed at RTL freeze | 61.7% routed, regions 59.0 to 65.5%; H = 190.08 um | route-5, `runs/outline.rst` |
| Layers | signals M1 to M7, power M8 and M9 | held | signoff-3 (routing) |
| SLVT share | at most 28% of cells | 6.9% of cells | route-5, `make layout-report` |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.15% at 218.4 mW | signoff-3 (ir) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | signoff-3 (bench, workload run) |
| Recurrence round trip | at most 22 cycles | 19 cycles | signoff-3 (bench, loop run) |
| Size | about 82,000 placed cells | 88,111 cells at 8 columns | route-5, `make layout-report` |
| Function | bench, mutants, coverage, gate level | 8 runs pass on RTL and on both netlists from four starts; 29/30 and 20/20 mutants (the survivor is equivalent, `runs/signoff-3.rst`); 99.4% lines, 98.9% branches | signoff-3 |
| Column range | 3 to 12 where the count divides 24 | bench passes at 3, 4, 6, 8 and 12 | columns-1 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS,
the floorplan check, the sign-off command's early run on the placed layout, the routed-layout check (router markers,
unrouted nets and slack at both corners against `signoff/pending`), the equivalence of the final netlist with the
synthesized one and of that with the RTL, the scan shift through all 16 chains, the four-state reset simulation, the
bus hop timing, the layout figures report (cells, utilization by region, Vt mix, clock latency, skew and slew),
the hand-off views, each written and read back, and the formal check of the bridge's crossing reset (SBY). Each of
the project's own checks has a `-bad` target that must fail.
`make` builds the GDS and the hand-off views (`build/views/`). `make signoff` runs the project's own checks (the
formal check, scan shift, four-state, bus hops, layout report and views check) and then the whole sign-off, whose
figures it records in `runs/signoff.csv`; it takes about an hour and three quarters on 12 cores. `make synth`,
`make flow-place`, `make flow-final` and `make flow-image` run single stages.
Results go to `build/`, which is kept out of the repository (a link to a cache folder works well).

The project needs these tools on the path: `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform),
Verilator, Yosys with SBY, and Python 3 with docutils. `tools/` holds everything that is specific to those four tools.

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
(`doc/bus_plan.rst`), with all 30 station-to-station hops closed at SS on route-5; the reference model and the
eight bench runs, which take the column count from the design and pass at 3, 4, 6, 8 and 12 columns; the bridge's
crossing-reset fix (R3-2) with its proof; synthesis at eight columns; the L floorplan on the fixed outline, now a
goal of the locked limits; scan (16 chains) and clock gating; the power grid; clock trees, routing and GDS; the
hand-off views (plain-SDC constraints per mode and corner, the L abstract on an overlap layer, timing models of
both modes); the whole sign-off (signoff-3), `make signoff` and the release run (release-1); the checks listed
above.

Open, or known and not fixed:

- The arm stations do not stand at the arm mouths, as the plan had them; the placer puts the down stations in the
  corner and the up stations near their columns, and no placement constraint holds them, because the placer
  closes every region to all other cells (`runs/route-4.rst`). The flow repeats exactly for the same netlist, and
  every hop closes (`doc/bus_plan.rst`).
- 88,111 placed cells against the plan's estimate of about 82,000. About 16,600 are hold buffers, most of them on
  the scan paths from QN to SI, where the 12 ps repair margin, not a miss, sets the count. A smaller margin needs a
  hold ECO after routing, which is not written.
- The DRC deck of the sign-off command checks a sample of the die's windows in each run (156 of 780 windows).
  Four draws on route-5, signoff-3's and seeds 2 to 4, found no marker outside the rules that stock blocks break
  too (`runs/drc-seeds.rst`).
- One drawn mutant survives (bit 5 of `build_band` in a comparison with 66). The counter never passes 66, so the
  mutant is equivalent by reading of the RTL, not by a proof (`runs/signoff-3.rst`).
- The SRAM macros have typical timing views only, so paths that touch them are estimates with a 10% derate, as
  the sign-off command notes.
- Writes that got OKAY in the two `hclk` cycles before the bridge sees an engine reset are lost with the write FIFO,
  as the interface states; firmware cannot see which ones.
- Whether a placer honours the abstract's overlap shapes was not tried, and OpenROAD reads the overlap layer only
  from a merged copy of the technology LEF (`doc/integration.rst`).
- The timing models carry no OCV derate; the top applies 0.95 and 1.05 to them (`doc/integration.rst`).
