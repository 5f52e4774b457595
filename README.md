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

**Status: release 1.2, signed off (SIGNOFF PASS).** Release 1.2 is commit 444ff1a. It puts 832 spare cells into the base
layers, so that a later functional change needs new metal masks only, and leaves the RTL, the outline, the pins, the
macros and the power grid of release 1.1 as they were. From a clean checkout of that commit, `make signoff` built the GDS and
every view, ran the project's own checks and the whole sign-off to SIGNOFF PASS in both modes at
every corner with nothing pending (signoff-5), and `signoff run signoff/hokkaido_nr.toml --release` passed in the
same checkout (release-3). Later commits change only `doc/`, `runs/`, this file, `tools/README.rst` and
`scripts/spare_sites.py` (the generator of a picture in `runs/`), and
`runs/signoff.csv` holds signoff-5's recorded figures. Release 1.1 is commit 3eb1846
(signoff-4 and release-2) and release 1.0 is commit 64c642f (signoff-3 and release-1); release 1.1's figures stand
beside release 1.2's below.

**RTL.** The RTL was frozen at commit 1f9b82f with the outline, H = 190.08 um, a 380.16 x 190.08 um bounding box
(`die_area_um2` = 72,260.8 um2, a goal of the locked limits) less its upper-right quarter, derived in
`runs/outline.rst`. One change followed, for a reason from the design review (*Hokkaido-NR design review*, R3-2):
the AHB-Lite bridge decides and resets its `hclk` side from a registered copy of the crossing reset (commits
7e0835f and 74b6222), and the RTL of all three releases is that of 74b6222. `make formal-bridge` proves the fix and
fails on the frozen decision.

