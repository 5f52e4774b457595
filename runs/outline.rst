Outline at RTL freeze
=====================

The RTL is frozen as it stands since commit 1f9b82f, and the outline for it is fixed by commit e3919ea. It is the L of a 380.16 x 190.08 um bounding box less its
upper-right quarter, which the voice detector takes.

==================================  ======================================================
Figure                              Value
==================================  ======================================================
H                                   190.08 um
Bounding box                        380.16 x 190.08 um
``die_area_um2``                    72,260.8 um2, the bounding box
Area of the L                       54,195.6 um2
Notch (upper-right quarter)         x from 190.08 to 380.16 um, y from 95.04 to 190.08 um
Core                                the same L, 1.08 um inside every edge
Die polygon (um)                    (0, 0) (380.16, 0) (380.16, 95.04) (190.08, 95.04) (190.08, 190.08) (0, 190.08)
==================================  ======================================================

``die_area_um2`` is the bounding box's area, as the sign-off command reports it (``die_area_um2=72261`` in the
partial sign-off run of route-3). The L itself, which the voice detector's notch leaves to the block, is three
quarters of it.

Derivation
----------

The specification sizes the L so that the placed standard cells, taps and buffers included and fill excluded, cover
62% of the L's free area, which is the area left after the macros and their halos::

    1.5 H^2 = A_blocked + A_cell / 0.62

The first sizing (place-1) estimated A_cell from synthesis with an allowance of 12% for repair and clock trees. The
routed layout of the frozen RTL at H = 186.3 um (route-2, ``make layout-report``) measured more, because the hold
buffers on the scan paths and at the SRAM inputs exceed that allowance::

    ## Placed cells
    logic (no fill, tap or decap)          88887   14829.9
    tap                                     9482     276.5
    ## Utilization of the free area
    whole_L       15106.4    21062.0    71.7%    22311.7    67.7%

The macros and halos block 52,061.5 - 22,311.7 = 29,749.8 um2 of that die, a figure that does not depend on H. With
A_cell = 15,106.4 um2, 62% asks for 24,365.2 um2 of free area, so 1.5 H^2 = 54,115.0 um2 and H = 189.94 um. H is
rounded up to the next multiple of 0.54 um, so that H/2 falls on the 0.27 um row grid, which gives 190.08 um.

Check on the new outline
------------------------

The layout at H = 190.08 um (route-3, ``make layout-report``) holds 87,150 cells and 15,014.6 um2 of cells and taps
in 24,445.8 um2 of free area::

    region      cells_um2   core_um2 core_pct    die_um2  die_pct
    NW_arm         4300.3     6838.3    62.9%     7261.5    59.2%
    SW_corner      6402.7     9597.6    66.7%     9922.7    64.5%
    SE_arm         4311.6     6735.7    64.0%     7261.5    59.4%
    whole_L       15014.6    23171.6    64.8%    24445.8    61.4%

The whole L is at 61.4%, within a point of the target. The corner lies about 5 points above the arms, since the
hub's logic stays in the corner while the arms grew with H.
