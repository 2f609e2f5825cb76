===========
Release 1.0
===========

Release 1.0 is the design closed at the outline of revision 2: RTL frozen at commit 4639dbe, one decode
lane, die 4499.52 x 2233.14 um. We cloned commit 60e60a5 into a fresh folder, linked an empty build
folder, and ran from it:

.. code-block:: sh

   make signoff PNR_THREADS=4 SIGNOFF_JOBS=6
   make handoff PNR_THREADS=4
   signoff run signoff/rs_codec.toml --release -j 4
   signoff run signoff/edac_top.toml --release -j 6

The hand-off and the partition's release run ran side by side, the top's release run alone after them.
Every figure below is from this run unless another run is named.

Sign-off
========

``make signoff`` took 99 min 26 s and ended with exit 0. It built both levels to GDS, ran the sign-off
command on the partition and then on the top, and then the project's own checks. Its verdict lines:

.. code-block:: text

   SIGNOFF PASS rs_codec: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN edac_top (not signed off): 30 passed; open: goals; not applicable: frozen, rebuilt, faults
   OPEN  goals        1 of 2 items passed, 0 s

The top's one open item is the goal ``die_area_um2`` (at most 7,000,000 um2, measured 10,048,058),
listed in ``signoff/pending``. Every other check of both levels passed, DRC (3 of 3 at each level), LVS
(8 of 8 in the partition, 11 of 11 at the top) and the record check among them.

==================================== ========================== ==========================
Figure                               ``rs_codec``               ``edac_top``
==================================== ========================== ==========================
setup slack, slow corner             +0.139 ns                  +0.265 ns
hold slack, fast corner              +0.024 ns                  +0.143 ns
static IR drop                       0.082% (0.99 mV)           0.698% (8.38 mV)
power, typical corner                41.6 mW                    248 mW
clock skew                           0.110 ns                   0.228 ns
port skew                            0.065 ns                   0.104 ns
die area                             816,059 um2                10,048,058 um2
cell area                            540,575 um2                1,642,729 um2
cells after synthesis                27,098                     58,712
channel beat rate (bench)            50                         50
mutants caught, all / control        28 of 30 / 18 of 20        29 of 30 / 17 of 20
==================================== ========================== ==========================

Sign-off's equivalence check passed at both levels with ``scan_en`` held at 0 and the scan outputs left
out. At the partition it is not a full proof: 131 of its 12,319 compare points, in the key solver
(``bm_length``, ``forney``), rest on 20,000 random cycles, as the check's note says. The project's own
equivalence run gives no answer for the partition (``rs_codec_equivalence``).

The partition's control draw caught 18 of 20 here and 19 of 20 in the sign-off of a1ca0b0. The
difference is ``scrub_sequencer.sv`` line 221, which that run proved equivalent and this one left
undecided. The survivors were those of the sign-off of a1ca0b0: in the partition ``write_lane.sv`` line
168 and ``gf_pkg.sv`` line 153 (of all 30), ``scrub_sequencer.sv`` lines 110 and 221 (control); at the
top ``read_lane.sv`` line 67 (of all 30), ``xbar_half.sv`` lines 251 and 224 and ``ring_node.sv`` line 237
(control). Three of them had their reasons in the run record Coverage and surviving mutants, section
Remaining survivors. The other five got better tests or reasons after this release, in the same
record.

The project's checks that ``make signoff`` runs after the sign-off command:

======================================== ==============================================================
Check                                    Result
======================================== ==============================================================
flat timing, ``func``, slow              setup +0.111 ns, hold +0.236 ns
flat timing, ``func``, fast              setup +1.955 ns, hold +0.104 ns
flat timing, ``shift``, slow             setup +4.173 ns, hold +0.236 ns
flat timing, ``shift``, fast             setup +5.355 ns, hold +0.104 ns
scan flush, partition ``final.v``        SCAN FLUSH PASS, 9 chains, 0 errors
scan flush, top ``final.v``              SCAN FLUSH PASS, 9 chains through all four partitions
reset state, both levels                 RESET X PASS
latency bench                            LATENCY PASS, 7 edges for all 4 x 10 pairs (4,800 pops)
layout checks, partition                 all pass (utilization 67.5%)
layout checks, top                       all pass but ``outline_area`` (10.05 mm2, listed); ratio
                                         2.01:1, corridor 623.70 um at 46.5%, channels 29.76 um
crosstalk at reset pins                  partition: no net; top: 1 net, listed
======================================== ==============================================================

The final DEFs and GDS of both levels are byte for byte those of the build of a1ca0b0 (MD5 of the top's
DEF ``0da3718b...``, of the partition's ``4ab55ada...``, of the top's GDS ``7425059d...``), and every
figure above equals the one that the README gave from that build. The sign-off counts are one higher at
each level than in the README of a1ca0b0, because the record check, not applicable in the run that wrote
``runs/signoff.csv``, passed here.

