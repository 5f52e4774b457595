route-1: clock trees, routing and GDS
=====================================

``make flow-final`` from place-1's floorplan: clock trees, repair with the constraints read again after the
tree, global and detailed routing, fill and the GDS merge, about six minutes on eight threads. Two rebuilds gave
the same figures.

Slack in ps, setup at the slow corner and hold at the fast one, from the flow's reports:

=================================  ==========  ==========  ==========  ======================
Stage                              Setup clk   Hold clk    Hold hclk   TNS
=================================  ==========  ==========  ==========  ======================
Clock tree, before repair          -103.8      -44.5       -13.9       setup -381, hold -14,948
Clock tree, after repair           +5.3        +11.4       +12.0       0
Global route, after repair         +17.4       +12.0       +12.0       0
Final, extracted                   +22.0       +9.9        +11.2       0
=================================  ==========  ==========  ==========  ======================

The ``clk`` tree has 21,182 sinks and 2,540 LVT buffers; its latency is 351 to 384 ps with 34 ps of skew, and
the worst clock-pin slew at the slow corner is 55 ps, at an SRAM clock pin. Each SRAM clock pin is taken off
the net before the tree and given a BUFx12f of its own beside the nearest leaf buffer afterwards: hung straight on a
leaf, one SRAM pin loads like about 60 flip-flops and gave 317 ps of slew.

Hold repair put in 12,776 buffers after the tree and 2,714 at global route, with a 12 ps margin for the fakeram
inputs, which sign-off times with a 10% derate on their typical view (DR-12). Global routing had no overflow, and
detailed routing ended with no violation after five rounds.

Faults met on the way and their fixes:

- Global route stopped with no access to any macro pin: every macro sat half a track off. Macros are now placed on
  the track grid.
- The two macros of a stack, abutted, gave 17 spacing markers at the lowest pin of the upper one. They stand
  0.48 um apart.
- Pins flush with the notch gave 204 markers, since the router reads the notch as an obstruction. They stop
  0.096 um short of it, and the floorplan check allows that.
- The flow's own drop analysis read 81% on VDD while grid vias were kept out of the whole bus band; with the band
  over the macros only, it reads 22% on VDD and 18% on VSS. Both are far over the 3% limit (see signoff-1).

A fresh run of the router's checker on the final database still finds one spacing marker on M8, between a VDD
strap and the notch, which the router's own report leaves out.
