=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register group to the next takes a single
engine cycle. All six register groups of the buses are held in placement regions in the corner, and the four arm
stations stand at the arm mouths.

The layout figures in this plan are those of route-10, the layout of release 3.0. They come from one
``make bus-hops`` run on its final database with its SDC and extracted SPEF, apart from the flow's own block timing
that section Hop timing quotes. The layout is built at the 1.5 GHz grade, so the hops are timed with the engine
clock at 666.7 ps. Setup and hold are timed at SS (0.63 V, 100 C) with the LVT and SLVT libraries and the fakeram
views, as the sign-off constraints set them. That means 5% OCV on cells and nets, 10% on the macros' delays and on
their setup and hold checks, and 22 ps setup and 8 ps hold uncertainty. Hold at FF is timed in a second session
that reads the fast libraries alone and the same SPEF. A cell's position is the centre of its box, and a register
group's centre is the mean over its flip-flops. Where the plan compares, route-8 is the layout of release 2.0,
built and timed at 740.7 ps.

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

.. list-table:: Station registers in route-10 (centre, offset from the hub corner, flip-flops by region and within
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
     - (138.8, 49.8)
     - (-51.3, -45.2)
     - 668
     - 0
     - 0
     - 0
     - 0
   * - SE arm, down
     - ``g_arm[0].u_down_station``
     - 668
     - (181.1, 36.0)
     - (-9.0, -59.1)
     - 668
     - 0
     - 0
     - 668
     - 0
   * - NW arm, down
     - ``g_arm[1].u_down_station``
     - 668
     - (111.4, 86.2)
     - (-78.7, -8.9)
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
     - (133.5, 90.8)
     - (-56.6, -4.3)
     - 100
     - 0
     - 0
     - 0
     - 100
   * - Hub input
     - ``u_up_capture``
     - 200
     - (146.7, 74.6)
     - (-43.4, -20.4)
     - 200
     - 0
     - 0
     - 0
     - 94

Every station flip-flop stands in the corner, and every flip-flop of an arm station lies within 20 um of its own
mouth. The hub input register's SE half (the SE arm's results) has its centre at (150.2, 73.4), with 33 of its 100
flip-flops within 20 um of the NW mouth, and its NW half at (143.2, 75.8), with 61.

The planned positions are the regions themselves. The report finds each station's region, counts its flip-flops in
the box and those assigned to the region, and gives the station's centre less the box's centre. In route-10 every
flip-flop of every station lies in its box and is assigned to it. Each station's centre lies within 3.8 um in x and
3.6 um in y of the middle of its box (the offset below). The size is taken from the region's unrounded corners in
the layout, so it can differ by 0.1 um from the difference of the rounded corners below. The floorplan and the
station script are those of route-8, and a box moves or changes size only where synthesis changes the cell area of
its station.

=========  ===================  =============  =============  ===========  =====  ============
Station    Region               Lower left     Upper right    Size         Flops  Offset
=========  ===================  =============  =============  ===========  =====  ============
Launch     ``station_launch``   (129.3, 38.9)  (152.5, 62.4)  23.2 x 23.5  668    (-2.1, -0.8)
SE down    ``station_se_down``  (174.2, 16.5)  (190.1, 48.3)  15.9 x 31.9  668    (-1.0, 3.6)
NW down    ``station_nw_down``  (91.8, 79.1)   (123.5, 95.0)  31.7 x 15.9  668    (3.8, -0.9)
SE up      ``station_se_up``    (181.2, 53.5)  (190.1, 62.6)  8.9 x 9.2    100    (0.4, 0.1)
NW up      ``station_nw_up``    (128.5, 85.9)  (137.4, 95.0)  8.9 x 9.2    100    (0.5, 0.3)
Hub input  ``station_hub_in``   (140.0, 67.8)  (152.6, 80.7)  12.6 x 13.0  200    (0.3, 0.4)
=========  ===================  =============  =============  ===========  =====  ============

The far ends of the hops are each column's input registers (``in_*`` and the write-back landing register
``landed_*``, 409 flip-flops a column) and its result register (25 flip-flops). The placer puts them with their
column's logic. Part of every column's input register stands in the corner, 2 to 4 flip-flops for an SE column and
86 to 103 for an NW column, and 155 to 220 of each lie within 20 um of the arm's mouth. Every column but column 2
also has 1 to 6 of its 25 result flip-flops in the corner.

