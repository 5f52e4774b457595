=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register group to the next takes a single
engine cycle. All six register groups of the buses are held in placement regions in the corner, and the four arm
stations stand at the arm mouths.

The layout figures in this plan are those of route-9, the layout of release 3.0, and all of them come from one
``make bus-hops`` run on its final database with its SDC and extracted SPEF. The layout is built at the 1.5 GHz
grade, so the hops are timed with the engine clock at 666.7 ps. Setup and hold are timed at SS (0.63 V, 100 C)
with the LVT and SLVT libraries and the fakeram views, 5% OCV on cells and nets, 10% on the macros, 22 ps setup and
8 ps hold uncertainty, as the sign-off constraints set them. Hold at FF is timed in a second session that reads the
fast libraries alone and the same SPEF. A cell's position is the centre of its box, and a register group's centre
is the mean over its flip-flops. Where the plan compares, route-8 is the layout of release 2.0, built and timed at
740.7 ps.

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

Stations
========

The launch register (``u_down_launch``) in the hub feeds both down stations. Each down station feeds the four
columns of its arm, the result registers of those columns feed the arm's up station, and both up stations feed the
hub input register (``u_up_capture``). Before global placement the station script gives each of the six groups a
box of its own, found from the macros by query. A box is an exclusive region, sized for the group's flip-flops and
the inverters on their QN outputs at 50% density, and the boxes keep 5 um apart for the repeaters between them. No
other cell may stand in a region, so the boxes hold the station registers alone (*Hokkaido-NR block
specification*, section Buses and stations).

The arms are the fuller regions of the L, so the arm stations stand at the arm mouths on the corner's side
(*Hokkaido-NR block specification*, section Regions). Within the corner each group is placed as follows.

- The down stations. The tightest hops are the write-back hops from a down station to its columns, because the q8
  requantization lies between the station and each column's landing register (section Hop timing). Each down
  station therefore stands in the corner against its arm's mouth, as far toward its columns as the corner's macros
  allow. The script starts the box at the middle of the arm and slides it along the mouth until it is free. The SE
  down station stands against the SE mouth below the feature SRAMs. The NW down station stands at the west end of
  the corner's free stretch of the NW mouth, because the state and activation banks fill the corner west of
  x = 88.5 um.
- Both down stations' boxes are twice as long along the mouth as across it. Their inputs come in from the hub on one
  long side, and their outputs leave across the mouth on the other. Square boxes had gathered each station's wires
  at two of their edges and crowded the global route there (run record stations-2).
- The up stations stand beside their down stations at the same mouths, on the hub side. The SE up station is
  above the SE down station, and the NW up station east of the NW down station.
- The launch register and the hub input register join their stations through the hub. The launch register takes
  the free box nearest the middle of the two down stations, and the hub input register the free box nearest the
  middle of the two up stations.

.. list-table:: Station registers in route-9 (centre, offset from the hub corner, flip-flops by region and within
   20 um of each mouth)
   :header-rows: 1
   :widths: 12 26 7 14 14 8 7 7 9 9

   * - Station
     - Instance
     - Flops
     - Centre
     - From hub corner
     - Corner
     - SE arm
     - NW arm
     - SE mouth
     - NW mouth
   * - Launch
     - ``u_down_launch``
     - 668
     - (138.9, 50.0)
     - (-51.2, -45.0)
     - 668
     - 0
     - 0
     - 0
     - 0
   * - SE arm, down
     - ``g_arm[0].u_down_station``
     - 668
     - (180.9, 35.3)
     - (-9.2, -59.7)
     - 668
     - 0
     - 0
     - 668
     - 0
   * - NW arm, down
     - ``g_arm[1].u_down_station``
     - 668
     - (111.8, 86.2)
     - (-78.3, -8.9)
     - 668
     - 0
     - 0
     - 0
     - 668
   * - SE arm, up
     - ``g_arm[0].u_up_station``
     - 100
     - (186.0, 58.1)
     - (-4.1, -36.9)
     - 100
     - 0
     - 0
     - 100
     - 0
   * - NW arm, up
     - ``g_arm[1].u_up_station``
     - 100
     - (133.6, 90.7)
     - (-56.5, -4.3)
     - 100
     - 0
     - 0
     - 0
     - 100
   * - Hub input
     - ``u_up_capture``
     - 200
     - (146.9, 74.9)
     - (-43.2, -20.1)
     - 200
     - 0
     - 0
     - 0
     - 109

