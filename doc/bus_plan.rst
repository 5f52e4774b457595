=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register to the next takes a single engine
cycle.

Unless a table says otherwise, the figures come from ``make bus-hops`` on the route-5 layout (the flow's final
database at the frozen outline, its SDC and its extracted SPEF). The run times the layout at SS (0.63 V, 100 C) with
the LVT and SLVT libraries and the fakeram views, 5% OCV on cells and nets, 10% on the macros, 22 ps setup and 8 ps
hold uncertainty, as the sign-off constraints set them. The same script run in OpenROAD on route-5's routed DEF with
the same SPEF gives identical station, layer and repeater figures and slacks within 0.4 ps. It differs on one hop
only (write-back, NW station to column 4), where one endpoint's worst path takes another net, so the hop counts one
net, one repeater and 1.4 um of wire less.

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

They do not turn at the notch, though. In route-5 the routed wires of the hops from the NW down station to columns
4 to 7 cross the NW mouth 204 times, at x = 39 to 168 um with half of the crossings between x = 105 and 140 um, on
M3, M5 and M7. The launch register's wires to the NW station cross it 111 times, at x = 46 to 176 um. The hops from
the SE down station to columns 0 to 3 cross the SE mouth 335 times over its whole height (y = 1 to 94 um), on M2,
M4 and M6. Many down nets cross no mouth at all, because part of each column's input register stands in the corner
(section Stations).

Along an arm the buses run mostly on M6. In ASAP7 M2, M4 and M6 are horizontal and M3, M5 and M7 vertical, and
because the fakeram macros block M1 to M4 only M5 to M7 cross a macro stack. The grid keeps its via stacks off a
band of M6 over the middle of each arm's macro stacks, from y = 15.6 to 72.1 um in the SE arm and from
y = 118.0 to 174.4 um in the NW arm. The grid also has M5 strap pairs every 5.4 um across the whole L, so M5
shares its tracks with the supply. The taps that drop to a column's logic use M5 and M7. M2 to M4 carry the wire
where no macro lies below, in the hub and in the logic channels beside the macro stacks. The wire of each bus,
summed over the nets of all its hops and counted once a net, is split by layer as follows.

=============  =====  =====  =====  ======  ======  ======  =====  =====  =====
Bus            Nets   M2     M3     M4      M5      M6      M7     M8/M9  Total
=============  =====  =====  =====  ======  ======  ======  =====  =====  =====
Broadcast      1,295  1,629  3,883  10,170  8,980   25,905  7,807  0      58.4
Write-back     2,671  4,362  7,111  19,032  13,366  29,240  9,365  0      82.5
Column result  1,104  770    2,114  1,359   1,092   1,294   68     0      6.7
=============  =====  =====  =====  ======  ======  ======  =====  =====  =====

Lengths are routed lengths in um, and the total is in mm. No bus wire lies on M1. M6 carries 44% of the broadcast
wire and 35% of the write-back wire, and M4 another 17% and 23%. Since the macros block M4, that wire lies in the
corner and in the logic channels, where the down stations, the q8 logic of the write-back and part of each column's
input register stand. The result bus is short because its up stations and most of the hub input register stand near
the columns (section Stations), and only 19% of it is on M6.

Feedthrough past the notch
--------------------------

There is none. The die is the L itself, so the notch holds no routing track, and the run finds no bus wire with
its centre in the notch and none on M8 or M9. Every bus stays inside the L.

Stations
========

.. list-table:: Station registers in the route-5 layout (centre of the flip-flops and their count by region)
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
     - (113.1, 46.3)
     - 660
     - 4
     - 4
   * - SE arm, down
     - ``g_arm[0].u_down_station``
     - 668
     - (141.6, 51.7)
     - 632
     - 30
     - 6
   * - NW arm, down
     - ``g_arm[1].u_down_station``
     - 668
     - (123.9, 60.4)
     - 569
     - 4
     - 95
   * - SE arm, up
     - ``g_arm[0].u_up_station``
     - 100
     - (263.9, 63.7)
     - 2
     - 98
     - 0
   * - NW arm, up
     - ``g_arm[1].u_up_station``
     - 100
     - (140.4, 98.8)
     - 13
     - 15
     - 72
   * - Hub input
     - ``u_up_capture``
     - 200
     - (203.4, 77.9)
     - 46
     - 105
     - 49

