=================================
Hokkaido-NR integration notes
=================================

Hokkaido-NR is delivered as one flat hard block. This note lists the views that the chip integrator receives and
what the top level must provide. The ports, registers and reset behaviour are given in *Hokkaido-NR interface*,
and the floorplan and clocking in *Hokkaido-NR block specification*.

Views
=====

``make views`` writes every view into ``build/views/`` from the routed database, and ``make views-check`` reads
each one back.

========================================  =====================================================================
File                                      Content
========================================  =====================================================================
``hokkaido_nr.gds``                       layout, top cell ``hokkaido_nr``, SRAM macros as the kit's abstracts
``hokkaido_nr.lef``                       abstract: outline, pins, obstructions
``hokkaido_nr_slow.lib``                  timing model at SS, 0.63 V, 100 C, functional mode
``hokkaido_nr_fast.lib``                  timing model at FF, functional mode
``hokkaido_nr.v``                         final netlist, scan chains stitched
``hokkaido_nr.spef``                      extracted parasitics of the final layout
``hokkaido_nr.func.sdc``, ``.shift.sdc``  the block's constraints by mode
========================================  =====================================================================

Each timing model is written in a session of its own with only that corner's Liberty loaded, so the fast model
carries fast clock-to-output figures, and from the functional constraints without their driving cell, which would
otherwise be counted into every arc. On route-3 the worst ``gain_tdata`` clock-to-output is 532 ps in the slow
model and 309 ps in the fast one. The models carry no OCV derate, so the top applies its own derate to the block.
They hold functional mode only. ``scan_en`` and the unread AHB inputs (``ahb_hburst``, ``ahb_hprot``,
``ahb_hmastlock``, ``ahb_htrans[0]``) have no arcs, and the bounds between ``clk`` and ``hclk``, which are given
with ``-to``, are left out of the models, since no port arc crosses the two clocks.

Outline and pins
================

The block is an L, a 380.16 x 190.08 um box less its upper-right quarter, in which the voice detector and its
microphone interface sit. The ASAP7 technology view has no overlap layer, so the abstract's SIZE is the whole box
and the notch is covered by obstructions on every layer. The chip floorplan must let the voice detector overlap
the block's box in the notch.

=====================================  ==========================================================================
Edge                                   Ports
=====================================  ==========================================================================
Notch, west edge (x = 190.08 um)       ``feat_*``, on M4, facing the audio DSP
Notch, south edge (y = 95.04 um)       ``gain_*``, on M5, facing the audio DSP
Bottom edge                            AHB-Lite, ``hclk``, ``hresetn``, and ``clk``, ``rst_n`` under the corner
Left edge                              ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
=====================================  ==========================================================================

The supply pins are the M9 straps, 1.6 um wide every 5.4 um (VDD and VSS in turn), across the whole L. Signals use
M1 to M7 only, so the chip may route over the block on M8 and M9 between its own straps.

Clocks and timing at the top
============================

``clk`` reaches the registers 346 to 388 ps after the port at the slow corner and 208 to 231 ps at the fast one
(route-3, ``make layout-report``), and ``hclk`` 156 to 164 ps and 92 to 98 ps. The port budgets of the
constraints count from the registers' mean clock arrival, so the block's views already contain this latency.

The block meets hold at the fast corner with 7.7 ps to spare (the partial sign-off of route-3). Flat timing of a
block inside a top is often a few ps worse on hold than the block alone, so the top should time the block flat
with its SPEF, or keep a margin of about 5 ps on the paths that enter it.

Both constraint files source the sign-off command's SDC procedures for ``at_mean_arrival`` from this machine's
installation. An integrator without that file replaces the two calls with the clock latencies above.

Supply and power
================

The static drop limit of 3% is allotted to the block entirely, from its M9 pins to each cell. The chip's grid
down to those pins adds its own drop. On route-3 the block drops 2.10% on VDD and 2.15% on VSS at 216.8 mW
(177.2 mW in the cells at workload activity, 39.6 mW in the 34 macros at the powers that the requirements assume).

Resets and bus
==============

The AHB-Lite fabric must drive ``ahb_hready`` high on at least one ``hclk`` edge during the power-up reset, as a
default slave does, because the block's address-phase registers have no reset (*Hokkaido-NR interface*, section
Transfers). Each reset's minimum low time is given in *Hokkaido-NR interface*, section Resets.

One known limitation stands in the frozen RTL (*Hokkaido-NR design review*, R3-2). If ``rst_n`` alone falls within
the setup window of an ``hclk`` edge while a transfer to the engine is in its data phase, that transfer can end
OKAY and the next one get a one-cycle ERROR and be dropped. The window is tens of ps for each ``rst_n``
assertion.
