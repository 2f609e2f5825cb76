=====================================
Crosstalk at the reset pins
=====================================

The sign-off command does not judge crosstalk. The router's design repair estimates how far switching
neighbours can move a net that feeds set or reset pins or a hardened block, and it cures such nets where
it may touch them. Run on the signed-off layouts of 07254bb (*Sign-off from a clean checkout*), it
counted four nets of the top's ``rst_n`` tree, the worst ``rst_n_tree_1_1_out`` at 0.75 of the supply,
and one partition net ahead of reset pins. This record gives the causes, the changes of commit beab23f,
the runs that led to them and the sign-off of the new layouts.

Causes
======

- The reset trees placed each load at its cell's centre. For a partition pin that is the partition's
  centre, so the leaf buffer for ``u_codec2`` and ``u_codec3`` was placed between their centres and
  legalized into the foot, and its wire ran 3,401 um down and up again to the ``rst_n`` pins on their north
  edges. The upper levels were single wires of up to 2,488 um from one ``sg13g2_buf_16``.
- The partition's net was a ``sg13g2_buf_4`` driving repair buffers ahead of reset pins. The partition's
  ECO repairs hold only, and no limit was broken on that net, so nothing reached it.
- ``ring_rst_n`` had no tree. Repair had strung it as 43 buffers to the ring node's synchronizer
  (4.85 ns of its 6 ns bound), and one of its nets ran 1,368 um from a single buffer.

Changes
=======

================================== ======================================================================
Where                              Change
================================== ======================================================================
``flow/edac_top/reset_tree.tcl``   A load is placed by its pin when it sits on a block. No load of a tree
                                   lies beyond 400 um of its driver: repeaters (``sg13g2_buf_16``) take
                                   the far loads on each side, placed toward them at that reach and out
                                   of the blocks, and the loads stay where a block pushes the place back
                                   toward the driver. ``ring_rst_n`` gets a tree of its own, held like
                                   the others.
``flow/edac_top/eco_timing.tcl``   The trees are freed for the ECO's design repair, which also cures nets
                                   ahead of reset pins, and held again after it. The setup repair prices
                                   area at 10 % for 1 % of period (room is not short: over 80 % of the
                                   cell area is free).
``flow/edac_top/setup.tcl``        The top's estimates come from the extraction rules as well as the wire
                                   values (``estimate_by_extraction_rules``), see below.
``flow/rs_codec/eco_timing.tcl``   A design repair after the hold repair, on the extracted routes.
``make reset-noise``               The estimate on both final layouts as a check, in CI and ``make
                                   signoff`` (*Tools*).
================================== ======================================================================

Runs
====

Runs 1 to 8 and 10 ran on work trees on top of commit 6b02696 (``6b02696+`` in the run table). Each
built the top from placement on, with the partition that its line names. "Scaled" is setup at
the slow corner with 1.12 times the extracted capacitance, as sign-off takes it; the ECO stops repairing
at +0.3 ns on that figure.

== ========================================================================= ================ =========
#  Change from the line before                                               Final scaled     Hold
== ========================================================================= ================ =========
0  signed-off layout of 07254bb                                              -0.011 ns        +0.097 ns
1  tree loads by pin, repeaters at 400 um; partition's noise repair          -0.191 ns        +0.104 ns
2  as 1 with the partition of 07254bb                                        -0.189 ns        +0.095 ns
3  as 1, ECO's area price 10                                                 -0.123 ns        +0.104 ns
4  as 3, five ECO rounds                                                     -0.121 ns
5  as 3, repeaters at 250 um (50 repeaters against 20)                       -0.339 ns        +0.100 ns
6  as 3, an extra buffer-and-size pass in the ECO                            -0.066 ns
7  as 3, estimates from the extraction rules                                 +0.073 ns        +0.082 ns
8  as 7, the trees freed for the ECO's design repair                         +0.078 ns        +0.084 ns
9  as 8, ``ring_rst_n`` tree (commit beab23f)                                +0.066 ns        +0.124 ns
10 as 9, repeaters 5 um from block edges in place of 12                      -0.241 ns        +0.113 ns
== ========================================================================= ================ =========