Every station flip-flop stands in the corner, and every flip-flop of an arm station lies within 20 um of its own
mouth. The hub input register's SE half (the SE arm's results) has its centre at (150.1, 73.0), with 30 of its 100
flip-flops within 20 um of the NW mouth, and its NW half at (143.6, 76.8), with 79.

The planned positions are the regions themselves. The report finds each station's region, counts its flip-flops in
the box and those assigned to the region, and gives the station's centre less the box's centre. In route-9 every
flip-flop of every station lies in its box and is assigned to it. Each station's centre lies within 4.1 um in x and
2.9 um in y of the middle of its box (the offset below). The boxes are route-8's to within 0.1 um, because the
floorplan and the station script are unchanged.

=========  ===================  =============  =============  ===========  =====  ============
Station    Region               Lower left     Upper right    Size         Flops  Offset
=========  ===================  =============  =============  ===========  =====  ============
Launch     ``station_launch``   (129.3, 38.9)  (152.5, 62.4)  23.2 x 23.5  668    (-2.0, -0.6)
SE down    ``station_se_down``  (174.3, 16.5)  (190.1, 48.3)  15.8 x 31.8  668    (-1.3, 2.9)
NW down    ``station_nw_down``  (91.8, 79.1)   (123.5, 95.0)  31.7 x 15.9  668    (4.1, -0.9)
SE up      ``station_se_up``    (181.2, 53.5)  (190.1, 62.6)  8.9 x 9.1    100    (0.4, 0.1)
NW up      ``station_nw_up``    (128.5, 85.9)  (137.4, 95.0)  8.9 x 9.1    100    (0.6, 0.3)
Hub input  ``station_hub_in``   (140.0, 67.8)  (152.6, 80.7)  12.6 x 12.9  200    (0.6, 0.7)
=========  ===================  =============  =============  ===========  =====  ============

The far ends of the hops are each column's input registers (``in_*`` and the write-back landing register
``landed_*``, 409 flip-flops a column) and its result register (25 flip-flops). The placer puts them with their
column's logic. Part of every column's input register stands in the corner, 5 to 23 flip-flops for an SE column and
70 to 84 for an NW column, and 147 to 218 of each lie within 20 um of the arm's mouth. Every column also has 1 to 7
of its 25 result flip-flops in the corner.

======  ==============  ==================  ================  ==============  ===================  =================
Column  Input centre    Input corner / arm  Input near mouth  Result centre   Result corner / arm  Result near mouth
======  ==============  ==================  ================  ==============  ===================  =================
0       (226.5, 51.7)   5 / 404             157               (217.1, 58.6)   3 / 22               11
1       (244.9, 47.7)   22 / 387            148               (244.1, 50.8)   2 / 23               7
2       (272.0, 48.0)   23 / 386            151               (284.6, 50.9)   1 / 24               7
3       (277.6, 45.1)   6 / 403             147               (304.2, 50.6)   1 / 24               7
4       (115.4, 126.2)  75 / 334            216               (145.6, 121.0)  7 / 18               7
5       (114.2, 122.3)  84 / 325            218               (139.7, 105.9)  7 / 18               20
6       (71.4, 126.7)   70 / 339            210               (82.9, 113.9)   7 / 18               7
7       (65.4, 126.5)   76 / 333            215               (58.8, 113.3)   7 / 18               7
======  ==============  ==================  ================  ==============  ===================  =================

