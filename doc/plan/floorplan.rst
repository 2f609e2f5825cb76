=========
Floorplan
=========

The partition row sits on the south edge, the corridor above it, and the bank field of twenty
SRAMs above the corridor. Every size below follows from the synthesized area, the pin counts and
the wire counts of the links. The flow computes the partition height and the corridor height from
these rules, and ``flow/rs_codec/setup.tcl`` and ``flow/edac_top/setup.tcl`` hold the margins.

Partition
=========

The partition is 905.28 um wide, which is its slot in the top's row (1886 sites). Its height is
set by the routed utilization of 68%:

* cell area with scan flops, from the synthesized netlist with each flop counted as its scan twin
  (``sg13g2_sdfrbpq_1``, 63.5 um2);
* 17.5% of growth for the clock tree and repair, the middle of the 15 to 20% that we expect;
* core width 895.68 um, inside a margin of 4.8 um on each side and one row at the top and bottom.

=========================================== ================= =================
Figure                                      LANES = 2         LANES = 1
=========================================== ================= =================
cells (synthesis)                           41,255            36,161
cell area with scan flops, um2              744,341           about 627,000
rows of 3.78 um                             380               about 320
partition, um                               905.28 x 1443.96  905.28 x about 1217
=========================================== ================= =================

The LANES = 1 column scales the flow's area by the ratio of the two synthesis runs at one and two
lanes (662,052 against 786,137 um2, from an earlier RTL), so it is an estimate. The first plan's
905 x 815 um holds about 417,000 um2 of cells with scan flops at this utilization, 56% of what the
two-lane RTL needs.

The south edge carries the 699 device-port pins on Metal2, spread evenly, device 0 westmost, each
device's rx symbols, erasure flag and tx symbols together, and the channel's controls at the east
end. The bank port, clock, reset, ``chan_id`` and test pins are on the north edge, with the scan pins
of chain k over the stripe of flops that chain k stitches. Ring pins are on Metal3 at mid-height,
ring out level with ring in, so the ring crosses each channel between partitions straight.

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
the Metal3 and Metal5 tracks. That is the corridor's least height. The top's own logic needs more:
its area with scan flops is 1,503,936 um2, so with the same growth and utilization as the partition
it needs 2.60 mm2 of rows. With a corridor of 174 um, the spine, the channels, the gaps and the
corridor leave about 2.18 mm2 beside the macros and their 4 um halos, so the corridor grows by the
difference over the core width. The flow works this out from the netlist and rounds it up to whole
rows, which gives 279.72 um. The placed top then fills 67.8% of its rows after repair.

Die
===

From the south edge up:

=================================== ===============
Item                                Height, um
=================================== ===============
partition foot                      6.00
partition                           1443.96
corridor                            279.72
SRAM rows 0 and 1, back to back     237.56
channel A                           87.36
SRAM rows 2 and 3, back to back     237.56
channel B                           87.36
SRAM row 4                          118.78
north margin                        8.00
die (rounded to 0.42 um)            2506.14
=================================== ===============

The die width stays 3950 um: the bank field is 3937.92 um (200 + 2 x 1568.96 + 400 + 200), and the
partition row is 3930.72 um (4 x 905.28 + 2 x 29.76 + 250.08), both centred. The outline is
3950 x 2506.14 um, 9.90 mm2 at 1.58:1.

This misses the requirements' outline of under 7 mm2 at about 2.2:1. At 3950 x 1772 um the fixed
heights and the least corridor leave 815 um for the partition, which holds about 417,000 um2 of
cells, and the rows beside the macros would hold about 1.26 mm2 of the top's cells with scan flops
against its 1.50 mm2. One lane per partition brings the die to about 2280 um high, 9.0 mm2. The
outline can therefore not be closed under 7 mm2 with the present RTL: the partition must lose about
44% of its cell area and the top about 16% of its own, or the die limit must change.

Registers at the SRAM pins
==========================

The SRAM's clock-to-output is 5.41 ns at the slow corner, which leaves the read-data register about
0.5 ns of wire. The read-data and write-data registers of every bank are therefore placed ahead of global
placement in the four rows outside the SRAM's halo on its pin edge, each flop under the pin that it
serves, and they stay there. Read-data flops take the two rows nearest the pins and write-data flops the
two behind them. Rows 0, 2 and 4 place them in the corridor and in the upper halves of channels A and B,
and rows 1 and 3 in the lower halves of the channels.

Placement guides
================

The host streams and the cross links have guides, which keep their registers and the logic
between them in their half of the spine and at the centre of the corridor. Each guide is cut to
65% fill. The half crossbars are left free, because guides over the rest of the corridor leave no
room for the repair buffers, which belong to no unit, and detailed placement then fails. The bank
controllers are left free as well: the half channels that their SRAM pins face would hold them at
about 290%, so the channels, sized for wires, are far too small for their logic.
