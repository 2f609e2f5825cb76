====================================
Top from a clean build, port buffers
====================================

The routed top of *Top routed in bank columns* came from a build whose synthesis had run before the
partition's views were rewritten, and a clean build did not reproduce it. Its sign-off run also found
2,814 ports without a buffer. This record covers both fixes and the top's sign-off run on the result.
Every layout run used 4 threads a stage. A clean build of both levels from synthesis to GDS now takes
about 8 minutes.

Synthesis against the ideal-clock view
======================================

The top's synthesis reads the partition's slow Liberty view for its timing arcs. Since commit 4b9f96b
that view is written on the built tree, so every output carries the partition's insertion delay (2.41
ns from ``clk`` to ``bank_wr_queue[2]``, against 1.18 ns with the clock ideal). Synthesis times with
ideal clocks, and the top's own tree is later balanced to the partitions' registers, so synthesis saw
the partition outputs about 1.2 ns later than the layout does and restructured the logic behind them.

We synthesized the top twice, once against each view, and laid both out on the floorplan of commit
94dd64a with the same views in the layout:

=================================== ====================== ======================
Stage                               built-tree view        ideal-clock view
=================================== ====================== ======================
synthesis (cells, estimated TNS)    64,849, -109.5 ns      64,927, -33.6 ns
placed setup                        +0.382 ns              +0.504 ns
clock tree setup, hold              -0.459 ns, -0.041 ns   +0.245 ns, -0.128 ns
global route setup, overflow        -0.724 ns, 187,501     -0.095 ns, 27,464
detailed route                      not converging         0 markers
=================================== ====================== ======================

The abstract stage now writes a fourth view, ``rs_codec_slow_ideal.lib`` (slow corner, clock ideal,
extracted parasitics), and the top's synthesis depends on it. A clean build therefore lays out the
partition first, and the top no longer picks up whatever view is in the build folder. The layout keeps
the views on the built tree.

Port buffers
============

The sign-off command wants a buffer at every port that switches. The device and ring ports had none,
because the partitions stood 6 um from the south edge with no rows under them. The partition row now
stands on a foot of five rows (``codec_y`` 26.88 um), and a 20 um strip beside ``u_codec0`` and
``u_codec3`` holds the ring ports' buffers. Three further changes were needed before the foot routed,
each found from the router's marker map and a picture of the foot:

=============================================== ============ ===========================================
Run                                             Markers      Cause seen
=============================================== ============ ===========================================
foot rows, buffers left to the legalizer        385,000 to   1,700 hold delay cells and host-out
                                                510,000      registers in the foot, payload wires across
                                                             it, top wires detoured over the partitions
port paths held during the 0.1 ns hold repair   151,000 to   port buffers packed into the lowest two
                                                588,000      rows, all Metal2 above them taken
each buffer over its pin, rows in turn          41,722 to    host-out registers in the foot under
                                                33,050       ``u_codec0`` (x 600 to 800)
foot and strips kept from the global placer     18,407, 0    converged in 9 passes
=============================================== ============ ===========================================

The figures are the router's markers after its first passes. A soft blockage over the foot for the
whole flow was tried in between, but the legalizer obeys soft blockages too and moved the buffers out
of the foot, up to 1,400 um from their pins (setup -1.98 ns at global route). The blockages are now
removed after global placement.

The hold margin of 0.1 ns is meant for the SRAM inputs. Repair now takes it with the port paths to the
partitions held, and then 0.03 ns on every path. The port paths meet hold at the fast corner by about
0.06 ns before repair (``ch3_rx_data[122]`` to ``u_codec3``, 1.29 ns against 1.23 ns).

First clean build
=================

These figures come from the clean build of commit c5fef23, before the sign-off runs below. The outline
grows by 38.32 um in width, while the die height falls by 24.78 um, because the foot and
strips hold rows that count towards the top's cells and the corridor needs 45 um less.

============================================= =====================================================
Figure                                        Value
============================================= =====================================================
die                                           3988.32 x 2701.86 um, 10.78 mm2, 1.48:1
corridor, bank channels, centre bay           529.20 um, 136.80 um, 171.12 um
placed (estimate)                             setup +0.405 ns, hold -0.293 ns
clock tree                                    setup +0.226 ns, hold +0.063 ns
global route from the tree                    setup -0.281 ns, hold -0.133 ns, overflow 34,029
detailed route                                0 router markers, 0 unrouted nets
after the ECO, extracted                      setup +0.324 ns, hold +0.111 ns
port buffers                                  3,357, of which 2,796 in the foot
layout check                                  every item passed
scan flush                                    all 9 chains on the final netlists
============================================= =====================================================

Flat timing across both levels with extracted parasitics (``make flat-timing``):

====== ====== =========== ==========
Mode   Corner Setup (ns)  Hold (ns)
====== ====== =========== ==========
func   slow   +0.261      +0.336
func   fast   +1.975      +0.087
shift  slow   +4.314      +0.336
shift  fast   +5.331      +0.087
====== ====== =========== ==========

The final DEF of a clean build in the main tree was identical to the one of the experiment tree
(same checksum).

First sign-off runs
===================

The first full run on this layout (commit 513c032, 10 jobs) was killed for memory in the DRC deck,
beside other jobs, after these checks:

=============== ========================================================================================
Check           Result
=============== ========================================================================================
passed          lock, design, size, placement, structure, bench, grid, crossings, equiv, parasitics,
                corners, coverage, macros, rtl, power, routing, ir
antenna         14 nets from the half crossbars' ``rsp_data`` into the partitions' ``bank_rsp_data``
                pins, ratio up to 271 against 200, while the router's own check found none
