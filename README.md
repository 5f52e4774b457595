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

**Status: release 1.1, signed off (SIGNOFF PASS).** Release 1.1 is commit 3eb1846. It repairs hold at its causes
and leaves the RTL, the outline, the pins, the macros and the power grid of release 1.0 as they were. From a clean
checkout of that commit, `make` built the GDS and every view, `make signoff` ran the project's own checks and the
whole sign-off to SIGNOFF PASS in both modes at every corner with nothing pending (signoff-4), and
`signoff run signoff/hokkaido_nr.toml --release` passed too (release-2). Later commits change only `doc/`, `runs/`,
this file, and in `tools/` the notes and the stamps by which `flow.mk` decides which stages to build again.
Release 1.0 is commit 64c642f (signoff-3 and release-1); its figures stand beside release 1.1's below.

**RTL.** The RTL was frozen at commit 1f9b82f with the outline, H = 190.08 um, a 380.16 x 190.08 um bounding box
(`die_area_um2` = 72,260.8 um2, a goal of the locked limits) less its upper-right quarter, derived in
`runs/outline.rst`. One change followed, for a reason from the design review (*Hokkaido-NR design review*, R3-2):
the AHB-Lite bridge decides and resets its `hclk` side from a registered copy of the crossing reset (commits
7e0835f and 74b6222), and the RTL of both releases is that of 74b6222. `make formal-bridge` proves the fix and
fails on the frozen decision.

**Hold repair.** Release 1.0 padded every hold path to 12 ps before routing and placed 17,393 hold buffers.
Release 1.1 puts the scan chains in clock-tree order once the tree is built, takes the SRAM clocks from higher up
the tree where their inputs miss hold, mends only real misses before routing, and keeps the margins (8 ps, 12 ps at
the SRAM inputs) by a hold repair on the routed, extracted layout. It places 3,570 hold buffers
(`runs/hold-1.rst`, specification section Hold repair).

## Targets and results

Layout figures are from route-6 (the layout of release 1.1) and its whole sign-off run signoff-4, beside route-5
and signoff-3 of release 1.0; the records are in `runs/` (`runs/index.rst`). The bench figures come from the
sign-off command's bench check.

