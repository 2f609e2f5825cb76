===============================
Moundou-EDAC integration notes
===============================

``edac_top`` is the Reed-Solomon error-correction and scrubbing subsystem of the mass-memory controller,
in IHP SG13G2 with a 150 MHz core clock. It contains four hardened copies of the channel codec
``rs_codec`` (``u_codec0`` to ``u_codec3``, one decode lane each) in a row along its south edge, and above
them the corridor with the crossbar, the two host streams and the first node of the register ring, and
then ten banks of two upright SRAMs. The block is placed in the north corner of the die, with the pad
ring along its north and west edges. The memory sequencer's strip abuts the south edge, and every wide
interface, the host streams included, enters there.

The RTL is frozen at commit c8c985f. It follows the scrub sequencer and flag-slot mends of 123a6e6 (run
record Scrub and flag-slot mends) with a device-in flush that no longer waits on the command port (run
record Scrub flush without a wait on the command port), whose withdrawn read burst is offered again after
the scrub enable is cleared (run record Withdrawn read burst after a scrub clear). The sequencer contract
below is that of this RTL. The other figures below come
from the release run of release 1.0, which built commit 60e60a5 from a fresh clone (run record Release
1.0). Its layouts are byte for byte those of the build of commit a1ca0b0, so a figure that names that
build is the same in the release. Each figure names the run that made it: sign-off, flat timing (``make
flat-check``, whose port report gives each port group's margins and clock arrivals), or the hand-off
views (``make handoff``).

Release 1.0 predates the mends, so its netlists and GDS carry the faults that both run records name. The
build of c8c985f, like that of fa15198, does not keep the release's outline. Its partitions are 1032.96 x
835.38 um, against 1032.96 x 790.02 um, and its die is 4499.52 x 2278.50 um (10.25 mm2, 1.97:1), against
4499.52 x 2233.14 um. The width, the partitions' origins and the south edge are unchanged. The north edge
lies 45.36 um higher, and pins and supply feed points placed from the die height move with it. The pin
positions of that build were not compared with the release's pin files. Its sign-off figures are in the
README. No release run has been made of it, so these notes describe the views of release 1.0 until one
is.

Hand-off
========

``make handoff`` writes the views into ``build/handoff``, together with flat timing and the latency
table. Its ``MANIFEST`` names the commit (marked "with local changes" when the working tree differed from
it) and gives the size and sha256 sum of every file.

=========================================== ==============================================================
File                                        Contents
=========================================== ==============================================================
``edac_top.gds``                            full layout, with the partitions and SRAMs merged in
``edac_top.v``                              final netlist of the top, partitions as instances
``edac_top_slow.spef``, ``_typ``, ``_fast``  extracted parasitics of the top, one corner each
``edac_top.lef``                            abstract, 4499.52 x 2233.14 um, with antenna figures on pins
``edac_top_slow.lib``, ``_typ``, ``_fast``  timing views of the block, one corner each
``edac_top_func.sdc``, ``_shift.sdc``       constraints of the two modes, budgets resolved on the tree
``edac_top_views.sdc``                      constraints that the timing views were written against
``edac_top_pins.csv``                       pins: side, index, pin, direction, layer, x_um, y_um
``rs_codec.gds``, ``.v``, ``.lef``          the partition alone
``rs_codec_*.spef``, ``rs_codec_*.lib``     partition parasitics and timing views, slow, typ and fast
``rs_codec_*.sdc``                          partition constraints of both modes and of its views
``rs_codec_pins.csv``                       partition pins, same columns
``flat/``                                   flat timing reports, both modes at the slow and fast corners
``latency.txt``                             worst bank read latency of every partition and bank
``MANIFEST``                                commit, sizes and sha256 sums
=========================================== ==============================================================

Things to know before reading them:

- The extraction rules are nominal. Sign-off times the slow corner with 1.12 times their capacitance
  and the fast corner with 0.88 times it, and the SPEF files of the hand-off are already scaled that way
  (``CAP_FACTOR_*`` in ``flow/flow.mk``). The typical SPEF is the nominal extraction. A chip-level run
  reads them as they are and must not scale them again.
- Each port delay in the constraints names a register clock pin with ``-reference_pin``, so the budgets
  count from that register's clock arrival and not from the ``clk`` port (section Clocks).
- The timing views cover ``func`` and were written without ``set_driving_cell``, so the chip's own
  drivers are counted on every input arc.
- When the views were written, the timing tool warned that a model leaves out path exceptions given with
  ``-to`` or ``-through``. In this block those are the exceptions between ``clk`` and ``ring_clk``, so
  the views can be tighter than the block.
- ``make handoff`` writes both pin files from the final layouts and fails when either differs from the
  frozen order kept in ``designs/`` (a pin missing, added, or moved in side, index, layer or place).

Outline and origin
==================

The die is 4499.52 x 2233.14 um (10.05 mm2, 2.01:1, long side south). The abstract's origin is its south
west corner, at (0, 0), and the block is used in R0 with the south edge toward the sequencer. The four
partitions stand in R0 at y = 26.88 um:

============ ================ ==================================
Instance     Origin, um       Covers
============ ================ ==================================
``u_codec0`` (28.80, 26.88)   channel 0, 1032.96 x 790.02 um
``u_codec1`` (1091.52, 26.88) channel 1
``u_codec2`` (2374.56, 26.88) channel 2
``u_codec3`` (3437.28, 26.88) channel 3
============ ================ ==================================

Between ``u_codec0`` and ``u_codec1``, and between ``u_codec2`` and ``u_codec3``, lies a plain channel of
29.76 um, and between ``u_codec1`` and ``u_codec2`` the spine of 250.08 um. The block routes signals on
Metal1 to Metal5 and uses TopMetal1 and TopMetal2 for its supply. The chip floorplan must reserve the
full outline, which misses the specification's area (section Open items).

Pins
====

All positions are from ``edac_top_pins.csv`` of the hand-off. The index counts west to east on the south
and north sides and south to north on the west and east sides.

====== ===== ================ ===================================================================
Side   Pins  Layer            Contents, in index order
====== ===== ================ ===================================================================
south  3340  Metal2, Metal4   channels 0 and 1, host stream 0, host stream 1, ``clk``, ``rst_n``,
                              channels 2 and 3
west   11    Metal3           ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[7:0]``
east   9     Metal3           ``ring_out_frame``, ``ring_out_data[7:0]``
north  20    Metal2           ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
====== ===== ================ ===================================================================

The south side follows the memory sequencer's pad order, which is frozen:

- The channels run from x = 33.60 um to 4465.44 um. Each channel has 699 pins on Metal2, each straight
  below the matching pin of its partition.
- Within a channel, device 0 is westmost. A device's group holds its 16 ``rx_data`` bits (both symbols),
  its ``rx_erase`` flag and its 16 ``tx_data`` bits. The channel's 39 valid, ready, scrub and command pins
  close the channel at its east end.
- Host stream 0 (271 pins), host stream 1 (271 pins), ``clk`` and ``rst_n`` sit in the spine between
  channels 1 and 2, from x = 2130.72 um to 2368.80 um. The spine has fewer Metal2 tracks than pins, so
  neighbouring pins alternate between Metal2 and Metal4 and each pair shares an x position. ``clk`` is on
  Metal2 and ``rst_n`` on Metal4, both at x = 2368.80 um.

The ring enters on the west edge and leaves on the east edge, both on Metal3 between y = 421.68 um and
434.28 um, level with the ring pins of ``u_codec0`` and ``u_codec3``. The test pins stand on the north
edge from x = 2148.96 um to 2351.04 um, over the centre bay between banks 8 and 9, which is the way down
to the partitions that no SRAM blocks.

Supply
======

The supply pins are straps of 6 um at a pitch of 60 um over the whole die, VDD and VSS alternating.
TopMetal1 straps run north to south and TopMetal2 straps east to west. Inside, the Metal1 rails reach
TopMetal1 through via stacks under each strap, and TopMetal1 lands on the partitions' Metal5 straps and on
the SRAMs' Metal4 supply pins.

The pad ring must feed the block where each strap meets the north edge (TopMetal1, at y = 2230.14 um) or
the west edge (TopMetal2, at x = 3.00 um). That makes 111 feed points on VDD (74 on the north edge, 37 on
the west edge) and 112 on VSS (75 and 37). They are listed in ``[power]`` of ``signoff/edac_top.toml``,
generated by ``scripts/power_sources.py`` from the routed top, and sign-off's static analysis fed the
block at exactly these points with ideal supplies.

The specification allows 3% of static drop on each rail, shared between the levels because their drops
add. Sign-off in the release run gave:

=============== ======== ================================= ========================================
Level           Share    VDD                               VSS
=============== ======== ================================= ========================================
``rs_codec``    1%       0.082% (0.99 mV), fed at its 45   0.070% (0.84 mV), fed at its 48 Metal5
                         Metal5 pin shapes                 pin shapes
``edac_top``    2%       0.698% (8.38 mV, at ``u_codec3``) 0.673% (8.07 mV, at ``u_codec2``)
=============== ======== ================================= ========================================

Added, the worst of both levels is 0.78% on VDD, an upper bound since the two worst points lie in
different places. Any drop in the chip's grid ahead of the feed points adds to it.

Sign-off gives 248 mW for ``edac_top``, which counts each partition with the 41.6 mW of its own run.
Both are estimates at the typical corner from the testbench's workload run, whose activity comes from a
simulation without cell delays, so glitch power is left out.

Clocks
======

=============== ================== ========================= ==========================
Clock           Pin                ``func``                  ``shift``
=============== ================== ========================= ==========================
``clk``         south, spine       6.667 ns (150 MHz)        40 ns (25 MHz)
``ring_clk``    west               40 ns (25 MHz)            40 ns (25 MHz)
=============== ================== ========================= ==========================

The two clocks are asynchronous and must be kept unrelated at chip level. Every crossing is inside a
``ring_node``.

Each level builds its own tree. The top's tree brings the partitions' registers close to its own, with
the SRAMs on an earlier branch of their own. At the slow corner the partitions' port registers see the
clock 0.3 to 0.4 ns ahead of the top's port registers. The port budgets count from one register of the
top, named in the constraints with ``-reference_pin``:
``u_xbar_east.g_pop[0].u_ingress.g_single.stored_data[11]`` for ``clk`` and ``u_ring_node.aborted`` for
``ring_clk``. The insertion delays from the pins, in ns, early (derated by 0.95) to late (derated by 1.05)
over the registers behind each port group:

===================================================== =========== =========== ==============================
Sinks                                                 Slow        Fast        Source
===================================================== =========== =========== ==============================
``clk``, device port registers in the partitions      1.91-2.27   0.91-1.12   flat timing, port report
``clk``, host port registers and their clock gates    1.58-2.63   0.76-1.27   flat timing, port report
``ring_clk``, ring input registers                    1.80-2.01   0.81-0.91   flat timing, port report
``ring_clk``, ring output registers in ``u_codec3``   1.71-1.93   0.83-0.93   flat timing, port report
``clk``, mean of the top's registers                  2.45        1.15        sign-off, partitions by views
``clk``, clock tree paths of the views                0.68-2.45   0.40-1.20   hand-off views, input slew 0
===================================================== =========== =========== ==============================

The typical view's ``clk`` tree paths span 0.51 to 1.66 ns. The short end of the views' ``clk`` range is
the SRAM branch. The views' arcs start at the pins and include these delays, so the chip's tree should
clock the sequencer and the host router in step with the block's reference register rather than with its
``clk`` pin. Sign-off read a skew of 0.104 ns at the top's port registers on ``clk`` and 0.011 ns on
``ring_clk`` at the slow corner, and 0.065 ns and 0.022 ns in the partition.

Resets
======

``rst_n`` resets the core domain of both levels and ``ring_rst_n`` the ring domain. Both are asserted
asynchronously and released through a reset synchronizer in each domain at each level, so the logic
leaves reset two cycles of its own clock after the pin rises. Each must be held low for at least 200 ns
(5 ring cycles, 30 core cycles), alone or together, with both clocks running. That length covers the
synchronizer stages that each side needs to see the other's reset and to end a pending handshake.

While ``rst_n`` is low, every ready and valid output of the core ports is low and the ring still
forwards packets. While ``ring_rst_n`` is low, ``ring_out_frame`` is low and the core keeps running.
The constraints bound the paths from the reset pins at 6 ns and check no hold on them. Sign-off's worst
recovery margin at the top was +3.089 ns at the slow corner, from ``ring_rst_n``. In ``shift`` the tester
holds both reset pins high (section Scan).

Port budgets
============

The budgets are external delays counted from the reference register above, with 0.2 ns of setup and
0.05 ns of hold uncertainty and a 5% derate on cells and wires. Sign-off assumed a ``sg13g2_buf_4``
driving every input, 10 fF on every output and 20 fF on the host stream outputs.

========================================= ============ ========== ========= =================================
Top ports                                 Clock        Max (ns)   Min (ns)  Note
========================================= ============ ========== ========= =================================
``chC_rx_*``, ``chC_tx_*``, ``chC_cmd_*`` ``clk``      2.7        0.0       the sequencer abuts the edge
``hostH_in_*``, ``hostH_out_*``           ``clk``      3.3        0.0       the host router is across the die
``ring_in_*``, ``ring_out_*``             ``ring_clk`` 18.0       0.0
``scan_in``, ``scan_out``                 both         18.0       0.0       ``shift`` only, chain 8 on
                                                                            ``ring_clk``
``scan_out`` in ``func``                  both         1.0        0.0       the last flop of each chain
                                                                            still drives it
``rst_n``, ``ring_rst_n``                 none         6.0 bound            no hold check
========================================= ============ ========== ========= =================================

The partition is timed alone against budgets of its own, derived in the Moundou-EDAC specification,
section Partition port budgets. They count from the partition's own mean clock arrival, with 10 fF on
every output:

========================================= ============ ========== ========= =================================
Partition ports                           Clock        Max (ns)   Min (ns)  Note
========================================= ============ ========== ========= =================================
``ch_rx_*``, ``ch_tx_*``, ``ch_cmd_*``    ``clk``      3.0        -0.2 in,  the top's 2.7 ns, its port buffer
                                                                  -0.4 out  and about 27 um of wire
``bank_*``                                ``clk``      4.0        0.0       one cycle to the half crossbar
``chan_id``                               ``clk``      2.7        0.0       a tie cell at the top
``ring_in_*``, ``ring_out_*``             ``ring_clk`` 18.0       0.0
``scan_in``, ``scan_out``                 both         18.0       0.0       ``shift`` only
``rst_n``, ``ring_rst_n``                 none         6.0 bound            no hold check
========================================= ============ ========== ========= =================================

Flat timing's port report gives the worst margins at the top's ports below, setup at the slow corner
and hold at the fast corner. Flat timing counts the budgets from the mean clock arrival over the flat
design's registers, the partitions' included, while the hand-off constraints count from a register of the top
(section Clocks), so these margins differ a little from those against the hand-off constraints.

=============== ================= ================
Ports           Setup, slow (ns)  Hold, fast (ns)
=============== ================= ================
device inputs   +0.759            +0.287
device outputs  +1.104            +0.328
host inputs     +0.563            +0.112
host outputs    +0.637            +0.341
ring inputs     +16.931           +0.183
ring outputs    +20.678           +0.164
=============== ================= ================

Sign-off, which times the partitions by their views and counts from the mean of the top's registers,
read +1.150 ns of output setup at the host ports. The thinnest margins are those for hold at the host
inputs and the ring ports, 0.11 to 0.18 ns at the fast corner. The chip's registers on these paths must
therefore not see the clock more than that ahead of the reference register where they drive an input,
or behind it where they take an output.

Memory sequencer
================

Each partition's scrub sequencer reads a burst, corrects it and writes the corrected beats back through
the memory sequencer. The contract is defined in the Moundou-EDAC interface, section Scrub commands, and
the chip's sequencer must meet all of it. In short:

- It executes commands in order.
- It keeps every other write off a burst's addresses from the read burst command until the command with
  ``last``.
- It writes every record beat that it accepted before a read burst command before it executes that
  command.
- After it accepts a read burst command, the only playback beat that it sends before the burst's last beat
  is the one that it was offering in the cycle of the acceptance, which stays offered until it is taken.
- A refused command is offered again two cycles later, one cycle at a time, until it is accepted (a
  withdrawn read burst comes back after the flush), so its ``chC_cmd_ready`` must be high in a cycle of an
  offer. A ready that follows the ``chC_cmd_valid`` of the cycle before never is.
- Its ``chC_tx_ready`` depends only on its own buffer space.
- On a channel whose main queues are emptied by record, or whose scrub queue holds fewer entries than a
  burst, it does not make the acceptance of a burst's rewrite or zero-beat close wait on a device-in
  transfer.
- The ports of one channel never wait on those of another.
- It ends every open burst when ``rst_n`` is asserted and sends none of that burst's remaining beats.

The partition sends at most one device-out beat and one command every other cycle, and takes a
device-in beat at most every other cycle. A refused beat or command is offered again unchanged.

Register ring
=============

The ring is a chain of nodes on ``ring_clk``: the top's node, then ``u_codec0`` to ``u_codec3``. It enters
the top's node from the west pins and leaves ``u_codec3``'s node through the east pins, so the chip's
previous ring node drives ``ring_in_*`` and the next one takes ``ring_out_*``. Each node delays the ring by
one ring cycle, five in all across the block. The hop count addresses the top's node as hop 0 and
``u_codec0`` to ``u_codec3`` as hops 1 to 4. Packets, registers and the status byte are specified in the
Moundou-EDAC interface, section Register ring.

Scan
====

The block has full scan with mux-D flops and nine chains. Chains 0 to 7 are on ``clk`` and chain 8 is on
``ring_clk``, so no chain mixes clocks. At the top, chain k runs through ``u_codec0`` to ``u_codec3`` and
then the top's own segment before ``scan_out[k]``. The ``shift`` mode has ``scan_en`` and ``test_mode``
high and both clocks at 25 MHz, and ``func`` has both low. In ``test_mode`` the reset synchronizers pass
the reset pins straight to the flops, so the tester must hold ``rst_n`` and ``ring_rst_n`` high while the
chains shift. Every chain of both levels was flushed in simulation on the final netlists of the release
run.

Sign-off
========

The sign-off command ran on each level, the partition first, because the top's DRC and LVS take the
partition as a black box judged by its own run. Flat timing times every partition copy by its netlist and
scaled parasitics.

=========================== ===================================================================
Release run                 Result
=========================== ===================================================================
``rs_codec`` sign-off       SIGNOFF PASS, 29 passed: setup +0.139 ns, hold +0.024 ns, IR drop
                            0.08%, 41.6 mW, DRC, LVS and antennas clean
``edac_top`` sign-off       SIGNOFF OPEN, 30 passed, only the die-area goal open: setup
                            +0.265 ns, hold +0.143 ns, IR drop 0.70% on VDD and 0.67% on VSS,
                            248 mW, DRC, LVS and antennas clean
flat timing                 ``func`` setup +0.111 ns (slow) and hold +0.104 ns (fast),
                            ``shift`` setup +4.173 ns and hold +0.104 ns
latency bench               7 edges for all 4 x 10 pairs of partition and bank
=========================== ===================================================================

The run record Release 1.0, section Sign-off, gives the sign-off lines and the other checks of the
release run, and section Release runs the verdicts under the release bars.

What the chip must still check
==============================

- DRC, LVS and antennas of the merged chip with the pad ring. The top's DRC and LVS treated the partitions
  and the SRAMs as black boxes, each judged by its own run or the kit. The LEF pins carry the block's
  antenna figures (partial metal and cut areas, gate and diffusion areas), and the block's own check saw
  only its side of the edge. Inside the block, a stricter copy of the kit's antenna deck found no marker
  on the top's GDS with the partitions merged (a probe on this build, in the run record Outline: three
  attempts at revision 2, section Closure at the outline).