The column input registers (``in_*`` and the write-back landing register ``landed_*``, 409 flip-flops a column)
have their centres at x = 219 to 264 um in the SE arm and at x = 77 to 128 um in the NW arm. Between 134 and 162
of each NW column's 409 input registers stand in the corner below the arm, and four or five more in the SE arm.
Between 46 and 79 of each SE column's stand in the corner. The result registers of the SE columns (25 flip-flops a
column) stand in their arm, except one of column 0's in the corner. Of each NW column's 25, 18 or 19 stand in the
NW arm and the rest in the corner or just east of the hub corner, in the SE arm.

The stations do not stand at the arm mouths, and no region, fence or other placement constraint holds them. The
down stations stand in the corner between the launch register and the arms. The SE station's centre lies 48 um
west and 43 um south of the hub corner, and only 72 of its 668 flip-flops lie within 20 um of the SE mouth. The NW
station's centre lies 66 um west and 35 um south of the hub corner, and 103 of its flip-flops lie within 20 um of
the NW mouth. The launch register's centre is 77 um west and 49 um south of the hub corner.

The up stations and the hub input register stand near the columns instead. The SE up station has 98 of its 100
flip-flops in its arm, with its centre 74 um east of the corner. The NW up station's centre is 4 um north of the NW
mouth and 50 um west of the hub corner, with 72 of its 100 flip-flops in the NW arm. Of the hub input register's SE
half, 90 flip-flops stand in the SE arm (centre (258.4, 64.6)), so most SE results cross the SE mouth only after
the hub input register. Of its NW half, 49 stand in the NW arm, 36 in the corner and 15 in the SE arm. The part of
a path that is left over in the hub (hub input register to the gate unit) lies outside the hop table and is timed
with the rest of the block (section Round trip).

We keep the placement that the flow produces because it does what the stations are for. All 30 hops close within
one cycle at SS, the tightest with 80.9 ps of setup slack (section Hop timing). Each station is one register stage
of the round trip wherever it stands, so its place changes the wire delay of its hops but not the 19 cycles that
the loop takes against the 22 allowed (section Round trip).

Regions cannot hold the stations, because the placer closes every region to all other cells, whatever their type.
A trial held the launch register and the down stations in the corner and the first 40 um of each arm, and each up
station in its arm, as inclusive regions created before global placement. Global placement stopped at once, with
no free row area left for the cells outside the regions (run record route-4, section Stations held by regions).
Zones that share the corner with the gate unit and the hub logic therefore cannot be used. A fence around the
station registers alone was not tried, since it would keep them apart from their output inverters and from the
repeaters that repair adds.

The flow is deterministic. The same netlist and settings give the same DEF at every stage, which a repeat run at
route-4 showed, so a station moves only when the netlist or a setting changes. Between route-3 and route-4 the
station centres moved by 1 to 8 um, and between route-4 and route-5, whose RTL differs only in the AHB-Lite bridge,
by 2 to 10 um. The tables in this plan are therefore those of route-5, and ``make bus-hops`` measures them again on
every layout.

Repeaters
=========

Repeaters are the buffers and inverters on the timed paths of a bus, counted once a cell.

=============  =======  =========  ============  =====================
Bus            Buffers  Inverters  Hold buffers  Inverters on a QN pin
=============  =======  =========  ============  =====================
Broadcast      304      521        1             412
Write-back     289      820        0             481
Column result  304      400        0             311
=============  =======  =========  ============  =====================

