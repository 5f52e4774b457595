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

**Status: release 1.3, signed off by the sign-off command (SIGNOFF PASS with `--record` in signoff-7 and with
`--release` in release-5).** Release 1.3's design, change script, layout scripts and sign-off configuration are
those of commit 6aa6ac0, and its formal check of the flag is that of commit 3d078b2; later commits change documents
and records only. One own check crashed in signoff-7 and passed when run again after its fix, so `make signoff` has
not exited with 0 in one whole run (see the open items). The figures below come from commits def2ade (release-5)
and 932767c (signoff-7). It adds LOAD.LOST, a flag that records writes
that a crossing reset dropped from the write FIFO (*Hokkaido-NR interface*, section Lost-write flag), to release
1.2's routed layout in the metal layers alone, on 18 of its spare cells. The RTL, testbench, model, constraints and
flow scripts of release 1.2 stay as they are, so `make` still builds release 1.2's layout (route-7) bit for bit.
The RTL and bench changes are patches in `eco/`, which `make eco-patch` applies to copies in `build/eco/src`, and the
layout change is the script `eco/lost_write.tcl`, which `make eco` runs on route-7's routed database (`runs/eco-1.rst`).
The change has its own sign-off configuration, `signoff/hokkaido_nr_lost_write.toml`, with a `[frozen]` table
against route-7 and its own goals (no cell added, removed, moved or resized, at most 35 nets routed again).
From a clean checkout of 26b7727, `make signoff` (signoff-6) gave SIGNOFF PASS on release 1.2's configuration
again (figures equal to signoff-5's) and SIGNOFF PASS on the change's configuration (29 checks, frozen and goals
included), whose figures it recorded in `runs/signoff.csv`; of the project's own checks all passed but the flag's
proof, which gave no verdict, so `make signoff` failed. From a clean checkout of 6aa6ac0 the change's release run
(release-4) passed all 29 checks but `record`, because it ended before signoff-6 had recorded the change's figures
(`runs/signoff-6.rst`). With lemmas on the write FIFO's pointers the flag's proof now converges in 41 s
(`runs/formal-1.rst`), and from a clean checkout of def2ade, whose `runs/signoff.csv` holds the recorded figures,
the change's release run (release-5) gave SIGNOFF PASS with all 30 checks, `record` and `frozen` included.
From a clean checkout of 932767c, `make signoff` (signoff-7) gave SIGNOFF PASS on both configurations again, with
every figure equal to the recorded ones, and every own check passed but the change's formal check, whose proof of
release 1.2's properties crashed on a status database that its three tasks shared; after the fix (3d078b2) it
passed in the same clone (`runs/signoff-7.rst`). Release 1.2 is commit 444ff1a (signoff-5 and release-3), release 1.1 is commit 3eb1846 (signoff-4 and
release-2) and release 1.0 is commit 64c642f (signoff-3 and release-1); release 1.2's figures stand beside release
1.3's below.

**RTL.** The RTL was frozen at commit 1f9b82f with the outline, H = 190.08 um, a 380.16 x 190.08 um bounding box
(`die_area_um2` = 72,260.8 um2, a goal of the locked limits) less its upper-right quarter, derived in
`runs/outline.rst`. One change followed, for a reason from the design review (*Hokkaido-NR design review*, R3-2):
the AHB-Lite bridge decides and resets its `hclk` side from a registered copy of the crossing reset (commits
7e0835f and 74b6222), and the RTL of releases 1.0 to 1.2 is that of 74b6222. Release 1.3 applies `eco/lost_write_rtl.patch` to a copy of it. `make formal-bridge` proves the fix and
fails on the frozen decision.

**Spare cells.** 34 clusters of LVT spares (NAND, NOR, inverters, AOI, OAI, AO22 as a 2:1 mux, XOR, a buffer, the
design's flip-flop kinds and tie cells) stand at sites along the data flow, 24 cells each and 32 at the AHB-Lite
slave and the crossings, where release 1.3's change uses 18 of them, 3 scan flip-flops among them, stitched into
the `hclk` chain (specification, section Spare cells). They are created, tied low through their cluster's own tie cell
and fixed before global placement by `flow/spare_cells.tcl`, and kept through every repair, the tree, the routed
hold repair and fill. Every register lies within 41.3 um of a spare flip-flop, against the 50 um that an unbuffered
connection may span at SS for one tenth of the clock period (`runs/spare-1.rst`).

**Hold repair.** Release 1.1 repairs hold at its causes: scan chains in clock-tree order, SRAM clocks from higher up
the tree, only real misses mended before routing, and the margins kept by a hold repair on the routed layout
(`runs/hold-1.rst`). Release 1.2 keeps it, bounds the SRAM clock climb by the clock slew, and keeps the placement's
own hold repair, which measured 366 buffers fewer than leaving it to the tree's repair (`runs/spare-1.rst`).

## Targets and results

Release 1.3's layout figures are from eco-1 (the change on route-7) and its release run release-5, beside
route-7 and signoff-5 of release 1.2; the records are in `runs/` (`runs/index.rst`). The bench figures come from
the sign-off command's bench check.

| Target | Specification | Release 1.3 | Release 1.2 | Run (1.3) |
|---|---|---|---|---|
| Engine clock `clk` | 1.35 GHz (740.7 ps) at SS, 0.63 V, 100 C, 5% OCV | met: +40.1 ps worst setup slack | +40.1 ps | release-5 (slack) |
| Hold | no violation, also at FF | met: +7.1 ps worst hold slack at FF | +7.0 ps | release-5 (slack) |
| AHB-Lite clock `hclk` | 200 MHz, asynchronous | met; crossings bounded and listed | met | release-5 (slack, crossings) |
| Lost-write flag | never 0 while a write that got OKAY was lost (interface, section Lost-write flag) | 3 bench runs pass; 15 of 15 flag mutants killed; proved unbounded with 16 lemmas on the FIFO's pointers (41 s); its paths' worst slack +2,329 ps setup, +17.7 ps hold | none | eco-1, release-5, formal-1 |
| Metal-only change | no cell added, removed, moved or resized; M8, M9 and their vias unchanged; at most the 35 nets of the plan routed again | 0, 0, 0, 0; unchanged; 35 | n/a | release-5 (frozen, goals) |
| Scan shift | 100 MHz on both clocks | 16 chains shift; chain 0 466 flip-flops with the flag's 3 | chain 0 463 | release-5, `make eco-scan-shift` |
| Clock uncertainty | 22 ps setup, 8 ps hold | in both modes | same | release-5 (sdc) |
| Port budgets | feat 330 ps in, gain 300 ps out, AHB 2.5 / 2.25 ns | from the mean clock arrival, met | met | release-5 (sdc, slack) |
| Utilization | at most 62% of the L's free area, spares included; outline fixed at RTL freeze | 57.2% (no cell added) | 57.2% | eco-1, `make eco-layout-report` |
| Spare cells | about 1 to 2% of the logic cells, every register within reach | 832 cells, 18 in use; 107 idle flip-flops, greatest register distance 41.3 um | 832, none in use | eco-1, `make eco-layout-report` |
| Layers | signals M1 to M7, power M8 and M9 | held | held | release-5 (routing) |
| SLVT share | at most 28% of cells | 7.6% of cells | 7.6% | eco-1, `make eco-layout-report` |
| Static IR drop | 3% per rail | VDD 2.10%, VSS 2.15% at 216.1 mW | VDD 2.10%, VSS 2.15% | release-5 (ir) |
| Workload power at TT | no limit | 216.1 mW (clock 18.1 mW), leakage 4.550 mW | 216.1 mW, leakage 4.550 mW | release-5 (power) |
| Throughput | frame in 16,384 cycles at 8 columns | 12,288 cycles | 12,288 | release-5 (bench, workload run) |
| Recurrence round trip | at most 22 cycles | 19 cycles | 19 | release-5 (bench, loop run) |
| Bus hops | one cycle each at SS | 30 of 30, tightest +102.8 ps | 30 of 30, +102.8 ps | eco-1, `make eco-bus-hops` |
| Size | about 82,000 placed cells | 73,495 logic cells and 832 spares at 8 columns, 3,158 of them hold buffers | same | eco-1, `make eco-hold-classes` |
| Function | bench, mutants, coverage, gate level | 11 runs pass on RTL and on both netlists from four starts; 30/30 and 20/20 mutants, 15/15 flag mutants; 99.4% lines, 98.9% branches, none uncovered in the bridge | 8 runs; 30/30 and 20/20 mutants; 99.4% lines, 98.9% branches | release-5 |
| Column range | 3 to 12 where the count divides 24 | bench passes at 3, 4, 6, 8 and 12 (RTL of release 1.2) | same | columns-1 |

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
band counter's range. For release 1.3 it then applies the change's patches, synthesizes the patched RTL, runs the
change on the routed layout, and runs the sign-off command's lock, design, bench, frozen, placement and goals checks
on the change's configuration, the change's equivalence, scan shift, layout report, flag paths, the flag's
mutants, a count of the changed shapes by layer and the change's formal check with its bad case. Each of the
project's own checks has a `-bad` target that must fail.

CI leaves to `make signoff` the whole sign-off of both configurations and the change's bus hops, hold classes,
spare leakage, views and port-macro check.
`make` builds release 1.2's GDS and hand-off views (`build/views/`), and `make eco` release 1.3's layout
(`build/flow/results/asap7/hokkaido_nr/lost_write/`), whose views `make eco-views` writes to `build/eco/views/`.
`make signoff` runs the project's own checks of release 1.2 (the formal checks, scan shift, four-state, bus hops,
layout report, hold classes, spare leakage, views check and port-macro check) and its whole sign-off, then the
change's own checks and its whole sign-off, and records the figures of both in `runs/signoff.csv`; it took 3 hours
55 minutes on 8 jobs in signoff-7, with the release run beside it for the first 1.5 hours. `make synth`, `make flow-place`, `make flow-final` and `make flow-image` run single stages. Results go
to `build/`, which is kept out of the repository (a link to a cache folder works well).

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
| signoff/ | sign-off configurations of release 1.2 and of the release 1.3 change, locked limits and the pending list |
| doc/ | specification, interface, bus plan, integration notes, design review |
| eco/ | release 1.3's change: RTL and bench patches, the change script, its design file, mutants, formal check and make include |
| runs/ | run table and records, outline record, layout pictures, sign-off figures |

## Open items

Closed: the specification, interface, integration notes and review table (`doc/`); the bus plan
(`doc/bus_plan.rst`), with all 30 station-to-station hops closed at SS on route-7 and on the change; the reference
model and the bench, which takes the column count from the design and passes at 3, 4, 6, 8 and 12 columns; the
bridge's crossing-reset fix (R3-2) with its proof; the proof that the context builder's band counter never passes 66
(`make formal-band`); synthesis at eight columns; the L floorplan on the fixed outline, a goal of the locked limits;
scan (16 chains, in clock-tree order) and clock gating; the power grid; clock trees, routing and GDS; the hold
repair at its causes with the repair after routing (`runs/hold-1.rst`); the spare cells with their plan, placement
and reach check (`runs/spare-1.rst`); release 1.3's lost-write flag, specified, reviewed (R4-1 to R4-7),
tested by three bench runs and 15 mutants, mapped onto 18 spares by a script on route-7's routed database and
routed in metal alone (`runs/eco-1.rst`); the hand-off views of both releases, checked by `views-check` and
`port-macros`; release 1.2's whole sign-off, again from clean checkouts in signoff-6 and signoff-7; the sign-off
command's whole run on the change there (SIGNOFF PASS, figures recorded) and its release run (release-5, SIGNOFF
PASS, `record`, `frozen` and goals included); the flag's proof, which converges with lemmas on
the write FIFO's pointers (`runs/formal-1.rst`); the checks listed above.