Release runs
============

The sign-off command's ``--release`` run holds each level to the release bars, under which nothing may
be open.

.. code-block:: text

   SIGNOFF PASS rs_codec: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL edac_top (not signed off): 30 passed; failed: goals; not applicable: frozen, rebuilt, faults

The partition's release run took 543 s beside the hand-off and passed every check as ``make signoff``
did, with the same figures. Its DRC notes that the kit's extra rules are not run on a release of over
10,000 cells, and that density was not checked.

The top's release run took 1,971 s alone and ended with exit 1. Every check passed as in ``make
signoff`` but the goals: ``die_area_um2``, open and listed there, fails under the release bars
(10,048,058 um2 against at most 7,000,000). Its DRC left out the kit's extra rules for the same reason as
the partition's, which ``make signoff`` had run and passed at both levels. The release of the top
therefore stands with one failed item, the outline's area, listed in ``signoff/pending``.

Hand-off
========

``make handoff`` took 98 s after ``make signoff`` and ended with exit 0. It wrote both pin orders and
found them equal to the frozen ones (1,289 pins of the partition and 3,380 of the top), passed the
latency bench again, and wrote its ``MANIFEST`` on commit 60e60a5 with no local changes. The pin-order
comparison was seen to fail (exit 1) on a copy of the partition's frozen order with one pin's layer
changed (``1 moved``) and on one with a pin left out (``1 extra``). The views, with
the sizes and SHA-256 sums of that manifest:

