hold-1 to hold-4 and route-6: hold repair at its cause
======================================================

Release 1.0 (route-5) holds 88,111 logic cells for 63,431 synthesized, and 17,393 of them are hold buffers. This
record measures where they sit and why, changes the flow at each cause, and ends in route-6, the layout of release
1.1. The RTL (that of 74b6222), the outline, the pins, the macros and the grid are unchanged.

Release 1.0 measured
--------------------

The flow was run again from route-5's placement with a dump of every endpoint's hold slack at the fast corner
before repair, after the tree's repair, after global routing and on the extracted layout. It rebuilt route-5's DEF
to the byte, so the dumps are route-5's. ``make hold-classes`` sorts the routed database's hold buffers by the
class of path of the endpoint that they serve (the worst one, where a buffer serves several) and gives the worst
slack of those endpoints before repair, from the dump. Its last columns count all endpoints of the class under 0
and under 12 ps before repair. On route-5::

    class              buffers   area um2  endpoints  worst before   worst after   under 0  under 12
    scan_hops            10795      863.9       8496         -23.9          12.3      1530      7805
    sram_inputs           4650      372.1       1666         -53.2          12.7       743      1493
    functional            1573      125.6       1244          -8.4          14.4        75       768
    ports                  371       32.5        129         -36.9          12.7        96       340
    crossings_resets         4        0.3          3          11.0          20.9         0         3
    total                17393     1394.3

Only 2,444 endpoints missed hold before repair. The rest of the buffers lifted endpoints that met it to the flow's
12 ps margin, which applied to every endpoint although its reason was the SRAM inputs. Two causes dominate.

*Scan hops.* The chains were stitched by location before the tree existed, so a hop often joins two flip-flops on
branches of different clock gates. From signoff-3's hold report, a hop of the sequencer with no buffer on it::

    0.1798 ^ u_sequencer.x_current[78]$_DFFE_PP_/CLK     (launch, behind clockgate$_1094)
    0.2135 v u_sequencer.x_current[78]$_DFFE_PP_/QN
    0.2116 ^ u_sequencer.x_current[126]$_DFFE_PP_/CLK    (capture, behind clockgate$_1100)
    0.0080   clock uncertainty
   -0.0214   clock reconvergence pessimism
    0.0063   library hold time
    0.0096   slack (MET)

Clock to QN (34 ps) covers the SI hold time and the uncertainty with 20 ps to spare on one leaf, but the capture
clock comes 32 ps later here, and the removal of clock reconvergence pessimism gives back only 21 ps of it. The
12 ps margin then asks for buffers on most hops of this kind.

*SRAM inputs.* The fakeram's inputs hold 50 ps after its clock, and the SRAM clock buffer stood at the same depth
as the registers' leaf buffers, so a flip-flop with an inverter in front of an SRAM input met hold by a few ps and
one without missed it by up to 53 ps.

The workload power of signoff-3 is the baseline: 218.4 mW, of which 167.4 mW macros, 24.4 mW sequential, 19.1 mW
clock and 7.6 mW combinational, and 4.6 mW leakage.

The flow against sign-off
-------------------------

``scripts/hold_compare.py`` sets the flow's dumps against the hold slack that the sign-off command's timing check
found at the fast corner in the functional mode, endpoint by endpoint, for the endpoints that sign-off puts under
30 ps. A positive gap means that the flow read hold too high. On route-5, against signoff-3 (ps)::

    stage                  kind         count   mean  median    99%  99.9%    max    min
    tree                   scan input   20617   -0.3     0.2    4.2    8.0   16.9  -17.4
    tree                   SRAM input    1324    4.8     4.0   25.7   41.5   46.1  -15.9
    tree                   other         7769   -0.4     0.4    8.3   16.5   17.8  -16.2
    global_route           scan input   20617    0.4     0.3    4.3    7.7   12.4  -11.0
    global_route           SRAM input    1324    2.4     2.2   11.0   12.7   13.6   -8.9
    global_route           other         7769    0.5     0.5    7.8   10.4   13.6  -11.1
    final                  scan input   20617    0.5     0.4    2.0    2.8    7.5   -2.3
    final                  SRAM input    1324    1.3     1.4    3.7    4.4    6.2   -5.6
    final                  other         7769    0.4     0.6    3.0    4.1    6.7   -6.8