Open, or known and not fixed:

- `make signoff` has not exited with 0 in one whole run. In signoff-7 every check passed but the change's formal
  check, which crashed on its shared status database; fixed in 3d078b2, the check passed in the same clone, and
  CI (which runs it) passed on that commit in a trial, but no whole `make signoff` (about 4 hours) ran after the
  fix.
- The flag's proof rests on four assumptions about the resets (*Hokkaido-NR interface*, section Lost-write flag).
  Its 16 lemmas are proved with it but were not each run against a fault of their own; the bad case checks the
  flag's property.
- The spare clusters' sites are coordinates in `flow/spare_cells.tcl`, taken from route-6's placement, not derived
  by query from the macro channels. A derivative with another floorplan or column count must derive them anew.
  They are not changed in release 1.3, since they are base layers.
- The lost-write flag can be set when no write was lost: for writes pushed or popped in the last two `hclk` periods
  (10 ns) before `rst_n` falls, for the head entry taken on the reset's own `clk` edge, and for the slave's own
  resend of REQ = 1 (*Hokkaido-NR interface*, section Lost-write flag). Writes that `hresetn` drops are not recorded.
  The flag's proof assumes that each synchronized reset stays high over two edges of its clock and that `clk` runs
  during a reset.
- The bridge cluster has no inverter, OAI21, AO22 or scan flip-flop left after the change, and the two bus-side
  clusters 2 scan flip-flops between them (specification, section Sizing case and the lost-write change).