Near mouth counts the flip-flops within 20 um of the column's own arm mouth.

Route
=====

The SE arm runs east from the corner with column 0 nearest to it, and the NW arm lies above the corner with column 4
nearest. In ASAP7 M2, M4 and M6 are horizontal and M3, M5 and M7 vertical, so a wire crosses the SE mouth on M2, M4
or M6 and the NW mouth on M3, M5 or M7. The fakeram macros block M1 to M4, so only M5 to M7 pass over a macro
stack, and along an arm the buses run mostly on M6. M2 to M4 carry the wire where no macro lies below, in the corner
and in the logic channels beside the macro stacks. The taps that drop to a column's logic use M5 and M7.

A crossing is a wire shape of a hop's nets whose long side runs across the mouth line within the mouth. Positions
are along the mouth from its low end (y for the SE mouth, x for the NW mouth), and the middle half runs from the
first to the third quartile.

.. table:: Mouth crossings in route-9

   =============  =====================  =====  ====  =========  ====================  ==============  ==============
   Bus            Hops                   Mouth  Nets  Crossings  Layers                Range           Middle half
   =============  =====================  =====  ====  =========  ====================  ==============  ==============
   Broadcast      Launch to stations     SE     0     0          none                  -               -
   Broadcast      Launch to stations     NW     3     6          M3 1, M5 4, M7 1      104.3 to 131.7  114.6 to 127.2
   Broadcast      Stations to columns    SE     151   157        M2 40, M4 93, M6 24   2.3 to 93.1     30.6 to 46.6
   Broadcast      Stations to columns    NW     133   143        M3 86, M5 56, M7 1    33.7 to 176.1   106.7 to 115.7
   Write-back     Launch to stations     SE     0     0          none                  -               -
   Write-back     Launch to stations     NW     11    22         M3 4, M5 9, M7 9      105.7 to 132.0  115.6 to 126.9
   Write-back     Stations to columns    SE     116   133        M2 25, M4 82, M6 26   2.6 to 86.8     17.4 to 60.3
   Write-back     Stations to columns    NW     107   118        M3 53, M5 64, M7 1    28.1 to 172.4   90.4 to 131.0
   Column result  Columns to stations    SE     100   101        M2 16, M4 54, M6 31   46.5 to 73.8    54.6 to 60.2
   Column result  Columns to stations    NW     75    81         M3 14, M5 60, M7 7    29.5 to 148.8   73.6 to 136.7
   Column result  Stations to hub input  SE     2     2          M4 2                  59.1 to 62.0    59.1 to 62.0
   Column result  Stations to hub input  NW     2     3          M3 3                  135.0 to 137.2  136.2 to 137.2
   =============  =====================  =====  ====  =========  ====================  ==============  ==============

The bus wire leaves the corner beside the stations. Half of the broadcast's SE crossings lie between y = 30.6 and
46.6 um, beside the SE down station's box (y = 16.5 to 48.3 um), and half of its NW crossings between x = 106.7 and
115.7 um, beside the NW down station's (x = 91.8 to 123.5 um). At the SE mouth the results cross next to the up
station, 96 of the 101 crossings at y = 50 to 70 um (the box spans y = 53.5 to 62.6 um). At the NW mouth only 30 of
the 81 cross at x = 130 to 140 um, beside the NW up station, and a quarter lie west of x = 73.6 um, where the result
registers of columns 6 and 7 stand in the arm above. Only 75 of the NW result bus's 100 nets cross the mouth, and 28
of the arm's 100 result flip-flops stand in the corner. The write-back spreads more widely. Its middle half covers y
= 17.4 to 60.3 um of the SE mouth and x = 90.4 to 131.0 um of the NW mouth, so a quarter of its NW crossings lie
west of the station's box. The hops from the launch register to the stations and from the stations to the hub input
register stay in the corner, apart from at most 11 nets of a bus at either mouth.