| Target | Specification | Release 1.1 | Release 1.0 | Run (1.1) |
|---|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +57.9 ps worst setup slack | +36.7 ps | signoff-4 (slack) |
| Hold | no violation, also at FF | met: +6.8 ps worst hold slack at FF | +9.1 ps | signoff-4 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | met | signoff-4 (slack, crossings) |
| Scan shift | 100 MHz on both clocks | timed in mode `shift`; 16 chains shift | same | signoff-4, `make scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | same | signoff-4 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | met | signoff-4 (sdc, slack) |
| Utilization | 62% of the L's free area; outline fixed at RTL freeze | 57.2% routed, regions 54.3 to 60.9%; H = 190.08 um | 61.7% | route-6, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | held | held | signoff-4 (routing) |
| SLVT share | at most 28% of cells | 8.4% of cells | 6.9% | route-6, `make layout-report` |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.15% at 217.2 mW | VDD 2.10%, VSS 2.15% at 218.4 mW | signoff-4 (ir) |
| Workload power at TT | no limit; release 1.1 to use less than 1.0 | 217.2 mW (combinational 6.4 mW against 7.6), leakage 4.559 mW against 4.567 | 218.4 mW, leakage 4.567 mW | signoff-4 (power) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | 12,288 | signoff-4 (bench, workload run) |
| Recurrence round trip | at most 22 cycles | 19 cycles | 19 | signoff-4 (bench, loop run) |
| Size | about 82,000 placed cells | 74,664 cells at 8 columns, 3,570 of them hold buffers | 88,111, 17,393 | route-6, `make layout-report`, `make hold-classes` |
| Function | bench, mutants, coverage, gate level | 8 runs pass on RTL and on both netlists from four starts; 29/30 and 20/20 mutants (30/30 in release-2, the survivor proved equivalent, also by `make formal-band`); 99.4% lines, 98.9% branches | 29/30 and 20/20 mutants, 99.4% lines, 98.9% branches | signoff-4 |
| Column range | 3 to 12 where the count divides 24 | bench passes at 3, 4, 6, 8 and 12 (RTL of both releases) | same | columns-1 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS,
the floorplan check, the sign-off command's early run on the placed layout, the routed-layout check (router markers,
unrouted nets and slack at both corners against `signoff/pending`), the equivalence of the final netlist with the
synthesized one and of that with the RTL, the scan shift through all 16 chains, the four-state reset simulation, the
bus hop timing, the layout figures report (cells, utilization by region, Vt mix, clock latency, skew and slew),
the sorting of the hold buffers by class of path, the hand-off views, each written and read back, the check that
no port path starts or ends at an SRAM macro, and the formal checks (SBY) of the bridge's crossing reset and of the
band counter's range. Each of the project's own checks has a `-bad` target that must fail.
`make` builds the GDS and the hand-off views (`build/views/`). `make signoff` runs the project's own checks (the
formal checks, scan shift, four-state, bus hops, layout report, hold classes, views check and port-macro check)
and then the whole sign-off, whose figures it records in `runs/signoff.csv`; it takes about an hour and three
quarters on 12 cores. `make synth`,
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
(`doc/bus_plan.rst`), with all 30 station-to-station hops closed at SS on route-6; the reference model and the
eight bench runs, which take the column count from the design and pass at 3, 4, 6, 8 and 12 columns; the bridge's
crossing-reset fix (R3-2) with its proof; the proof that the context builder's band counter never passes 66
(`make formal-band`), which makes the one surviving drawn mutant equivalent; synthesis at eight columns; the L
floorplan on the fixed outline, now a goal of the locked limits; scan (16 chains, in clock-tree order) and clock
gating; the power grid; clock trees, routing and GDS; the hold repair at its causes with the repair after routing
(`runs/hold-1.rst`); the hand-off views (plain-SDC constraints per mode and corner, the L abstract on an overlap
layer, timing models of both modes), rebuilt from route-6 and checked by `make views-check` and `make
port-macros`; the whole sign-off (signoff-4), `make signoff` and the release run (release-2); the checks listed
above.

Open, or known and not fixed:

- The arm stations do not stand at the arm mouths, as the plan had them; the placer puts the down stations in the
  corner and the up stations near their columns, and no placement constraint holds them, because the placer
  closes every region to all other cells (`runs/route-4.rst`). The flow repeats exactly for the same netlist, and
  every hop closes (`doc/bus_plan.rst`).
- 74,664 placed cells against the plan's estimate of about 82,000, and 57.2% of the free area against the 62% for
  which the outline was sized. The outline stays as it was fixed at RTL freeze, and no cells are added.
- 3,570 hold buffers remain. The largest class is the SRAM inputs (2,256), whose 50 ps hold time the SRAM clocks
  cannot cover further without the activation and state banks' setup slack; 760 come from the placement's own
  repair with ideal clocks, which keeps its stock settings, and delay cells were not tried (`runs/hold-1.rst`).
- The DRC deck of the sign-off command checks a sample of the die's windows in each run (156 of 780 windows).
  route-6 was checked at the default draw only (signoff-4 and release-2); four draws on route-5 found no marker
  outside the rules that stock blocks break too (`runs/drc-seeds.rst`).
- The sign-off command's own proof of the mutant of bit 5 of `build_band` depends on its time: signoff-4 counted
  it as a survivor (29 of 30), release-2 proved it equivalent (30 of 30). `make formal-band` proves the invariant
  that makes it equivalent in every run.
- The SRAM macros have typical timing views only, so paths that touch them are estimates with a 10% derate, as
  the sign-off command notes.
- Writes that got OKAY in the two `hclk` cycles before the bridge sees an engine reset are lost with the write FIFO,
  as the interface states; firmware cannot see which ones.
- Whether a placer honours the abstract's overlap shapes was not tried, and OpenROAD reads the overlap layer only
  from a merged copy of the technology LEF (`doc/integration.rst`).
- The timing models carry no OCV derate; the top applies 0.95 and 1.05 to them (`doc/integration.rst`).
