============================
Top routed in bank columns
============================

The top's global route over the field of SRAM rows overflowed by 699,175 (CI on 1f351e5), and no
corridor height cut it below 250,000 (*Top placement at the SRAM pins*). This record covers the change to
upright bank columns, the timing work that followed on the routed top, and the top's first full
sign-off runs. All layout runs here use 4 threads a stage unless marked, and a whole top from the
floorplan to GDS takes about 5 minutes.

Cause
=====

We traced every net that crossed the line between the corridor and SRAM row 0 back and forward to its
registers (8,016 nets on the placement of 1f351e5). The largest groups:

================================================================ =====
Registers at the two ends                                        Nets
================================================================ =====
``u_bankN.rsp_data`` to ``u_xbar_*.rsp_data``                    about 1,050
``u_link_*.head_record`` to ``u_bankN.sram_wdata``               about 900
ingress ``head_data`` to ``u_bankN.sram_wdata``                  about 670
row 0 SRAM pins (counted by the macro's centre)                  821
ingress buffers placed in the gaps                               574
================================================================ =====

Each bank's write-data select has six 128-bit sources. Wherever the placer put it, either its inputs or
its output had to climb to the far rows, and only the three gaps were free of SRAMs on Metal2 to Metal4.

Bank columns
============

Each bank now stands as two upright SRAMs (R90 and R270) whose pins face a channel between them, so
every channel opens straight onto the corridor (the specification, section Floorplan). Global route
from the placement, one change at a time:

================================================ ============ ==========================================
Step                                             Overflow     Where
================================================ ============ ==========================================
rows (CI on 1f351e5)                             699,175      corridor centre, row 0, spine
columns, channels 122.4 um, spine open           287,757      spine and over partitions 1 and 2
spine kept for the host port wires               13,517       channel mouths, corridor under them
channels 136.8 um (370 nets a mouth at 65%)      17,929       corridor bands under the mouths
================================================ ============ ==========================================

The first column placement put 2,551 logic cells in the lower spine, such as the host output select, so
1,024 payload bits a stream climbed the spine beside the 544 port wires, and the router spilled over the
partitions. A soft blockage now keeps the spine, and the channels, for wires and buffers.

The detailed router closed the top from its clock tree in 48 s with one spacing marker at a partition
corner, against a global-route overflow of 40,170. The overflow rests on the global router's reserve
(30% on Metal2 and Metal3, 15% above) and stays listed in ``signoff/pending``, as do the review cases
B1, B2 and B4 (*Design review*).

Timing on the routes
====================

The top's extracted setup was 0.3 to 0.6 ns worse than the placement's estimate on the wires from the
cross links into the bank channels (``u_link_east_west.head_record[97]`` to
``u_bank8.sram_wdata[97]``, -0.468 ns, behind a chain of ``sg13g2_inv_1`` and ``_2`` each driving about
0.18 pF). Setup repair with 0.4 ns of margin at the tree stage did not help. Two stages now repair on
better parasitics:

- global routing from the tree repairs design rules and timing on the global routes, then antennas;
- a scripted ECO extracts the routed top, scales the capacitance as sign-off does (1.12 at the slow
  corner, 0.88 at the fast), repairs design rules, setup (0.2 ns of margin) and hold, and routes the
  changed nets again.

Flat timing then showed the clock branches out of balance. With five buffers ahead of the partitions,
their registers saw the clock about 1 ns after the top's at the slow corner (setup -1.344 ns from
``u_codec0/u_bank_port.g_lane[0].u_read.bank_rd_queue[0]`` to ``u_xbar_west.g_pop[0].u_ingress.head_data[12]``).
The partitions' tree takes about 1.6 ns behind the pin and the shortest branch about 0.8 ns, so the top's
own tree now starts behind three buffers and the partitions' branch has none.

The same runs showed that the partition's timing views left out its own tree: they were written with
the clock ideal and placement estimates, and gave 1.18 ns from ``clk`` to ``bank_wr_queue[2]`` at the
slow corner where the flat design has about 2.4 ns. The views are now written on the built tree and the
extracted routes (2.41 ns). The device ports run straight between partition pins and top ports, so the
partition keeps hold margin on them: -0.4 ns of minimum output delay and -0.2 ns of minimum input delay.

========================================= ========== ========== ========== ==========
Top (extracted, nominal) and flat timing  first      branches   views      final
                                          route      balanced   on tree    flow