The wire of each bus, summed over the nets of all its hops and counted once a net, is split by layer as follows.

.. table:: Bus wire by layer in route-9 (um, totals in mm)

   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======  =======
   Bus            Nets   Repeaters  M2     M3     M4      M5      M6      M7      Total   Route-8
   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======  =======
   Broadcast      1,193  723        1,989  3,956  11,804  8,442   23,397  8,427   58.01   59.46
   Write-back     2,497  930        3,611  7,303  25,955  20,911  44,666  19,285  121.73  128.56
   Column result  865    465        943    2,121  5,363   4,650   10,089  484     23.65   25.69
   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======  =======

No bus wire lies on M1, M8 or M9. M6 carries 40% of the broadcast wire, 37% of the write-back wire and 43% of the
result wire, and M4 20 to 23% of each. Since the macros block M4, that wire lies in the corner and in the logic
channels, where the stations, the q8 logic of the write-back and part of each column's input register stand. The
three buses hold 203.4 mm of wire against route-8's 213.7 mm, with 2,118 repeaters against 2,462.

Feedthrough past the notch
--------------------------

There is none. The die is the L itself, so the notch holds no routing track, and the run finds no bus wire with
its centre in the notch. Every bus stays inside the L.

Track use
---------

The grid keeps its via stacks off a band of M6 over the middle of each arm's macro stacks. The report takes the
band as the widest stretch of the stacks' height that no M6 power shape over them touches. Its capacity is the
tracks in the band times the macros' width along the arm (100.32 um). Use is the routed centre-line length inside
the band, for all signal nets and for the bus nets alone, in mm and in percent of the capacity.

.. table:: M6 band over the arms' macros in route-9 (y in um, lengths in mm)

   ===  ================  ======  ========  =======  =====  =====  =====
   Arm  Band y            Tracks  Capacity  Signals  Share  Buses  Share
   ===  ================  ======  ========  =======  =====  =====  =====
   SE   15.53 to 74.42    918     92.09     27.16    29.5   13.54  14.7
   NW   115.42 to 177.01  960     96.31     17.13    17.8   6.93   7.2
   ===  ================  ======  ========  =======  =====  =====  =====

M5 shares its tracks with the supply straps of the grid over the whole L. For M5 the report takes the track length
of each region, subtracts the stretches closer to a power shape than the M5 spacing and half a wire, and gives use
against what is left.

.. table:: M5 tracks under the straps in route-9 (lengths in mm)

   ======  ======  ======  ==========  ======  =======  =====  =====  =====
   Region  Tracks  Track   Near power  Free    Signals  Share  Buses  Share
   ======  ======  ======  ==========  ======  =======  =====  =====  =====
   Corner  3,937   369.92  23.91       346.01  65.61    19.0   18.08  5.2
   SE arm  3,938   370.01  22.33       347.69  45.47    13.1   6.86   2.0
   NW arm  3,937   369.92  22.56       347.36  52.22    15.0   9.06   2.6
   ======  ======  ======  ==========  ======  =======  =====  =====  =====

The buses take 14.7% of the SE band and 7.2% of the NW band, and all signal nets 29.5% and 17.8% (24.3% and 16.6%
in route-8). Of the free M5 track the buses take at most 5.2% in any region, in the corner, where the stations
stand.

Repeaters
=========

Repeaters are the buffers, inverters and delay cells on the timed paths of a bus, counted once a cell. The delay
cells (HB) come from the hold repair.

.. table:: Repeaters by bus in route-9

   =============  =======  =========  ===========  =====================
   Bus            Buffers  Inverters  Delay cells  Inverters on a QN pin
   =============  =======  =========  ===========  =====================
   Broadcast      200      522        1            459
   Write-back     180      745        5            517
   Column result  23       436        6            384
   =============  =======  =========  ===========  =====================

