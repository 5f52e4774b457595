=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register to the next takes a single engine
cycle.

Unless a table says otherwise, the figures come from ``make bus-hops`` on the route-3 layout (the flow's final
database at the frozen outline, its SDC and its extracted SPEF). The run times the layout at SS (0.63 V, 100 C) with
the LVT and SLVT libraries and the fakeram views, 5% OCV on cells and nets, 10% on the macros, 22 ps setup and 8 ps
hold uncertainty, as the sign-off constraints set them. The same script run in OpenROAD on route-3's routed DEF with
the same SPEF gives identical station, wire and repeater figures and slacks within 0.2 ps.

The outline is 2H x H with H = 190.08 um, and the notch is the upper-right quarter. Coordinates below are in um
from the lower-left corner of the die, so the hub corner is at (190.08, 95.04). We call the three regions of the L
the corner (x < H, y < H/2), the SE arm (x >= H, y < H/2) and the NW arm (x < H, y >= H/2). The mouth of the SE arm
is the line x = 190.08 um below the notch, and the mouth of the NW arm the line y = 95.04 um west of it.

Buses
=====

The broadcast and the write-back travel together as one 668-bit down packet through the same three registers.
The field list and the bit order of the packet are in *Hokkaido-NR block specification*, section Buses around the
corner.

=========================  =====  ===========================================================  ================
Bus                        Bits   Content                                                      Down-packet bits
=========================  =====  ===========================================================  ================
Broadcast + issue control  154    x beat (128), beat control and weight word address (22),     514 to 667
                                  weight write valid and column (4)
Write-back                 514    old state of the next band (32 units x 16 bits), valid and   0 to 513
                                  h buffer
Column result              200    a 24-bit result word and a valid bit from every column,      none (up bus)
                                  100 bits from each arm
=========================  =====  ===========================================================  ================

Route
=====

The launch register sits in the hub and feeds the two down stations. The SE arm runs east from the corner with
column 0 nearest to it, and the NW arm lies above the corner with column 4 nearest. The buses to the NW arm
leave the corner northward and then run west along the arm.

They do not turn at the notch, though. In route-3 the routed wires of the hops from the NW down station to columns
4 to 7 cross the NW mouth 187 times, at x = 44 to 164 um with half of the crossings between x = 103 and 142 um, on
M3, M5 and M7. The launch register's wires to the NW station cross it 107 times, at x = 48 to 175 um. The hops from
the SE down station to columns 0 to 3 cross the SE mouth 358 times over its whole height (y = 2 to 95 um), on M2,
M4 and M6. Many down nets cross no mouth at all, because part of each column's input register stands in the corner
(section Stations).

Along an arm the buses run mostly on M6. In ASAP7 M2, M4 and M6 are horizontal and M3, M5 and M7 vertical, and
because the fakeram macros block M1 to M4 only M5 to M7 cross a macro stack. The grid keeps its via stacks off a
band of M6 over the middle of each arm's macro stacks, from y = 15.6 to 72.1 um in the SE arm and from
y = 118.0 to 174.4 um in the NW arm. Route-3's grid also has M5 strap pairs every 5.4 um across the whole L, so M5
shares its tracks with the supply. The taps that drop to a column's logic use M5 and M7. M2 to M4 carry the wire
where no macro lies below, in the hub and in the logic channels beside the macro stacks. The wire of each bus,
summed over the nets of all its hops and counted once a net, is split by layer as follows.

=============  =====  =====  =====  ======  ======  ======  =====  =====  =====
Bus            Nets   M2     M3     M4      M5      M6      M7     M8/M9  Total
=============  =====  =====  =====  ======  ======  ======  =====  =====  =====
Broadcast      1,264  1,422  4,113  9,812   8,094   26,519  8,529  0      58.5
Write-back     2,783  4,650  6,567  19,168  12,507  29,973  9,536  0      82.4
Column result  944    753    1,955  1,352   1,403   1,601   193    0      7.3
=============  =====  =====  =====  ======  ======  ======  =====  =====  =====

Lengths are routed lengths in um, and the total is in mm. No bus wire lies on M1. M6 carries 45% of the broadcast
wire and 36% of the write-back wire, and M4 another 17% and 23%. Since the macros block M4, that wire lies in the
corner and in the logic channels, where the down stations, the q8 logic of the write-back and part of each column's
input register stand. The result bus is short because its up stations and most of the hub input register stand near the columns
(section Stations), and only 22% of it is on M6.

Feedthrough past the notch
--------------------------

There is none. The die is the L itself, so the notch holds no routing track, and the run finds no bus wire with
its centre in the notch and none on M8 or M9. Every bus stays inside the L.

Stations
========

