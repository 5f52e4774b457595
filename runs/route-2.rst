route-2: power grid rework at H = 186.3 um
==========================================

``make flow-final`` at commit 1888cba, on route-1's floorplan with the reworked grid. signoff-1 had failed the
VSS drop (3.33%) and M6.W.2 (257 markers), and a fresh run of the router's checker had found an M8 spacing
marker at the notch. The causes, read from the layout and the drop map:

- The worst drop sat at row ends next to a macro, such as (92.0, 41.6) um beside the state banks. A row that
  ends at a macro draws its rail current from one side only, and with M5 pairs every 10.8 um the nearest strap
  could be 9 um away. The M5 pairs now stand every 5.4 um.
- Each M5-M8 via stack under a 1.6 um M8 strap left an M6 landing 1.5 um tall, over the deck's 640 nm limit for
  M6. route-1 had 749 of them; signoff-1's sampled windows saw the 257 along x = 122.7 um. The M8 straps are now
  0.6 um wide and twice as dense, and the layout holds no M6 shape taller than 640 nm.
- The last M8 strap of the SE arm ended 0.55 um below the notch, which the router treats as a wide obstruction
  with 1 um of spacing. The M8 offset is now derived from the notch so that the strap stands 1.17 um below it.

=================================  ==========  ==========
Figure                             route-1     route-2
=================================  ==========  ==========
Setup clk, slow (ps)               +22.0       +27.6
Hold clk, fast (ps)                +9.9        +4.8
Router markers, fresh check        1           0
M6 shapes over 640 nm tall         749         0
Logic cells                        88,935      88,887
Cells and taps / free area         67.4%       67.7%
=================================  ==========  ==========

route-2 was not signed off. Its cell area, 67.7% of the free area against the 62% that the outline was sized
for, fixed the outline at H = 190.08 um (``outline.rst``), and route-3 carries the same grid.
