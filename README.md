# Hokkaido-NR

Hokkaido-NR is the frequency-domain recurrent noise suppressor of the earbud call chip. Once per 4 ms hop the audio
DSP sends 64 bands of compressed features over a 64-bit AXI4-Stream. The engine runs two dual-path GRU blocks over
them (a pass along frequency within the frame, then one along time across frames, 32 hidden units, INT4 weights,
INT8 activations, 16-bit state) and returns one 16-bit suppression gain per band on a 32-bit AXI4-Stream. Firmware
loads the 98,304 weights over AHB-Lite. The block is one flat ASAP7 layout, signed off at two speed grades (1.35 GHz and 1.5 GHz), with eight MAC columns and 34
SRAM macros, on an L-shaped outline that wraps around the voice detector in the upper-right quarter of its 2:1
bounding box.

![Routed layout of release 3.0 (route-10)](runs/routed.png)

The specification is `doc/hokkaido_nr.rst`, the ports and registers are in `doc/interface.rst`, the bus plan is
`doc/bus_plan.rst`, the notes for chip integration are `doc/integration.rst`, and the review of the plan is
`doc/design_review.rst`. The runs and releases are listed in `runs/index.rst`.

## Status

**Release 3.0 is commit f9dfa96, signed off at both speed grades**: the engine clock `clk` at 1.35 GHz (740.7 ps)
and at 1.5 GHz (666.7 ps), from one layout (route-10) built at 666.7 ps. The RTL is release 2.0's. From a clean
checkout of f9dfa96, `make signoff` (signoff-10, `runs/signoff-10.rst`) passed every own check, both extra DRC
draws and the 1.35 GHz whole run with SIGNOFF PASS. Its 1.5 GHz whole run was killed for lack of memory while a CI
trial ran beside it, so `make signoff` itself exited with an error; the same whole run, repeated in that checkout,
gave SIGNOFF PASS. Both recorded their figures in `runs/signoff.csv`, and both grades' release runs that followed in
the same checkout gave SIGNOFF PASS with the record check (release-7 and release-8, `runs/signoff-10.rst`). Later
commits change documents and records, and the margin that `make hold-classes` counts endpoints against (8 ps where
it was 12).

The constraints of both modes now give the SRAM macros' setup and hold checks the 10% derate of their typical-only
view (a 55 ps hold time where the view gives 50), and `scan_en` is static in both modes with no budget
(`runs/route-10.rst`). The plan of the faster grade is in the specification's section Speed grades,
`runs/grade-1.rst` and `doc/design_review.rst` (R6).

Release 2.0 is commit 9be92e3 and stays buildable from it (signoff-8 and release-6 at 1.35 GHz). Release 1.3 was a
metal-only change on release 1.2's layout, rebuilt from commit 3d078b2, where its change script and patches stand;
release 1.2 is commit 444ff1a, release 1.1 commit 3eb1846 and release 1.0 commit 64c642f. The RTL was frozen at
commit 1f9b82f with the outline; since then it changed for the AHB-Lite bridge's crossing-reset fix (release 1.0)
and the lost-write flag (release 2.0).

## Targets and results

Release 3.0's figures come from route-10 (its layout, commit f9dfa96), signoff-10 (the sign-off command's whole
runs of both grades, whose slack figures are those of the slack check's own timing reports) and the project's own
checks in `make signoff`; release 2.0's from route-8 and signoff-8 (`runs/index.rst`).

