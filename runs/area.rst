=======================
Per-unit area breakdown
=======================

The outline of revision 2 is closed unit by unit, so each attempt is measured with a breakdown of both
levels. The partition ``rs_codec`` is broken down by the instances of its data path, and the top
``edac_top`` by the kind of its first-level instances. This record holds the breakdown of commit
3bd2c1c, the first signed-off build, whose RTL equals the first frozen RTL of 6ce3bf0 (``git diff 6ce3bf0
3bd2c1c -- rtl`` is empty), and of the first two attempts of revision 2 (commits 84bce10 and 6536640).
The RTL of 6536640 is the RTL frozen again at 4639dbe, which every build of the third attempt uses.

How the figures were made
=========================

We exported the tree of 3bd2c1c (``rtl``, ``Makefile``, ``tools``, ``constraints``, ``designs``,
``flow``) into a folder of its own, copied the files of the area target from the working tree's tools
into it (the commit's own tools are otherwise unchanged since), and ran ``make area`` there with
``BUILD`` in a separate build folder. The top read the partition's slow view with ideal clocks from the
build that was signed off for this commit. Each level is synthesized twice, with the libraries,
constraints, black boxes and parameters of ``make synth-<level>``:

- The flat netlist is the level's own synthesis, the one that the layout takes. Run again on the
  exported tree it gave the same counts as the signed-off build (41,236 cells and 5,742 flops for the
  partition, 64,954 cells and 16,537 flops for the top's own logic).
- A second synthesis keeps every module, for the breakdown only. Logic is still optimised across the
  module borders and the cells are then assigned to the modules, so the totals stay close to the flat
  netlist. Modules without registers may be merged into their parent. The script and its settings are
  in the tools folder, whose README names the tool.

Area is counted as the floorplan counts its logic area. Each plain flop takes the area of its scan
twin in the cell LEF (``sg13g2_dfrbpq_1`` as ``sg13g2_sdfrbpq_1`` at 63.50 um2, ``sg13g2_dfrbpq_2`` as
``sg13g2_sdfrbpq_2`` at 65.32 um2), and every other standard cell its LEF area. SRAM macros and the
partitions are left out of the cell counts and areas. The same count on the flat netlists gives 744,058
um2 for the partition and 1,506,794 um2 for the top, against 743,582 and 1,506,262 in the synthesis
summaries. The summaries count every flop at 63.504 um2 and take Liberty areas, and the cell LEF makes
``sg13g2_a22oi_1`` 10.886 um2 where the Liberty file has 10.849. The 142 ``dfrbpq_2`` flops and the
5,780 ``a22oi_1`` cells of the partition account for its 476 um2.

A unit that stands for several instances gives their sum, with the area of one instance under "Each". A
dotted row is part of the row above it, and "own logic" is the logic of that module outside its
instances. Shares are of the level's total with the hierarchy kept. In the difference row the last
column is the difference in percent of the flat netlist.

The tables are rebuilt for any tree by one command, ``make area``, which writes
``area/<level>/area.rst`` under the build folder and prints both tables. The flat netlists come from the
same build folder and are synthesized first where they are missing or older than the RTL. With
``BUILD`` set to another folder, ``RS_CODEC_SYNTH_LIB`` names the partition's view for the top, for
example::

    make area BUILD=DIR RS_CODEC_SYNTH_LIB=build/rs_codec/abstract/rs_codec_slow_ideal.lib

``LANES=1`` on the command line sets the partition's lanes, as for ``make synth``. Make does not track
that value, so a run with another value needs a build folder of its own.

Commit 3bd2c1c
==============

Partition
---------

======================================   ===================   =====   ======   =====   ==========   ==========   =========
Unit                                     Module                Count    Cells   Flops   Area (um2)   Each (um2)   Share (%)
======================================   ===================   =====   ======   =====   ==========   ==========   =========
``u_decoder``                            ``codec_decoder``         1   22,323   1,842      347,612                     46.7
``u_decoder.g_lane[*].u_chien_forney``   ``chien_forney``          2    8,175     172      102,675       51,338        13.8
``u_decoder.u_rx``                       ``codec_rx``              1    3,046     408       62,072                      8.3
``u_decoder.g_lane[*].u_key_solver``     ``key_solver``            2    4,227     160       52,307       26,154         7.0
``u_decoder.u_payload_delay``            ``payload_delay``         1      768     768       48,771                      6.6
``u_decoder.u_erasure_locator``          ``erasure_locator``       1    1,227      48       15,201                      2.0
``u_decoder.u_clock_gate``               ``clock_gate``            1        2       0           40                      0.0
``u_decoder`` own logic                                            1    4,878     286       66,545                      8.9
``u_bank_port``                          ``bank_port``             1   10,824   3,197      269,386                     36.2
``u_bank_port.g_lane[*].u_read``         ``read_lane``             2    7,442   2,384      194,502       97,251        26.1
``u_bank_port.g_lane[*].u_write``        ``write_lane``            2    3,378     812       74,788       37,394        10.1
``u_bank_port`` own logic                                          1        4       1           96                      0.0
``u_tx``                                 ``codec_tx``              1    5,864     325       86,547                     11.6
``u_scrub``                              ``scrub_sequencer``       1      951     143       16,458                      2.2
``u_regs``                               ``codec_regs``            1      538     145       12,590                      1.7
``u_ring_node``                          ``ring_node``             1      409      87        8,549                      1.1
``u_core_reset``                         ``reset_sync``            1        2       2          127                      0.0
``u_rx_port``                            ``codec_rx_port``         1        1       1           64                      0.0
``rs_codec`` own logic                                             1      332       0        2,781                      0.4
--------------------------------------   -------------------   -----   ------   -----   ----------   ----------   ---------
total, hierarchy kept                    ``rs_codec``              1   41,244   5,742      744,114                    100.0
total, flat netlist                      ``rs_codec``              1   41,236   5,742      744,058
difference                                                                 +8      +0          +56                    +0.01
======================================   ===================   =====   ======   =====   ==========   ==========   =========

``u_tx`` holds the write-path encoder. ``codec_encoder`` has no registers, so synthesis merges it into
``u_tx``. A trial that kept the encoder's border gave it about 3,200 cells and 43,000 um2, but moved the
partition's worst slack under ideal clocks from -0.61 to -0.91 ns, so the table keeps it inside
``u_tx``. At two lanes ``u_rx_port`` is the registered ready alone, because the decoder's own port
register (in ``u_decoder.u_rx``) takes the beat.

Top
---

================================   ================   =====   =======   ======   ==========   ==========   =========
Unit                               Module             Count     Cells    Flops   Area (um2)   Each (um2)   Share (%)
================================   ================   =====   =======   ======   ==========   ==========   =========
``u_xbar_*``                       ``xbar_half``          2    25,743    7,684      664,344      332,172        44.2
``u_xbar_*.g_push[*].u_ingress``   ``xbar_ingress``      10    11,047    5,610      409,300       40,930        27.2
``u_xbar_*.g_pop[*].u_ingress``    ``xbar_ingress``      10     1,754      410       39,028        3,903         2.6
``u_xbar_*.u_send_arbiter``        ``xbar_arbiter``       2        55       20        1,577          788         0.1
``u_xbar_*`` own logic                                    2    12,887    1,644      214,440      107,220        14.3
``u_bank*``                        ``bank_ctrl``         10    26,360    4,950      518,646       51,865        34.5
``u_bank*.u_arbiter``              ``xbar_arbiter``      10       360      110        9,308          931         0.6
``u_bank*.u_sram``                 ``sram_256x64``       10       200        0        1,452          145         0.1
``u_bank*`` own logic                                    10    25,800    4,840      507,887       50,789        33.8
``u_host_out*``                    ``host_egress``        2     5,044    2,586      189,091       94,546        12.6
``u_link_*``                       ``xbar_link``          2     2,787      690       63,021       31,511         4.2
``u_regs``                         ``top_regs``           1     1,676      530       43,210                      2.9
``u_ring_node``                    ``ring_node``          1       899       87       13,472                      0.9
``u_host_in*``                     ``host_ingress``       2        28        8          737          368         0.0
``u_core_reset``                   ``reset_sync``         1         2        2          127                      0.0
``edac_top`` own logic                                    1     1,544        0       11,387                      0.8
--------------------------------   ----------------   -----   -------   ------   ----------   ----------   ---------
total, hierarchy kept              ``edac_top``           1    64,083   16,537    1,504,036                    100.0
total, flat netlist                ``edac_top``           1    64,954   16,537    1,506,794
difference                                                       -871       +0       -2,758                    -0.18
--------------------------------   ----------------   -----   -------   ------   ----------   ----------   ---------
``u_codec*`` (not in the total)    ``rs_codec``           4   164,976   22,968    2,976,458      744,114
================================   ================   =====   =======   ======   ==========   ==========   =========

The last row is the four partitions at the total of the partition table. The top also holds 20 SRAM
macros (1,863,611 um2 by their LEF), which are not in the table. ``u_bank*.u_sram`` is the wrapper
logic around them.

Hierarchy kept against flat
===========================

The partition's totals agree within 8 cells and 56 um2 (+0.01%), with the same flops. The top's kept
hierarchy comes out 871 cells and 2,758 um2 (-0.18%) smaller than its flat netlist, with the same
16,537 flops. The difference is in the mapping of the wide selects (about 2,000 fewer NAND2 and 1,300
fewer NAND4 cells, about 1,000 more NAND3), and its worst slack under ideal clocks reads -1.19 ns
against -1.44 ns flat. Both differences are far below the growth margin of the outline, so the unit
figures can be used as they stand.

The kept-hierarchy netlists were neither checked for equivalence nor placed, because they serve only
this count. The encoder trial was run once by hand, outside the make target.

Reading
=======

In the partition, the decoder takes 47% of the area and the bank port 36%. The decoder is mostly logic,
and its 1,842 flops are about a third of its area. Its largest units are the GF(2^8) arithmetic of the
two Chien/Forney lanes (14%), the syndromes (8%) and the two key solvers (7%), and 9% stays in the
decoder's own logic around them. The payload delay line is 768 flops and 7%. The bank port is mostly
storage, with 3,197 flops at about three quarters of its area, and the two read lanes with their
eight-entry return buffers alone take 26% of the partition. Across the partition, flops are 49% of the
area at scan size.

Flops dominate the top's own logic, where its 16,537 flops are 70% of the area. The two half crossbars
take 44%, and within them the ten push ingress buffers take 27% (561 flops each, about 87% of their
area). The ten bank controllers take 35% (51,900 um2 and 495 flops each), nearly all in their own logic
(queue state, write-data select and the registers at the SRAM pins). Host-out takes 13% (94,500 um2 and
1,293 flops per stream, mostly its eight-entry return buffer), and the cross link 4%. Host-in, the
registers, the ring node and the resets together are under 4%.

Attempt 1
=========

The first attempt sets ``LANES`` to 1 and sizes every buffer and credit from its turnaround and the rate
it carries (specification, section Buffers and credits). The tables are from ``make area`` on commit
84bce10.

Partition
---------

======================================   ===================   =====   ======   =====   ==========   ==========   =========
Unit                                     Module                Count    Cells   Flops   Area (um2)   Each (um2)   Share (%)
======================================   ===================   =====   ======   =====   ==========   ==========   =========
``u_decoder``                            ``codec_decoder``         1   13,970   1,264      218,370                     40.1
``u_decoder.g_lane[*].u_chien_forney``   ``chien_forney``          1    4,140      86       51,602                      9.5
``u_decoder.u_rx``                       ``codec_rx``              1    2,473     378       48,735                      8.9
``u_decoder.g_lane[*].u_key_solver``     ``key_solver``            1    2,239      80       27,289                      5.0
``u_decoder.u_payload_delay``            ``payload_delay``         1      387     384       24,402                      4.5
``u_decoder.u_erasure_locator``          ``erasure_locator``       1    1,200      48       14,905                      2.7
``u_decoder.u_clock_gate``               ``clock_gate``            1        2       0           40                      0.0
``u_decoder`` own logic                                            1    3,529     288       51,398                      9.4
``u_bank_port``                          ``bank_port``             1    7,021   2,151      178,143                     32.7
``u_bank_port.g_lane[*].u_read``         ``read_lane``             2    4,858   1,608      129,492       64,746        23.8
``u_bank_port.g_lane[*].u_write``        ``write_lane``            2    2,156     542       48,532       24,266         8.9
``u_bank_port`` own logic                                          1        7       1          120                      0.0
``u_tx``                                 ``codec_tx``              1    5,360     325       80,766                     14.8
``u_rx_port``                            ``codec_rx_port``         1    1,128     345       28,332                      5.2
``u_scrub``                              ``scrub_sequencer``       1      928     143       16,246                      3.0
``u_regs``                               ``codec_regs``            1      551     145       12,630                      2.3
``u_ring_node``                          ``ring_node``             1      415      87        8,620                      1.6
``u_core_reset``                         ``reset_sync``            1        2       2          127                      0.0
``rs_codec`` own logic                                             1      253       0        1,978                      0.4
--------------------------------------   -------------------   -----   ------   -----   ----------   ----------   ---------
total, hierarchy kept                    ``rs_codec``              1   29,628   4,462      545,213                    100.0
total, flat netlist                      ``rs_codec``              1   29,623   4,462      545,176
difference                                                                 +5      +0          +36                    +0.01
======================================   ===================   =====   ======   =====   ==========   ==========   =========

The decoder falls from 347,612 to 218,370 um2 with one Chien/Forney and one key solver, and the payload
line from 768 to 384 flops. The read lanes fall from 2,384 to 1,608 flops with five return entries in
place of eight, and the write lanes from 812 to 542 with one skid entry. At one lane ``u_rx_port`` holds
the beat while the decoder takes codeword A and then codeword B, so its 345 flops are new. The partition
falls from 744,058 to 545,176 um2 (-26.7%).

Top
---

================================   ================   =====   =======   ======   ==========   ==========   =========
Unit                               Module             Count     Cells    Flops   Area (um2)   Each (um2)   Share (%)
================================   ================   =====   =======   ======   ==========   ==========   =========
``u_bank*``                        ``bank_ctrl``         10    26,360    4,950      517,340       51,734        39.9
``u_bank*.u_arbiter``              ``xbar_arbiter``      10       370      110        9,290          929         0.7
``u_bank*.u_sram``                 ``sram_256x64``       10       200        0        1,452          145         0.1
``u_bank*`` own logic                                    10    25,790    4,840      506,599       50,660        39.1
``u_xbar_*``                       ``xbar_half``          2    20,899    4,936      459,497      229,748        35.4
``u_xbar_*.g_push[*].u_ingress``   ``xbar_ingress``      10     6,931    3,082      228,896       22,890        17.7
``u_xbar_*.g_pop[*].u_ingress``    ``xbar_ingress``      10     1,106      222       22,442        2,244         1.7
``u_xbar_*.u_send_arbiter``        ``xbar_arbiter``       2        53       20        1,568          784         0.1
``u_xbar_*`` own logic                                    2    12,809    1,612      206,591      103,296        15.9
``u_host_out*``                    ``host_egress``        2     5,043    2,584      188,995       94,498        14.6
``u_link_*``                       ``xbar_link``          2     2,787      690       62,940       31,470         4.9
``u_regs``                         ``top_regs``           1     1,676      530       43,279                      3.3
``u_ring_node``                    ``ring_node``          1       893       87       13,454                      1.0
``u_host_in*``                     ``host_ingress``       2        20        6          535          268         0.0
``u_core_reset``                   ``reset_sync``         1         2        2          127                      0.0
``edac_top`` own logic                                    1     1,359        0       10,349                      0.8
--------------------------------   ----------------   -----   -------   ------   ----------   ----------   ---------
total, hierarchy kept              ``edac_top``           1    59,039   13,785    1,296,516                    100.0
total, flat netlist                ``edac_top``           1    58,758   13,785    1,297,552
difference                                                       +281       +0       -1,036                    -0.08
--------------------------------   ----------------   -----   -------   ------   ----------   ----------   ---------
``u_codec*`` (not in the total)    ``rs_codec``           4   118,512   17,848    2,180,851      545,213
================================   ================   =====   =======   ======   ==========   ==========   =========

The push ingress buffers fall from 5,610 to 3,082 flops, with two entries for each partition lane and
three for each host-in stream. The top's own logic falls from 1,506,794 to 1,297,552 um2 (-13.9%). The
bank controllers are now the largest unit, at 40%.

Attempt 2
=========

The second attempt reads the largest units of each level for anything held twice, or wider or deeper
than its job needs. The table is from ``make area`` on commit 6536640.

Partition
---------

======================================   ===================   =====   ======   =====   ==========   ==========   =========
Unit                                     Module                Count    Cells   Flops   Area (um2)   Each (um2)   Share (%)
======================================   ===================   =====   ======   =====   ==========   ==========   =========
``u_decoder``                            ``codec_decoder``         1   14,006   1,264      218,835                     45.2
``u_decoder.g_lane[*].u_chien_forney``   ``chien_forney``          1    4,130      86       51,623                     10.7
``u_decoder.u_rx``                       ``codec_rx``              1    2,459     378       48,550                     10.0
``u_decoder.g_lane[*].u_key_solver``     ``key_solver``            1    2,256      80       27,441                      5.7
``u_decoder.u_payload_delay``            ``payload_delay``         1      385     384       24,391                      5.0
``u_decoder.u_erasure_locator``          ``erasure_locator``       1    1,184      48       14,749                      3.0
``u_decoder.u_clock_gate``               ``clock_gate``            1        2       0           40                      0.0
``u_decoder`` own logic                                            1    3,590     288       52,041                     10.7
``u_bank_port``                          ``bank_port``             1    6,771   1,891      161,921                     33.4
``u_bank_port.g_lane[*].u_read``         ``read_lane``             2    4,603   1,348      112,999       56,500        23.3
``u_bank_port.g_lane[*].u_write``        ``write_lane``            2    2,164     542       48,831       24,415        10.1
``u_bank_port`` own logic                                          1        4       1           91                      0.0
``u_tx``                                 ``codec_tx``              1    4,170     358       64,005                     13.2
``u_scrub``                              ``scrub_sequencer``       1      938     143       16,286                      3.4
``u_regs``                               ``codec_regs``            1      562     145       12,694                      2.6
``u_ring_node``                          ``ring_node``             1      415      87        8,631                      1.8
``u_core_reset``                         ``reset_sync``            1        2       2          127                      0.0
``u_rx_port``                            ``codec_rx_port``         1        3       1           80                      0.0
``rs_codec`` own logic                                             1      236       0        1,956                      0.4
--------------------------------------   -------------------   -----   ------   -----   ----------   ----------   ---------
total, hierarchy kept                    ``rs_codec``              1   27,103   3,891      484,534                    100.0
total, flat netlist                      ``rs_codec``              1   27,098   3,891      484,497
difference                                                                 +5      +0          +36                    +0.01
======================================   ===================   =====   ======   =====   ==========   ==========   =========

Three changes, verified together by both benches, the latency bench and the partition's mutants:

==================================================== ======================= ========================= ========
Change                                               Unit                    Before, after (um2)       Flops
==================================================== ======================= ========================= ========
the decoder's port register loads the device-in      ``u_rx_port``,          545,213 to 518,844        -344
beat from the pins; at one lane the held-beat        ``u_decoder.u_rx``      (partition)
register in ``codec_rx_port`` held the same beat
each response is captured straight into its          ``u_bank_port``         129,492 to 112,999        -260
reserved return entry; the response register         ``g_lane[*].u_read``    (read lanes)
before the buffer held every response once more
one encoder takes codeword A and then B, with A's    ``u_tx``                80,766 to 64,005          +33
parity held; at one beat every two cycles the
second encoder was idle half the time
==================================================== ======================= ========================= ========

The partition falls from 545,213 to 484,534 um2 (-11.1%), and from 4,462 to 3,891 flops. The first
change takes the port-to-push latency from 7 to 6 edges. The second and third together leave the
return buffer's turnaround at 10 edges, so it keeps its five entries.

Top
---

The top's RTL is unchanged in this attempt, so its table is the one of attempt 1. Its three largest
units were read for the same kinds of excess:

- The bank controllers hold the write-data and read-data registers of the round trip, the queue
  state and the four flagged indices per queue. Dropping the room register, which is kept beside the
  count to keep an adder off the full flag, saved 10,300 um2 flat but only 145 um2 with the hierarchy
  kept, for 1,500 more cells in the level tests, so it was not kept.
- In the half crossbars the ingress buffers are sized by the derivation, and the response registers
  are edge 5 of the round trip.
- Host-out stores the queue number with each of its eight entries (144 flops, about 9,000 um2). Taking
  it from the configured pair instead would change the number of data in flight when the pair is
  rewritten, which restricts function, so it was not done.
- The top registers keep SPLIT - 1 and 256 - SPLIT beside SPLIT (170 flops, about 7,800 um2) to keep
  them off the pointer and full logic. They were left as they are.
