===============================
Moundou-EDAC integration notes
===============================

``edac_top`` is the Reed-Solomon error-correction and scrubbing subsystem of the mass-memory controller,
in IHP SG13G2 with a 150 MHz core clock. It contains four hardened copies of the channel codec
``rs_codec`` (``u_codec0`` to ``u_codec3``) in a row along its south edge, and above them the crossbar,
the two host streams, the first node of the register ring and ten banks of two SRAMs. The block is placed
in the north corner of the die, with the pad ring along its north and west edges. The memory sequencer's
strip abuts the south edge, and every wide interface, the host streams included, enters there.

All figures below are from the build of commit 3bd2c1c unless another build or run is named. That build
gave SIGNOFF PASS at both levels (the run record Crosstalk at the reset pins, section Sign-off of the new
layouts).

Hand-off
========

``make handoff`` runs flat timing and writes the views into ``build/handoff``. Its ``MANIFEST`` names the
commit (marked "with local changes" when the working tree differed from it) and the md5 sum of each file.

=========================================== ==============================================================
File                                        Contents
=========================================== ==============================================================
``edac_top.gds``                            full layout of the block, partitions included
``edac_top.v``, ``edac_top.spef``           final netlist and nominal extracted parasitics of the top
``edac_top.lef``                            abstract, 4499.52 x 2233.14 um
``edac_top_slow.lib``, ``_typ``, ``_fast``  timing views of the block, one corner each
``edac_top_func.sdc``, ``_shift.sdc``       constraints of the two modes
``edac_top_pins.csv``                       pins by side: side, index, pin, direction, layer, x_um, y_um
``rs_codec.gds``, ``.v``, ``.spef``         the partition alone
``rs_codec.lef``, ``rs_codec_*.lib``        partition abstract and views (slow, typ, fast)
``rs_codec_func.sdc``, ``_shift.sdc``       partition constraints with its port budgets
``flat/``                                   flat timing reports, both modes at the slow and fast corners
``MANIFEST``                                commit and md5 sums
=========================================== ==============================================================

Things to know before reading them:

- The SPEF files are nominal. Sign-off scales their capacitance by 1.12 at the slow corner and 0.88 at the
  fast corner, and the timing views and flat timing were made with the same factors (``CAP_FACTOR_*`` in
  ``flow/flow.mk``). A chip-level run that reads the SPEF should apply them too.
- The constraints were written by the timing tool with the port budgets resolved on the built clock tree.
  Each port delay names a register clock pin with ``-reference_pin``, so it counts from the clock tree's
  mean arrival at the registers and not from the ``clk`` port.
- The timing views cover ``func`` and were written without ``set_driving_cell``
  (``constraints/edac_top_views.sdc``), so the chip's own drivers are counted on every input arc.
- When the views were written, the timing tool warned that the model leaves out path exceptions given with
  ``-to`` or ``-through``. In this block those are the exceptions between ``clk`` and ``ring_clk``, so
  the views can be tighter than the block.

Outline and pins
================

The die is 4499.52 x 2233.14 um (10.05 mm2, 2.01:1, long side south). In ``edac_top_pins.csv`` the index
counts west to east on the south and north sides and south to north on the west and east sides.

====== ===== ================ ===================================================================
Side   Pins  Layer            Contents, in index order
====== ===== ================ ===================================================================
south  3340  Metal2, Metal4   channels 0 and 1, host stream 0, host stream 1, ``clk``, ``rst_n``,
                              channels 2 and 3
west   11    Metal3           ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data[7:0]``
east   9     Metal3           ``ring_out_frame``, ``ring_out_data[7:0]``
north  20    Metal2           ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
====== ===== ================ ===================================================================

The south order is the sequencer's pad order, which is frozen:

- Each channel has 699 pins on Metal2, each straight below the matching pin of its partition.
- Within a channel, device 0 is westmost. A device's group holds its 16 ``rx_data`` bits, its ``rx_erase``
  flag and its 16 ``tx_data`` bits, and the channel's 39 valid, ready, scrub and command pins close the
  channel at its east end.