======  ==============  ==================  ================  ==============  ===================  =================
Column  Input centre    Input corner / arm  Input near mouth  Result centre   Result corner / arm  Result near mouth
======  ==============  ==================  ================  ==============  ===================  =================
0       (232.5, 60.1)   3 / 406             177               (223.3, 81.7)   1 / 24               7
1       (238.3, 48.9)   2 / 407             163               (226.3, 25.4)   1 / 24               7
2       (264.4, 55.9)   2 / 407             163               (285.8, 43.9)   0 / 25               7
3       (269.3, 44.7)   4 / 405             155               (295.9, 51.2)   3 / 22               7
4       (114.3, 124.3)  100 / 309           212               (148.9, 114.4)  4 / 21               7
5       (111.3, 120.3)  103 / 306           220               (146.5, 96.4)   6 / 19               25
6       (73.7, 128.6)   91 / 318            209               (88.7, 116.3)   5 / 20               7
7       (70.1, 125.8)   86 / 323            204               (58.5, 101.4)   5 / 20               25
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

.. table:: Mouth crossings in route-10

   =============  =====================  =====  ====  =========  ====================  ==============  ==============
   Bus            Hops                   Mouth  Nets  Crossings  Layers                Range           Middle half
   =============  =====================  =====  ====  =========  ====================  ==============  ==============
   Broadcast      Launch to stations     SE     0     0          none                  -               -
   Broadcast      Launch to stations     NW     3     6          M5 4, M7 2            110.4 to 143.5  111.5 to 143.0
   Broadcast      Stations to columns    SE     161   171        M2 42, M4 101, M6 28  5.4 to 82.7     30.9 to 43.0
   Broadcast      Stations to columns    NW     127   132        M3 68, M5 55, M7 9    40.2 to 166.6   107.1 to 116.4
   Write-back     Launch to stations     SE     0     0          none                  -               -
   Write-back     Launch to stations     NW     18    36         M3 8, M5 16, M7 12    105.4 to 142.0  115.5 to 131.6
   Write-back     Stations to columns    SE     64    64         M2 11, M4 47, M6 6    23.6 to 60.9    40.0 to 55.0
   Write-back     Stations to columns    NW     111   131        M3 49, M5 80, M7 2    23.5 to 174.8   73.2 to 123.4
   Column result  Columns to stations    SE     98    98         M2 17, M4 44, M6 37   9.4 to 86.2     54.2 to 61.8
   Column result  Columns to stations    NW     90    92         M3 48, M5 40, M7 4    20.6 to 180.2   74.3 to 140.5
   Column result  Stations to hub input  SE     4     4          M2 1, M4 3            54.4 to 62.7    57.7 to 60.2
   Column result  Stations to hub input  NW     4     5          M3 5                  131.2 to 136.3  134.0 to 135.7
   =============  =====================  =====  ====  =========  ====================  ==============  ==============

The bus wire leaves the corner beside the stations. Half of the broadcast's SE crossings lie between y = 30.9 and
43.0 um, beside the SE down station's box (y = 16.5 to 48.3 um), and half of the NW crossings of its column hops
between x = 107.1 and 116.4 um, beside the NW down station's (x = 91.8 to 123.5 um).

The results cross the SE mouth mostly next to the up station, 67 of the 98 crossings of the column hops at y = 50
to 70 um (the box spans y = 53.5 to 62.6 um). Another 16 cross below y = 30 um and 13 above y = 70 um, toward the
result registers of columns 1 and 0 (centres at y = 25.4 and 81.7 um). At the NW mouth 31 of the 92 cross at
x = 130 to 140 um, beside the NW up station, and a quarter lie west of x = 74.3 um, toward the result registers of
columns 6 and 7 in the arm above (centres at x = 88.7 and 58.5 um). Only 89 of the NW result bus's 100 nets cross
that mouth, and 20 of the arm's 100 result flip-flops stand in the corner. The 90th net is one of the SE arm's
results, which crosses the NW mouth once, on M7 at x = 180.2 um.

The write-back spreads more widely at the NW mouth. Its middle half there covers x = 73.2 to 123.4 um, so a quarter
of its NW crossings lie more than 18 um west of the station's box. At the SE mouth only 64 of its nets cross, and
half of them cross at y = 50.1 to 60.9 um, above the down station's box (which ends at y = 48.3 um) and level with
the up station's. The hops from the launch register to the stations and from the stations to the hub input
register stay in the corner, apart from at most 18 nets of a bus at either mouth.

