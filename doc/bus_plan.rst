=====================
Hokkaido-NR bus plan
=====================

Three buses join the hub in the inside corner of the L to the eight MAC columns, which stand four in each arm. The
broadcast and the write-back go out from the hub to the columns, and the column results come back. Between its end
registers each bus passes one station for its arm, and every hop from one register group to the next takes a single
engine cycle. All six register groups of the buses are held in placement regions in the corner, and the four arm
stations stand at the arm mouths.

The layout figures in this plan are those of route-8, the layout of release 2.0, and all of them come from one
``make bus-hops`` run on its final database with its SDC and extracted SPEF. Setup and hold are timed at SS
(0.63 V, 100 C) with the LVT and SLVT libraries and the fakeram views, 5% OCV on cells and nets, 10% on the macros,
22 ps setup and 8 ps hold uncertainty, as the sign-off constraints set them. Hold at FF is timed in a second session
that reads the fast libraries alone and the same SPEF. A cell's position is the centre of its box, and a register
group's centre is the mean over its flip-flops.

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

.. list-table:: Station registers in route-8 (centre, offset from the hub corner, flip-flops by region and within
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
     - (139.5, 50.2)
     - (-50.6, -44.9)
     - 668
     - 0
     - 0
     - 0
     - 0
   * - SE arm, down
     - ``g_arm[0].u_down_station``
     - 668
     - (180.5, 35.3)
     - (-9.6, -59.7)
     - 668
     - 0
     - 0
     - 668
     - 0
   * - NW arm, down
     - ``g_arm[1].u_down_station``
     - 668
     - (111.6, 86.2)
     - (-78.5, -8.9)
     - 668
     - 0
     - 0
     - 0
     - 668
   * - SE arm, up
     - ``g_arm[0].u_up_station``
     - 100
     - (186.1, 57.6)
     - (-4.0, -37.4)
     - 100
     - 0
     - 0
     - 100
     - 0
   * - NW arm, up
     - ``g_arm[1].u_up_station``
     - 100
     - (133.3, 90.9)
     - (-56.8, -4.1)
     - 100
     - 0
     - 0
     - 0
     - 100
   * - Hub input
     - ``u_up_capture``
     - 200
     - (146.9, 75.2)
     - (-43.2, -19.8)
     - 200
     - 0
     - 0
     - 0
     - 113

Every station flip-flop stands in the corner, and every flip-flop of an arm station lies within 20 um of its own
mouth. The hub input register's SE half (the SE arm's results) has its centre at (150.2, 73.5), with 36 of its 100
flip-flops within 20 um of the NW mouth, and its NW half at (143.6, 76.9), with 77.

The planned positions are the regions themselves. The report finds each station's region, counts its flip-flops in
the box and those assigned to the region, and gives the station's centre less the box's centre. In route-8 every
flip-flop of every station lies in its box and is assigned to it. Each station's centre lies within 3.9 um in x and
2.9 um in y of the middle of its box (the offset below).

=========  ===================  =============  =============  ===========  =====  ============
Station    Region               Lower left     Upper right    Size         Flops  Offset
=========  ===================  =============  =============  ===========  =====  ============
Launch     ``station_launch``   (129.3, 38.9)  (152.5, 62.4)  23.2 x 23.5  668    (-1.4, -0.5)
SE down    ``station_se_down``  (174.2, 16.5)  (190.1, 48.3)  15.9 x 31.8  668    (-1.6, 2.9)
NW down    ``station_nw_down``  (91.8, 79.1)   (123.5, 95.0)  31.7 x 15.9  668    (3.9, -0.9)
SE up      ``station_se_up``    (181.2, 53.5)  (190.1, 62.6)  8.9 x 9.1    100    (0.5, -0.4)
NW up      ``station_nw_up``    (128.5, 85.9)  (137.4, 95.0)  8.9 x 9.1    100    (0.3, 0.4)
Hub input  ``station_hub_in``   (140.0, 67.8)  (152.6, 80.7)  12.6 x 12.9  200    (0.6, 1.0)
=========  ===================  =============  =============  ===========  =====  ============

The far ends of the hops are each column's input registers (``in_*`` and the write-back landing register
``landed_*``, 409 flip-flops a column) and its result register (25 flip-flops). The placer puts them with their
column's logic. Part of each NW column's input register stands in the corner below its arm, and part of every
column's input register lies within 20 um of its arm's mouth.

