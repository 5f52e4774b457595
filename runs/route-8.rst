route-8: the layout of release 2.0
==================================

route-8 is the whole flow at commit 9be92e3: the lost-write flag in the RTL, the bus stations held in regions at
the arm mouths (``stations-2.rst``), the spare sites found by query (``spare-2.rst``) and the hold repair of
``hold-2.rst``. It ran in the working copy (8 threads, 4 min 31 s) and again from a clean checkout of the same
commit for signoff-8, which gave the same DEF at the placement, the tree, the global route and the end.

Figures
-------

Slack is the flow's final report on the extracted layout, in ps; the sign-off figures are in ``signoff-8.rst``.
The rest comes from ``make layout-report``, ``make hold-classes`` and ``make bus-hops`` on route-8. Release 1.3's
layout is route-7 with the lost-write change in metal (eco-1), whose cells and placement are route-7's.

==========================================  ==================  ==================
Figure                                      route-8 (2.0)       route-7 (1.2, 1.3)
==========================================  ==================  ==================
Setup at SS, ``clk``                        +21.5               +36.1
Hold at FF, ``clk`` / ``hclk``              +7.8 / +8.1         +8.1 / +8.1
Global-route edges over the reserve         34                  0
Router violations                           0                   0
Logic cells (spares, fill, taps apart)      72,770              73,495
Logic cell area, um2                        13,477.5            13,626
Hold buffers                                2,222               3,158
- scan hops                                 59                  112
- SRAM inputs                               1,200               2,059
- functional                                801                 581
- ports                                     161                 406
- crossings and resets                      1                   0
Utilization, NW arm / corner / SE arm       56.9 / 56.9 / 55.9  55.8 / 60.5 / 54.2
Utilization, whole L (die less macros)      56.6%               57.2%
SLVT share of logic cells                   6.9%                7.6%
Spare cells, flip-flops, in use             832, 110, 0         832, 110, 0
Greatest register distance to a spare FF    47.1 um             41.3 um
Tightest bus hop, setup at SS               +91.6               +102.8
Worst bus hop hold, SS / FF                 +35.0 / +12.9       +24.0 / +8.5
==========================================  ==================  ==================

The tightest hops are the write-back from the NW down station to columns 6 and 7 (+91.6 ps each, 94 and 98 um),
where the q8 logic stands between the station and the landing register. The tightest of the hub paths is the hub
input register into the gate unit, +66.7 ps. The worst path of the block runs inside column 7, from the write-back
landing register into the state register. The 72,770 logic cells are 11.3% under the plan's estimate of 82,000.

Every station register stands inside its region, and each region lies where ``flow/stations.tcl`` put it (the
bus report's planned positions, and the floorplan check). All 668 flip-flops of each down station lie within
20 um of its mouth, against 72 (SE) and 103 (NW) on route-5. The hold buffers fell by 936 against route-7, most
of them at the SRAM inputs, where the hold calls may now take delay cells, and at the ports, where the global
route's repair no longer pads endpoints that meet hold.

The picture (``scripts/spare_sites.py`` on route-8's DEF) shows the station regions in green, the spare
clusters in red and each register shaded by its distance to the nearest spare flip-flop.

.. image:: route8_stations_spares.png

Global route
------------

The global route ended with 34 gcell edges over the router's reserve, each with free tracks left (35 by the
router's last count), and the detailed route with no violation. They lie in two places: between the launch
register's box and the SE down station's box (x = 150 to 170 um, y = 20 to 50 um, 24 edges), where the launch
register's 668 outputs turn south to the SE station, and at the east end of the NW down station's box (x = 120 to
130 um, 10 edges). st3, the same station settings with the old spare sites and hold repair, had 10, and r20b, with
the new spare sites and the old hold repair, had 28, so most of the rise came with the spare sites, which put a
cluster beside each station box, in the channels that the station wires cross. r20b's setup slack at SS was
+5.7 ps, on a path inside the gate unit.

Not checked
-----------

No other seed or setting was run on route-8's commit, so how far its setup slack would move with the placement
(13 ps for a one-site shift of the fixed cells, ``spare-2.rst``) is not measured on it. The launch box was not
moved to take the 24 edges away, since they leave tracks free and the route is clean.