========================================= ========== ========== ========== ==========
top setup, slow (ns)                      -0.304     +0.415     +0.279     +0.287
top hold, fast (ns)                       +0.057     -0.390     -0.020     +0.036
flat setup, func slow (ns)                -1.344     -0.596     +0.147     +0.261
flat hold, func slow (ns)                 -0.235     +0.089     +0.028     +0.297
flat hold, func fast (ns)                 -0.270     -0.054     -0.093     +0.030
flat setup, shift slow (ns)               -2.088     +4.254     +4.338     +4.274
========================================= ========== ========== ========== ==========

The last column is the flow as committed (``make edac_top-final flat-timing``). The first column's shift
figure is the reset bound of the next section.

Final layout
============

============================================= =====================================================
Figure                                        Value
============================================= =====================================================
die                                           3950 x 2726.64 um, 10.77 mm2, 1.45:1
corridor, bank channels, centre bay           574.56 um, 136.80 um, 132.80 um
placed (estimate)                             setup +0.444 ns, hold -0.293 ns, 85,008 instances
clock tree                                    setup +0.250 ns, hold -0.058 ns
global route from the tree                    setup +0.054 ns, hold -0.236 ns, overflow 19,950
detailed route                                0 router markers, 0 unrouted nets
after the ECO, extracted                      setup +0.287 ns, hold +0.036 ns
cells, cell area                              274,717 with fill, 1,906,530 um2
============================================= =====================================================

Sign-off
========

The first full run (``signoff run signoff/edac_top.toml``, on the layout before the clock and view
changes) failed these checks before it ran out of memory beside other jobs:

- ``antenna``: 850 nets over the ratio, such as ``host0_in_tdata[111]`` (784 against 200), because the
  top had no antenna repair;
- ``crossings``: the partitions' ``rst_n`` and ``ring_rst_n`` pins were not listed;
- ``electrical``: the scan enable tree, held out of repair, reached 4.9 ns of slew at
  ``u_link_east_west.head_record[117]``, and 19 repair buffers drove over 300 fF;
- ``slack``: setup -0.896 ns on the cross-link write data, and recovery -2.355 ns in shift from
  ``rst_n`` through the reset bypass;
- ``gatesim``: every run failed with ``cmd_valid 1 in reset`` at 3.3 ns, because the bench's reset started
  low, so under random initial values the partitions' asynchronous resets never saw an edge.

Each was answered in the flow, the bench or the configuration. The second run, on the layout of
commit 8206589 (8 jobs, 90 minutes, 75 of them in the DRC deck), ended::

    SIGNOFF FAIL edac_top (not signed off): 25 passed; failed: gatesim, crossings, antenna, drc,
    electrical, record

============================== ==================================================================
Figure or check                Result
============================== ==================================================================
setup slack                    +0.011 ns (func, slow); shift +4.190 ns
hold slack                     +0.069 ns (func and shift, fast)
clock latency, skew            2.833 ns, 0.318 ns (slow); port skew 0.122 ns
static IR drop                 0.92% (11.0 mV), fed where the straps meet the north and west edges
power                          333.7 mW on the workload run (the partitions by their own runs)
routing, LVS, grid, levels     passed
electrical                     2,814 ports with no buffer: the device and ring ports are wired
                               straight to partition pins, since the partition foot (6 um) and the
                               strip beside u_codec0 and u_codec3 hold no rows
antenna                        9 nets, such as ``scan_in[2]`` (ratio 822 against 200): the wire from
                               the north edge to u_codec0 is a port-to-partition net, which the flow
                               holds out of repair
drc                            4 M4.e spacing markers at x 3934.88, y 1320 to 1348, beside u_codec3
gatesim                        every run still fails with ``cmd_valid 1 in reset`` at 3.3 ns on
                               channel 3, after the bench's reset was made to fall; not yet traced
crossings                      the partitions' reset pins failed the ``reset`` scheme, which wants
                               flip-flops; they are now listed as ``other`` and not run again
record                         no row for the top yet; a passing run with ``--record`` writes it
============================== ==================================================================

The port buffers need rows between the ports and the partitions: a foot of about four rows under the
partition row and about 20 um beside the outer partitions, which grows the die by about 17 um in height
and 40 um in width, and lets the flow repair the scan and ring wires as well. The layout check's scan
trace followed at most 64 nets of a buffer tree, which the repaired top exceeds on
``u_link_west_east.skid_valid`` (the next scan input is 65 nets deep); it now follows up to 1,024.

Clean build
===========

A clean build of commit 4e696ed did not reproduce the routed top: it overflowed by 187,501 at global
route and its detailed route did not converge. The cause was the top's synthesis against the partition's
views on the built tree, and the fix is in *Top from a clean build, port buffers*, which also covers the
port buffers and the top's next sign-off run.