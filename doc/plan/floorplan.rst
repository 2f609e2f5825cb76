=========
Floorplan
=========

The partition row sits on the south edge, the corridor above it, and the twenty SRAMs stand upright
above the corridor in ten bank columns, each bank's two SRAMs facing a channel between them. Every
size below follows from the synthesized area, the pin counts and the wire counts of the links. The
flow computes the partition height, the channel width and the corridor height from these rules, and
``flow/rs_codec/setup.tcl`` and ``flow/edac_top/setup.tcl`` hold the margins.

Outline
=======

The die width is chosen first and everything else follows from it. Four partitions, the two plain
channels of 29.76 um, the spine of 250.08 um, and a strip of 20 um with a halo of 4 um and the core
margin of 4.8 um at each end fill the width, so each partition is

.. math::

   w = \frac{W - 2 (4.8 + 20 + 4) - 2 \cdot 29.76 - 250.08}{4}

rounded down to the site. The height then follows from the stack of foot, partitions, corridor, band and
north margin, and the ratio from both. Because the partitions grow shorter as the die widens, the area
changes little with the width, and the width sets the ratio. We chose W = 4499.52 um (9,374 sites), which
gives 2.01:1. At 4699.20 um (2.14:1) the detailed router twice left about 200 markers at the pin edge of
one SRAM, ``u_bank7.u_sram.u_high``, and the extraction of the ECO stopped on them (*Outline: three
attempts at revision 2*, section Attempt 3: floorplan). The width is ``outline_width`` in
``flow/lib/settings.tcl``.

Partition
=========

The partition is 1032.96 um wide. Its height is set by the routed utilization of 68%:

* cell area with scan flops, from the synthesized netlist with each flop counted as its scan twin
  (``sg13g2_sdfrbpq_1``, 63.5 um2);
* 12% of growth for the clock tree and repair;
* core width 1023.36 um, inside a margin of 4.8 um on each side and one row at the top and bottom.

The floorplan and final reports of the build of c8c985f give:

=========================================== =================================
Figure                                      Value
=========================================== =================================
cell area with scan flops, um2              512,265
rows of 3.78 um                             219
partition, um                               1032.96 x 835.38
routed cell area, um2                       571,690 (11.6% over the netlist)
=========================================== =================================

The south edge carries the 699 device-port pins on Metal2, spread evenly, device 0 westmost, each
device's rx symbols, erasure flag and tx symbols together, and the channel's controls at the east
end. The bank port, clock, reset, ``chan_id`` and test pins are on the north edge, with the scan pins
of chain k over the stripe of flops that chain k stitches. Ring pins are on Metal3 at mid-height,
ring out level with ring in, so the ring crosses each channel between partitions straight.

The grid is Metal1 rails with Metal4 and Metal5 straps of 1.84 um at a pitch of 50.4 um. The
Metal5 straps are the partition's supply pins.

Bank columns
============

A row of SRAMs blocks Metal1 to Metal4, so in a field of SRAM rows every bank link must climb through the
gaps between the rows' ends. Routed that way, about 7,000 nets crossed from the corridor into the field
where the gaps held about 2,600 vertical tracks (*Top placement at the SRAM pins*, section Global route),
and in CI on commit 1f351e5 the top's global route overflowed by about 700,000 (*Top routed in bank
columns*). The write data select of a bank has six 128-bit sources, and wherever the placer put it,
either its inputs or its output had to reach the far rows.

The SRAMs therefore stand upright (784.48 um tall, 118.78 um wide), in ten columns of two. In each bank
the west SRAM is placed R90, with its pins on its east edge, and the east SRAM R270, with its pins on
its west edge, so both face the bank channel between them. Every channel opens straight onto the
corridor, and no link passes another bank. Over an upright SRAM the free layers are Metal5, which runs
east to west, and the top metals.

A channel holds only the read-data and write-data registers at the SRAM pins and the buffers of the
link, and is kept free of other logic (a soft blockage that the placer obeys and repair does not). Its
mouth needs room for the nets that cross it, on Metal2 and Metal4 at a pitch of 0.48 um, with the links
taking at most 65% of those tracks:

.. math::

   w_{min} = \frac{370}{0.65 \cdot 2 / 0.48\ \mathrm{um}} = 136.6\ \mathrm{um}

370 is the most nets that crossed the mouth of any channel in the first column placement (bank 6, with
128 read data, 128 write data, address and controls, scan chains, the scan enable and repair buffers),
recorded in *Top routed in bank columns*, section Bank columns. Banks stand 8 um apart, back to back, so
their halos meet.

