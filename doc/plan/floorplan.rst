=========
Floorplan
=========

The partition row sits on the south edge, the corridor above it, and the bank field of twenty
SRAMs above the corridor. Every size below follows from the synthesized area, the pin counts and
the wire counts of the links. The flow computes the partition height and the die height from these
rules, and ``flow/edac_top/setup.tcl`` and ``flow/rs_codec/setup.tcl`` hold the margins.

Partition
=========

The partition is 905.28 um wide, which is its slot in the top's row (1886 sites). Its height is
set by the routed utilization of 68%:

* cell area with scan flops, from the synthesized netlist with each flop counted as its scan twin
  (``sg13g2_sdfrbpq_1``, 63.5 um2);
* 17.5% of growth for the clock tree and repair, the middle of the 15 to 20% that we expect;
* core width 895.68 um, inside a margin of 4.8 um on each side and one row at the top and bottom.

========================================= ================ ===================
Figure                                    LANES = 2        LANES = 1
========================================= ================ ===================
cells (synthesis)                         46,887           36,084
cell area with scan flops, um2            786,651          about 637,000
rows of 3.78 um                           402              about 325
partition, um                             905.28 x 1527.12 905.28 x about 1236
========================================= ================ ===================

The LANES = 1 column scales the flow's area by the synthesis report's ratio (660,318 against
815,839 um2), so it is an estimate. The first plan's 905 x 815 um holds about 418,000 um2 of cells
with scan flops at this utilization, about half of what the two-lane RTL needs.

The south edge carries the 699 device-port pins at a pitch of two Metal2 tracks or more, device 0
westmost, each device's rx symbols, erasure flag and tx symbols together, and the channel's controls
at the east end. The bank port, clock, reset, ``chan_id`` and test pins are on the north edge, with
the scan pins of chain k over the stripe of flops that chain k stitches. Ring pins are on Metal3 at
mid-height, ring out level with ring in, so the ring crosses each channel between partitions straight.

The grid is Metal1 rails with Metal4 and Metal5 straps of 1.84 um at a pitch of 50.4 um. The
Metal5 straps are the partition's supply pins.

Bank channels
=============

The links of the banks above row 0 enter the field through the gaps. A bank link is about 270
wires, half of them at each SRAM of the bank, and each SRAM's half comes in through the gap nearest
to it. Each mouth of channels A and B then takes about 270 wires, the two halves of the two banks
on that side. Buses run along the channels on Metal3 and Metal5, both at a pitch of 0.42 um, and we
let the links take at most 65% of those tracks, as in the gaps:

.. math::

   h = \frac{270}{0.65 \cdot 2 / 0.42\ \mathrm{um}} = 87.2\ \mathrm{um}

The channels are 87.36 um high (208 Metal3 tracks). The gaps stay as planned, 200, 400 and 200 um,
because the 65% rule gives those widths for the vertical links on Metal2 and Metal4.

Corridor
========

The cross link needs 540 wires across the corridor at the centre, which takes 174 um at 65% of
the Metal3 and Metal5 tracks. The top's own logic needs more. Its synthesized area with scan flops
is 1,400,795 um2, so with the same growth and utilization as the partition it needs 2.42 mm2 of
rows. The spine, the channels, the gaps and a corridor of 170 um leave 2.15 mm2, so the corridor
grows by the difference over the die width, to 240 um. The rows then hold the top's cells at 57.7%
when placed, which is 68% after the growth.

Die
===

From the south edge up:

=================================== ===============
Item                                Height, um
=================================== ===============
partition foot                      6.00
partition                           1527.12
corridor                            240.00
SRAM rows 0 and 1, back to back     237.56
channel A                           87.36
SRAM rows 2 and 3, back to back     237.56
channel B                           87.36
SRAM row 4                          118.78
north margin                        8.00
die (rounded to 0.42 um)            2549.82
=================================== ===============

The die width stays 3950 um: the bank field is 3937.92 um (200 + 2 x 1568.96 + 400 + 200), and the
partition row is 3930.72 um (4 x 905.28 + 2 x 29.76 + 250.08), both centred. The outline is
3950 x 2549.82 um, 10.07 mm2 at 1.55:1.

This misses the requirements' outline of under 7 mm2 at about 2.2:1. With the outline held at
3950 x 1772 um, the fixed heights above leave 815 um for the partition, which holds 418,000 um2 of
cells, and the corridor would have to hold the top's 1.65 mm2 of grown logic in less than its own
0.69 mm2. One lane per partition (LANES = 1) brings the die to about 2259 um high, 8.9 mm2. The
outline can therefore not be closed under 7 mm2 with the present RTL. The partition must lose about
half of its cell area and the top about two thirds of its own, or the die limit must change.

Placement guides
================

The host streams and the cross links have guides, which keep their registers and the logic
between them in their half of the spine and at the centre of the corridor. Each guide is cut to
65% fill. The half crossbars and the bank controllers are left free, because their guides (the
corridor halves and the half channels that their SRAM pins face) would be 73% and about 290% full.