- The change was routed once, at the router's default seed, and its DRC was checked at the sign-off's default
  draw of windows only. The reach of 50 um rests on the flow's wire estimate; the change's longest new connection
  (35 um, to the crossings cluster) has 4.6 ns of setup slack, which says little about the reach at `clk`.
- The spare cells are not listed under `[[allow]]` in the sign-off configurations. The sign-off command's
  structure check finds no constant output or unread input on them, and entries by their prefix failed that check
  as "names that match no finding" in a trial. The layout report checks instead that every idle spare is fixed,
  drives nothing and has each input on its cluster's tie nets, and that every spare in use has each input connected.
- 3,158 hold buffers remain, most at the SRAM inputs (2,059). The ports class has 406 against release 1.1's 401
  (`runs/spare-1.rst`). Delay cells were not tried.
- The bus plan's tables are route-8's, the layout of release 2.0, in which the stations stand in placement regions
  at the arm mouths and every hop and hub path closes (`make bus-hops`). No sign-off of release 2.0 is recorded
  yet, and the layout that it rebuilds has not been compared with route-8.
- 73,495 logic cells against the plan's estimate of about 82,000, and 57.2% of the free area against the 62% for
  which the outline was sized. The outline stays as it was fixed at RTL freeze, and no cells are added.
- The DRC deck of the sign-off command checks a sample of 156 of the die's 780 windows in each run. route-7 was
  checked at the default draw (signoff-5) and at seeds 2 and 3, with no violation and markers in the 15 stock rules
  only (`runs/signoff-5.rst`); together the three draws cover at most 468 of the windows. The change was checked at
  the default draw only.
- The SRAM macros have typical timing views only, so paths that touch them are estimates with a 10% derate, as
  the sign-off command notes.
- Whether a placer honours the abstract's overlap shapes was not tried, and OpenROAD reads the overlap layer only
  from a merged copy of the technology LEF (`doc/integration.rst`).
- The timing models carry no OCV derate; the top applies 0.95 and 1.05 to them (`doc/integration.rst`).