The scan flip-flops of ASAP7 have only a QN output, so most station outputs pass an inverter that restores the
polarity. These inverters are counted in the last column, and they do little driving of the long wire. Of the
broadcast's 522 inverters, 459 are such. The write-back inverters also include some that belong to the q8 logic in
front of each column's landing register, which the count by cell type cannot tell apart. The repeaters come from
synthesis and from the repair steps of the flow, and no script of ours places any.

Hop timing
==========

Each hop is timed from the clock pins of one register group's flip-flops to the D pins of the next group's. Paths
into the scan input (SI) or scan enable (SE) of a flip-flop belong to the scan chain and are left out. A hop's paths
are its endpoints, each with its worst path. Wire and repeaters are those of the hop's own paths, so a net that
serves several hops, such as the trunk that an arm station shares among its four columns, is counted in each. Span
is the Manhattan distance between the centres of the two register groups. Slack is in ps, wire and span in um.

.. table:: Station-to-station hops in route-9 at 666.7 ps, with route-8's setup slack at 740.7 ps

   =============  =======================  =====  ========  =======  =======  ======  =========  =====  =======
   Bus            Hop                      Paths  Setup SS  Hold SS  Hold FF  Wire    Repeaters  Span   Route-8
   =============  =======================  =====  ========  =======  =======  ======  =========  =====  =======
   Broadcast      Launch to SE station     154    362.4     67.5     29.0     19,855  154        52.9   420.7
   Broadcast      Launch to NW station     154    357.9     66.0     32.0     19,872  154        70.0   408.3
   Broadcast      SE station to column 0   151    280.4     51.5     19.8     15,233  246        67.4   398.8
   Broadcast      SE station to column 1   151    270.9     54.2     21.7     20,517  296        80.5   365.9
   Broadcast      SE station to column 2   151    209.7     54.4     21.9     21,153  305        119.7  336.1
   Broadcast      SE station to column 3   151    204.5     54.3     21.8     21,128  305        127.8  332.5
   Broadcast      NW station to column 4   151    291.6     46.4     17.8     15,757  227        63.0   401.7
   Broadcast      NW station to column 5   151    300.5     46.3     18.1     15,704  226        40.6   406.6
   Broadcast      NW station to column 6   151    229.9     51.1     22.5     16,432  250        84.4   393.1
   Broadcast      NW station to column 7   151    227.0     51.1     22.3     16,430  254        96.3   387.8
   Write-back     Launch to SE station     514    343.7     68.6     29.1     63,824  514        57.9   426.9
   Write-back     Launch to NW station     514    359.4     61.5     28.4     63,812  514        61.3   412.1
   Write-back     SE station to column 0   258    101.7     73.5     31.2     26,237  173        67.1   156.0
   Write-back     SE station to column 1   258    106.1     74.8     33.2     29,529  208        80.2   130.5
   Write-back     SE station to column 2   258    79.7      75.5     32.7     30,564  224        119.4  113.7
   Write-back     SE station to column 3   258    88.9      75.1     33.2     30,564  224        127.5  116.2
   Write-back     NW station to column 4   258    95.2      74.6     33.8     25,245  155        64.4   99.0
   Write-back     NW station to column 5   258    95.9      74.0     29.9     23,009  132        42.1   99.3
   Write-back     NW station to column 6   258    81.0      71.8     30.9     27,153  182        87.0   91.6
   Write-back     NW station to column 7   258    79.1      71.9     31.0     26,881  174        98.8   91.6
   Column result  Column 0 to SE station   25     373.7     47.1     18.4     1,147   25         43.8   502.2
   Column result  Column 1 to SE station   25     293.9     47.7     18.3     1,858   27         75.2   427.3
   Column result  Column 2 to SE station   25     232.9     48.3     18.9     2,796   45         107.6  296.8
   Column result  Column 3 to SE station   25     194.1     45.3     17.4     3,410   53         126.3  263.2
   Column result  SE station to hub input  100    403.5     47.3     19.1     5,710   100        50.8   484.2
   Column result  Column 4 to NW station   25     391.2     42.7     15.5     1,157   25         47.9   435.4
   Column result  Column 5 to NW station   25     426.7     39.6     9.2      590     28         45.9   492.7
   Column result  Column 6 to NW station   25     336.5     43.0     16.2     1,880   27         103.6  423.8
   Column result  Column 7 to NW station   25     354.0     34.1     14.4     2,574   35         115.5  387.1
   Column result  NW station to hub input  100    428.3     39.9     14.0     2,528   100        24.0   497.7
   =============  =======================  =====  ========  =======  =======  ======  =========  =====  =======