The wire of each bus, summed over the nets of all its hops and counted once a net, is split by layer as follows.

.. table:: Bus wire by layer in route-10 (um, totals in mm)

   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======  =======
   Bus            Nets   Repeaters  M2     M3     M4      M5      M6      M7      Total   Route-8
   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======  =======
   Broadcast      1,187  716        2,030  3,874  11,425  8,509   21,692  9,339   56.87   59.46
   Write-back     2,514  952        4,146  8,023  24,579  23,526  43,053  19,738  123.07  128.56
   Column result  921    521        1,109  2,256  5,507   4,887   9,913   737     24.41   25.69
   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======  =======

No bus wire lies on M1, M8 or M9. M6 carries 38% of the broadcast wire, 35% of the write-back wire and 41% of the
result wire, and M4 20 to 23% of each. Since the macros block M4, that wire lies in the corner and in the logic
channels, where the stations, the q8 logic of the write-back and part of each column's input register stand. The
three buses hold 204.3 mm of wire against route-8's 213.7 mm, with 2,189 repeaters against 2,462.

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

.. table:: M6 band over the arms' macros in route-10 (y in um, lengths in mm)

   ===  ================  ======  ========  =======  =====  =====  =====
   Arm  Band y            Tracks  Capacity  Signals  Share  Buses  Share
   ===  ================  ======  ========  =======  =====  =====  =====
   SE   15.53 to 74.42    918     92.09     31.16    33.8   15.04  16.3
   NW   115.42 to 177.01  960     96.31     16.55    17.2   7.04   7.3
   ===  ================  ======  ========  =======  =====  =====  =====

M5 shares its tracks with the supply straps of the grid over the whole L. For M5 the report takes the track length
of each region, subtracts the stretches closer to a power shape than the M5 spacing and half a wire, and gives use
against what is left.

.. table:: M5 tracks under the straps in route-10 (lengths in mm)

   ======  ======  ======  ==========  ======  =======  =====  =====  =====
   Region  Tracks  Track   Near power  Free    Signals  Share  Buses  Share
   ======  ======  ======  ==========  ======  =======  =====  =====  =====
   Corner  3,937   369.92  23.91       346.01  62.74    18.1   19.22  5.6
   SE arm  3,938   370.01  22.33       347.69  47.62    13.7   8.38   2.4
   NW arm  3,937   369.92  22.56       347.36  51.74    14.9   9.33   2.7
   ======  ======  ======  ==========  ======  =======  =====  =====  =====

The buses take 16.3% of the SE band and 7.3% of the NW band, and all signal nets 33.8% and 17.2% (24.3% and 16.6%
in route-8). Of the free M5 track the buses take at most 5.6% in any region, in the corner, where the stations
stand.

Repeaters
=========

Repeaters are the buffers, inverters and delay cells on the timed paths of a bus, counted once a cell. The delay
cells (HB) come from the hold repair.

.. table:: Repeaters by bus in route-10

   =============  =======  =========  ===========  =====================
   Bus            Buffers  Inverters  Delay cells  Inverters on a QN pin
   =============  =======  =========  ===========  =====================
   Broadcast      171      544        1            463
   Write-back     189      752        11           518
   Column result  28       448        45           386
   =============  =======  =========  ===========  =====================

The scan flip-flops of ASAP7 have only a QN output, so most station outputs pass an inverter that restores the
polarity. These inverters are counted in the last column, and they do little driving of the long wire. Of the
broadcast's 544 inverters, 463 are such. The write-back inverters also include some that belong to the q8 logic in
front of each column's landing register, which the count by cell type cannot tell apart. The repeaters come from
synthesis and from the repair steps of the flow, and no script of ours places any.

Hop timing
==========

Each hop is timed from the clock pins of one register group's flip-flops to the D pins of the next group's. Paths
into the scan input (SI) or scan enable (SE) of a flip-flop belong to the scan chain and are left out. A hop's paths
are its endpoints, each with its worst path. Wire and repeaters are those of the hop's own paths, so a net that
serves several hops, such as the trunk that an arm station shares among its four columns, is counted in each. Span
is the Manhattan distance between the centres of the two register groups. Slack is in ps, wire and span in um.