Runs 1 and 2 show that the partition's change did not cause the loss: the top alone moved by 0.18 ns.
In runs 1 to 6 the ECO's first round started at -1.56 ns on 1,172 ends and took its buffering step back
as a whole, so long routed wires stayed behind weak cells: on run 4's worst path a ``sg13g2_a22oi_1``
drove 580 um and a ``sg13g2_nand4_1`` 291 um (1.48 ns and 1.83 ns) into ``u_bank4.sram_wdata[8]``. At
global route the same build read only -0.41 ns, because the estimates took the wire values alone and
under-stated those wires. With the extraction rules in the estimates (run 7), global route read
+0.03 ns, the ECO started at -1.04 ns on 425 ends and met timing in its first round, and the layout
came out smaller (cell area 1,865,412 against 1,995,495 um2) with less overflow (32,996 against 35,875).
Run 10, which moved a few repeaters, lost 0.3 ns again, so the result stays sensitive to small changes
ahead of placement. Run 9 was repeated from its placement and gave the same final DEF.

Repeater reach: on the placed layout of 07254bb, with the trees split at 300, 400 or 600 um, the repair's
estimate named no tree net; at 800 um it named ``core_reset_tree_5_0_out`` at 0.64 of the supply. The
estimate at placement (0.76 on ``rst_n_tree_1_1_out``) matched the one on the final layout (0.75).

``ring_rst_n``: the partitions' ``ring_rst_n`` pins are on their west edges at mid-height, in the die's
west strip, the spine and the 29.76 um gaps between partitions, so the tree's wires run round the
partitions and four of its loads stay beyond 400 um of their driver where a partition lies in the way.
The estimate did not name those nets.

The check
=========

``make reset-noise`` fails on any net that the estimate names unless ``signoff/pending`` lists the level.
On the signed-off layouts of 07254bb it failed the partition (``Found 1 net(s) ahead of set or reset
pins or into blocks``, ``rs_codec_reset_noise is not pending``) and named the top's four nets. On a log
cut short it failed with ``the script did not reach its end``.

On the new layouts (commit beab23f):

- ``rs_codec``: PASS, no net named.
- ``edac_top``: the count is 1 net ahead of reset pins or into a block, which the repair does not mend and
  the estimate does not name; listed as ``edac_top_reset_noise``. With every hold taken off, the repair
  counted two nets and upsized the driver of one, a repair buffer (``load_slew42670``); the other is not
  known. On run 7, before the trees were freed in the ECO, the same probe counted four and buffered three
  tree nets (``core_reset_tree_0_510_out``, ``rst_n_tree_1_0_out``, ``core_reset_tree_rep_3_out``); on
  run 8 the ECO's own repair named ``ring_rst_n``'s 1,368 um net as one it could not touch, which led to
  run 9.

Sign-off of the new layouts
===========================

The layouts were built again from commit beab23f in an empty build folder, and gave the same final
DEFs as the runs above. The figures that the sign-off command records (``runs/signoff.csv``) were
renewed first with ``--record``: by a full partition run, and for the top by a run of its figure checks
(size, placement, slack, power, routing, constrained, exceptions). That run's power figure, 93.4 mW, was
taken while the partition's run folder was being written again, so it left the partitions out. The
power check was run once more with ``--record`` after the partition had passed, and gave 334.1 mW.

``rs_codec``, ``signoff run signoff/rs_codec.toml -j 6`` with the figures compared, first on the build
of beab23f and again on the build of 3bd2c1c (the same final DEF, streamed without timestamps), with the
same figures:

.. code-block:: text

    PASS  slack        setup/func/slow_1p08V_125C: 0.20351 ns, hold/func/fast: 0.005107 ns
    PASS  ir           drop/VDD: 0.080083 % (at most 1), 0.961 mV
    PASS  drc          ran 862 KLayout rules
    PASS  lvs          compared 99894 instances, 50096 nets and 1291 ports
    PASS  record       figures within 2% of runs/signoff.csv
    SIGNOFF PASS rs_codec: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

``edac_top`` on beab23f failed one check, the only one that does not pass:

.. code-block:: text

    FAIL  electrical   13 of 19 items passed, 518 s
            fail slew/func/slow_1p08V_125C: 3 pins over; worst u_link_east_west.head_record[67]$_DFF_P_/SCE
                 2.559 ns (at most 2.507), u_link_east_west.head_record[78]$_DFF_P_/SCE 2.559 ns (at most 2.507)
            fail slew/func/typ_1p20V_25C: 1 pins over; worst u_bank9.u_sram.u_low/A_CLK 0.4768 ns (at most 0.476)
            fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_bank9.u_sram.u_low/A_CLK 0.4089 ns (at most 0.38)
    SIGNOFF FAIL edac_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, rebuilt, faults