The estimates before routing scatter by 15 to 45 ps either way, so a margin before routing that covers them would
pad nearly every endpoint. The extracted layout reads at most 7.5 ps above sign-off. The flow therefore needs 8 ps
on ordinary endpoints, kept by a repair after routing. The SRAM inputs keep 4 ps more (12 ps), because their hold
time comes from a typical view at every corner. No other class shows a reason for more: the crossings' endpoints
met hold by 11 ps before repair, and the ports' gaps lie within those of the other endpoints. The specification
states the margins in section Hold repair.

The changes
-----------

- *Scan order* (``flow/scan_order.tcl``, after the tree). Each chain keeps its flip-flops and ports and takes the
  order of a walk down its clock tree, leaf by leaf and later branches first. In route-6 it moved 16,294 scan
  inputs, and the scan hops under 12 ps before repair fell from 7,805 to 268.
- *SRAM clocks* (``flow/cts_post.tcl``). Where an SRAM's inputs are under 12 ps and keep 60 ps of setup slack,
  its clock buffer takes its input one buffer level up, up to three times, never past a clock gate. In route-6 all
  24 weight SRAMs moved one to three levels, two activation banks and both feature SRAMs one or two, and the state
  banks none. The worst SRAM input before repair went from -53.2 to -27.4 ps, and those under 0 from 743 to 270.
- *No padding before routing* (``flow/route.mk``, ``tools/route_options.mk``). The repairs after the tree and after
  global routing mend misses only. At a margin of 0 the router's repair still padded every endpoint to about 8 ps
  (hold-1), so the margin is set just under 0.
- *Hold repair on the routed layout* (``flow/hold_eco.tcl``, the first step of the fill stage). It extracts the
  routed layout, raises the SRAM clock pins' hold uncertainty to 12 ps for this repair only, repairs hold to 8 ps
  on extracted parasitics, legalizes the new and resized cells with all others held, and routes their nets again.
  In route-6 it added 35 buffers for 55 endpoints, and the detailed route ended with no violation.

Trials and the final layout
---------------------------

The trials ran from route-5's placement; route-6 is the whole flow from a clean checkout (commit 3eb1846), which
gave the same DEF as hold-4. Slack in ps from the flow's final extracted report.

========  ==================================================  =========  ===========  =======  =============
Run       Change                                              Hold bufs  Area um2     Setup    Hold FF
========  ==================================================  =========  ===========  =======  =============
route-5   release 1.0, 12 ps margin before routing            17,393     1,394.3      +29.3    +9.2
hold-1    scan order, SRAM clocks, margin 0, routed repair    5,216      387.1        +41.1    +12.0
hold-2    margin just under 0, routed repair to the margin    3,684      283.1        +24.0    +8.2
hold-3    scan order or SRAM clocks alone, tree stage only    n/a        n/a          n/a      n/a
hold-4    scan-out port fixed (below)                         3,570      278.7        +52.1    +8.1
route-6   hold-4's flow from a clean checkout                  3,570      278.7        +52.1    +8.1
========  ==================================================  =========  ===========  =======  =============

hold-2's final netlist failed the equivalence check. Its tree-stage netlist failed too, and hold-3 ran the tree
stage with the scan order alone and with the SRAM clocks alone: only the scan order broke it. The scan order had
moved each chain's scan-out port by moving the input of the buffer that drove it, and on chains 4, 12 and 14 that
buffer also drove functional logic. The port itself now moves to the new last flip-flop, and hold-4's final
netlist is equivalent to the RTL (``make equivalence-flow``). Without the scan order the tree stage put in 7,112
hold buffers, and without the SRAM clocks 4,609, against 2,776 with both.