.. table:: Station-to-station hops in route-10 at 666.7 ps, with route-8's setup slack at 740.7 ps

   =============  =======================  =====  ========  =======  =======  ======  =========  =====  =======
   Bus            Hop                      Paths  Setup SS  Hold SS  Hold FF  Wire    Repeaters  Span   Route-8
   =============  =======================  =====  ========  =======  =======  ======  =========  =====  =======
   Broadcast      Launch to SE station     154    353.2     52.5     24.2     19,698  154        55.4   420.7
   Broadcast      Launch to NW station     154    346.7     50.7     23.0     19,750  154        67.9   408.3
   Broadcast      SE station to column 0   151    227.8     49.6     17.3     14,660  228        93.3   398.8
   Broadcast      SE station to column 1   151    218.1     47.0     16.1     19,391  275        67.5   365.9
   Broadcast      SE station to column 2   151    186.1     45.8     14.7     20,182  295        123.6  336.1
   Broadcast      SE station to column 3   151    194.3     45.8     14.8     20,307  294        118.9  332.5
   Broadcast      NW station to column 4   151    304.3     34.0     14.3     15,679  235        52.8   401.7
   Broadcast      NW station to column 5   151    315.8     34.0     14.2     15,339  232        33.9   406.6
   Broadcast      NW station to column 6   151    305.1     41.0     17.2     15,926  243        85.6   393.1
   Broadcast      NW station to column 7   151    287.1     41.2     17.4     15,972  244        92.0   387.8
   Write-back     Launch to SE station     514    349.7     50.6     22.0     64,131  514        56.3   426.9
   Write-back     Launch to NW station     514    344.0     50.2     23.0     64,152  514        62.5   412.1
   Write-back     SE station to column 0   258    84.1      62.5     29.5     28,246  197        91.4   156.0
   Write-back     SE station to column 1   258    84.6      61.0     28.5     28,310  193        65.6   130.5
   Write-back     SE station to column 2   258    84.1      61.2     28.7     31,042  225        121.7  113.7
   Write-back     SE station to column 3   258    82.7      55.8     19.1     31,055  225        117.0  116.2
   Write-back     NW station to column 4   258    101.7     58.2     28.9     24,542  149        55.7   99.0
   Write-back     NW station to column 5   258    107.9     46.9     19.8     22,377  119        36.8   99.3
   Write-back     NW station to column 6   258    83.0      65.7     31.8     27,202  192        87.9   91.6
   Write-back     NW station to column 7   258    85.6      68.4     29.4     27,118  192        94.3   91.6
   Column result  Column 0 to SE station   25     392.6     45.8     14.6     1,599   34         64.7   502.2
   Column result  Column 1 to SE station   25     384.6     54.0     18.8     1,926   40         72.0   427.3
   Column result  Column 2 to SE station   25     274.1     38.7     9.6      3,000   58         96.0   296.8
   Column result  Column 3 to SE station   25     209.7     43.2     13.8     3,490   60         124.3  263.2
   Column result  SE station to hub input  100    400.0     58.8     24.7     5,792   100        51.2   484.2
   Column result  Column 4 to NW station   25     413.5     35.5     8.5      1,054   28         44.5   435.4
   Column result  Column 5 to NW station   25     444.5     36.5     9.1      514     35         43.5   492.7
   Column result  Column 6 to NW station   25     382.4     37.3     8.9      2,090   29         104.8  423.8
   Column result  Column 7 to NW station   25     293.4     47.8     12.4     2,387   33         111.2  387.1
   Column result  NW station to hub input  100    434.4     31.6     9.4      2,555   104        24.6   497.7
   =============  =======================  =====  ========  =======  =======  ======  =========  =====  =======

Every hop closes at SS with the engine clock at 666.7 ps and keeps positive hold slack at SS and at FF. The
tightest are the write-back hops from the stations to the columns, because the q8 requantization lies on their
paths between the station and the landing register. The tightest of them runs from the SE station to column 3 at
+82.7 ps, and the NW station to column 6 follows at +83.0 ps. Every write-back column hop has 482 to 490 logic cells
on its paths (496 to 504 in route-8), and a broadcast hop at most 4. Along the SE arm the write-back's setup slack
stays between 82.7 and 84.6 ps whatever the span, which runs from 65.6 um (column 1) to 121.7 um (column 2). The NW
write-back hops span 37 to 94 um and keep 83.0 to 107.9 ps, with more than 100 ps on the two nearest columns (4 and
5). The broadcast keeps at least 186.1 ps (SE station to column 2) and the result bus at least 209.7 ps (column 3
to the SE station, 124.3 um). The worst hold slack is 31.6 ps at SS (result, NW station to the hub input register)
and 8.5 ps at FF (result, column 4 to the NW station).