Every hop closes at SS with the engine clock at 666.7 ps and keeps positive hold slack at SS and at FF. The
tightest are the write-back hops to the far columns, from the NW station to column 7 at +79.1 ps and to column 6 at
+81.0 ps, and from the SE station to column 2 at +79.7 ps, because the q8 requantization lies on their paths
between the station and the landing register. Every write-back column hop has 484 to 487 logic cells on its paths
(496 to 504 in route-8), and a broadcast hop at most 3. Along the SE arm the write-back's setup slack falls from
101.7 and 106.1 ps at columns 0 and 1 (67 and 80 um) to 79.7 and 88.9 ps at columns 2 and 3 (119 and 128 um). The
NW write-back hops span 42 to 99 um and keep 79.1 to 95.9 ps. The broadcast keeps at least 204.5 ps (SE station to
column 3) and the result bus at least 194.1 ps (column 3 to the SE station, 126.3 um). The worst hold slack is
34.1 ps at SS (result, column 7 to the NW station) and 9.2 ps at FF (result, column 5 to the NW station).

Against route-8 the write-back hops lost 3.4 to 54.3 ps of setup slack, less than the 74.0 ps that the period
lost, because synthesis at 666.7 ps made the q8 logic faster. The broadcast and result hops lost 33.1 to 163.2 ps,
more than the period on 12 of the 20, with fewer buffers on their paths (200 against 253 on the broadcast and 23
against 47 on the results), and still keep more than twice the write-back's margin. Hold slack at FF rose on 17 of
the 20 down hops and fell on the four result hops from the NW columns, by up to 18.5 ps (column 4 to the NW
station).

The layout is signed off at 740.7 ps too. The clock tree, the parasitics and every constraint other than the period
are the same there, so every setup slack in the table is 74.0 ps larger at 740.7 ps and every hold slack is
unchanged. The tightest hop then keeps +153.1 ps, where route-8's kept +91.6 ps. This is derived, not run. The
flow's own final report of route-9, which times the block at both periods, shows the same 74.0 ps shift on the
worst setup path of ``clk`` at each corner (+18.2 and +92.2 ps at SS).

The launch register stands between the down stations, so its hops are long. The write-back's two launch hops carry
63.8 mm of wire each, against 23.0 to 30.6 mm for a write-back column hop, and keep at least 343.7 ps because no
logic lies on them. Holding the stations moved wire from the column hops into the launch hops (run record
stations-2).

The paths count 151 broadcast endpoints a column because the weight-write valid and column (4 bits) meet in one
register, and 258 write-back endpoints because the landing register keeps the 256 bits of h8 and two control bits.

Hub paths
---------

The rest of the loop runs inside the hub, into the launch register and out of the hub input register. The launch box
is placed from the down stations alone, so these paths are timed here too (*Hokkaido-NR design review*, R5-6). The
report groups them by the hub unit at their other end. The registers column counts that unit's registers in the
fan-in of the launch register, or the whole hub input register, and span runs from their centre to the centre of the
endpoints reached. Gate unit state is ``u_gate_unit.state*``, and the gain output's row is its space counter. Logic
counts the cells on the paths other than repeaters. These paths are not counted in the bus sections (layers,
crossings, repeaters and track use).