The even banks stand in the west half (bank 0 westmost), the odd banks in the east half (bank 1
eastmost), and banks 8 and 9 face each other across the centre bay, which lies over the spine and is as
wide (250.08 um). The channels share whatever width the die leaves beyond the SRAMs, the back gaps and
the bay, which makes them 180.00 um at this die width (build of a1ca0b0). Rows left at the ends of the
band instead drew the host streams' logic there, 2 mm from its pins (trial fp1 of *Outline: three
attempts at revision 2*). The bay opens onto the corridor and carries the test pins from the north edge.

Corridor
========

The corridor holds the half crossbars, the bank controllers without their pin registers, the cross
links, the host streams' logic, the top registers and the ring node. Its height is the larger of two
needs:

* Wires. Every request head of a half crossbar reaches all five bank controllers of its half, every
  bank's response reaches the half's five response registers, and the cross link joins the halves, so far
  more nets run east to west than the cross link's 540. On the placement of trial f4500, at a die width
  of 4,500 um, 2,286 nets crossed the busiest vertical cut of the corridor. Each needs a track of Metal3
  or Metal5 that global routing can use, 0.7 and 0.85 of the tracks at 0.42 um:

  .. math::

     h_{wires} = \frac{2286}{(0.7 + 0.85) / 0.42\ \mathrm{um}} = 620\ \mathrm{um}

* Cells. The rows outside the channels and the spine hold the top's cells with scan flops, less the
  pin registers (162,570 um2), with 24% of growth (measured on the routed top of 3bd2c1c) at 65%. At
  this die width that is 420 um.

The wires set it, and the flow rounds it up to whole rows, 623.70 um (floorplan report of the build of
a1ca0b0). Sized for its cells alone (348 um, trial fp1), the corridor overflowed by 70,749 at global
route (*Outline: three attempts at revision 2*, section Attempt 3: floorplan). The routed top of a1ca0b0
grew by 26.2% over its scan netlist, above the 24% used here, which still leaves the cells' need below
the wires'.

Port buffers
============

Every device and ring port gets its own buffer, so the partitions' pins never meet the package
directly. The channel pins stand straight below their partition pins, 699 of them along each
partition's 1032.96 um edge, which is under two rows of ``sg13g2_buf_2``. The partition row stands on a
foot of five rows, which leaves room for hold buffers and for the router's detours between the pins and
the buffers. The ring ports sit level with the ring pins of ``u_codec0`` and ``u_codec3``, and a strip
of 20 um beside each outer partition holds their buffers. The scan and test ports on the north edge
are buffered where they enter, and repair may then buffer their long wires to the partitions.

Die
===

From the south edge up:

=================================== ===============
Item                                Height, um
=================================== ===============
partition foot (5 rows and halo)    26.88
partition                           835.38
corridor                            623.70
SRAM columns                        784.48
north margin                        8.00
die (rounded to 0.42 um)            2278.50
=================================== ===============

The outline of the builds of fa15198 and c8c985f is 4499.52 x 2278.50 um, 10.25 mm2 at 1.97:1, which lies
just outside the 10% that the layout check takes for about 2.2:1 and is listed as open. The die width
holds the partition row of 4441.44 um with a strip and a halo at each end and the core margin, and the
band of ten banks of 417.56 um, eight gaps of 8 um and the 250.08 um bay within the core's 4489.92 um.

This misses the specification's area of under 7 mm2. The band holds 1.86 mm2 of SRAM in 3.53 mm2, the
partitions take 3.26 mm2 at 68%, and the corridor's height is set by its wires, so under 7 mm2 would need
the corridor and the partitions near half their present size at once (*Outline: three attempts at
revision 2*, section Why 7 mm2 is not reached).

Power grid
==========

The requirements allow 3% of static drop on each rail across both levels, since the drops add. We give
the partition 1% and the top 2%.

================ ======================================================================================
Level            Grid
================ ======================================================================================
partition        Metal1 rails, Metal4 and Metal5 straps of 1.84 um at a pitch of 50.4 um; the Metal5
                 straps are its supply pins
top              Metal1 rails, TopMetal1 and TopMetal2 straps of 6 um at a pitch of 60 um over the whole
                 die, which are its supply pins at the pad ring's feed points on the north and west
                 edges; each rail reaches TopMetal1 through a via stack under every strap
partitions       TopMetal1 straps land on the partitions' Metal5 straps where they cross
SRAMs            TopMetal1 straps land on the upright SRAMs' Metal4 supply pins, which run east to west,
                 through Metal5 where they cross
