# Hokkaido-NR

Hokkaido-NR is the frequency-domain recurrent noise suppressor of the earbud call chip. Once per 4 ms hop the audio
DSP sends 64 bands of compressed features over a 64-bit AXI4-Stream. The engine runs two dual-path GRU blocks over
them (a pass along frequency within the frame, then one along time across frames, 32 hidden units, INT4 weights,
INT8 activations, 16-bit state) and returns one 16-bit suppression gain per band on a 32-bit AXI4-Stream. Firmware
loads the 98,304 weights over AHB-Lite. The block is one flat ASAP7 layout at 1.35 GHz with eight MAC columns and 34
SRAM macros, on an L-shaped outline that wraps around the voice detector in the upper-right quarter of its 2:1
bounding box.

![Routed layout of release 2.0 (route-8)](runs/routed.png)

The specification is `doc/hokkaido_nr.rst`, the ports and registers are in `doc/interface.rst`, the bus plan is
`doc/bus_plan.rst`, the notes for chip integration are `doc/integration.rst`, and the review of the plan is
`doc/design_review.rst`. The runs and releases are listed in `runs/index.rst`.

## Status

**Release 2.0 is commit 9be92e3, signed off by the sign-off command.** It folds release 1.3's lost-write flag into
the RTL, holds the bus stations in placement regions at the arm mouths, finds the spare cells' sites in the floorplan
and repairs hold at its causes. From a clean checkout of 9be92e3, `make signoff` (signoff-8) exited with 0: SIGNOFF
PASS with its figures recorded in `runs/signoff.csv`, every own check passed, and the DRC sample passed at the
default draw and at seeds 2 and 3. The release run that followed in that checkout (release-6) gave SIGNOFF PASS with
30 checks, `record` among them. Later commits change documents and records only.

Release 1.3 was a metal-only change on release 1.2's layout: its RTL and bench patches, change script, sign-off
configuration and `make eco` are those of commit 6aa6ac0, and its formal check that of 3d078b2 (signoff-7 and
release-5), so a checkout of 3d078b2 rebuilds it. Release 1.2 is commit 444ff1a, release 1.1 commit 3eb1846 and
release 1.0 commit 64c642f. The RTL was frozen at commit 1f9b82f with the outline; since then it changed for the
AHB-Lite bridge's crossing-reset fix (release 1.0) and the lost-write flag (release 2.0).

## Targets and results

Release 2.0's figures come from route-8 (its layout), signoff-8 (the sign-off command's whole run) and the
project's own checks in `make signoff`, release 1.3's from eco-1 and release-5 (`runs/index.rst`).

| Target | Specification | Release 2.0 | Release 1.3 | Run (2.0) |
|---|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +29.8 ps worst setup slack | +40.1 ps | signoff-8 (slack) |
| Hold | no violation, also at FF | met: +5.5 ps worst hold slack at FF (shift +5.5 ps; setup in shift +237.7 ps) | +7.1 ps | signoff-8 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | met | signoff-8 (slack, crossings) |
| Modes | functional and scan shift | both timed at SS and FF | same | signoff-8 (slack) |
| Scan shift | 100 MHz on both clocks, full scan | 16 chains shift, 21,632 flip-flops | 16 chains | route-8, `make scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | same | signoff-8 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | met | signoff-8 (sdc, slack) |
| Utilization | at most 62% of the L's free area; outline fixed at RTL freeze | 56.6% | 57.2% | route-8, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | held | held | signoff-8 (routing) |
| SLVT share | at most 28% of cells | 6.9% of cells | 7.6% | route-8, `make layout-report` |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.15% at 215.3 mW | VDD 2.10%, VSS 2.15% | signoff-8 (ir) |
| Workload power at TT | no limit | 215.3 mW (clock 16.8 mW), leakage 4.534 mW | 216.1 mW, leakage 4.550 mW | signoff-8 (power) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | 12,288 | signoff-8 (bench, workload run) |
| Recurrence round trip | at most 22 cycles | 19 cycles | 19 | signoff-8 (bench, loop run) |
| Bus hops | one cycle each at SS | 30 of 30, tightest +91.6 ps; hold +35.0 ps at SS, +12.9 ps at FF | 30 of 30, +102.8 ps | route-8, `make bus-hops` |
| Bus stations | at the arm mouths (plan of record) | every station register in its region; all 668 flip-flops of each down station within 20 um of its mouth | not held, 43 to 66 um from the mouths | route-8, `make bus-hops`, `make flow-check` |
| Size | about 82,000 placed cells | 72,770 logic cells and 832 spares; 2,222 hold buffers | 73,495 and 832; 3,158 | route-8, `make layout-report`, `make hold-classes` |
| Spare cells | about 1 to 2% of the logic cells, every register within reach | 1.14%, none in use; greatest register distance 47.1 um (reach 50 um) | 18 in use; 41.3 um | route-8, `make layout-report` |
| Lost-write flag | never 0 while a write that got OKAY was lost | proved unbounded with 16 lemmas, each lemma fails on a fault of its own; 15 of 15 mutants killed; cleared by `hresetn` from 8 random starts | proved; 15 of 15 | `make formal-bridge`, `formal-lemmas`, `flag-mutants`, `flag-reset` |
| Column range | 3 to 12 where the count divides 24 | bench at 3, 4, 6, 8 and 12 on release 1.2's RTL; floorplan scripts for 8 | same | columns-1 |
| Function | bench, mutants, coverage, gate level | 11 bench runs pass on the RTL, 22 of 22 gate-level runs on both netlists; 30/30 and 20/20 mutants; 99.41% lines, 98.92% branches | 11 runs; 30/30, 20/20; 99.4% lines, 98.9% branches | signoff-8 |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS,
the floorplan check (pins, macros, halos, utilization by region, scan chains, the bus stations in their regions), the
sign-off command's early run on the placed layout, the routed-layout check (router markers, unrouted nets and slack
at both corners against `signoff/pending`), the equivalence of the final netlist with the RTL, the scan shift through
all 16 chains, the four-state reset simulation, the bus hop and hub path timing, the layout figures report, the
sorting of the hold buffers by class, the spare cells' leakage, the hand-off views, each written and read back, the
check that no port path starts or ends at an SRAM macro, the formal checks (SBY) of the AHB-Lite bridge with the
lost-write flag and of the band counter, the lost-write flag's lemma faults, mutants and reset test. Each of the
project's own checks has a `-bad` target that must fail.

`make` builds the GDS and the hand-off views (`build/views/`). `make signoff` rebuilds everything from the RTL, runs
the project's own checks and the sign-off command's whole run, which records its figures in `runs/signoff.csv`, and
two more draws of the DRC sample beside it; it fails unless all of them pass. `make synth`, `make flow-place`,
`make flow-final` and `make flow-image` run single stages. Results go to `build/`, which is kept out of the
repository (a link to a cache folder works well).

The project needs these tools on the path: `signoff` (the sign-off command), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` (ASAP7 platform),
Verilator, Yosys with SBY, and Python 3 with docutils. `tools/` holds everything that is specific to those four tools.

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; rtl/macros/ holds our simulation models of the two SRAM macros |
| model/ | bit-exact reference model (SystemVerilog package) |
| tb/ | self-checking top-level testbench |
| tests/ | formal checks, faults and mutants of the project's own checks, directed tests and bad-input cases |
| constraints/ | timing constraints by mode (func, shift) |
| flow/ | floorplan, pins, macros, power grid, bus stations, spare cells, scan, clock tree and repair scripts and settings |
| tools/ | synthesis script, tool-specific make includes, equivalence job, tool versions (`tools/README.rst`) |
| scripts/ | own checks and reports |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, bus plan, integration notes, design review |
| runs/ | run table and records, layout pictures, sign-off figures |