- The host streams (271 pins each), ``clk`` and ``rst_n`` sit in the spine between channels 1 and 2. The
  spine has fewer Metal2 tracks than pins, so neighbouring pins alternate between Metal2 and Metal4 and
  each pair shares an x position (``flow/edac_top/pins.tcl``).

The ring pins stand level with the ring pins of ``u_codec0`` and ``u_codec3``. The test pins are over the
centre bay between banks 8 and 9, the way down to the partitions that no SRAM blocks.

Power
=====

The supply pins are straps of 6 um at a pitch of 60 um over the whole die, VDD and VSS alternating. The
TopMetal1 straps run north to south and the TopMetal2 straps east to west. Inside, the Metal1 rails reach
TopMetal1 through via stacks under each strap, and TopMetal1 lands on the partitions' Metal5 straps and on
the SRAMs' Metal4 supply pins. The block routes signals on Metal1 to Metal5 only.

Static IR drop was analysed with the supply fed where each strap meets the north edge (TopMetal1) or the
west edge (TopMetal2), 111 points on each net (``[power]`` in ``signoff/edac_top.toml``, generated by
``scripts/power_sources.py``). The pad ring must feed the block at those points. Any drop in the chip's
grid up to them adds to the figures below.

======================= ============ =========================================================
Level                   Share of 3%  Measured
======================= ============ =========================================================
``rs_codec``            1%           0.08% (0.96 mV), fed at its Metal5 pins
``edac_top``            2%           0.85% (10.2 mV at ``u_codec3``)
======================= ============ =========================================================

Sign-off gives 334 mW for ``edac_top`` and 60.2 mW for one partition alone, both on the workload run of
the testbench. The partition's run notes that glitch power is left out.

Clocks and resets
=================

=============== ================== ========================= ==========================
Clock           Pin                ``func``                  ``shift``
=============== ================== ========================= ==========================
``clk``         south, spine       6.667 ns (150 MHz)        40 ns (25 MHz)
``ring_clk``    west               40 ns (25 MHz)            40 ns (25 MHz)
=============== ================== ========================= ==========================

The two clocks are asynchronous and must be kept unrelated at chip level. Every crossing is inside a
``ring_node``.

Each level builds its own tree. The partitions' registers sit about 1.6 ns behind their clock pins at the
slow corner, and the top's tree brings them and the top's own registers to a common arrival, with the
SRAMs on an earlier branch. The port budgets count from the mean of that arrival. On the
build of 50d5481 the top's reference register saw the clock 3.02 ns after the port at the slow corner
(``runs/top_flat_margins.rst``). The views' arcs start at the ``clk`` port and include this insertion
delay, so the chip's tree should clock the sequencer and the host router in step with the block's
registers rather than with its ``clk`` pin. At sign-off the clock skew was 0.175 ns and the skew at
port registers 0.081 ns.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are asserted asynchronously and
released through a reset synchronizer in each domain at each level, so the logic leaves reset two cycles
of its own clock after the pin rises. Each must be held low for at least 200 ns (5 ring cycles, 30 core
cycles), alone or together, with both clocks running. While ``rst_n`` is low, every ready and valid output
of the core ports is low. The constraints bound the paths from the reset pins at 6 ns and check no hold on
them.

Port budgets
============

The budgets are external delays counted from the mean clock arrival described above, with 0.2 ns of setup
and 0.05 ns of hold uncertainty and a 5% derate on cells and wires. Sign-off assumed a ``sg13g2_buf_4``
driving every input, 10 fF on every output and 20 fF on the host stream outputs.

=================================== ============ ========== ========= ============================
Ports                               Clock        Max (ns)   Min (ns)  Note
=================================== ============ ========== ========= ============================
``chC_rx_*``, ``chC_tx_*``,         ``clk``      2.7        0.0       the sequencer abuts the edge
``chC_cmd_*``
``hostH_in_*``, ``hostH_out_*``     ``clk``      3.3        0.0       the host router is across the die
``ring_in_*``, ``ring_out_*``       ``ring_clk`` 18.0       0.0
``scan_in``, ``scan_out``           both         18.0       0.0       ``shift`` only, chain 8 on ``ring_clk``
``scan_out`` in ``func``            both         1.0        0.0       the last flop of each chain still drives it
=================================== ============ ========== ========= ============================