| Target | Specification | Release 3.0, 1.5 GHz | Release 3.0, 1.35 GHz | Release 2.0 (1.35 GHz) | Run (3.0) |
|---|---|---|---|---|---|
| Engine clock `clk` | 1.5 GHz (666.7 ps) or 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV, SRAM macros 10% on delays and checks | +28.3 ps worst setup slack | +102.3 ps | +29.8 ps | signoff-10 (slack) |
| Hold | no violation, also at FF | +3.4 ps at FF, +12.3 ps at SS | the same | +5.5 ps at FF | signoff-10 (slack) |
| SRAM inputs, 55 ps checks | as the engine clock and hold | setup +28.3 ps at SS; hold +5.6 ps at FF, +53.4 ps at SS | setup +102.3 ps; hold the same | not timed with the check derate | signoff-10 (slack) |
| Shift mode | 100 MHz on both clocks | setup +163.8 ps, hold +3.4 ps at FF | setup +237.8 ps | setup +237.7 ps | signoff-10 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | same | met | signoff-10 (slack, crossings) |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | same | same | signoff-10 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns, the same at both grades; `scan_en` static | from the mean clock arrival, met | met | met | signoff-10 (sdc, slack) |
| Scan shift | full scan | 16 chains shift, 21,632 flip-flops | (one layout) | same | route-10, `make scan-shift` |
| Utilization | at most 62% of the L's free area; outline fixed at RTL freeze | 57.4% | (one layout) | 56.6% | route-10, `make layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | held | held | held | signoff-10 (routing) |
| SLVT share | at most 28% of cells | 10.4% of cells | (one layout) | 6.9% | route-10, `make layout-report` |
| Static IR drop | 3% per rail | VDD 2.27%, VSS 2.33% (estimate) | VDD 2.10%, VSS 2.15% (estimate) | VDD 2.10%, VSS 2.15% | signoff-10 (ir) |
| Workload power at TT | no limit | 236.0 mW, of it 181.1 mW in the macros (estimate); leakage 4.568 mW | 217.4 mW, macros 167.4 mW | 215.3 mW, leakage 4.534 mW | signoff-10 (power) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles (8.19 us) | the same cycles (9.10 us) | 12,288 | signoff-10 (bench, workload run) |
| Recurrence round trip | at most 22 cycles | 19 cycles | the same | 19 | signoff-10 (bench, loop run) |
| Bus hops | one cycle each at SS | 30 of 30 at 666.7 ps, tightest +82.7 ps; hold +31.6 ps at SS, +8.5 ps at FF | 74 ps more setup, hold the same | tightest +91.6 ps | route-10, `make bus-hops` |
| Bus stations | at the arm mouths | every station register in its region, all 668 of each down station within 20 um | (one layout) | same | route-10, `make bus-hops`, `make flow-check` |
| Size | about 82,000 placed cells | 75,216 logic cells and 832 spares; 3,125 hold buffers | (one layout) | 72,770 and 832; 2,222 | route-10, `make layout-report`, `make hold-classes` |
| Spare cells | about 1 to 2% of the logic cells, every register within reach | 1.11%, none in use; greatest register distance 46.5 um (reach 50 um, 74 ps) | (one layout) | 1.14%; 47.1 um | route-10, `make layout-report` |
| Lost-write flag | never 0 while a write that got OKAY was lost | proved unbounded with 16 lemmas, each failing on a fault of its own; 15 of 15 mutants killed; cleared by `hresetn` from 8 random starts | (RTL) | same | `make formal-bridge`, `formal-lemmas`, `flag-mutants`, `flag-reset` |
| Function | bench, mutants, coverage, gate level | bench 15 of 15 items; mutants 30 of 30 and 20 of 20; lines 99.41%, branches 98.92%; 22 of 22 gate-level runs | the same | the same | signoff-10 |
| DRC | no class of error beyond a stock block's | 0 violations in the default draw and seeds 2 and 3 (156 of 780 windows each) | the same draw | the same | signoff-10 (drc), `make drc-seeds` |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the layout flow to GDS
at 666.7 ps, the floorplan check (pins, macros, halos, utilization by region, scan chains, the bus stations in their
regions), the sign-off command's early run on the placed layout with each grade's configuration, the routed-layout
check for each grade (router markers, unrouted nets and slack at both corners at that grade's period against
`signoff/pending`), the equivalence of the final netlist with the RTL, the scan shift through
all 16 chains, the four-state reset simulation, the bus hop and hub path timing, the layout figures report, the
sorting of the hold buffers by class, the spare cells' leakage, the hand-off views of both grades, each written and read back, the
check that no port path starts or ends at an SRAM macro, the formal checks (SBY) of the AHB-Lite bridge with the
lost-write flag and of the band counter, the lost-write flag's lemma faults, mutants and reset test. Each of the
project's own checks has a `-bad` target that must fail.

The block has two speed grades, 1.35 GHz and 1.5 GHz, with the sign-off configurations `signoff/hokkaido_nr.toml`
and `signoff/hokkaido_nr_1g5.toml`. One layout serves both and is built at the faster grade's 666.7 ps; the
constraints read the engine period from `CLK_PERIOD_PS`, which the Makefile sets for the build and each
configuration sets for its own runs.