## Open items

Closed in release 2.0: the lost-write flag in the RTL with its proof (16 lemmas, each failing on a fault of its
own), mutants and reset test in CI; the bus stations held at the arm mouths by query, with the bus plan taken from
route-8 (`doc/bus_plan.rst`); the spare sites found by query, clear of the station regions; the hold repair's
global-route padding and the SRAM-input class (`runs/hold-2.rst`); the fifth design review (R5-1 to R5-8); the
hand-off views of route-8 with `views-check` and `port-macros`; one whole `make signoff` exiting with 0.

Open, or known and not fixed:

- The SRAM macros have typical timing views only, so paths that touch them are estimates with a 10% derate, as
  the sign-off command notes.
- The timing models carry no OCV derate; the top applies 0.95 and 1.05 to them (`doc/integration.rst`).
- The floorplan scripts (macro placement and bus station regions) are written for eight columns; another column
  count needs its own macro arrangement (design review R5-8). The bench passes at 3, 4, 6, 8 and 12 columns on
  release 1.2's RTL (columns-1), not on release 2.0's.
- Setup at SS is +29.8 ps at sign-off (+21.5 ps in the flow's own report), against +40.1 ps in release 1.3; the
  sign-off's worst path runs inside the gate unit's arithmetic, the flow's inside a column. One-site moves of the
  fixed cells shifted the flow's slack by about 13 ps in the spare trials, and route-8's commit was run at one
  setting and seed only.
- Hold at FF is +5.5 ps at sign-off, on a feature-stream port path, against +7.1 ps in release 1.3. The routed
  hold repair keeps 8 ps on the flow's own extraction, which reads above the sign-off's (`runs/hold-2.rst`).
- route-8's global route ends with 34 gcell edges over the router's reserve, each with free tracks left, between
  the launch register's box and the SE down station and at the NW down station's east end (`runs/route-8.rst`).
  The detailed route has no violation.
- The greatest register distance to a spare flip-flop is 47.1 um, against the 50 um reach (41.3 um in release
  1.2); the free rows lie within 48.0 um.
- Holding the stations moved wire from the column hops into the launch hops: the hops from the launch register to
  the two down stations carry about 118 mm of write-back wire on route-8, and the global route grew by about 11%
  in the trials (`runs/stations-2.rst`).
- The lost-write flag can be set when no write was lost: for writes pushed or popped in the last two `hclk` periods
  (10 ns) before `rst_n` falls, for the head entry taken on the reset's own `clk` edge, for the slave's own resend
  of REQ = 1, and after scan shift when only `rst_n` follows (*Hokkaido-NR interface*, section Lost-write flag).
  Writes that `hresetn` drops are not recorded. The flag's proof assumes that each synchronized reset stays high
  over two edges of its clock and that `clk` runs during a reset. The reset test runs on the RTL only.
- 2,222 hold buffers remain, 1,200 of them at the SRAM inputs (`runs/hold-2.rst`).
- 72,770 logic cells against the plan's estimate of about 82,000, and 56.6% of the free area against the 62% for
  which the outline was sized. The outline stays as it was fixed at RTL freeze, and no cells are added.
- The DRC deck of the sign-off command checks a sample of 156 of the die's 780 windows in each run; route-8 was
  checked at the default draw and at seeds 2 and 3, which together cover at most 468 of the windows.
- The spare cells are not listed under `[[allow]]`; the layout report checks their ties and open outputs instead.
- Whether a placer honours the abstract's overlap shapes was not tried, and OpenROAD reads the overlap layer only
  from a merged copy of the technology LEF (`doc/integration.rst`).
