==============================
Top placement at the SRAM pins
==============================

The placed top missed the clock by 1.56 ns at the slow corner (run ``place-1`` on 080847a gave
-1.653 ns). We read the 3,000 worst endpoints of the placed database and sorted them by the registers
at each end:

===================================================================== ========= ==========
Start and end                                                         Endpoints Worst (ns)
===================================================================== ========= ==========
``u_bankN.u_sram.*`` to ``u_bankN.rsp_data``                          451       -1.560
``u_regs.hout_enable`` to ``u_host_out1.reserved``                    6         -1.180
``u_link_east_west.send_ready`` to ``u_link_east_west.head_record``   125       -1.090
``u_xbar_west`` ingress store to ``u_xbar_west.head_room``            4         -0.956
``u_bankN.full`` to ``u_bankN.sram_wdata``                            18        -0.930
===================================================================== ========= ==========

The first group sets the figure. The SRAM's clock-to-output is 5.41 ns at the slow corner, and with the
scan flop's setup of 0.58 ns and the 0.2 ns of uncertainty, the read-data register has about 0.5 ns left
for its wire. The placer had put ``u_bank8.rsp_data[70]`` 660 um below its pin, behind an
``sg13g2_inv_4`` that took 1.24 ns. The other groups are long wires between the corridor and the bank
field driven by small cells, because the placement stage ran only design-rule repair.

Fix
===

- The read-data and write-data registers of each bank are placed before global placement, in the four
  rows outside the SRAM halo on its pin edge, each flop under its pin, and stay there
  (``flow/edac_top/sram_registers.tcl``, 2,560 flops). Read-data flops take the two rows nearest the pins.
- Setup repair runs after detailed placement, with a margin of 0.05 ns, followed by a second
  legalization.

Results
=======

All runs are on the same netlists and abstract, 4 threads each. ``pin regs`` places the bank registers
at the pins, ``repair`` is the setup repair after legalization.

=============================== ========= ========= ========== ==========
Figure                          before    repair    pin regs   pin regs
                                                    + repair   + repair,
                                                               read only
=============================== ========= ========= ========== ==========
placed setup WNS (ns)           -1.560    -0.997    +0.240     -1.403
placed setup TNS (ns)           -221.2              0.000      -14.76
placed hold WNS, fast (ns)      -0.296              -0.289     -0.292
global-route overflow                               377,931    374,886
global-route setup WNS (ns)                         -5.579     -6.151
=============================== ========= ========= ========== ==========

With the registers at the pins and the repair, the top places with +0.240 ns of setup slack, inside the
milestone's -0.33 ns. With only the read-data registers at the pins, the write-data registers became
the worst endpoints (-1.40 ns at ``u_bank7.sram_wdata[36]``).

Global route
============

The overflow did not improve. Over the placed top about 7,000 signal nets cross the line between the
corridor and SRAM row 0, where the plan expects about 270 for each of the eight banks above row 0. The
three gaps give 800 um of that line to vertical wires, about 2,600 Metal2 and Metal4 tracks at the
router's adjustments. The congestion map puts the overflow at the centre, where the cross links, the
middle gap and the top of the spine meet, and over SRAM row 0 on Metal5.

A taller corridor gives the half crossbars room but moves little of that demand:

=============================== ========= ========= =========
Corridor (um)                   283.5     340.2     400.7
=============================== ========= ========= =========
die (mm2)                       9.91      10.14     10.38
placed setup WNS (ns)           +0.240    +0.186    +0.206
global-route overflow           377,931   320,526   251,722
=============================== ========= ========= =========

We kept the corridor that the floorplan derives (283.5 um). The top's routing stays open in
``signoff/pending``: the number of wires that reach each bank has to come down to the plan's link
before a taller corridor can close it.

The partition's abstract in these runs came from its placed database, which left Metal2 to Metal4 over
the partitions open to the top's wires. With the abstract of the routed partition (commit b606f40), the
same top places at +0.214 ns and its global route overflows by 675,177, now also over partitions 1 and 2
beside the spine, where the host streams climb.

Not run here: detailed routing and extraction at the top. The top's first clock tree is in
*Top clock tree and flat timing trial*.