**Spare cells.** 34 clusters of LVT spares (NAND, NOR, inverters, AOI, OAI, AO22 as a 2:1 mux, XOR, a buffer, the
design's flip-flop kinds and tie cells) stand at sites along the data flow, 24 cells each and 32 at the AHB-Lite
slave and the crossings, where the first expected change, a flag for writes lost at a crossing reset, is mapped
onto them (specification, section Spare cells). They are created, tied low through their cluster's own tie cell
and fixed before global placement by `flow/spare_cells.tcl`, and kept through every repair, the tree, the routed
hold repair and fill. Every register lies within 41.3 um of a spare flip-flop, against the 50 um that an unbuffered
connection may span at SS for one tenth of the clock period (`runs/spare-1.rst`).

**Hold repair.** Release 1.1 repairs hold at its causes: scan chains in clock-tree order, SRAM clocks from higher up
the tree, only real misses mended before routing, and the margins kept by a hold repair on the routed layout
(`runs/hold-1.rst`). Release 1.2 keeps it, bounds the SRAM clock climb by the clock slew, and keeps the placement's
own hold repair, which measured 366 buffers fewer than leaving it to the tree's repair (`runs/spare-1.rst`).

## Targets and results

Layout figures are from route-7 (the layout of release 1.2) and its whole sign-off run signoff-5, beside route-6 and
signoff-4 of release 1.1; the records are in `runs/` (`runs/index.rst`). The bench figures come from the sign-off
command's bench check.

| Target | Specification | Release 1.2 | Release 1.1 | Run (1.2) |
|---|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +40.1 ps worst setup slack | +57.9 ps | signoff-5 (slack) |
| Hold | no violation, also at FF | met: +7.0 ps worst hold slack at FF | +6.8 ps | signoff-5 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | met | signoff-5 (slack, crossings) |
| Scan shift | 100 MHz on both clocks | timed in mode `shift`; 16 chains shift, spares on none | same | signoff-5, `make scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | same | signoff-5 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | met | signoff-5 (sdc, slack) |
| Utilization | at most 62% of the L's free area, spares included; outline fixed at RTL freeze | 57.2% routed, regions 54.2 to 60.5%; H = 190.08 um | 57.2% | route-7, `make layout-report` |
| Spare cells | about 1 to 2% of the logic cells, every register within reach | 832 cells (1.13%), 110 flip-flops, 86.4 um2 in 34 clusters; greatest register distance 41.3 um, reach 50 um | none | route-7, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | held | held | signoff-5 (routing) |
| SLVT share | at most 28% of cells | 7.6% of cells | 8.4% | route-7, `make layout-report` |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.15% at 216.1 mW | VDD 2.10%, VSS 2.15% | signoff-5 (ir) |
| Workload power at TT | no limit | 216.1 mW (clock 18.1 mW against 19.1), leakage 4.550 mW, of which the spares 0.62 uW | 217.2 mW, leakage 4.559 mW | signoff-5 (power), `make spare-power` |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | 12,288 | signoff-5 (bench, workload run) |
| Recurrence round trip | at most 22 cycles | 19 cycles | 19 | signoff-5 (bench, loop run) |
| Bus hops | one cycle each at SS | 30 of 30, tightest +102.8 ps | 30 of 30, +95.1 ps | route-7, `make bus-hops` |
| Size | about 82,000 placed cells | 73,495 logic cells and 832 spares at 8 columns, 3,158 of them hold buffers | 74,664, 3,570 | route-7, `make layout-report`, `make hold-classes` |
| Hold buffers by class | no more than release 1.1 | scan hops 112, SRAM inputs 2,059, functional 581, ports 406 | 139, 2,256, 774, 401 | route-7, `make hold-classes` |
| Function | bench, mutants, coverage, gate level | 8 runs pass on RTL and on both netlists from four starts; 30/30 and 20/20 mutants; 99.4% lines, 98.9% branches | 29/30 (30/30 in release-2) and 20/20 mutants, 99.4% lines, 98.9% branches | signoff-5 |
| Column range | 3 to 12 where the count divides 24 | bench passes at 3, 4, 6, 8 and 12 (RTL of all releases) | same | columns-1 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS,
the floorplan check, the sign-off command's early run on the placed layout, the routed-layout check (router markers,
unrouted nets and slack at both corners against `signoff/pending`), the equivalence of the final netlist with the
synthesized one and of that with the RTL, the scan shift through all 16 chains, the four-state reset simulation, the
bus hop timing, the layout figures report (cells, utilization by region, Vt mix, clock latency, skew and slew),
the sorting of the hold buffers by class of path, the spare cells' leakage, the hand-off views, each written and read back, the check that
no port path starts or ends at an SRAM macro, and the formal checks (SBY) of the bridge's crossing reset and of the
band counter's range. Each of the project's own checks has a `-bad` target that must fail.
`make` builds the GDS and the hand-off views (`build/views/`). `make signoff` runs the project's own checks (the
formal checks, scan shift, four-state, bus hops, layout report, hold classes, spare leakage, views check and
port-macro check)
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
(`doc/bus_plan.rst`), with all 30 station-to-station hops closed at SS on route-7; the reference model and the
eight bench runs, which take the column count from the design and pass at 3, 4, 6, 8 and 12 columns; the bridge's
crossing-reset fix (R3-2) with its proof; the proof that the context builder's band counter never passes 66
(`make formal-band`); synthesis at eight columns; the L floorplan on the fixed outline, a goal of the locked limits;
scan (16 chains, in clock-tree order) and clock gating; the power grid; clock trees, routing and GDS; the hold
repair at its causes with the repair after routing (`runs/hold-1.rst`); the spare cells with their plan, placement
and reach check (`runs/spare-1.rst`); the measurement of the placement's hold repair; the hand-off views (plain-SDC
constraints per mode and corner, the L abstract on an overlap layer, timing models of both modes), rebuilt from
route-7 and checked by `make views-check` and `make port-macros`; the whole sign-off (signoff-5), `make signoff` and
the release run (release-3); the checks listed above.

Open, or known and not fixed:

- The spare cells are not listed under `[[allow]]` in the sign-off configuration. The sign-off command's structure
  check finds no constant output or unread input on them (their outputs are open and their inputs are on driven tie
  nets), and entries by their prefix failed that check as "names that match no finding" in a trial. The layout
  report checks instead that every spare is fixed, drives nothing and has each input on its cluster's tie nets.
- No metal-only change has been made on the spares; the reach (50 um) and the sizing case are derived in the
  specification, not demonstrated by a routed change.
- 3,158 hold buffers remain, most at the SRAM inputs (2,059). The ports class has 406 against release 1.1's 401.
  The global route's repair placed 454 buffers for two endpoints that missed by 2.6 ps at most, lifting their
  neighbours to about +6 ps, where route-6 had placed none (`runs/spare-1.rst`). Delay cells were not tried.
- The arm stations do not stand at the arm mouths, as the plan had them; the placer puts them, and no placement
  constraint holds them, because the placer closes every region to all other cells (`runs/route-4.rst`). The flow
  repeats exactly for the same netlist, and every hop closes. The bus plan's tables are route-6's; route-7's hops
  are summarized beside them.
- 73,495 logic cells against the plan's estimate of about 82,000, and 57.2% of the free area against the 62% for
  which the outline was sized. The outline stays as it was fixed at RTL freeze, and no cells are added.
- The DRC deck of the sign-off command checks a sample of 156 of the die's 780 windows in each run. route-7 was checked at the default draw (signoff-5) and at seeds 2 and 3, with no violation and markers in the 15 stock rules only (`runs/signoff-5.rst`); together the three draws cover at most 468 of the windows.
- The SRAM macros have typical timing views only, so paths that touch them are estimates with a 10% derate, as
  the sign-off command notes.
- Writes that got OKAY in the two `hclk` cycles before the bridge sees an engine reset are lost with the write FIFO,
  as the interface states; firmware cannot see which ones. The spares are sized for the flag that would show it.
- Whether a placer honours the abstract's overlap shapes was not tried, and OpenROAD reads the overlap layer only
  from a merged copy of the technology LEF (`doc/integration.rst`).
- The timing models carry no OCV derate; the top applies 0.95 and 1.05 to them (`doc/integration.rst`).