======  ==============  ==================  ================  ==============  ===================  =================
Column  Input centre    Input corner / arm  Input near mouth  Result centre   Result corner / arm  Result near mouth
======  ==============  ==================  ================  ==============  ===================  =================
0       (224.2, 51.6)   2 / 407             143               (202.2, 57.1)   0 / 25               25
1       (248.4, 52.4)   2 / 407             124               (244.0, 50.4)   0 / 25               7
2       (279.2, 49.6)   21 / 388            100               (285.7, 42.9)   0 / 25               7
3       (286.9, 48.4)   2 / 407             99                (307.8, 48.5)   0 / 25               7
4       (116.5, 125.6)  122 / 287           190               (174.7, 119.9)  0 / 25               2
5       (103.8, 122.6)  94 / 315            200               (141.8, 101.9)  4 / 21               19
6       (68.5, 129.2)   70 / 339            191               (93.6, 124.8)   0 / 25               3
7       (65.4, 124.1)   57 / 352            213               (66.3, 110.3)   0 / 25               15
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

.. table:: Mouth crossings in route-8

   =============  =====================  =====  ====  =========  ====================  ==============  ==============
   Bus            Hops                   Mouth  Nets  Crossings  Layers                Range           Middle half
   =============  =====================  =====  ====  =========  ====================  ==============  ==============
   Broadcast      Launch to stations     SE     2     2          M4 2                  37.8 to 41.7    37.8 to 41.7
   Broadcast      Launch to stations     NW     3     6          M5 6                  105.9 to 134.1  107.9 to 131.8
   Broadcast      Stations to columns    SE     155   174        M2 39, M4 114, M6 21  1.5 to 93.2     28.2 to 45.3
   Broadcast      Stations to columns    NW     140   143        M3 44, M5 75, M7 24   22.5 to 151.1   95.4 to 114.8
   Write-back     Launch to stations     SE     0     0          none                  -               -
   Write-back     Launch to stations     NW     6     12         M3 2, M5 6, M7 4      105.9 to 140.9  117.3 to 129.6
   Write-back     Stations to columns    SE     114   120        M2 23, M4 56, M6 41   1.6 to 93.2     16.6 to 57.1
   Write-back     Stations to columns    NW     129   141        M3 39, M5 88, M7 14   16.9 to 137.9   58.4 to 123.6
   Column result  Columns to stations    SE     101   102        M2 28, M4 39, M6 35   9.0 to 84.4     54.2 to 59.1
   Column result  Columns to stations    NW     101   101        M3 34, M5 56, M7 11   25.9 to 176.9   128.6 to 137.2
   Column result  Stations to hub input  SE     3     3          M2 1, M4 2            50.9 to 61.9    54.6 to 61.9
   Column result  Stations to hub input  NW     7     7          M3 7                  129.2 to 137.0  133.9 to 135.2
   =============  =====================  =====  ====  =========  ====================  ==============  ==============

The bus wire leaves the corner beside the stations. Half of the broadcast's SE crossings lie between y = 28.2 and
45.3 um, beside the SE down station's box (y = 16.5 to 48.3 um), and half of its NW crossings between x = 95.4 and
114.8 um, beside the NW down station's (x = 91.8 to 123.5 um). The results cross next to the up stations, 76 of
the 102 SE crossings at y = 50 to 60 um and 46 of the 101 NW crossings at x = 130 to 140 um. The write-back spreads
more widely. At the NW mouth a quarter of its crossings lie west of x = 58.4 um, well west of the station's box.
The hops from the launch register to the stations and from the stations to the hub input register stay in the
corner, apart from at most 7 nets of a bus at either mouth.

The wire of each bus, summed over the nets of all its hops and counted once a net, is split by layer as follows.

.. table:: Bus wire by layer in route-8 (um, total in mm)

   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======
   Bus            Nets   Repeaters  M2     M3     M4      M5      M6      M7      Total
   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======
   Broadcast      1,225  755        2,059  3,629  11,759  10,021  23,563  8,432   59.46
   Write-back     2,776  1,179      4,557  7,664  25,401  25,591  46,731  18,617  128.56
   Column result  928    528        1,285  2,425  5,131   4,545   10,880  1,424   25.69
   =============  =====  =========  =====  =====  ======  ======  ======  ======  ======

No bus wire lies on M1, M8 or M9. M6 carries 40% of the broadcast wire, 36% of the write-back wire and 42% of the
result wire, and M4 about 20% of each. Since the macros block M4, that wire lies in the corner and in the logic
channels, where the stations, the q8 logic of the write-back and part of each column's input register stand.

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

.. table:: M6 band over the arms' macros in route-8 (y in um, lengths in mm)

   ===  ================  ======  ========  =======  =====  =====  =====
   Arm  Band y            Tracks  Capacity  Signals  Share  Buses  Share
   ===  ================  ======  ========  =======  =====  =====  =====
   SE   15.53 to 74.42    918     92.09     22.37    24.3   14.71  16.0
   NW   115.42 to 177.01  960     96.31     16.03    16.6   6.80   7.1
   ===  ================  ======  ========  =======  =====  =====  =====