The three scan-enable pins sat 2.6 mm from their driver, a ``sg13g2_buf_4`` that repair had put in the
scan-enable network before detailed routing. The router's timer read 0.93 ns there after detailed
routing and 1.93 ns on the final layout with sign-off's nominal extraction, where sign-off read 2.56 ns,
so no ECO round saw it. The SRAM clock pin hung on the SRAM branch's trunk, which runs 2.3 mm from its root buffer
in the spine to the buffers at the bank row, while the other 19 SRAMs sit behind those buffers.

Commit 1b36c35 adds a last round to the top's ECO, after the timing rounds. It gives each buffer or
inverter of the scan-enable network with a load beyond 1,000 um the strongest cell of its kind (11
drivers, the worst ``max_cap38950``, ``sg13g2_buf_4`` to ``sg13g2_buf_16``), and moves SRAM clock pins
off the trunk onto its nearest buffer (``u_bank9.u_sram.u_low``, onto ``wire34537``). The enable is
constant in both modes, and that SRAM had 2.3 ns of setup slack on its read path and 1.2 ns of hold at
the slow corner, so neither change costs timing: the flow's final figures stayed at setup +0.148 ns
(+0.066 ns scaled) and hold +0.124 ns. A design repair of every net with a 30% slew margin, tried first,
mended both as well but resized 269 cells, added 317 buffers and took setup to -0.424 ns (scaled), so it
was not kept. ``signoff run --only electrical,slack`` then passed (worst slew ``u_bank4.u_sram.u_high/A_CLK``
0.327 ns against 0.595 ns at the slow corner; setup +0.046 ns, hold +0.121 ns).

The first full run on the build of 1b36c35 ended in an LVS error (``inside/rs_codec: nothing shows that
this macro is clean``): the partition had been streamed again with an unchanged DEF, and the new
timestamp in its GDS no longer matched the file of its passing run. Commit 3bd2c1c streams without
timestamps (two streams of the same DEF gave the same sha256), the partition was signed off again, and
then the top.

``edac_top`` on 3bd2c1c, ``signoff run signoff/edac_top.toml -j 6`` with the figures compared, with the
partition's run as its black box:

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        setup/func/slow_1p08V_125C: 0.046078 ns, hold/func/fast_1p32V_m40C: 0.12125 ns
    PASS  ir           drop/VSS: 0.849 % (at most 2), 10.2 mV at u_codec3
    PASS  clocks       port_skew/func/slow_1p08V_125C/clk: 0.08093 ns (at most 0.5)
    PASS  lvs          compared 273146 instances, 108852 nets and 3382 ports
    PASS  drc          ran 862 KLayout rules (density was not checked)
    PASS  record       16 of 16 items passed
    SIGNOFF PASS edac_top: 31 passed; not applicable: frozen, rebuilt, faults

The continuous-integration run (``.ci/run``) on a clean clone of commit 7f74243, which changes only
``signoff/pending``, passed in 21 minutes and gave both levels' GDS with the same sha256 as the build
signed off here.

The project's own checks on the same layouts (``make flat-check scan-flush reset-x latency rs_codec-check
edac_top-check reset-noise``):

====================================== ============================================================
Check                                  Result
====================================== ============================================================
flat timing, ``func``, slow            setup +0.081 ns (``u_xbar_east.pop_pending[12]`` to
                                       ``u_link_east_west.head_record[128]``), hold +0.369 ns
flat timing, ``func``, fast            setup +1.656 ns, hold +0.107 ns
flat timing, ``shift``, slow / fast    setup +3.660 / +5.207 ns, hold +0.369 / +0.107 ns
scan flush                             both levels, all 9 chains
reset-state simulation                 both levels
latency bench                          7 cycles for all 4 x 10 pairs
layout checks                          0 failed at either level
crosstalk estimate at reset pins       ``rs_codec`` no net; ``edac_top`` 1 net, listed
====================================== ============================================================

Not run
=======

- Crosstalk beyond the router's estimate.
- The stricter antenna deck of *Sign-off from a clean checkout* on the new GDS.
- Density, at either level (sign-off notes that it was not checked).
- A tree for ``ring_rst_n`` that follows the routes round the partitions.
