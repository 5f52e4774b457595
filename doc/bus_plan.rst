=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register to the next takes a single engine
cycle.

Unless a table says otherwise, the figures come from ``make bus-hops`` on the route-6 layout (the flow's final
database at the frozen outline, its SDC and its extracted SPEF). The run times the layout at SS (0.63 V, 100 C) with
the LVT and SLVT libraries and the fakeram views, 5% OCV on cells and nets, 10% on the macros, 22 ps setup and 8 ps
hold uncertainty, as the sign-off constraints set them. On route-5, the layout before this one, the same script run
in OpenROAD on the routed DEF with the same SPEF gave identical station, layer and repeater figures and slacks within
0.4 ps. It differed on one hop only (write-back, NW station to column 4), where one endpoint's worst path took
another net, so the hop counted one net, one repeater and 1.4 um of wire less. That comparison has not been repeated
on route-6.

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

They do not turn at the notch, though. The mouth crossings below were counted on route-5's routed wires and have not
been counted on route-6, whose stations stand in the same places. In route-5 the routed wires of the hops from the
NW down station to columns 4 to 7 cross the NW mouth 204 times, at x = 39 to 168 um with half of the crossings
between x = 105 and 140 um, on M3, M5 and M7. The launch register's wires to the NW station cross it 111 times, at
x = 46 to 176 um. The hops from the SE down station to columns 0 to 3 cross the SE mouth 335 times over its whole
height (y = 1 to 94 um), on M2, M4 and M6. Many down nets cross no mouth at all, because part of each column's input
register stands in the corner (section Stations).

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
Broadcast      1,287  2,163  4,093  10,696  9,205   25,278  7,162  0      58.6
Write-back     2,658  4,701  7,172  18,898  13,096  29,228  8,846  0      81.9
Column result  935    807    1,594  1,486   1,014   1,477   146    0      6.5
=============  =====  =====  =====  ======  ======  ======  =====  =====  =====

Lengths are routed lengths in um, and the total is in mm. No bus wire lies on M1. M6 carries 43% of the broadcast
wire and 36% of the write-back wire, and M4 another 18% and 23%. Since the macros block M4, that wire lies in the
corner and in the logic channels, where the down stations, the q8 logic of the write-back and part of each column's
input register stand. The result bus is short because its up stations and most of the hub input register stand near
the columns (section Stations), and only 23% of it is on M6.

Feedthrough past the notch
--------------------------

There is none. The die is the L itself, so the notch holds no routing track, and the run finds no bus wire with
its centre in the notch and none on M8 or M9. Every bus stays inside the L.

Stations
========

.. list-table:: Station registers in the route-6 layout (centre of the flip-flops and their count by region)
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
the NW mouth. The launch register's centre is 77 um west and 49 um south of the hub corner. The counts within 20 um
of a mouth were taken on route-5, and the ``make bus-hops`` report does not give them.

The up stations and the hub input register stand near the columns instead. The SE up station has 98 of its 100
flip-flops in its arm, with its centre 74 um east of the corner. The NW up station's centre is 4 um north of the NW
mouth and 50 um west of the hub corner, with 72 of its 100 flip-flops in the NW arm. Of the hub input register's SE
half, 90 flip-flops stand in the SE arm (centre (258.4, 64.6)), so most SE results cross the SE mouth only after
the hub input register. Of its NW half, 49 stand in the NW arm, 36 in the corner and 15 in the SE arm. The part of
a path that is left over in the hub (hub input register to the gate unit) lies outside the hop table and is timed
with the rest of the block (section Round trip). This split of the hub input register by half was taken on route-5.
The route-6 report gives only the whole register, which stands as in route-5 (46 flip-flops in the corner,
105 in the SE arm and 49 in the NW arm).

We keep the placement that the flow produces because it does what the stations are for. All 30 hops close within
one cycle at SS, the tightest with 95.1 ps of setup slack (section Hop timing). Each station is one register stage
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
by 2 to 10 um. Route-6 has the RTL of route-5 and changes only the flow's hold repair. Its stations have the same
centres and the same counts by region as in route-5, and one column input register's extent differs by 0.1 um, while
the repeaters, wires and slacks moved. The tables in this plan are therefore those of route-6, and
``make bus-hops`` measures them again on every layout.

Repeaters
=========

Repeaters are the buffers and inverters on the timed paths of a bus, counted once a cell.

