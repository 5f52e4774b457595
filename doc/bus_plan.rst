=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register to the next takes a single engine
cycle.

Unless a table says otherwise, the figures come from ``make bus-hops`` on the route-1 layout (the flow's final
database, its SDC and its extracted SPEF). The run times the layout at SS (0.63 V, 100 C) with the LVT and SLVT
libraries and the fakeram views, 5% OCV on cells and nets, 10% on the macros, 22 ps setup and 8 ps hold
uncertainty, as the sign-off constraints set them. The same script run in OpenROAD on the routed DEF with the
same SPEF gives identical station, wire and repeater figures and slacks within 0.2 ps.

The outline is 2H x H with H = 186.3 um, and the notch is the upper-right quarter. Coordinates below are in um
from the lower-left corner of the die, so the hub corner is at (186.3, 93.15). We call the three regions of the L
the corner (x < H, y < H/2), the SE arm (x >= H, y < H/2) and the NW arm (x < H, y >= H/2).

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

Along an arm the buses run mostly on M6. In ASAP7 M2, M4 and M6 are horizontal and M3, M5 and M7 vertical, and
because the fakeram macros block M1 to M4 only M5 to M7 cross a macro stack. The taps that drop to a column's logic
use M5 and M7. M2 to M4 carry the wire where no macro lies below, in the hub and in the logic channels beside the
macro stacks. The wire of each bus, summed over the nets of all its hops and counted once a net, is split by layer
as follows.

=============  =====  ======  ======  =======  =======  =======  ======  ======  =====
Bus            Nets   M2      M3      M4       M5       M6       M7      M8/M9   Total
=============  =====  ======  ======  =======  =======  =======  ======  ======  =====
Broadcast      1,273  1,228   4,187   11,098   9,157    28,731   7,397   0       61.8
Write-back     2,824  3,374   6,973   21,324   17,442   34,357   7,087   0       90.6
Column result  948    705     2,170   1,205    1,571    1,565    311     0       7.5
=============  =====  ======  ======  =======  =======  =======  ======  ======  =====

Lengths are routed lengths in um, and the total is in mm. M6 carries 46% of the broadcast wire and 38% of the
write-back wire. The result bus is short because its up stations and most of the hub input
register stand near the columns (section Stations), and only 21% of it is on M6.

Feedthrough past the notch
--------------------------

There is none. The die is the L itself, so the notch holds no routing track, and the run finds no bus wire with
its centre in the notch and none on M8 or M9. Every bus stays inside the L.

Stations
========

.. list-table:: Station registers in the route-1 layout (centre of the flip-flops and their count by region)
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
     - (112, 44)
     - 667
     - 0
     - 1
   * - SE arm, down
     - ``g_arm[0].u_down_station``
     - 668
     - (140, 52)
     - 596
     - 41
     - 31
   * - NW arm, down
     - ``g_arm[1].u_down_station``
     - 668
     - (121, 60)
     - 559
     - 0
     - 109
   * - SE arm, up
     - ``g_arm[0].u_up_station``
     - 100
     - (255, 50)
     - 4
     - 96
     - 0
   * - NW arm, up
     - ``g_arm[1].u_up_station``
     - 100
     - (132, 96)
     - 27
     - 6
     - 67
   * - Hub input
     - ``u_up_capture``
     - 200
     - (192, 69)
     - 44
     - 100
     - 56

The column input registers (``in_*`` and the write-back landing register ``landed_*``, 409 flip-flops a column)
have their centres at x = 219 to 275 um in the SE arm and at x = 61 to 129 um in the NW arm. About a third of
each NW column's input registers stand in the corner below the arm. The result registers of a column (25
flip-flops) stand in its arm, apart from 7 of each NW column's 25 that lie in the corner or just east of it.

The down stations stand in the corner as planned, but not at the mouths of the arms. They lie between the
launch register, whose centre is 74 um west and 49 um south of the hub corner, and the arms. The up stations and
the hub input register stand near the columns instead. The SE up station lies in its arm, 69 um east of the
corner. Of the hub input register's SE half, 92 of 100 flip-flops stand in the SE arm, and of its NW half 56 stand
in the NW arm and 36 in the corner. The floorplan holds no region or fence for any station, so the placer is free
to do this. The stations therefore do not stand at the arm mouths as *Hokkaido-NR block specification*, section
Buses and stations, describes, and the part of a path that is left over in the hub (hub input register to the
gate unit) lies outside the hop table. It is timed with the rest of
the block in the flow's final report, where ``clk`` has 22.0 ps of setup slack at SS.

Repeaters
=========

Repeaters are the buffers and inverters on the timed paths of a bus, counted once a cell.