Against route-8 the write-back column hops lost at most 71.9 ps of setup slack (SE station to column 0), less than
the 74.0 ps that the period lost, and the NW hops to columns 4 and 5 gained 2.7 and 8.6 ps, because synthesis at
666.7 ps made the q8 logic faster. The broadcast and result hops lost 21.9 to 171.0 ps, more than the period on 11
of the 20, with fewer buffers on their paths (171 against 253 on the broadcast and 28 against 47 on the results),
and still keep more than twice the write-back's margin. The worst hop hold slack, +31.6 ps at SS and +8.5 ps at FF,
is below route-8's +35.0 and +12.9 ps (run record route-8).

The same layout serves the 1.35 GHz grade at 740.7 ps. The clock tree, the parasitics and every constraint other
than the period are the same there, so every setup slack in the table is 74.0 ps larger at 740.7 ps and every hold
slack is unchanged. The tightest hop then keeps +156.7 ps, where route-8's kept +91.6 ps. This is derived, not run.
The flow's own final report of route-10, which times the block at both periods, shows the same 74.0 ps shift on the
worst setup path of ``clk`` at each corner (+20.8 and +94.8 ps at SS, +159.3 and +233.3 ps at FF).

The launch register stands between the down stations, so its hops are long. The write-back's two launch hops carry
64.1 and 64.2 mm of wire, against 22.4 to 31.1 mm for a write-back column hop, and keep at least 344.0 ps because
no logic lies on them. Holding the stations moved wire from the column hops into the launch hops (run record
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

.. table:: Hub paths in route-10 at 666.7 ps, with route-8's setup slack at 740.7 ps

   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====  =======
   Path                                 Registers  Paths  Setup SS  Hold SS  Hold FF  Wire    Repeaters  Logic  Span  Route-8
   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====  =======
   Sequencer to launch                  313        668    85.1      48.4     17.7     33,584  709        1,200  74.8  109.9
   Gate unit state to launch            2,048      512    229.4     48.0     13.5     25,010  402        1,369  34.0  366.4
   Gain output to launch                7          1      166.9     185.8    95.3     149     1          8      62.1  178.5
   Other gate unit registers to launch  6          2      187.6     149.8    76.8     135     2          10     25.7  245.7
   Hub input to gate unit               200        822    71.4      33.1     10.0     12,352  319        481    26.6  66.7
   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====  =======

Every hub path closes. The tightest is the hub input register into the gate unit at +71.4 ps, which is tighter than
any hop, though 4.7 ps above route-8's figure at the longer period. The sequencer's paths into the launch register
keep +85.1 ps over 74.8 um. The worst hold slack at FF is 10.0 ps, from the hub input register into the gate unit.
At 740.7 ps each setup slack here is 74.0 ps larger, as for the hops. The hub input register reaches the sequencer
only through the scan chain, so it has no row there.

The check fails when a hop or a hub path has negative setup slack at SS or negative hold slack at SS or FF, when it
finds no path or no registers, when a station has no region, when the report lacks a section or a row, or when bus
wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it with the engine clock cut to 300 ps and again
with region and register names that match nothing, and each run must fail. On route-8 both fail. The bad runs have
not been repeated on route-10.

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
one for each station hop. In route-10 every hop closes within its cycle at SS at 666.7 ps, and so do the hub paths
that close the loop (section Hop timing), so both speed grades keep the 19 cycles.

What this plan does not cover
=============================

- Only the functional mode is timed. Scan shift paths are left out of the hops and the hub paths.
- Hold at FF is timed with the flow's single SPEF and the typical-only SRAM views, as the block's other fast-corner
  checks are.
- The round trip is measured in simulation of the RTL, by the bench's loop run. The sign-off repeats the bench on
  the netlists without delays. No simulation with the layout's delays measures it, and the hop timing above
  stands for that.
- The figures are route-10's at 666.7 ps. Those at 740.7 ps are derived from them (section Hop timing), since
  ``make bus-hops`` has not been run at that period. The sign-off command's slack check times the whole block at
  each grade, so the hops' slack at sign-off is within its block figures, not listed hop by hop.
- Track use is averaged over the M6 band and over each region's M5 tracks. A local peak at one gcell edge shows in
  the global route's congestion report, not here.
- Wire per hop counts a net in every hop whose paths it serves. The per-bus layer table counts each net once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
- The station script, like the macro script, takes eight columns only, so the station boxes are derived for that
  count alone (*Hokkaido-NR design review*, R5-8).