================ ======================================================================================

An SRAM column is 118.78 um wide, so two straps of each supply cross it. The via stacks under the
straps take routing tracks from the channels and the spine, which the track counts above leave out.

Registers at the SRAM pins
==========================

The SRAM's clock-to-output is 5.41 ns at the slow corner, which leaves the read-data register about
0.5 ns of wire. The read-data and write-data registers of every bank are therefore placed ahead of global
placement in the channel, in the row level with the pin that each serves. Read-data flops stand next to
the SRAM's halo and write-data flops one flop further out, so each SRAM's 128 registers take two flop
widths of the channel along its whole height.

Placement
=========

The top is placed at a density of 0.70 without guides. A guide that kept the cross links at the centre of
the corridor was applied only where the links filled less than 70% of it, and in each such trial it left
an empty box over the spine with the congestion gathered around it (*Outline: three attempts at revision
2*, trials c650, f4700 and g1), so it was removed. A lower density with routability-driven placement
spread the cells and lengthened the wires.

Reset trees
===========

The core reset behind the synchronizer reaches the reset pins across the die (about 2,450 on the build of
28cacb6), ``rst_n`` reaches the four partitions, whose outer two stand 3.4 mm apart, and ``ring_rst_n``
the ring node and the partitions. Left to repair, these became strings of small buffers over 30 deep. On
the build of 28cacb6 the core reset missed recovery at one pin and ``rst_n`` arrived at ``u_codec0`` 5.4
ns after the port (*Top: reset trees, abstract, ECO*), and on 07254bb ``ring_rst_n`` took 43 buffers to
the ring node (*Crosstalk at the reset pins*). Each net therefore gets a tree on the timing-driven
placement, built like the scan enable's from clusters of nearby pins: leaves of ``sg13g2_buf_8`` for at
most 8 reset pins each (the fanout limit of the cells' Liberty), upper levels of ``sg13g2_buf_16`` for
four buffers each, and the top buffer at the net's driver. ``rst_n`` and ``ring_rst_n`` split in two at
each level. A partition pin counts where it stands on the partition's edge. The buffers that placement
had put on these nets are taken out first.

No load of a tree lies beyond 400 um of its driver unless a block is in the way (below). Repeaters
(``sg13g2_buf_16``) take the far loads on each side, placed toward them at that reach and 12 um off any
block, because long wires from one buffer picked up enough of their neighbours' switching, by the
router's estimate on the build of 07254bb, to reach 0.75 of the supply ahead of the partitions' reset
pins. Where a partition lies between a driver and its loads, the loads stay on the driver. On the build
of a1ca0b0 this leaves three ``ring_rst_n`` loads beyond the reach, because the partitions' ring pins
sit at mid-height on their west edges. The other two trees have none.

The trees are held from every later repair, which had sized their upper levels down and strung buffers
along them. Antenna repair may add diodes, and the ECO's design repair may buffer their nets against
crosstalk (``flow/edac_top/reset_tree.tcl``, *Crosstalk at the reset pins*).

Last ECO round
==============

The top's ECO repairs design rules and timing in rounds on the extracted routes, and no round repairs the
routes that it makes itself. A last round after them touches two kinds of net that sign-off's timer reads
worse than the router's. A buffer or inverter of the scan-enable network with a load beyond 1,000 um
takes the strongest cell of its kind; the enable is constant in both modes, so this costs no timing. An
SRAM clock pin left on the SRAM branch's trunk, which runs from the spine to the bank row, gets a
``sg13g2_buf_8`` of its own beside it, so it sits one buffer from the trunk as the other SRAMs do. Moving
such pins onto the trunk's nearest buffer instead overloaded one buffer to 9 pins at the outline of
revision 2, against the fanout limit of 8 (``flow/edac_top/eco.tcl``, *Outline: three attempts at
revision 2*, section Closure at the outline).

Partition abstract
==================

The top's router reads the partition as its abstract, with two changes toward what sign-off judges
(``flow/rs_codec/abstract.tcl``):

* Obstructions on Metal3 to Metal5 grow by 0.04 um. The DRC deck spaces two lines 0.24 um apart once
  either is wider than 0.195 um along a run of over 1 um (M4.e and its kin), where the technology LEF
  asks that only from 0.39 um; beside a partition strap's off-track edge the router had left 0.225 um.
* An input's gate area counts on every layer. The abstract names the layer at which the partition's
  own wire joins the gate, so the top's antenna repair did not count that gate behind the top's Metal2
  wires, and sign-off does.