=============  =======  =========  ============  =====================
Bus            Buffers  Inverters  Hold buffers  Inverters on a QN pin
=============  =======  =========  ============  =====================
Broadcast      309      495        0             443
Write-back     240      1,017      6             501
Column result  146      402        0             350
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
distance between the centres of the two register groups. Slack is in ps, wire in um.

===================  ===========================  =====  =====  =====  ======  =========  ====
Bus                  Hop                          Paths  Setup  Hold   Wire    Repeaters  Span
===================  ===========================  =====  =====  =====  ======  =========  ====
Broadcast            launch to SE station         154    323.1  37.6   16,125  224        69
Broadcast            launch to NW station         154    352.8  43.9   15,278  218        63
Broadcast            SE station to column 0       151    290.4  57.4   20,550  260        96
Broadcast            SE station to column 1       151    237.2  57.9   26,983  324        114
Broadcast            SE station to column 2       151    226.9  60.4   27,388  328        152
Broadcast            SE station to column 3       151    224.7  59.1   27,412  328        170
Broadcast            NW station to column 4       151    371.1  47.8   16,390  217        81
Broadcast            NW station to column 5       151    353.7  49.2   17,076  223        53
Broadcast            NW station to column 6       151    354.5  50.3   16,971  228        71
Broadcast            NW station to column 7       151    330.6  49.0   17,260  231        97
Write-back           launch to SE station         514    375.0  42.4   16,837  555        25
Write-back           launch to NW station         514    351.6  42.5   16,726  555        14
Write-back           SE station to column 0       258    113.7  81.0   30,236  211        91
Write-back           SE station to column 1       258    91.1   82.6   36,683  309        109
Write-back           SE station to column 2       258    88.7   86.5   38,183  338        147
Write-back           SE station to column 3       258    89.2   88.2   38,137  337        165
Write-back           NW station to column 4       258    115.2  66.5   26,085  161        81
Write-back           NW station to column 5       258    123.9  67.0   30,469  223        69
Write-back           NW station to column 6       258    100.7  74.3   34,871  325        121
Write-back           NW station to column 7       258    97.9   74.3   35,061  329        146
Column result        column 0 to SE station       25     497.4  44.0   474     51         46
Column result        column 1 to SE station       25     501.6  40.3   302     43         7
Column result        column 2 to SE station       25     534.1  39.1   280     30         31
Column result        column 3 to SE station       25     557.9  47.3   151     32         49
Column result        SE station to hub input      100    434.4  40.6   1,940   117        13
Column result        column 4 to NW station       25     482.1  41.8   660     32         34
Column result        column 5 to NW station       25     509.4  40.5   708     30         34
Column result        column 6 to NW station       25     425.6  49.0   656     42         85
Column result        column 7 to NW station       25     429.2  51.3   494     59         111
Column result        NW station to hub input      100    431.9  41.7   1,862   112        16
===================  ===========================  =====  =====  =====  ======  =========  ====

Every hop closes at SS. The tightest is the write-back from the SE station to column 2, with 88.7 ps of setup
slack, because the q8 requantization (about 480 cells) sits between the station and the landing register. The
broadcast keeps at least 224.7 ps and the result bus at least 425.6 ps. Setup slack falls with the distance along
the SE arm, and the far columns of that arm are about 170 um from their station. The paths count 151 broadcast
endpoints a column because the weight-write valid and column (4 bits) meet in one register, and 258 write-back
endpoints because the landing register keeps the 256 bits of h8 and two control bits.

The check fails when a hop has negative setup or hold slack, when a hop finds no path, when the report lacks a
section or a row, or when bus wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it with the engine
clock cut to 300 ps, and there it fails on 24 of the 30 hops, as it must. The worst is the write-back from the SE
station to column 2 at -352.0 ps.

Round trip
==========

The testbench's loop run measures the round trip at the ports (``make bench``, run ``loop``, seed 2). The steady
frame period is 12,288 cycles in normal mode and 14,568 cycles in ONE_GROUP mode, so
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

The buses take 4 of the 19 cycles, one for each station hop. Every hop closes within one cycle at SS, and the
rest of the loop is timed with the block (22.0 ps of setup slack on ``clk`` in the flow's final report), so
R = 19 holds at 1.35 GHz in this layout. The testbench's workload run measures a frame period of 12,288 cycles,
which the stations do not lengthen, since the issue of one step overlaps the flight of the one before.

What this plan does not cover
=============================

- Only the functional mode is timed, and hold only at SS. Hold at the fast corner is checked for the whole block by
  the flow's final report and by sign-off, not hop by hop here.
- The stations do not stand at the arm mouths (section Stations). Either the floorplan gets regions for them or the
  specification's description changes, and until then the plan follows the layout.
- Wire per hop counts the shared trunk of an arm in each of its column hops. The per-bus layer table counts each net
  once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