=============  =======  =========  ============  =====================
Bus            Buffers  Inverters  Hold buffers  Inverters on a QN pin
=============  =======  =========  ============  =====================
Broadcast      296      521        1             422
Write-back     248      820        2             491
Column result  133      400        2             398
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
Broadcast            launch to SE station         154    312.3  47.7   17,483  239        68
Broadcast            launch to NW station         154    365.8  38.4   16,249  223        63
Broadcast            SE station to column 0       151    290.1  47.1   21,508  268        81
Broadcast            SE station to column 1       151    281.1  49.7   24,296  307        105
Broadcast            SE station to column 2       151    224.6  50.2   24,747  318        141
Broadcast            SE station to column 3       151    225.8  49.8   24,914  320        159
Broadcast            NW station to column 4       151    348.6  38.7   14,416  229        73
Broadcast            NW station to column 5       151    360.7  38.5   15,649  241        44
Broadcast            NW station to column 6       151    337.5  38.4   15,852  242        68
Broadcast            NW station to column 7       151    364.5  38.3   15,498  237        83
Write-back           launch to SE station         514    402.5  31.5   15,792  557        24
Write-back           launch to NW station         514    437.7  31.4   15,732  547        14
Write-back           SE station to column 0       258    128.4  61.0   29,294  165        83
Write-back           SE station to column 1       258    111.6  72.1   33,351  226        106
Write-back           SE station to column 2       258    105.1  73.3   33,642  234        140
Write-back           SE station to column 3       258    102.6  72.7   33,704  236        157
Write-back           NW station to column 4       258    97.9   58.2   28,278  194        81
Write-back           NW station to column 5       258    103.4  61.5   30,410  224        73
Write-back           NW station to column 6       258    95.1   57.2   32,277  263        115
Write-back           NW station to column 7       258    95.1   68.7   32,058  261        131
Column result        column 0 to SE station       25     561.5  30.9   184     41         52
Column result        column 1 to SE station       25     532.7  33.2   239     52         29
Column result        column 2 to SE station       25     555.7  30.6   233     34         30
Column result        column 3 to SE station       25     516.4  30.6   427     38         47
Column result        SE station to hub input      100    464.1  32.1   1,152   110        6
Column result        column 4 to NW station       25     501.5  33.4   319     33         33
Column result        column 5 to NW station       25     464.2  34.2   978     46         41
Column result        column 6 to NW station       25     419.4  33.0   840     26         82
Column result        column 7 to NW station       25     463.3  32.2   320     39         98
Column result        NW station to hub input      100    419.9  29.0   1,830   116        16
===================  ===========================  =====  =====  =====  ======  =========  ====

Every hop closes at SS. The tightest are the write-back hops from the NW station to columns 6 and 7, both with
95.1 ps of setup slack, because the q8 requantization (486 to 511 cells on each write-back column hop's paths) sits
between the station and the landing register. The broadcast keeps at least 224.6 ps and the result bus at least
419.4 ps. Along the SE arm the write-back's setup slack falls with the distance, from 128.4 ps at column 0 (83 um)
to 102.6 ps at column 3 (157 um). The NW write-back hops are shorter (73 to 131 um) but keep only 95.1 to 103.4 ps.
The worst hold slack is 29.0 ps on the result bus from the NW station to the hub input register, and the broadcast
and the write-back keep at least 38.3 and 31.4 ps. The paths count 151 broadcast endpoints a column because the
weight-write valid and column (4 bits) meet in one register, and 258 write-back endpoints because the landing
register keeps the 256 bits of h8 and two control bits.

route-7, the layout of release 1.2, adds the spare cells, which moved the placement and with it the stations, so
its hops differ from the table above. ``make bus-hops`` on route-7 closes all 30 hops at SS. The tightest is the
write-back from the SE station to column 2 with 102.8 ps of setup slack, the broadcast keeps at least 280.0 ps and
the result bus at least 432.6 ps, and the worst hold slack is 24.0 ps, on the write-back from the launch register
to the NW station. The tables of this plan stay those of route-6.

Release 1.3's change (eco-1) routes 35 nets anew at the AHB-Lite side and none of the buses. ``make eco-bus-hops``
on its layout gives the same 30 hops at SS, with the same tightest setup slack of 102.8 ps.

The check fails when a hop has negative setup or hold slack, when a hop finds no path, when the report lacks a
section or a row, or when bus wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it with the engine
clock cut to 300 ps. On route-6 it then fails on 22 of the 30 hops, as it must, and the worst are the write-back
hops from the NW station to columns 6 and 7 at -345.6 ps.

Round trip
==========

The testbench's loop run measures the round trip at the ports (``make bench``, run ``loop``, seed 2) on the RTL that
route-5 and route-6 implement. That is the frozen RTL with the AHB-Lite bridge's crossing-reset fix, which lies off
the loop. The steady frame period is 12,288 cycles in normal mode and 14,568 cycles in ONE_GROUP mode, so
R = (14,568 - 12,288) / 120 = 19 cycles, against the limit of 22. The same run checks that the measurement equals
the RTL's stage table.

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
cycle but not the count. Every hop closes within one cycle at SS in route-6, and the rest of the loop is timed with
the block. The flow's final report on route-6 gives ``clk`` 52.1 ps of setup slack at SS and 8.1 ps of hold slack at
FF, and its whole sign-off (signoff-4) gives 57.9 ps of setup slack at SS and 6.8 ps of hold
slack at FF. So R = 19 holds at 1.35 GHz in this layout. The testbench's workload run measures a frame period of
12,288 cycles, which the stations do not lengthen, since the issue of one step overlaps the flight of the one
before.

What this plan does not cover
=============================

- Only the functional mode is timed, and hold only at SS. Hold at the fast corner is checked for the whole block by
  the flow's final report and by sign-off, not hop by hop here.
- The round trip is measured in RTL simulation. No simulation of the routed netlist measures it.
- No placement constraint holds the stations (section Stations), so any change of the netlist or the flow's
  settings moves them, and the tables here stand for route-6 until ``make bus-hops`` runs on the next layout.
- The NW buses cross the NW mouth along most of its length rather than at the notch (section Route).
- Track use inside the M6 band and under the M5 straps is not measured. Over the whole L, route-5's global route
  uses 22.3% of the M6 and 14.4% of the M5 resources and ends with no gcell edge over capacity. These figures have
  not been taken on route-6.
- Wire per hop counts the shared trunk of an arm in each of its column hops. The per-bus layer table counts each net
  once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