route-6 by class (``make hold-classes``; "under 12" counts before repair)::

    class              buffers   area um2  endpoints  worst before   worst after   under 0  under 12
    scan_hops              139       10.7        127         -14.2           9.0        20       268
    sram_inputs           2256      177.1       1101         -27.4          13.2       270       464
    functional             774       59.4        654          -9.9           8.9       115       795
    ports                  401       31.5        108         -40.7           8.5        95       340
    crossings_resets         0        0.0          0             -             -         0         3
    total                 3570      278.7

Of route-6's 3,570 hold buffers, 760 come from the placement's repair, with ideal clocks, 2,776 from the repair
after the tree, none from global routing and 35 from the routed repair. The SRAM inputs are now the largest class,
with about two buffers an endpoint for the 270 that miss by up to 27 ps; their clocks cannot move further up
without eating the activation and state banks' setup slack. The ports' buffers serve the budgets of the
requirements.

Slack in ps by stage of route-6, from the flow's reports:

=================================  ==========  ==========  ==========
Stage                              Setup clk   Hold clk    Hold hclk
=================================  ==========  ==========  ==========
Clock tree, before repair          -289.6      -40.7       -15.0
Clock tree, after repair           +23.8       +7.6        +7.8
Global route, after repair         +48.0       +4.7        +7.5
Routed, before the hold repair     +52.1       +2.0        +6.9
Routed, after the hold repair      +52.1       +8.1        +8.5
=================================  ==========  ==========  ==========

The setup miss before the tree's repair is on the scan-out ports, which the scan order moved to flip-flops far
from the west edge; the repair buffers those wires. The routed figures before the hold repair count the SRAM
inputs against their 12 ps.

The same comparison on route-6 against its whole sign-off (signoff-4), where "routed" is the dump before the
routed repair, with the SRAM inputs counted against 12 ps, so 4 ps lower than sign-off reads them::

    stage                  kind         count   mean  median    99%  99.9%    max    min
    tree                   scan input   20697    0.5     0.3    4.5   12.2   27.8  -11.7
    tree                   SRAM input     686    6.4     5.9   23.0   30.2   31.3  -10.8
    tree                   other         8374    0.6     0.5    9.3   17.5   24.9  -11.7
    global_route           scan input   20697    0.5     0.3    3.6    6.8   12.2  -18.5
    global_route           SRAM input     686    1.9     2.0   12.4   15.8   16.3  -17.9
    global_route           other         8374    0.3     0.4    5.4    8.3   20.2  -12.9
    routed                 scan input   20697    0.4     0.4    1.3    2.3    4.5  -21.6
    routed                 SRAM input     686   -3.0    -2.6   -0.5    1.0    1.2  -21.2
    routed                 other         8374    0.4     0.6    3.0    4.2    7.3  -16.6
    final                  scan input   20697    0.4     0.4    1.3    2.3    4.5   -1.8
    final                  SRAM input     686    1.4     1.4    3.5    5.0    5.2   -3.9
    final                  other         8374    0.4     0.6    3.0    4.2    7.3   -8.6

The extracted layout again reads at most 7.3 ps above sign-off, within the 8 ps margin, and sign-off's worst hold
at FF is +6.8 ps, on a scan hop from column 3's state register to column 2's input register. The SRAM inputs keep
+10.3 ps at worst and the output ports +51.0 ps.

Power and area, from signoff-4 against signoff-3: the logic cells' area fell from 14,803 to 13,706 um2 and the
wire from 775.7 to 763.1 mm. The workload power at TT fell from 218.4 to 217.2 mW, nearly all of it in the
combinational part (7.60 to 6.38 mW), and leakage from 4.567 to 4.559 mW (``signoff-4.rst`` gives the split).

What was not done
-----------------

- The 760 buffers of the placement's repair, made with ideal clocks, are counted in their classes but were not
  examined apart, and that repair keeps its stock settings.
- A buffer that serves endpoints of several classes is counted once, in the class of its worst endpoint.
- Delay cells in place of chains of buffers were not tried, so the count could fall further at the SRAM inputs.