`make` builds the GDS and the hand-off views (`build/views/`). `make signoff` rebuilds everything from the RTL, runs
the project's own checks and the sign-off command's whole run of each grade side by side, each recording its
figures in `runs/signoff.csv`, and two more draws of the DRC sample beside them; it fails unless all of them
pass. `make synth`, `make flow-place`,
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
| signoff/ | sign-off configurations of both grades, their common part, locked limits and the pending list |
| doc/ | specification, interface, bus plan, integration notes, design review |
| runs/ | run table and records, layout pictures, sign-off figures |

## Open items

Closed for release 3.0: the 1.5 GHz grade's locked limits and configuration beside the 1.35 GHz one, with one set
of constraints that read the period; the trial (`runs/grade-1.rst`) and the specification's section Speed grades;
the sixth design review (R6-1 to R6-11, of which R6-3, R6-7 and R6-10 stay open below); the SRAM macros' check
derate and the static `scan_en` in the constraints of both modes; one layout built at 666.7 ps (route-10); the bus
plan and integration notes at route-10; hand-off views and timing models of both grades with `views-check` and
`port-macros`; the early run and the routed check of both grades in CI; and SIGNOFF PASS at both grades
(signoff-10).

Open, or known and not fixed:

- `make signoff` did not pass as one command on the clean checkout: its 1.5 GHz whole run was killed for lack of
  memory while a CI trial ran beside it, and was repeated in the same checkout with SIGNOFF PASS
  (`runs/signoff-10.rst`). Two whole runs side by side fit in the machine's 47 GB only with nothing else running.
- The spare reach stays 50 um, the 74 ps of one tenth of the 1.35 GHz period. At 1.5 GHz that is 11.1% of the
  period; one tenth would give 46.0 um, and route-10's greatest register distance is 46.5 um (review R6-7).
- Hold buffers are 3,125 (2,222 in release 2.0), 2,341 of them at the SRAM inputs. On route-9 the cause was traced
  to the tree stage's setup repair doing hold work without the delay cells and to SRAM clocks that no longer climb
  the tree (review R6-3, `runs/route-9.rst`); route-10 has not been traced again.
- The clock gate step passes over a gate that is still above its aim at ICGx5 or of another flavour without a word;
  route-10 has none (review R6-10).
- The project's own reports (bus hops, layout, hold classes) time the layout at the build period, 666.7 ps, only;
  the 1.35 GHz grade's timing is the sign-off command's and the flow's final report at 740.7 ps.
- The SRAM macros have typical timing views only, so paths that touch them are estimates with a 10% derate on
  their delays and on their setup and hold checks, as the sign-off command notes. Their power and drop are
  estimates too.
- `scan_en` is not timed in the block, in either mode; the tester changes it only while both clocks are stopped,
  and the time it takes to settle through its buffer tree has not been measured.
- The timing models carry no OCV derate; the top applies 0.95 and 1.05 to them (`doc/integration.rst`). Without
  the clock reconvergence credit the block's own worst slack is negative, so the top times it with the credit on.
- The floorplan scripts (macro placement and bus station regions) are written for eight columns; another column
  count needs its own macro arrangement (design review R5-8). The bench passes at 3, 4, 6, 8 and 12 columns on
  release 1.2's RTL (columns-1), not on later RTL.
- Hold at FF is +3.4 ps at sign-off at both grades, at the port `scan_in[5]`; the routed hold repair keeps 8 ps on
  the flow's own extraction, which reads above the sign-off's (`runs/hold-2.rst`). route-10 was built at one
  setting and seed only.
- route-10's global route ends with 7 gcell edges over the router's reserve, each with free tracks left; the
  detailed route has no violation.
- The lost-write flag can be set when no write was lost: for writes pushed or popped in the last two `hclk` periods
  (10 ns) before `rst_n` falls, for the head entry taken on the reset's own `clk` edge, for the slave's own resend
  of REQ = 1, and after scan shift when only `rst_n` follows (*Hokkaido-NR interface*, section Lost-write flag).
  Writes that `hresetn` drops are not recorded. The flag's proof assumes that each synchronized reset stays high
  over two edges of its clock and that `clk` runs during a reset. The reset test runs on the RTL only.
- 75,216 logic cells against the plan's estimate of about 82,000, and 57.4% of the free area against the 62% for
  which the outline was sized. The outline stays as it was fixed at RTL freeze, and no cells are added.
- The DRC deck of the sign-off command checks a sample of 156 of the die's 780 windows in each run; route-10 was
  checked at the default draw (in both grades' runs) and at seeds 2 and 3, which together cover at most 468 of the
  windows.