- Density after the chip's fill. The block draws no fill, and sign-off's DRC does not judge density. The
  top's Activ and every metal lie under their minimum density (section Open items), so the chip's fill
  must add Activ as well as metal.
- Timing of the paths into the sequencer and the host router, with the chip's clock tree, drivers and
  loads in place of the reference register's arrival, the ``sg13g2_buf_4`` and the 10 fF and 20 fF that
  sign-off assumed.
- The supply at the feed points, with the chip grid's own drop added to the block's.

Open items
==========

These stand in ``signoff/pending`` or the README.

- The outline is 10.05 mm2 at 2.01:1 against the specification's area of under 7 mm2, after three
  attempts (``edac_top:goals:die_area_um2`` and ``edac_top_layout_outline_area``). The band of SRAM
  columns takes 3.53 mm2, the four partitions 3.26 mm2 at 68%, and the corridor 2.81 mm2, whose height
  its 2,286 east-west wires set (the run record Outline: three attempts at revision 2, section Why 7 mm2
  is not reached).
- Global routing of the top overflows by 1,868 on the derated tracks before detailed routing (2,005
  after its first route), at the bank channels' mouths and in a few columns of the corridor
  (``edac_top_4_groute_overflow``). The detailed router closes it with no marker, and sign-off's routing
  check passes. The build of 333b60b brings it to 267.
