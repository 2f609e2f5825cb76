==============================
First synthesis of both levels
==============================

We synthesized the partition ``rs_codec`` at both values of ``LANES`` and the top ``edac_top`` with
``rs_codec`` as a black box, from the RTL of every module as it stood in the working tree on top of
commit e59099f. The runs used the slow corner (1.08 V, 125 C), the ``func`` constraints of each level
and 4 threads. The RTL is complete in its module list but not yet tested, so these are first numbers
for choosing the outline, not a frozen design.

Flops are counted as scan flops of 63.5 um2 (``sg13g2_sdfrbpq_1``), because every flop is swapped for a
mux-D scan flop after the floorplan. Cell counts and areas are standard cells only. The top's 20 SRAMs
(1,863,611 um2) and the four partitions are left out of its figures.

Results
=======

======================== ======= ====== ============ ==================== ============ ===========
Run                      Cells   Flops  Area (um2)   Area with scan (um2) Slack (ns)   Runtime (s)
======================== ======= ====== ============ ==================== ============ ===========
``rs_codec``, LANES = 1  36,161  5,500  582,447      662,052              +0.09        6
``rs_codec``, LANES = 2  45,643  5,758  702,840      786,137              +0.09        6
``edac_top``, own logic  62,126  16,205 1,227,356    1,462,549            +0.00        8
======================== ======= ====== ============ ==================== ============ ===========

The slack is the synthesis estimate of the layout (wires, clock tree, port buffers). Timed with ideal
clocks and wire loads by fan-out alone, before any repair, the worst slack reads -0.58, -0.63 and
-1.51 ns. The latest partition path runs from the erasure locator's ``gamma`` register into the key
solver of lane 1, and the top's from a lane ingress buffer of the east half crossbar into the head
pointer of bank 3.

Partition area and die
======================

The partition is sized for 68% utilization after 15 to 20% growth for the clock tree and repair. We keep
the plan's floorplan: four partitions in a row with 30 um plain channels and a 250 um spine, the 170 um
corridor, and the 4 x 5 field of 784.48 x 118.78 um SRAMs (765 um tall, 3,938 um wide with its gaps)
above. The die is then 945 um taller than a partition, and its width is set by the SRAM field (3,950 um)
as long as a partition is at most 905 um wide.

======= ======== ================== ============================== ==================================
LANES   Growth   Partition (mm2)    Die at 905 um partitions       Die at 2.2:1
======= ======== ================== ============================== ==================================
1       15%      1.120              3950 x 2182 um, 8.62 mm2, 1.8  4463 x 2029 um, 9.05 mm2
1       20%      1.168              3950 x 2236 um, 8.83 mm2, 1.8  4528 x 2058 um, 9.32 mm2
2       15%      1.329              3950 x 2414 um, 9.54 mm2, 1.6  4735 x 2152 um, 10.19 mm2
2       20%      1.387              3950 x 2478 um, 9.79 mm2, 1.6  4806 x 2185 um, 10.50 mm2
======= ======== ================== ============================== ==================================

Neither value fits the target. A die of 7 mm2 at 2.2:1 (3924 x 1784 um) leaves partitions of 899 x 839 um
(0.754 mm2), which hold 427,000 to 446,000 um2 of synthesized cells with scan flops. The partition is
1.8 times that at two lanes and 1.5 times at one.

One lane saves only 16% because the bank port does not shrink with ``LANES``. Its two read lanes with
8-entry return buffers and its two write lanes take 3,196 flops at either value, which is 56% of the
flops at two lanes and 203,000 um2 as scan flops. The payload delay line (768 flops at two lanes, 384 at
one) is the part that scales.

Top
===

The top's own logic comes to 62,126 cells with 16,205 flops, against about 24,000 cells in the plan. The
half crossbars hold 3,917 flops each (mostly the lane ingress buffers), the host-out streams 1,292 each
(8-entry return buffers) and each bank controller 462. At 68% with 15 to 20% growth this logic needs 2.47
to 2.58 mm2. The plan's top has 1.92 mm2 outside the partitions and SRAMs: the corridor (0.67 mm2), the
spine (0.20), the three vertical gaps (0.61, which also carry the bank links) and channels A and B
(0.44).

Equivalence
===========

Both netlists were proved equal to their RTL by the equivalence check (``make equivalence-rs_codec``,
``make equivalence-edac_top``), with ``scan_en`` and ``test_mode`` held at 0, both clocks listed and the
glitch rule off. The partition took 7 s and the top 8 s, with the 20 SRAMs and 4 partitions compared at
their pins.

Constraints
===========

The early sign-off checks (lock, sdc, constrained, exceptions) ran on each synthesized netlist with
configurations kept under ``build/``, since the project's own sign-off configurations were not written
yet. The partition's configuration listed the port budgets of the specification, section Partition port
budgets.

- ``edac_top``: all four passed (SIGNOFF PARTIAL). Paths into ``rs_codec`` were not judged, as it has no
  Liberty view yet.
- ``rs_codec``: lock, sdc and constrained passed. exceptions failed, because the ``func`` false path to
  ``scan_out`` matches no path while the RTL ties ``scan_out`` low. It matches once the chains are
  stitched, so the early check has to run on the placed database. On the placed partition it still
  matched nothing, and ``scan_out`` is now held to its clock's cycle in ``func`` instead (early check:
  SIGNOFF PARTIAL at both levels, *CI sequence*).

Choice of LANES
===============

The plan sets ``LANES`` to the value that comes nearest 28,000 cells, which is one lane (36,161 cells
against 45,643). We keep two lanes, the RTL's default, for now:

- one lane saves only 16% of the partition, because the bank port does not shrink with it, and the die
  stays near 9 mm2, still above the 7 mm2 target;
- one lane halves every channel's beat rate, against the goal of 100 in the locked limits of both levels.

The outline is therefore a question of area at RTL freeze, where the bank port's buffers and the top's
ingress buffers are the largest items, and not of the lane count. It stays open.

Not checked
===========

- Timing after placement, hold, and the ``shift`` mode beyond the early checks.
- ``LANES = 1`` was synthesized for area only. It is not the RTL's default and was not simulated or
  checked for equivalence.

Since this run
==============

Revision 2 of the plan set ``LANES = 1`` as the RTL's default (commit 1b13f64), in place of the two lanes
kept above. The per-unit areas at one lane are in the area record (*Per-unit area breakdown*).