electrical      one scan-enable pin at 2.54 ns of slew (2.507), one repair buffer at 337.8 fF (300)
slack           setup -0.046 ns on 5 endpoints, ``u_link_east_west.head_record[111]`` to
                ``u_bank8.sram_wdata[111]``
gatesim         every run failed (below)
=============== ========================================================================================

Each was traced to its cause:

- The partition's pins carry the antenna figures of its inner wires, which sign-off adds to the top's
  wires. Every partition input outside the device ports now gets a diode beside its pin before global
  routing (1,152 diodes). Legalized with the other cells free, the diodes moved the corridor's cells and
  global route fell to -2.0 ns, so only the diodes move.
- Sign-off's extraction counts the cut layers' resistance (20 ohm a via on Via1 to Via4), which the
  flow's extraction left out: the same net had 22.2 ohm in sign-off's SPEF and 4.3 ohm in the flow's.
  Both levels now set the cut resistances from the technology LEF before every extraction. The first
  version matched the LEF with one pattern, which Tcl ran greedily across layers, so it set only 2 of
  the 7 cut layers and the next run still missed setup by 0.463 ns at sign-off against +0.286 ns in the
  flow (commit 28cacb6 reads the LEF line by line). Since then sign-off's SPEF and the flow's agree
  (``net11614``: 2,544 against 2,524 ohm, 0.365 against 0.369 pF).
- The ECO repairs in two rounds, with margins of 10% on slew and 15% on capacitance and 0.3 ns on
  setup, and setup repair at the top removes no buffers: buffer removal had taken out two host-in
  port buffers (sign-off's ``port_buffers`` item).
- The gate-level runs failed because the partitions' reset synchronizer output can start low, so the
  simulator saw no falling edge of the core reset. The bench had judged the ports at the first clock
  edge, before the reset had acted, and the ring collector counted a packet from a random start value;
  both now wait for the first full clock edge. Registers behind the decoder's clock gate kept their start
  values through the whole reset, since the gate was shut, and left as decoded beats with no input
  (scrub rewrites two entries behind on channel 3, payloads in queues that nobody pushed). That is an
  RTL change: the gate is open while the core is in reset (commit 6ce3bf0).
- With that change the partition missed hold by 0.016 ns at sign-off (``ch_rx_scrub`` to
  ``u_decoder.u_rx.beat_scrub``). The partition now has an ECO stage too, which repairs hold on its
  extracted routes with 0.03 ns of margin.

Setup after the ECO
===================

With the extraction right, the top's final figures in the flow are setup +0.095 ns and hold +0.100 ns
(nominal), and sign-off's slow corner, which loads the same nets about 10% more, misses setup. The ECO
sees the miss: its last round ends at -0.155 ns with 192 ends short, after six passes that only
resize cells (the router reported that further steps gained less than they cost). Letting repair
spend more area (an area price of 20, then 30 with higher effort and closing of reachable ends) left it
at -0.154 and -0.199 ns, so those settings were not kept. The worst paths are long
wires driven by ``sg13g2_buf_1`` and ``_inv_1`` (``u_bank9.rsp_data[97]`` to
``u_xbar_west.rsp_data[225]``: 217 fF on a ``buf_1``, 334 fF on a ``buf_2``), which setup repair would
have to buffer on the routed top.

Flat timing on this build misses a reset bound: ``rst_n`` to ``u_codec0/u_core_reset.meta`` arrives
at 5.959 ns against the 6 ns bound less 0.238 ns of recovery (-0.197 ns). The top's own timing meets
it, because the partition's view gives the ``rst_n`` pin 0.24 ns of setup, while the partition's own
input buffer and wire to its synchronizer take 0.6 ns more. The top's wire is a chain of small repair
buffers along the corridor (``load_slew*``, 3.1 ns to ``u_codec0``).

====== ====== =========== ==========
Mode   Corner Setup (ns)  Hold (ns)
====== ====== =========== ==========
func   slow   -0.197      +0.281
func   fast   +1.627      +0.100
shift  slow   +4.367      +0.281
shift  fast   +5.329      +0.100
====== ====== =========== ==========

Sign-off of the clean build of 28cacb6
======================================

The top's full run (6 jobs, 81 minutes, most of them in the DRC deck, with the partition's passing run of
the same build beside it) ended::

    SIGNOFF FAIL edac_top (not signed off): 26 passed; failed: antenna, drc, slack; not applicable:
    lock, frozen, rebuilt, faults, record

============================== ==================================================================
Figure or check                Result
============================== ==================================================================
setup slack                    -0.117 ns (func, slow), 106 of 37,153 ends, such as
                               ``u_bank9.rsp_data[97]`` to ``u_xbar_west.rsp_data[225]``
recovery                       -0.014 ns, ``u_core_reset.stage`` to ``u_bank1.sram_write``
hold slack                     +0.101 ns
static IR drop                 0.85% (10.2 mV), fed where the straps meet the north and west edges
power                          333.7 mW on the workload run
electrical                     passed, with a buffer at every port
gatesim                        passed, 22 of 22 runs
LVS, routing, levels, macros   passed
antenna                        one net, ``u_codec2/bank_rsp_data[14]`` (230.5 against 200 on Metal2):
                               its diode joins above Metal2, so the Metal2 piece at the pin counts
                               alone
drc                            one M4.e spacing marker at (1055.21, 1371.48), at the north edge of
                               ``u_codec1``
============================== ==================================================================

CI on a clean clone of commit 1ff4efb passed in 26 minutes and built the same top ``final.def`` as the
signed build (equal checksum). The top is not signed off. What stays open is listed in
``signoff/pending``: the setup that the ECO leaves short, the one reset pin, the antenna net, the DRC
marker, the flat-timing reset bound, and the outline.