================================== =========== ================================================================
File                                     Bytes SHA-256
================================== =========== ================================================================
``edac_top.gds``                   196,653,058 2238f5b08e6e33458785570fa76a32c250814f42ad2f0e7715d963f32226d266
``edac_top.lef``                     2,499,084 09bd827b6eaa43852522fd5309a9d5451e41c854e5f889bf26695fe4e9bf2de8
``edac_top.v``                      21,732,302 e49b5acd69646d0187181a69549056b5e86e1a1717dee7f9fe89745fd026740a
``edac_top_fast.lib``               10,432,743 36805e007e8ada692af21d3fd374497fac2e42c58503815dd4f10b12ef9eedae
``edac_top_fast.spef``             242,412,225 7f57f1270c9528258d2d176a3998248624c215b4aebf0924637cc58d1f9964ce
``edac_top_func.sdc``                1,695,820 c3918558c0d861803c3ebc834d4c19aeff8ec112b93ff81ba2ba1a137eee30dd
``edac_top_pins.csv``                  192,636 01d4bfb0def0e2fea07bac2712d0a768243885fe72b331db9644f6576d0899c3
``edac_top_shift.sdc``               1,698,813 c129007625ddee6f7d00a4f9b77d63d91ca84fee1d8985ff237bc1a273b9f5cc
``edac_top_slow.lib``               10,541,186 2ed84c325d93e84f4ff837a4b78e097b88c951d3ad79aee60ce00c4819ec8281
``edac_top_slow.spef``             242,256,128 443c034574c2b18e3e272a6b26344df08ed53ebd3c86e3a3bf595f7c531324df
``edac_top_typ.lib``                10,603,519 83cbd241628e12fbb433128320835fb59cf4e00def11b991ec5aa9b7a3d8a849
``edac_top_typ.spef``              242,364,069 64aa54c0a7f52fef1a473228015d28e3731cd889edec595d415cae78a91bc018
``edac_top_views.sdc``               1,395,323 c9dcc025bf929ed8540872dbe94922adbaf6ea17196ca6a3395469717742994a
``flat/flat_func_fast.hold.rpt``        80,616 93ba632c145c40e222a814f948f6e7140c5654991c0281739f463dfb30bc3fa4
``flat/flat_func_fast.ports.rpt``          590 59e118d15083d5b16f422386866abb919e8cb09c047e3c8f5a60af1a93610375
``flat/flat_func_fast.rpt``                135 c7eea5cfaca84ab5bc908019c3744af678a041d7a172bd04f81e378906aca53f
``flat/flat_func_fast.setup.rpt``      109,303 8ce36a7adb38685ba5621e37526883190b9d55c8d00d888e1015b480a67f0788
``flat/flat_func_slow.hold.rpt``        81,568 d8d05a51afdc01188568d515eb15cf0edd0b8c8bb898989c106ea8738eb068dc
``flat/flat_func_slow.ports.rpt``          590 630afaafce12a2ab891a6863c867d8193b6c9c1d7521f24003c369887a4be76d
``flat/flat_func_slow.rpt``                135 b6b8a2419869029008b7475c8fe6f0d2abc7a2b421c628f1245b4d8f14841e03
``flat/flat_func_slow.setup.rpt``      115,337 4ea5fb29efbccfcae8963e377e8339cd73b6187de96595b7c6ba60627358c902
``flat/flat_shift_fast.hold.rpt``       52,510 331d19c8478aa62910be9c6a79b2958dd14fecfef4c54d12aac54dc123c53738
``flat/flat_shift_fast.ports.rpt``         590 70a979ab82ad28ac20eb7f80ca067a9778dc5e2eb5f59cd56d5c046d82c4f5cc
``flat/flat_shift_fast.rpt``               137 03e75df879d12cbb25792f410fde2d1c8ca852261401a2e7dc409d65c0c9502b
``flat/flat_shift_fast.setup.rpt``      65,383 473453593160fb033cc01ca20546e6b2ad5acbdc22f0eb513ac6f449a831a5ed
``flat/flat_shift_slow.hold.rpt``       53,560 81c8dfc81306f6ce1689dc29d489109bcaf638b3286c72b526fda678064df596
``flat/flat_shift_slow.ports.rpt``         590 af0776b4160d24e6a7d8020a248417d9084ac269849cbdf937839455319453fb
``flat/flat_shift_slow.rpt``               137 b80e243ebeaccc4127ced47827579730095f55f7595db02054b1a023a89e3900
``flat/flat_shift_slow.setup.rpt``      67,044 37e61dca4a0076e74815e4e5ff6424dc2d273ee69de77604fb827976a77726a5
``latency.txt``                            332 478d417282fbbf5a91787c530ec3b682346cf32507d293d5f39fbffd02850c57
``rs_codec.gds``                    38,181,838 031ec86771b73b5a5226e87f68b6e48f76a324f04081e7d5e9d2bdea3d95b73b
``rs_codec.lef``                       785,325 c6a5ee8902c4e545f2002608653fbf5400f0e91deb84cd186171671b7898ff01
``rs_codec.v``                       5,122,567 2657592ffd62234b775a84be7b6541a020abea53e602d25a2f3524765d31b285
``rs_codec_fast.lib``                4,188,346 4a91f6cb192ce6e37557aae3cc2ecfd9ca841263558c66db3ae93647601aede7
``rs_codec_fast.spef``              55,690,166 f3a2fd325f14637393cfeae7e16006604a6ad3eeccb0e69bde7b33bdc6679840
``rs_codec_func.sdc``                  559,718 417f9e5d9a82fdd12ce43a01d88c47e6acf3194463a08b8061aea2c939b659eb
``rs_codec_pins.csv``                   71,791 e77a6c04281c674e78eff330bebcb8e89d8f358b1ff3e0420dad585c107c62fe
``rs_codec_shift.sdc``                 562,098 eace3cb5e06097c0067933c390759ae1dcfca010fa4c885ba53f6c919cb53737
``rs_codec_slow.lib``                4,149,352 773221af8b7f6786582eb62a7dae8992dcd64fdc6365c11473b9776eae1e5f2f
``rs_codec_slow.spef``              55,661,831 e3412cbe1047ff4fda0c547597834b092dc8fbf7e8e886bdfd284a87dc9aa431
``rs_codec_typ.lib``                 4,183,973 c24801bee970dcd0b29d7fe052743b94b01c0677ae2e0cae407451a5e72782b0
``rs_codec_typ.spef``               55,681,503 6fda08820ed1761c1f54b4f9ed6e2644be0db04609e8c5022737a8a45b09ed83
``rs_codec_views.sdc``                 445,798 b83980252c7d992c23a4140f5f1ee3f6663b154dbb94c4d67bd42fba591f01cd
================================== =========== ================================================================

Density of the top
==================

Sign-off does not judge density. We ran the kit's density deck on the top's GDS with the partitions
merged, which is byte for byte the GDS of this release (3 threads, 31 minutes):

.. code-block:: text

   Activ      Density % = 34.28%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.41%  [Min = 15.00%]
   Metal1     Density % = 27.65%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 15.70%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 21.54%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 22.46%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 11.99%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 20.09%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 19.88%  [Min = 25.00%,  Max = 70.00%]

Its report holds 205 markers: the global minimum of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2
(8), and 197 windows of 800 x 800 um under the minimum coverage of Metal1 (7), Metal2 (55), Metal3
(44), Metal4 (36) and Metal5 (55). No slit rule was broken. The block draws no fill, so the chip's fill
must bring Activ and every metal up.

Not run
=======

- The equivalence check, which ``make signoff`` does not run. CI runs it on every commit: the top is
  proved equal, and the partition gets no answer and stands listed (``rs_codec_equivalence``).
- The strict antenna probe, which ran on the GDS of a1ca0b0 (the same files) and found no marker (run
  record Outline: three attempts at revision 2, section Closure at the outline).
- DRC, LVS and antennas of a chip with the pad ring, and density after the chip's fill. These belong to
  the chip (the integration notes, section What the chip must still check).