.. list-table:: Station registers in the route-3 layout (centre of the flip-flops and their count by region)
   :header-rows: 1
   :widths: 26 28 10 12 10 10 10

   * - Station
     - Instance
     - Flops
     - Centre
     - Corner
     - SE arm
     - NW arm
   * - Launch
     - ``u_down_launch``
     - 668
     - (118, 45)
     - 662
     - 4
     - 2
   * - SE arm, down
     - ``g_arm[0].u_down_station``
     - 668
     - (142, 50)
     - 629
     - 21
     - 18
   * - NW arm, down
     - ``g_arm[1].u_down_station``
     - 668
     - (126, 62)
     - 572
     - 5
     - 91
   * - SE arm, up
     - ``g_arm[0].u_up_station``
     - 100
     - (261, 66)
     - 0
     - 100
     - 0
   * - NW arm, up
     - ``g_arm[1].u_up_station``
     - 100
     - (138, 96)
     - 16
     - 22
     - 62
   * - Hub input
     - ``u_up_capture``
     - 200
     - (197, 80)
     - 35
     - 121
     - 44

The column input registers (``in_*`` and the write-back landing register ``landed_*``, 409 flip-flops a column)
have their centres at x = 221 to 272 um in the SE arm and at x = 72 to 132 um in the NW arm. Between 142 and 154
of each NW column's 409 input registers stand in the corner below the arm, and between 32 and 104 of each SE
column's, most of them column 0's. The result registers of the SE columns (25 flip-flops a column) all stand in
their arm. Of each NW column's 25, 18 stand in the NW arm and the rest in the corner or just east of the hub
corner, in the SE arm.

The floorplan holds no region or fence for any station, and the placer does not put them at the arm mouths. The
down stations stand in the corner between the launch register and the arms. The SE station's centre lies 48 um
west and 45 um south of the hub corner, and only 94 of its 668 flip-flops lie within 20 um of the SE mouth. The NW
station's centre lies 64 um west and 33 um south of the hub corner, and 146 of its flip-flops lie within 20 um of
the NW mouth. The launch register's centre is 72 um west and 50 um south of the hub corner.

The up stations and the hub input register stand near the columns instead. The SE up station lies wholly in its
arm, with its centre 70 um east of the corner. The NW up station's centre is on the NW mouth, 52 um west of the hub
corner, with 62 of its 100 flip-flops in the NW arm. All 100 flip-flops of the hub input register's SE half stand
in the SE arm (centre (251, 69)), so the SE results cross the SE mouth only after the hub input register. Of its
NW half, 44 stand in the NW arm, 35 in the corner and 21 in the SE arm. The stations therefore do not stand at the
arm mouths as *Hokkaido-NR block specification*, section Buses and stations, describes, and the part of a path
that is left over in the hub (hub input register to the gate unit) lies outside the hop table. It is timed with
the rest of the block in the flow's final report on route-3, where ``clk`` has 54.1 ps of setup slack at SS.

Repeaters
=========

Repeaters are the buffers and inverters on the timed paths of a bus, counted once a cell.

=============  =======  =========  ============  =====================
Bus            Buffers  Inverters  Hold buffers  Inverters on a QN pin
=============  =======  =========  ============  =====================
Broadcast      302      490        2             433
Write-back     292      876        1             490
Column result  144      400        0             357
=============  =======  =========  ============  =====================

The scan flip-flops of ASAP7 have only a QN output, so most stations end in an inverter that restores the
polarity. These inverters are counted in the last column, and they do little driving of the long wire. The
write-back inverters also include some that belong to the q8 logic in front of each column's landing register,
which the count by cell type cannot tell apart. The repeaters come from synthesis and from the
repair steps of the flow, and no script of ours places any.

Hop timing
==========

Each hop is timed from the clock pins of one station's flip-flops to the D pins of the next station's. Paths
into the scan input (SI) of a flip-flop belong to the scan chain and are left out. A hop's paths are its
endpoints, each with its worst path. Wire and repeaters are those of the hop's own paths, so the trunk that an
arm station shares among its four columns is counted in each of the four column hops. Span is the Manhattan
distance between the centres of the two register groups. Slack is in ps, wire and span in um.