M5 shares its tracks with the supply straps of the grid over the whole L. For M5 the report takes the track length
of each region, subtracts the stretches closer to a power shape than the M5 spacing and half a wire, and gives use
against what is left.

.. table:: M5 tracks under the straps in route-8 (lengths in mm)

   ======  ======  ======  ==========  ======  =======  =====  =====  =====
   Region  Tracks  Track   Near power  Free    Signals  Share  Buses  Share
   ======  ======  ======  ==========  ======  =======  =====  =====  =====
   Corner  3,937   369.92  23.91       346.01  75.57    21.8   21.53  6.2
   SE arm  3,938   370.01  22.33       347.69  45.05    13.0   8.45   2.4
   NW arm  3,937   369.92  22.56       347.36  50.85    14.6   10.17  2.9
   ======  ======  ======  ==========  ======  =======  =====  =====  =====

The buses take 16.0% of the SE band and 7.1% of the NW band, and all signal nets 24.3% and 16.6%. Of the free M5
track the buses take at most 6.2% in any region, in the corner, where the stations stand.

Repeaters
=========

Repeaters are the buffers, inverters and delay cells on the timed paths of a bus, counted once a cell. The delay
cells (HB) come from the hold repair.

.. table:: Repeaters by bus in route-8

   =============  =======  =========  ===========  =====================
   Bus            Buffers  Inverters  Delay cells  Inverters on a QN pin
   =============  =======  =========  ===========  =====================
   Broadcast      253      502        0            498
   Write-back     219      921        39           598
   Column result  47       448        33           393
   =============  =======  =========  ===========  =====================

The scan flip-flops of ASAP7 have only a QN output, so most station outputs pass an inverter that restores the
polarity. These inverters are counted in the last column, and they do little driving of the long wire. Of the
broadcast's 502 inverters, 498 are such. The write-back inverters also include some that belong to the q8 logic in
front of each column's landing register, which the count by cell type cannot tell apart. The repeaters come from
synthesis and from the repair steps of the flow, and no script of ours places any.

Hop timing
==========

Each hop is timed from the clock pins of one register group's flip-flops to the D pins of the next group's. Paths
into the scan input (SI) or scan enable (SE) of a flip-flop belong to the scan chain and are left out. A hop's paths
are its endpoints, each with its worst path. Wire and repeaters are those of the hop's own paths, so a net that
serves several hops, such as the trunk that an arm station shares among its four columns, is counted in each. Span
is the Manhattan distance between the centres of the two register groups. Slack is in ps, wire and span in um.

.. table:: Station-to-station hops in route-8

   =============  =======================  =====  ========  =======  =======  ======  =========  =====
   Bus            Hop                      Paths  Setup SS  Hold SS  Hold FF  Wire    Repeaters  Span
   =============  =======================  =====  ========  =======  =======  ======  =========  =====
   Broadcast      Launch to SE station     154    420.7     66.7     33.1     17,824  155        60.7
   Broadcast      Launch to NW station     154    408.3     57.8     24.8     18,126  155        65.8
   Broadcast      SE station to column 0   151    398.8     48.7     17.6     16,000  245        63.0
   Broadcast      SE station to column 1   151    365.9     49.5     19.1     21,472  295        85.9
   Broadcast      SE station to column 2   151    336.1     48.8     19.2     22,422  307        124.5
   Broadcast      SE station to column 3   151    332.5     48.8     19.3     22,471  307        137.5
   Broadcast      NW station to column 4   151    401.7     39.8     18.4     16,238  245        58.4
   Broadcast      NW station to column 5   151    406.6     39.8     18.3     16,217  245        31.4
   Broadcast      NW station to column 6   151    393.1     39.1     17.5     16,297  245        88.0
   Broadcast      NW station to column 7   151    387.8     39.2     17.6     16,278  245        91.9
   Write-back     Launch to SE station     514    426.9     61.0     26.4     58,378  526        54.4
   Write-back     Launch to NW station     514    412.1     48.8     19.8     59,407  553        63.4
   Write-back     SE station to column 0   258    156.0     64.6     30.2     23,954  154        63.8
   Write-back     SE station to column 1   258    130.5     67.7     28.8     33,012  281        86.6
   Write-back     SE station to column 2   258    113.7     65.1     28.2     35,049  313        125.3
   Write-back     SE station to column 3   258    116.2     66.3     28.9     35,049  313        138.3
   Write-back     NW station to column 4   258    99.0      49.8     22.4     28,408  189        60.0
   Write-back     NW station to column 5   258    99.3      57.5     26.8     25,105  149        37.3
   Write-back     NW station to column 6   258    91.6      40.3     20.2     29,641  212        94.0
   Write-back     NW station to column 7   258    91.6      40.4     20.4     29,420  206        97.8
   Column result  Column 0 to SE station   25     502.2     40.1     16.5     584     25         39.9
   Column result  Column 1 to SE station   25     427.3     35.0     14.3     2,015   36         71.9
   Column result  Column 2 to SE station   25     296.8     41.4     13.4     3,461   55         112.5
   Column result  Column 3 to SE station   25     263.2     40.8     16.4     3,807   59         130.0
   Column result  SE station to hub input  100    484.2     46.8     17.0     5,681   100        51.8
   Column result  Column 4 to NW station   25     435.4     81.0     34.0     1,767   25         41.0
   Column result  Column 5 to NW station   25     492.7     39.5     13.8     630     25         52.9
   Column result  Column 6 to NW station   25     423.8     70.7     29.7     2,433   37         109.6
   Column result  Column 7 to NW station   25     387.1     61.5     25.7     2,796   33         113.4
   Column result  NW station to hub input  100    497.7     42.6     12.9     2,517   133        24.3
   =============  =======================  =====  ========  =======  =======  ======  =========  =====