Memory sequencer
================

Each partition's scrub sequencer reads a burst, corrects it and writes the corrected beats back through the
memory sequencer. It relies on the sequencer to execute the commands in order, to keep other writes off a
burst's addresses until the command that closes it, and to end open bursts when ``rst_n`` is asserted,
among other rules. The full contract is in the Moundou-EDAC interface (``doc/interface.rst``), section
Scrub commands, and the chip's sequencer must meet all of it.

Scan
====

The block has full scan with mux-D flops and nine chains. Chains 0 to 7 are on ``clk`` and chain 8 is on
``ring_clk``, so no chain mixes clocks. At the top, chain k runs through ``u_codec0`` to ``u_codec3``
and then the top's own segment before ``scan_out[k]``. The ``shift`` mode has ``scan_en`` and
``test_mode`` high and both clocks at 25 MHz, and ``func`` has both low. In ``test_mode`` the reset
synchronizers pass the reset pins straight to the flops, so the tester must hold ``rst_n`` and
``ring_rst_n`` high while the chains shift. Every chain was flushed in simulation on the last netlist of
each level.

Sign-off
========

The sign-off command ran on each level, the partition first, because the top's DRC and LVS take the
partition as a black box judged by its own run. Flat timing (``make flat-timing``) times every partition
copy by its netlist and scaled parasitics.

========================== ====================================================================
Run                        Result
========================== ====================================================================
``rs_codec``               SIGNOFF PASS, 29 checks: setup +0.204 ns, hold +0.005 ns, utilization
                           67.9%
``edac_top``               SIGNOFF PASS, 31 checks: setup +0.046 ns, hold +0.121 ns, recovery
                           +2.873 ns, shift setup +3.664 ns, 0 DRC markers from 862 rules,
                           LVS 11 of 11, antenna clean
flat timing                ``func`` setup +0.081 ns (slow), hold +0.107 ns (fast), ``shift``
                           setup +3.660 ns, hold +0.107 ns
========================== ====================================================================

At chip level we still need:

- Antennas on the chip's wires into the block. The LEF pins carry the block's antenna figures (partial
  metal and cut areas, gate and diffusion areas), and the block's own check saw only its side of the edge.
  Inside the block, a stricter copy of the kit's deck found no marker.
- Density. The DRC deck did not check it at either level.
- LVS of the merged chip, since the top's LVS treated the partitions as black boxes.
- The chip's real drivers and loads against the views, in particular loads above the 10 fF and 20 fF that
  sign-off assumed.
- The supply at the 111 feed points on each net, with the chip grid's own drop.

Open items
==========

These stand in ``signoff/pending`` or the README. The other entries of ``signoff/pending`` are figures of
intermediate layout stages that the final stage closes.

- The outline is 10.05 mm2 at 2.01:1 against under 7 mm2, after three attempts at revision 2 of the
  plan (runs/outline.rst): the band of SRAM columns, the four partitions at 68% and the corridor, whose
  height its east-west wires set, do not fit 7 mm2 (the Moundou-EDAC specification, section Die). The
  chip floorplan must reserve the full 4499.52 x 2233.14 um.
- Global route overflows by 2,005 on the derated tracks, at the bank channels' mouths and in a few
  columns of the corridor. The detailed router closes it with no marker, and sign-off's
  routing check passes.
- Crosstalk is not checked by sign-off. The reset trees' long nets have repeaters at a reach of 400 um
  (four ``ring_rst_n`` loads stay beyond it where a partition lies in the way), and the router's own
  estimate on the final layouts names no net. At the top it still counts one net ahead of reset pins or
  into a partition that switching neighbours could flip, which it neither mends nor names
  (``edac_top_reset_noise``). A glitch on such a net would reset logic asynchronously.
- The setup margins are thin: +0.081 ns in flat timing at the slow corner, from
  ``u_xbar_east.pop_pending[12]`` to ``u_link_east_west.head_record[128]``, and +0.046 ns at sign-off,
  which times the partitions by their views as the block's views do, from ``host0_in_tdest[2]``. Timing
  from the views can be kinder than flat timing on ends that leave a partition, so the device and host
  ports must be loaded and budgeted no worse than sign-off assumed.