.. table:: Hub paths in route-9 at 666.7 ps, with route-8's setup slack at 740.7 ps

   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====  =======
   Path                                 Registers  Paths  Setup SS  Hold SS  Hold FF  Wire    Repeaters  Logic  Span  Route-8
   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====  =======
   Sequencer to launch                  313        668    82.5      56.3     21.5     32,415  700        1,061  79.9  109.9
   Gate unit state to launch            2,048      512    254.8     69.6     27.9     24,172  398        1,373  30.7  366.4
   Gain output to launch                7          1      140.9     211.5    112.8    169     3          7      28.9  178.5
   Other gate unit registers to launch  6          2      150.6     163.9    82.9     182     6          9      29.6  245.7
   Hub input to gate unit               200        822    70.8      23.1     9.2      14,549  237        469    22.1  66.7
   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====  =======

Every hub path closes. The tightest is the hub input register into the gate unit at +70.8 ps, which is tighter than
any hop, though 4.1 ps above route-8's figure at the longer period. The sequencer's paths into the launch register
keep +82.5 ps over 79.9 um. The worst hold slack at FF is 9.2 ps, from the hub input register into the gate unit.
At 740.7 ps each setup slack here is 74.0 ps larger, as for the hops. The hub input register reaches the sequencer only through the scan chain, so
it has no row there.

The check fails when a hop or a hub path has negative setup slack at SS or negative hold slack at SS or FF, when it
finds no path or no registers, when a station has no region, when the report lacks a section or a row, or when bus
wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it with the engine clock cut to 300 ps and again
with region and register names that match nothing, and each run must fail. On route-8 both fail. The bad runs have
not been repeated on route-9.

Round trip
==========

The round trip is a count of cycles. Each station is one register stage wherever it stands, so its place changes
the wire delay within its cycle but not the count. The stage table is the RTL's at eight columns (*Hokkaido-NR block
specification*, section Round trip).

=============================================================  ======
Segment of the round trip (RTL)                                Cycles
=============================================================  ======
Down: launch register, arm station, column input register      2
Column: macro read to the result register                      5
Up: arm station, hub input register                            2
Lane register and queue at the gate unit                       4
Gate arithmetic                                                5
State register written, step-done pulse to the issue decision  1
Round trip R                                                   19
=============================================================  ======

The bench's loop run (run ``loop``, seed 2) measures R = 19 cycles against the limit of 22. It takes R from the
growth of the steady frame period between normal and ONE_GROUP mode, and fails when the measurement differs from
the stage table. The sign-off's bench check runs it (``make bench``). The buses take 4 of the 19 cycles,
one for each station hop. In route-9 every hop closes within its cycle at SS at 666.7 ps, and so do the hub paths
that close the loop (section Hop timing), so both speed grades keep the 19 cycles.

What this plan does not cover
=============================

- Only the functional mode is timed. Scan shift paths are left out of the hops and the hub paths.
- Hold at FF is timed with the flow's single SPEF and the typical-only SRAM views, as the block's other fast-corner
  checks are.
- The round trip is measured in simulation of the RTL, by the bench's loop run. The sign-off repeats the bench on
  the netlists without delays. No simulation with the layout's delays measures it, and the hop timing above
  stands for that.
- The figures are route-9's at 666.7 ps. Those at 740.7 ps are derived from them (section Hop timing), since
  ``make bus-hops`` has not been run at that period. The sign-off command's slack check times the whole block at
  each grade, so the hops' slack at sign-off is within its block figures, not listed hop by hop.
- Track use is averaged over the M6 band and over each region's M5 tracks. A local peak at one gcell edge shows in
  the global route's congestion report, not here.
- Wire per hop counts a net in every hop whose paths it serves. The per-bus layer table counts each net once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
- The station script, like the macro script, takes eight columns only, so the station boxes are derived for that
  count alone (*Hokkaido-NR design review*, R5-8).