- In release 1.0 the equivalence checker gave no answer for the one-lane partition. The reference reads x
  from the read lane's 5-entry return buffer at head-pointer values that reset never reaches, and the
  checker did not find that invariant. Since commit 236a293 the job hands it that invariant as a hint,
  which it proves, and the partition's final netlist, unchanged since the release, is proved equal
  (the run record Outline: three attempts at revision 2, section Proof with invariants). The top's
  final netlist is proved equal as well.
- Crosstalk is not checked by sign-off. The router's estimate on the final top still counts one net ahead
  of reset pins or into a partition that switching neighbours could flip, which it neither mends nor
  names (``edac_top_reset_noise``). A glitch on such a net would reset logic asynchronously. The
  partition's estimate names no net.
- Density. The block draws no fill, and sign-off does not judge density, so the kit's density deck was
  run as a probe on each level's GDS. The partition passes Activ (37.1%) and GatPoly (21.0%), and its
  Metal1 to Metal5 (31.1, 12.0, 21.5, 21.0 and 7.2%) and TopMetal1 and TopMetal2 (0%) lie under their
  minimums (run record Outline: three attempts at revision 2, section Closure at the outline). The top
  with its partitions merged passes GatPoly (23.41%) and misses the minimum of 35% on Activ (34.28%) and
  on Metal1 to Metal5 (27.65, 15.70, 21.54, 22.46 and 11.99%), and that of 25% on TopMetal1 and
  TopMetal2 (20.09 and 19.88%). It also has 197 windows of 800 x 800 um under the minimum coverage of
  Metal1 to Metal5 and no marker of the slit rules (run record Release 1.0, section Density of the
  top). The chip's fill must bring them up.
