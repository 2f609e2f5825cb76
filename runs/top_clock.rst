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

Macro branches
==============

The clock stage now takes the partitions' and the SRAMs' clock pins off ``clk`` before the tree is built,
builds the tree for the registers, and hangs each group on a branch of its own from the port:
five ``sg13g2_buf_16`` in series ahead of the partitions, none ahead of the SRAMs, then buffering of the
long branch wires. We tried it first without the five buffers. Two more changes came from what these runs
showed:

- The top's hold repair had put delay cells on the wires from the partitions' device pins to the ports.
  Those wires run under the partitions, so the cells landed up to 1.4 mm away and added up to 3.8 ns.
  Nets from a port to partition pins alone are now held out of repair.
- The layout check found 1,347 scan flops more than 64 buffers from ``scan_en``, because repair strung
  ``sg13g2_buf_1`` along the enable tree's long upper wires. The tree's upper levels are now
  ``sg13g2_buf_16``, and the tree is held out of repair; the deepest flop is 4 stages from the port.

================================ ============ ============ ============
Figure                           first tree   branches     branches,
                                                           5 buffers
================================ ============ ============ ============
``clk`` latency at registers     3.03-3.26    3.12-3.34    3.41-3.66
tree stage setup / hold (ns)     -0.794 /     -0.246 /     -0.244 /
                                 +0.003       -0.761       -0.692
flat func slow setup (ns)        -2.921       -1.924       -2.437
flat func slow hold (ns)         -1.133       -0.440       -0.202
flat func fast hold (ns)         -0.469       -0.482       -0.268
global-route overflow            785,602      712,017      730,789
================================ ============ ============ ============

The last column (placed WNS +0.246 ns) is the flow of commit 0bce4a7. The SRAM clock pins see the clock at about
0.65 ns at the earliest, about 2.8 ns ahead of the registers. Its worst flat paths:

- setup, func slow: ``u_ring_node.reg_addr[2]`` to ``u_regs.hout_queue_b[9]`` (-2.437 ns), a register write
  inside the top that the global route detours;
- hold, func slow: ``u_codec2/u_scrub.ch_cmd_beats[2]`` to the port ``ch2_cmd_beats[2]`` (-0.202 ns);
- hold, func fast: ``u_bank0.read_requester[2]`` to ``u_xbar_west.g_push[0].u_ingress.head_data[83]``
  (-0.268 ns), left by the tree stage's hold repair, which could not place all its cells in the full rows;
- setup, shift slow: ``rst_n`` to the reset pins (-4.547 ns). In shift mode ``test_mode`` passes the reset
  port to every flop at both levels, and the 6 ns bound on ``rst_n`` then covers the whole flat design.