===================  ===========================  =====  =====  =====  ======  =========  ====
Bus                  Hop                          Paths  Setup  Hold   Wire    Repeaters  Span
===================  ===========================  =====  =====  =====  ======  =========  ====
Broadcast            launch to SE station         154    353.6  41.9   16,462  225        64
Broadcast            launch to NW station         154    383.4  45.9   15,839  221        66
Broadcast            SE station to column 0       151    327.7  59.6   21,626  273        87
Broadcast            SE station to column 1       151    270.0  59.9   24,558  300        105
Broadcast            SE station to column 2       151    262.8  59.1   24,619  302        138
Broadcast            SE station to column 3       151    259.7  59.0   24,671  303        162
Broadcast            NW station to column 4       151    367.5  53.1   15,117  221        68
Broadcast            NW station to column 5       151    386.4  52.7   15,780  232        37
Broadcast            NW station to column 6       151    338.3  53.7   16,246  236        70
Broadcast            NW station to column 7       151    347.6  53.2   16,045  237        86
Write-back           launch to SE station         514    438.8  38.6   13,870  596        18
Write-back           launch to NW station         514    447.6  38.6   13,863  578        12
Write-back           SE station to column 0       258    128.5  76.1   31,139  204        88
Write-back           SE station to column 1       258    117.8  74.3   34,432  260        108
Write-back           SE station to column 2       258    110.0  78.0   35,015  271        139
Write-back           SE station to column 3       258    110.8  78.0   35,015  271        165
Write-back           NW station to column 4       258    138.4  73.1   27,714  148        77
Write-back           NW station to column 5       258    142.2  76.0   30,729  193        76
Write-back           NW station to column 6       258    135.2  74.4   33,461  249        120
Write-back           NW station to column 7       258    135.8  76.0   33,461  249        136
Column result        column 0 to SE station       25     532.4  44.2   196     49         46
Column result        column 1 to SE station       25     542.0  44.4   206     51         38
Column result        column 2 to SE station       25     540.6  42.4   279     41         33
Column result        column 3 to SE station       25     488.4  47.9   410     32         61
Column result        SE station to hub input      100    418.6  42.8   1,690   112        13
Column result        column 4 to NW station       25     515.0  42.5   737     31         29
Column result        column 5 to NW station       25     470.9  46.5   1,295   32         43
Column result        column 6 to NW station       25     475.4  43.9   576     34         87
Column result        column 7 to NW station       25     458.8  42.5   392     55         102
Column result        NW station to hub input      100    471.6  42.7   1,477   107        11
===================  ===========================  =====  =====  =====  ======  =========  ====

Every hop closes at SS. The tightest is the write-back from the SE station to column 2, with 110.0 ps of setup
slack, because the q8 requantization (about 510 cells on the hop's paths) sits between the station and the landing
register. The broadcast keeps at least 259.7 ps and the result bus at least 418.6 ps. Setup slack falls with the
distance along the SE arm, and the far columns of that arm are about 165 um from their station. The worst hold
slack is 38.6 ps on the write-back from the launch register, and the broadcast and the result bus keep at least
41.9 and 42.4 ps. The paths count 151 broadcast endpoints a column because the weight-write valid and column
(4 bits) meet in one register, and 258 write-back endpoints because the landing register keeps the 256 bits of h8
and two control bits.

The check fails when a hop has negative setup or hold slack, when a hop finds no path, when the report lacks a
section or a row, or when bus wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it on route-3 with the
engine clock cut to 300 ps, and there it fails on 20 of the 30 hops, as it must. The worst is the write-back from
the SE station to column 2 at -330.7 ps.

Round trip
==========

The testbench's loop run measures the round trip at the ports (``make bench``, run ``loop``, seed 2) on the frozen
RTL, which route-3 implements unchanged. The steady frame period is 12,288 cycles in normal mode and 14,568 cycles
in ONE_GROUP mode, so R = (14,568 - 12,288) / 120 = 19 cycles, against the limit of 22. The same run checks that the
measurement equals the RTL's stage table.

=============================================================  ======
Segment of the round trip (RTL, from the specification)        Cycles
=============================================================  ======
Down: launch register, arm station, column input register      2
Column: macro read to the result register                      5
Up: arm station, hub input register                            2
Lane register and queue at the gate unit                       4
Gate arithmetic                                                5
State register written, step-done pulse to the issue decision  1
Round trip R                                                   19
=============================================================  ======

The buses take 4 of the 19 cycles, one for each station hop. Every hop closes within one cycle at SS in route-3,
and the rest of the loop is timed with the block (54.1 ps of setup slack on ``clk`` in route-3's final report), so
R = 19 holds at 1.35 GHz in this layout. The testbench's workload run measures a frame period of 12,288 cycles,
which the stations do not lengthen, since the issue of one step overlaps the flight of the one before.

What this plan does not cover
=============================

- Only the functional mode is timed, and hold only at SS. Hold at the fast corner is checked for the whole block by
  the flow's final report and by sign-off, not hop by hop here.
- The round trip is measured in RTL simulation. No simulation of the routed netlist measures it.
- The stations do not stand at the arm mouths (section Stations), and the NW buses cross the NW mouth along most
  of its length rather than at the notch (section Route). Either the floorplan gets regions for the stations or
  the specification's description changes, and until then the plan follows the layout.
- Track use inside the M6 band and under the M5 straps is not measured. Over the whole L, route-3's global route
  uses 22.6% of the M6 and 14.4% of the M5 resources and ends with one gcell edge over capacity, on M4.
- Wire per hop counts the shared trunk of an arm in each of its column hops. The per-bus layer table counts each net
  once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