The scan flip-flops of ASAP7 have only a QN output, so most stations end in an inverter that restores the polarity.
These inverters are counted in the last column, and they do little driving of the long wire. The write-back
inverters also include some that belong to the q8 logic in front of each column's landing register, which the count
by cell type cannot tell apart. The repeaters come from synthesis and from the repair steps of the flow, and no
script of ours places any.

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
Broadcast            launch to SE station         154    307.5  44.1   17,201  235        68
Broadcast            launch to NW station         154    374.6  45.3   16,167  222        63
Broadcast            SE station to column 0       151    297.1  53.2   21,643  264        81
Broadcast            SE station to column 1       151    291.2  48.4   24,790  307        105
Broadcast            SE station to column 2       151    219.2  52.8   24,739  310        141
Broadcast            SE station to column 3       151    219.3  47.0   24,906  312        159
Broadcast            NW station to column 4       151    355.9  43.4   14,462  237        73
Broadcast            NW station to column 5       151    344.5  48.9   15,594  246        44
Broadcast            NW station to column 6       151    305.5  43.6   15,871  251        68
Broadcast            NW station to column 7       151    309.6  48.1   15,498  245        83
Write-back           launch to SE station         514    412.1  39.2   16,125  584        24
Write-back           launch to NW station         514    447.0  37.7   16,085  577        14
Write-back           SE station to column 0       258    97.4   71.3   29,528  158        83
Write-back           SE station to column 1       258    84.7   72.3   33,487  221        106
Write-back           SE station to column 2       258    86.8   73.5   33,892  231        140
Write-back           SE station to column 3       258    80.9   73.5   33,892  231        157
Write-back           NW station to column 4       258    98.3   60.2   27,821  189        81
Write-back           NW station to column 5       258    103.7  63.2   30,504  229        73
Write-back           NW station to column 6       258    89.7   60.2   32,102  260        115
Write-back           NW station to column 7       258    93.4   70.6   31,936  259        131
Column result        column 0 to SE station       25     547.4  43.9   223     55         52
Column result        column 1 to SE station       25     502.6  41.8   217     78         29
Column result        column 2 to SE station       25     549.3  40.5   231     53         30
Column result        column 3 to SE station       25     535.1  42.3   396     55         47
Column result        SE station to hub input      100    464.5  36.8   1,220   135        6
Column result        column 4 to NW station       25     502.8  38.7   319     48         33
Column result        column 5 to NW station       25     470.2  47.7   993     53         41
Column result        column 6 to NW station       25     427.3  37.1   876     33         82
Column result        column 7 to NW station       25     447.1  39.4   370     57         98
Column result        NW station to hub input      100    410.2  39.0   1,853   137        16
===================  ===========================  =====  =====  =====  ======  =========  ====

Every hop closes at SS. The tightest is the write-back from the SE station to column 3, with 80.9 ps of setup slack,
because the q8 requantization (480 to 500 cells on each write-back column hop's paths) sits between the station and
the landing register. The broadcast keeps at least 219.2 ps and the result bus at least 410.2 ps. Setup slack falls
roughly with the distance along the SE arm, and the far columns of that arm are about 158 um from their station. The
worst hold slack is 36.8 ps on the result bus from the SE station to the hub input register, and the broadcast and
the write-back keep at least 43.4 and 37.7 ps. The paths count 151 broadcast endpoints a column because the
weight-write valid and column (4 bits) meet in one register, and 258 write-back endpoints because the landing
register keeps the 256 bits of h8 and two control bits.

The check fails when a hop has negative setup or hold slack, when a hop finds no path, when the report lacks a
section or a row, or when bus wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it with the engine
clock cut to 300 ps. On route-5 it then fails on 21 of the 30 hops, as it must, and the worst is the write-back from
the SE station to column 3 at -359.8 ps.

Round trip
==========

The testbench's loop run measures the round trip at the ports (``make bench``, run ``loop``, seed 2) on the RTL that
route-5 implements. That is the frozen RTL with the AHB-Lite bridge's crossing-reset fix, which lies off the loop.
The steady frame period is 12,288 cycles in normal mode and 14,568 cycles in ONE_GROUP mode, so R = (14,568 -
12,288) / 120 = 19 cycles, against the limit of 22. The same run checks that the measurement equals the RTL's stage
table.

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

The buses take 4 of the 19 cycles, one for each station hop, and a station that moves changes the delay within its
cycle but not the count. Every hop closes within one cycle at SS in route-5, and the rest of the loop is timed with
the block. The flow's final report on route-5 gives ``clk`` 29.3 ps of setup slack at SS and 9.2 ps of hold slack at
FF, and its whole sign-off (signoff-3) gives 36.7 ps of setup slack at SS and 9.1 ps of hold slack at FF. So
R = 19 holds at 1.35 GHz in this layout. The testbench's workload run measures a frame period of 12,288 cycles, which the
stations do not lengthen, since the issue of one step overlaps the flight of the one before.

What this plan does not cover
=============================

- Only the functional mode is timed, and hold only at SS. Hold at the fast corner is checked for the whole block by
  the flow's final report and by sign-off, not hop by hop here.
- The round trip is measured in RTL simulation. No simulation of the routed netlist measures it.
- No placement constraint holds the stations (section Stations), so any change of the netlist or the flow's
  settings moves them, and the tables here stand for route-5 until ``make bus-hops`` runs on the next layout.
- The NW buses cross the NW mouth along most of its length rather than at the notch (section Route).
- Track use inside the M6 band and under the M5 straps is not measured. Over the whole L, route-5's global route
  uses 22.3% of the M6 and 14.4% of the M5 resources and ends with no gcell edge over capacity.
- Wire per hop counts the shared trunk of an arm in each of its column hops. The per-bus layer table counts each net
  once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
