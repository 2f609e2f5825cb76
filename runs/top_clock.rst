====================================
Top clock tree and flat timing trial
====================================

We built the top's clock tree once, with the flow's plain tree step (``flow/edac_top/clock.tcl``: buffers
``sg13g2_buf_4`` to ``_16``, clusters of 8 within 60 um, a skew limit of 0.15 ns), on the placement of
commit b606f40 with the routed partition's abstract and views. The SRAMs' early branch and a target
latency for the partitions' clock pins are not in it yet. Global routing then started from the tree, and
the flat timing script read the top's netlist and estimated parasitics from that global route, with the
routed partition's netlist and extracted parasitics under each copy. All runs used 4 threads.

Tree
====

=================================== ==================== ====================
Figure                              ``clk``              ``ring_clk``
=================================== ==================== ====================
latency at the top's registers      3.03 to 3.26 ns      1.72 to 1.81 ns
skew, by the tree builder           0.229 ns             0.090 ns
spread by the timer, all corners    0.543 ns             0.267 ns
largest slew at a register          84 ps                198 ps
=================================== ==================== ====================

The partition's own tree, from its sign-off run, has a latency of 1.470 ns and a skew of 0.089 ns at the
slow corner, and 0.050 ns of skew at its port registers.

================================ ============ ============
Stage of the top                 setup (ns)   hold (ns)
================================ ============ ============
placed, ideal clocks             +0.214       -0.292
tree and repair                  -0.794       +0.003
global route from the tree       -2.119       -0.261
================================ ============ ============

The global route from the tree overflowed by 785,602, against 675,177 from the placement.

Flat timing
===========

``make flat-timing GROUTE_FROM_edac_top=3_cts`` gave, one mode and corner a session:

======= ======== ============ ============ ============ ============
Mode    Corner   setup WNS    setup TNS    hold WNS     hold TNS
======= ======== ============ ============ ============ ============
func    slow     -2.921       -1806.2      -1.133       -1141.8
func    fast     +0.878       0.0          -0.469       -567.8
shift   slow     -2.401       -1992.8      -1.133       -1145.7
shift   fast     +2.240       0.0          -0.469       -568.3
======= ======== ============ ============ ============ ============

The worst paths show the cause. The tree reaches the partitions' clock pins at about 4.4 ns, after the
top's own registers (3.0 to 3.3 ns), and the partition's tree adds 1.5 ns behind the pin. Partition
registers therefore see the clock about 2.7 ns after the top's:

- setup, func slow: ``u_codec3/u_bank_port.g_lane[1].u_write.bank_wr_queue[4]`` to
  ``u_xbar_east.head_room[15]`` (-2.921 ns), a partition output launched late into a top register;
- hold, func fast: ``u_xbar_west.rsp_data[15]`` to ``u_codec0/u_bank_port.g_lane[0].u_read.response_data[15]``
  (-0.469 ns), a top register caught late by the partition;
- hold, func slow: ``ch0_rx_data[204]`` to ``u_codec0/u_decoder.u_rx.beat_data[204]`` (-1.133 ns), the
  device input counted from the mean arrival of all registers (4.3 ns) into a partition register at 5.8 ns.

The next tree must bring the partition clock pins in 1.5 ns ahead of the top's registers, as the plan's
insertion from the views asks, and put the SRAMs on the early branch. A first attempt before the
constraints counted the tree (the flat script read the port budgets as ideal) reported a hold miss of
5.45 ns on the same device inputs, and is not counted here.