Every hop closes at SS and keeps positive hold slack at SS and at FF. The tightest are the write-back hops from the
NW station to columns 6 and 7, both at +91.6 ps of setup slack, because the q8 requantization lies on their paths
between the station and the landing register. Every write-back column hop has 496 to 504 logic cells on its paths,
and a broadcast hop at most 4. Along the SE arm the write-back's setup slack falls from 156.0 ps at column 0
(63.8 um) to 113.7 and 116.2 ps at columns 2 and 3 (125 and 138 um). The NW write-back hops span 37 to 98 um and
keep 91.6 to 99.3 ps. The broadcast keeps at least 332.5 ps and the result bus at least 263.2 ps (column 3 to the
SE station, 130.0 um). The worst hold slack is 35.0 ps at SS (result, column 1 to the SE station) and 12.9 ps at FF
(result, NW station to the hub input register).

The launch register stands between the down stations, so its hops are long. The write-back's two launch hops carry
58.4 and 59.4 mm of wire, against 24.0 to 35.0 mm for a write-back column hop, and keep at least 412.1 ps because no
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

.. table:: Hub paths in route-8

   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====
   Path                                 Registers  Paths  Setup SS  Hold SS  Hold FF  Wire    Repeaters  Logic  Span
   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====
   Sequencer to launch                  313        668    109.9     32.3     9.5      26,563  549        1,139  82.0
   Gate unit state to launch            2,048      512    366.4     59.7     21.7     20,640  293        1,378  22.9
   Gain output to launch                7          1      178.5     186.7    94.3     129     0          8      51.1
   Other gate unit registers to launch  6          2      245.7     159.9    81.8     120     1          11     26.2
   Hub input to gate unit               200        822    66.7      28.5     9.7      11,879  240        469    27.2
   ===================================  =========  =====  ========  =======  =======  ======  =========  =====  ====

Every hub path closes. The tightest is the hub input register into the gate unit at +66.7 ps, and the sequencer's
paths into the launch register keep +109.9 ps over 82.0 um. The worst hold slack at FF is 9.5 ps, from the
sequencer into the launch register. The hub input register reaches the sequencer only through the scan chain, so
it has no row there.

The check fails when a hop or a hub path has negative setup slack at SS or negative hold slack at SS or FF, when it
finds no path or no registers, when a station has no region, when the report lacks a section or a row, or when bus
wire lies on M8, M9 or in the notch. ``make bus-hops-bad`` runs it with the engine clock cut to 300 ps and again
with region and register names that match nothing, and each run must fail. On route-8 both fail.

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
one for each station hop. In route-8 every hop closes within its cycle at SS, and so do the hub paths that close the
loop (section Hop timing).

What this plan does not cover
=============================

- Only the functional mode is timed. Scan shift paths are left out of the hops and the hub paths.
- Hold at FF is timed with the flow's single SPEF and the typical-only SRAM views, as the block's other fast-corner
  checks are.
- The round trip is measured in simulation of the RTL, by the bench's loop run. The sign-off repeats the bench on
  the netlists without delays. No simulation with the layout's delays measures it, and the hop timing above
  stands for that.
- The figures are route-8's. signoff-8 rebuilt the same layout from a clean checkout (the same DEF at every
  stage) and times the whole block, so the hops' slack at sign-off is within its block figures, not listed hop by
  hop.
- Track use is averaged over the M6 band and over each region's M5 tracks. A local peak at one gcell edge shows in
  the global route's congestion report, not here.
- Wire per hop counts a net in every hop whose paths it serves. The per-bus layer table counts each net once.
- The repeater count by cell type includes inverters of the q8 logic on the write-back (section Repeaters).
- The station script, like the macro script, takes eight columns only, so the station boxes are derived for that
  count alone (*Hokkaido-NR design review*, R5-8).
